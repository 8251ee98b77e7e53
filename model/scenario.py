from dataclasses import dataclass, field

import numpy as np

from model import ec_model


def per_symbol(value, nsym):
    values = np.broadcast_to(np.asarray(value, dtype=np.int64), (nsym,))
    return [int(v) for v in values]


def update_offsets(nsym, update_offset=0):
    registers = per_symbol(update_offset, nsym)
    return [(registers[n] + n) % 8 for n in range(nsym)]


@dataclass
class Result:
    clean: np.ndarray
    coef: np.ndarray
    cov: np.ndarray
    gain: np.ndarray
    alpha: np.ndarray
    offsets: list
    coef_history: list = field(default_factory=list)


def run(refs, tones, update_offset=0, lambda_shift=ec_model.LAMBDA_SHIFT_RESET,
        delta=ec_model.DELTA_RESET, adapt=(True, True, True, True),
        coef_width=ec_model.COEF_WIDTH, coef=None, cov=None, keep_history=False,
        coef_update=ec_model.coef_update, divide=ec_model.engine_divide):
    """Whole block over full symbols without stalls.

    refs:  (nsym, 4096, 4, 2) integers, [..., j, 0] = I and [..., j, 1] = Q of port j
    tones: (4, nsym, 4096, 2) integers, per port
    update_offset, lambda_shift, delta: one value, or one per symbol as sampled at its tone 0
    """
    refs = np.asarray(refs, dtype=np.int64)
    tones = np.asarray(tones, dtype=np.int64)
    nsym = refs.shape[0]
    assert refs.shape == (nsym, ec_model.TONES, 4, 2)
    assert tones.shape == (ec_model.PORTS, nsym, ec_model.TONES, 2)

    offsets = update_offsets(nsym, update_offset)
    shifts = per_symbol(lambda_shift, nsym)
    deltas = per_symbol(delta, nsym)

    if coef is None:
        coef = np.zeros((ec_model.PORTS, ec_model.SUBBANDS, 4, 2), dtype=np.int64)
    coef = np.array(coef, dtype=np.int64)
    if cov is None:
        cov = ec_model.cov_init(deltas[0], (ec_model.SUBBANDS,))
    cov = np.array(cov, dtype=np.int64)

    clean = np.zeros_like(tones)
    gain = np.zeros((nsym, ec_model.SUBBANDS, 4, 2), dtype=np.int64)
    alpha = np.zeros((nsym, ec_model.SUBBANDS), dtype=np.int64)
    history = [coef.copy()] if keep_history else []

    for n in range(nsym):
        x = refs[n].reshape(ec_model.SUBBANDS, 8, 4, 2)

        # cancel with the coefficients of the previous symbols
        for p in range(ec_model.PORTS):
            y = tones[p, n].reshape(ec_model.SUBBANDS, 8, 2)
            w = coef[p][:, None]
            clean_i, clean_q = ec_model.cancel(y[..., 0], y[..., 1], x[..., 0], x[..., 1],
                                               w[..., 0], w[..., 1], coef_width)
            clean[p, n, :, 0] = clean_i.reshape(-1)
            clean[p, n, :, 1] = clean_q.reshape(-1)

        # engine, one update per subband
        update_x = x[:, offsets[n]]
        cov, step = ec_model.engine_update(cov, update_x[..., 0], update_x[..., 1],
                                           shifts[n], deltas[n], divide=divide)
        gain[n, ..., 0] = step["k_i"]
        gain[n, ..., 1] = step["k_q"]
        alpha[n] = step["alpha"]

        # coefficient update with the error of the update tone
        for p in range(ec_model.PORTS):
            if not adapt[p]:
                continue
            error = clean[p, n].reshape(ec_model.SUBBANDS, 8, 2)[:, offsets[n]]
            new_i, new_q = coef_update(coef[p, ..., 0], coef[p, ..., 1],
                                       step["k_i"], step["k_q"],
                                       error[..., 0], error[..., 1], coef_width)
            coef[p, ..., 0] = new_i
            coef[p, ..., 1] = new_q
        if keep_history:
            history.append(coef.copy())

    return Result(clean=clean, coef=coef, cov=cov, gain=gain, alpha=alpha,
                  offsets=offsets, coef_history=history)


# stimulus

def qam_refs(rng, nsym, levels=8):
    points = np.round(np.linspace(-2047, 2047, levels)).astype(np.int64)
    return points[rng.integers(0, levels, size=(nsym, ec_model.TONES, 4, 2))]


def smooth_channel(rng, own=0.4, cross=0.08, taps=3, spread=6.0):
    # h[p, s, j] from a short delay profile, so it varies slowly over s
    subband = np.arange(ec_model.SUBBANDS)
    channel = np.zeros((ec_model.PORTS, ec_model.SUBBANDS, 4), dtype=complex)
    for p in range(ec_model.PORTS):
        for j in range(4):
            scale = own if p == j else cross
            gains = (rng.standard_normal(taps) + 1j * rng.standard_normal(taps)) / np.sqrt(2 * taps)
            delays = rng.uniform(0.0, spread, taps)
            response = np.sum(gains[:, None] * np.exp(-2j * np.pi * delays[:, None] * subband / ec_model.SUBBANDS), axis=0)
            channel[p, :, j] = scale * response / max(1.0, np.max(np.abs(response)))
    return channel


def echo_tones(rng, refs, channel, noise=16.0):
    nsym = refs.shape[0]
    x = (refs[..., 0] + 1j * refs[..., 1]) / 2.0**11
    h = np.repeat(channel, 8, axis=1)
    tones = np.zeros((ec_model.PORTS, nsym, ec_model.TONES, 2), dtype=np.int64)
    for p in range(ec_model.PORTS):
        y = np.sum(h[p][None] * x, axis=-1) * 2.0**23
        y = y + noise * (rng.standard_normal(y.shape) + 1j * rng.standard_normal(y.shape))
        tones[p, ..., 0] = ec_model.sat(np.round(y.real), ec_model.TONE_WIDTH)
        tones[p, ..., 1] = ec_model.sat(np.round(y.imag), ec_model.TONE_WIDTH)
    return tones


def residual_power(tones):
    values = np.asarray(tones, dtype=float)
    return np.mean(values[..., 0] ** 2 + values[..., 1] ** 2, axis=(0, 2))
