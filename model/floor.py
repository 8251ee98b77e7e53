import numpy as np

from model import float_rls, scenario

SYMBOLS = 400
WINDOW = 20
SEED = 21


def dbfs(power):
    return 10.0 * np.log10(power / 2.0**46)


def main():
    rng = np.random.default_rng(SEED)
    refs = scenario.qam_refs(rng, SYMBOLS)
    channel = scenario.smooth_channel(rng)
    tones = scenario.echo_tones(rng, refs, channel, noise=0.0)
    sigma = np.sqrt(np.mean(np.abs((refs[..., 0] + 1j * refs[..., 1]) / 2.0**11) ** 2))
    echo = scenario.residual_power(tones)[0]
    print(f"echo {dbfs(echo):.1f} dBFS, reference rms {sigma:.3f}")

    for shift in (4, 6, 8):
        fixed = scenario.residual_power(scenario.run(refs, tones, lambda_shift=shift).clean)
        clean, _, _ = float_rls.run(refs, tones, lambda_shift=shift)
        floating = np.mean(np.abs(clean) ** 2, axis=(0, 2)) * 2.0**46
        tail = np.mean(fixed[-WINDOW:])
        print(f"L {shift}: bound {2**(7 + shift) * sigma:7.0f} LSB, "
              f"model {dbfs(tail):6.1f} dBFS ({np.sqrt(tail / 2):6.0f} LSB rms), "
              f"floating point {dbfs(np.mean(floating[-WINDOW:])):6.1f} dBFS")


if __name__ == "__main__":
    main()
