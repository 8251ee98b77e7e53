import numpy as np
import pytest

from model import ec_model, float_rls

SUBBANDS = 64
LAMBDA_SHIFT = 6
DELTA = 0x400000
PHASES = (("correlated", 60), ("null", 400), ("correlated again", 60))
EIGENVALUE_FLOOR = -64


def diagonal_clamp_only(downdated, lambda_shift, delta):
    # every entry divided by lambda, only the diagonal clamped
    m = np.asarray(downdated, dtype=np.int64)
    divided = m + (m >> lambda_shift)
    out = ec_model.sat(divided, 24)
    out[..., 0:4] = np.clip(divided[..., 0:4], 0, delta)
    return out


@pytest.fixture(scope="module")
def references():
    rng = np.random.default_rng(30)
    points = np.round(np.linspace(-2047, 2047, 8)).astype(np.int64)
    sequence = []
    for phase, count in PHASES:
        for _ in range(count):
            x = np.zeros((SUBBANDS, 4, 2), dtype=np.int64)
            if phase != "null":
                a = points[rng.integers(0, 8, size=(SUBBANDS, 2))]
                x[:, 0] = a
                x[:, 1] = a
            sequence.append((phase, x))
    return sequence


def hold_failures(sequence, divide):
    cov = ec_model.cov_init(DELTA, (SUBBANDS,))
    float_cov = np.tile(np.eye(4, dtype=complex) * (DELTA / 2.0**23), (SUBBANDS, 1, 1))
    lam = 1.0 - 2.0**-LAMBDA_SHIFT
    failures = set()
    for phase, x in sequence:
        cov, step = ec_model.engine_update(cov, x[..., 0], x[..., 1], LAMBDA_SHIFT, DELTA, divide=divide)
        x_complex = (x[..., 0] + 1j * x[..., 1]) / 2.0**11
        float_gain, float_cov, _ = float_rls.rls_step(float_cov, x_complex, lam)

        eigenvalues = np.linalg.eigvalsh(ec_model.cov_complex(cov)) * 2.0**23
        if eigenvalues.min() < EIGENVALUE_FLOOR:
            failures.add("not positive semidefinite")
        if np.abs(cov).max() > DELTA:
            failures.add("entry above DELTA")
        if np.any(step["alpha"] < ec_model.lambda_value(LAMBDA_SHIFT)):
            failures.add("alpha below lambda")
        if phase == "correlated again":
            a = x_complex[:, 0]
            for j in (0, 1):
                fixed = np.real((step["k_i"][:, j] + 1j * step["k_q"][:, j]) * np.conj(a))
                reference = np.real(float_gain[:, j] * np.conj(a))
                if np.any(np.sign(fixed) != np.sign(reference)):
                    failures.add("gain sign differs from floating point")
    return failures


def test_hold_rule_keeps_cov_bounded(references):
    assert hold_failures(references, ec_model.engine_divide) == set()


def test_diagonal_clamp_alone_fails(references):
    failures = hold_failures(references, diagonal_clamp_only)
    assert "not positive semidefinite" in failures
    assert "gain sign differs from floating point" in failures


def test_null_tones_hold_initial_cov():
    cov = ec_model.cov_init(DELTA, (4,))
    for _ in range(200):
        cov, step = ec_model.engine_update(cov, np.zeros((4, 4)), np.zeros((4, 4)), LAMBDA_SHIFT, DELTA)
        assert np.all(step["alpha"] == ec_model.lambda_value(LAMBDA_SHIFT))
        assert np.all(step["k_i"] == 0) and np.all(step["k_q"] == 0)
    assert np.all(cov == ec_model.cov_init(DELTA, (4,)))


def test_random_references_keep_cov_semidefinite():
    rng = np.random.default_rng(31)
    cov = ec_model.cov_init(DELTA, (SUBBANDS,))
    for n in range(300):
        x = rng.integers(-2048, 2048, size=(SUBBANDS, 4, 2))
        x[rng.random(SUBBANDS) < 0.3] = 0
        cov, step = ec_model.engine_update(cov, x[..., 0], x[..., 1], 2 + n % 14, DELTA)
        eigenvalues = np.linalg.eigvalsh(ec_model.cov_complex(cov)) * 2.0**23
        assert eigenvalues.min() >= EIGENVALUE_FLOOR
        assert cov[:, :4].max() <= DELTA and cov[:, :4].min() >= 0
