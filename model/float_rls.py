import numpy as np

from model import ec_model
from model.scenario import update_offsets


def rls_step(cov, x, lam):
    pi = np.einsum("...ij,...j->...i", cov, x)
    alpha = lam + np.real(np.einsum("...i,...i->...", np.conj(x), pi))
    k = pi / alpha[..., None]
    new_cov = (cov - k[..., :, None] * np.conj(pi)[..., None, :]) / lam
    return k, new_cov, alpha


def run(refs, tones, update_offset=0, lambda_shift=ec_model.LAMBDA_SHIFT_RESET,
        delta=ec_model.DELTA_RESET, sign=+1):
    """Floating-point counterpart of scenario.run, in fractions (x / 2^11, y / 2^23, w unitless).

    sign=-1 applies the wrong step w += k conj(e).
    """
    nsym = refs.shape[0]
    x_all = (refs[..., 0] + 1j * refs[..., 1]) / 2.0**11
    y_all = (tones[..., 0] + 1j * tones[..., 1]) / 2.0**23
    lam = 1.0 - 2.0**-lambda_shift
    offsets = update_offsets(nsym, update_offset)

    cov = np.tile(np.eye(4, dtype=complex) * (delta / 2.0**23), (ec_model.SUBBANDS, 1, 1))
    coef = np.zeros((ec_model.PORTS, ec_model.SUBBANDS, 4), dtype=complex)
    clean = np.zeros((ec_model.PORTS, nsym, ec_model.TONES), dtype=complex)

    for n in range(nsym):
        x = x_all[n].reshape(ec_model.SUBBANDS, 8, 4)
        for p in range(ec_model.PORTS):
            y = y_all[p, n].reshape(ec_model.SUBBANDS, 8)
            clean[p, n] = (y - np.sum(coef[p][:, None] * x, axis=-1)).reshape(-1)
        k, cov, _ = rls_step(cov, x[:, offsets[n]], lam)
        for p in range(ec_model.PORTS):
            e = clean[p, n].reshape(ec_model.SUBBANDS, 8)[:, offsets[n]]
            if sign > 0:
                coef[p] += np.conj(k) * e[:, None]
            else:
                coef[p] += k * np.conj(e)[:, None]
    return clean, coef, cov
