import numpy as np
import pytest

from model import ec_model, float_rls, scenario

SYMBOLS = 80
LAST = 4
MIN_DROP_DB = 30.0
MAX_COEF_DISTANCE = 16
MAX_COEF_RMS = 4.0


def wrong_sign_update(w_i, w_q, k_i, k_q, e_i, e_q, coef_width=ec_model.COEF_WIDTH):
    # w += k conj(e), the step that does not match a cancel sum without conjugate
    e_i = np.asarray(e_i)[..., None]
    e_q = np.asarray(e_q)[..., None]
    re_i = k_i * e_i + k_q * e_q
    re_q = k_q * e_i - k_i * e_q
    shift = 33 - ec_model.coef_frac(coef_width)
    return (ec_model.sat(w_i + ec_model.rnd(re_i, shift), coef_width),
            ec_model.sat(w_q + ec_model.rnd(re_q, shift), coef_width))


@pytest.fixture(scope="module")
def channel_case():
    rng = np.random.default_rng(20)
    refs = scenario.qam_refs(rng, SYMBOLS)
    channel = scenario.smooth_channel(rng)
    tones = scenario.echo_tones(rng, refs, channel, noise=16.0)
    return refs, tones, channel


def residual_drop_db(power):
    return 10.0 * np.log10(np.mean(power[-LAST:]) / power[0])


def convergence_failures(result, float_coef):
    failures = []
    drop = residual_drop_db(scenario.residual_power(result.clean))
    if drop > -MIN_DROP_DB:
        failures.append(f"residual of the last {LAST} symbols only {drop:.1f} dB from the first")
    fixed = result.coef[..., 0] + 1j * result.coef[..., 1]
    distance = np.abs(fixed - float_coef * 2 ** (ec_model.coef_frac() + 12))
    if distance.max() > MAX_COEF_DISTANCE:
        failures.append(f"coefficient {distance.max():.1f} LSB from floating point")
    if np.sqrt(np.mean(distance**2)) > MAX_COEF_RMS:
        failures.append(f"coefficient rms distance {np.sqrt(np.mean(distance**2)):.2f} LSB")
    return failures


def test_fixed_point_converges_with_float_rls(channel_case):
    refs, tones, _ = channel_case
    result = scenario.run(refs, tones)
    _, float_coef, _ = float_rls.run(refs, tones)
    assert convergence_failures(result, float_coef) == []


def test_float_rls_finds_channel(channel_case):
    refs, tones, channel = channel_case
    clean, coef, _ = float_rls.run(refs, tones)
    power = np.mean(np.abs(clean) ** 2, axis=(0, 2))
    assert residual_drop_db(power) < -MIN_DROP_DB
    assert np.max(np.abs(coef - channel)) < 2**-6


def test_wrong_sign_step_fails_check(channel_case):
    refs, tones, _ = channel_case
    result = scenario.run(refs, tones, coef_update=wrong_sign_update)
    _, float_coef, _ = float_rls.run(refs, tones)
    failures = convergence_failures(result, float_coef)
    assert any("residual" in failure for failure in failures)
    power = scenario.residual_power(result.clean)
    assert np.mean(power[-LAST:]) > power[0]


def test_wrong_sign_float_rls_diverges(channel_case):
    refs, tones, _ = channel_case
    clean, _, _ = float_rls.run(refs, tones, sign=-1)
    power = np.mean(np.abs(clean) ** 2, axis=(0, 2))
    assert residual_drop_db(power) > 10.0


def test_single_coupling_wrong_sign_grows():
    # one coupling h = j on port 0 only, x = 1: the wrong step walks w away from h
    refs = np.zeros((3, ec_model.TONES, 4, 2), dtype=np.int64)
    refs[..., 0, 0] = 2047
    tones = np.zeros((4, 3, ec_model.TONES, 2), dtype=np.int64)
    tones[0, ..., 1] = 2**22
    good = scenario.run(refs, tones)
    bad = scenario.run(refs, tones, coef_update=wrong_sign_update)
    good_power = scenario.residual_power(good.clean[:1])
    bad_power = scenario.residual_power(bad.clean[:1])
    assert good_power[2] < good_power[1] < good_power[0]
    assert bad_power[2] > bad_power[1] > bad_power[0]


def test_offset_advances_each_symbol():
    assert scenario.update_offsets(10, 5) == [5, 6, 7, 0, 1, 2, 3, 4, 5, 6]
    assert scenario.update_offsets(3, [0, 7, 7]) == [0, 0, 1]


def test_update_uses_the_offset_tone():
    # only tone 8s + 2 of the first symbol carries a reference; offset 2 picks it up
    refs = np.zeros((2, ec_model.TONES, 4, 2), dtype=np.int64)
    refs[0, 2::8, 1, 0] = 1024
    tones = np.zeros((4, 2, ec_model.TONES, 2), dtype=np.int64)
    tones[:, 0, 2::8, 0] = 2**20
    hit = scenario.run(refs, tones, update_offset=2)
    miss = scenario.run(refs, tones, update_offset=3)
    assert np.all(hit.coef[:, :, 1, 0] > 0)
    assert np.all(miss.coef == 0)


def test_adapt_off_keeps_coefficients(channel_case):
    refs, tones, _ = channel_case
    result = scenario.run(refs[:2], tones[:, :2], adapt=(True, False, True, False))
    assert np.all(result.coef[1] == 0) and np.all(result.coef[3] == 0)
    assert np.any(result.coef[0] != 0) and np.any(result.coef[2] != 0)
