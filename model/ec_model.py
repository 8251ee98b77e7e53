import numpy as np

TONES = 4096
SUBBANDS = 512
TONES_PER_SUBBAND = 8
PORTS = 4
TERMS = 4

TONE_WIDTH = 24
REF_WIDTH = 12
COV_WIDTH = 24
GAIN_WIDTH = 24
COEF_WIDTH = 14
DELTA_RESET = 0x400000
LAMBDA_SHIFT_RESET = 6

# upper-triangle order of the off-diagonal covariance fields
PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))


def coef_frac(coef_width=COEF_WIDTH):
    return coef_width - 13


def integer(value):
    return np.asarray(value, dtype=np.int64)


def rsh(value, shift):
    return integer(value) >> shift


def rnd(value, shift):
    return (integer(value) + (1 << (shift - 1))) >> shift


def sat(value, width):
    return np.clip(integer(value), -(1 << (width - 1)), (1 << (width - 1)) - 1)


# cancel

def cancel(y_i, y_q, x_i, x_q, w_i, w_q, coef_width=COEF_WIDTH):
    x_i, x_q, w_i, w_q = (integer(v) for v in (x_i, x_q, w_i, w_q))
    acc_i = np.sum(w_i * x_i - w_q * x_q, axis=-1)
    acc_q = np.sum(w_i * x_q + w_q * x_i, axis=-1)
    shift = coef_frac(coef_width)
    clean_i = sat(integer(y_i) - rnd(acc_i, shift), TONE_WIDTH)
    clean_q = sat(integer(y_q) - rnd(acc_q, shift), TONE_WIDTH)
    return clean_i, clean_q


# coefficient update

def coef_update(w_i, w_q, k_i, k_q, e_i, e_q, coef_width=COEF_WIDTH):
    k_i, k_q = integer(k_i), integer(k_q)
    e_i = integer(e_i)[..., None]
    e_q = integer(e_q)[..., None]
    re_i = k_i * e_i + k_q * e_q
    re_q = k_i * e_q - k_q * e_i
    shift = 33 - coef_frac(coef_width)
    new_i = sat(integer(w_i) + rnd(re_i, shift), coef_width)
    new_q = sat(integer(w_q) + rnd(re_q, shift), coef_width)
    return new_i, new_q


# covariance layout

def cov_init(delta=DELTA_RESET, shape=()):
    cov = np.zeros(tuple(shape) + (16,), dtype=np.int64)
    cov[..., 0:4] = delta
    return cov


def cov_matrix(cov):
    cov = integer(cov)
    shape = cov.shape[:-1] + (4, 4)
    real = np.zeros(shape, dtype=np.int64)
    imag = np.zeros(shape, dtype=np.int64)
    for j in range(4):
        real[..., j, j] = cov[..., j]
    for m, (i, j) in enumerate(PAIRS):
        real[..., i, j] = cov[..., 4 + 2 * m]
        imag[..., i, j] = cov[..., 5 + 2 * m]
        real[..., j, i] = cov[..., 4 + 2 * m]
        imag[..., j, i] = -cov[..., 5 + 2 * m]
    return real, imag


def cov_complex(cov):
    real, imag = cov_matrix(cov)
    return (real + 1j * imag) / 2.0**23


# RLS engine

def lambda_value(lambda_shift):
    shift = integer(lambda_shift)
    return (np.int64(1) << 18) - (np.int64(1) << (18 - shift))


# steps 1 to 4
def engine_gain(cov, x_i, x_q, lambda_shift):
    x_i, x_q = integer(x_i), integer(x_q)
    p_real, p_imag = cov_matrix(cov)
    sum_i = np.sum(p_real * x_i[..., None, :] - p_imag * x_q[..., None, :], axis=-1)
    sum_q = np.sum(p_real * x_q[..., None, :] + p_imag * x_i[..., None, :], axis=-1)
    pi_i = sat(rnd(sum_i, 14), 24)
    pi_q = sat(rnd(sum_q, 14), 24)

    a = np.sum(x_i * pi_i + x_q * pi_q, axis=-1)
    lam = lambda_value(lambda_shift)
    alpha = np.minimum((1 << 24) - 1, np.maximum(lam, lam + rnd(a, 13)))

    r = (np.int64(1) << 40) // alpha

    k_i = sat(rnd(r[..., None] * pi_i, 20), GAIN_WIDTH)
    k_q = sat(rnd(r[..., None] * pi_q, 20), GAIN_WIDTH)
    return {"pi_i": pi_i, "pi_q": pi_q, "a": a, "alpha": alpha, "r": r,
            "k_i": k_i, "k_q": k_q}


# step 5, not saturated
def engine_downdate(cov, k_i, k_q, pi_i, pi_q):
    cov = integer(cov)
    out = cov.copy()
    for j in range(4):
        t_i = k_i[..., j] * pi_i[..., j] + k_q[..., j] * pi_q[..., j]
        out[..., j] = cov[..., j] - rnd(t_i, 19)
    for m, (i, j) in enumerate(PAIRS):
        t_i = k_i[..., i] * pi_i[..., j] + k_q[..., i] * pi_q[..., j]
        t_q = k_q[..., i] * pi_i[..., j] - k_i[..., i] * pi_q[..., j]
        out[..., 4 + 2 * m] = cov[..., 4 + 2 * m] - rnd(t_i, 19)
        out[..., 5 + 2 * m] = cov[..., 5 + 2 * m] - rnd(t_q, 19)
    return out


# step 6, hold rule and clamps
def engine_divide(downdated, lambda_shift, delta):
    m = integer(downdated)
    shift = integer(lambda_shift)[..., None]
    divided = m + (m >> shift)
    delta = integer(delta)[..., None]

    hold = divided[..., 0:4] > delta
    out = np.empty_like(m)
    out[..., 0:4] = np.clip(np.where(hold, m[..., 0:4], divided[..., 0:4]), 0, delta)
    for n, (i, j) in enumerate(PAIRS):
        held = hold[..., i] | hold[..., j]
        for field in (4 + 2 * n, 5 + 2 * n):
            out[..., field] = sat(np.where(held, m[..., field], divided[..., field]), COV_WIDTH)
    return out


def engine_update(cov, x_i, x_q, lambda_shift, delta, divide=engine_divide):
    step = engine_gain(cov, x_i, x_q, lambda_shift)
    step["m"] = engine_downdate(cov, step["k_i"], step["k_q"], step["pi_i"], step["pi_q"])
    new_cov = divide(step["m"], lambda_shift, delta)
    return new_cov, step
