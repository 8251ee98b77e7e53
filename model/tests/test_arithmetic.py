import pathlib
import re

import numpy as np
import pytest

from model import ec_model as m
from model import words


# rounding and saturation

@pytest.mark.parametrize("value, shift, expected", [
    (5, 1, 3),
    (-5, 1, -2),
    (-6, 2, -1),
    (-7, 2, -2),
    (6, 2, 2),
    (2**29, 30, 1),
    (-(2**29), 30, 0),
    (-(2**29) - 1, 30, -1),
])
def test_rnd_rounds_half_up(value, shift, expected):
    assert m.rnd(value, shift) == expected


def test_rsh_is_floor():
    assert m.rsh(-1, 4) == -1
    assert m.rsh(-17, 4) == -2
    assert m.rsh(17, 4) == 1


@pytest.mark.parametrize("value, expected", [
    (2**23, 2**23 - 1),
    (2**23 - 1, 2**23 - 1),
    (-(2**23), -(2**23)),
    (-(2**23) - 1, -(2**23)),
])
def test_sat24(value, expected):
    assert m.sat(value, 24) == expected


# cancel

def test_cancel_complex_term():
    # acc = (3 - 5j)(7 + 2j) = 31 - 29j, rounded by 2^3 to 4 - 4j
    x_i, x_q = [7, 0, 0, 0], [2, 0, 0, 0]
    w_i, w_q = [3, 0, 0, 0], [-5, 0, 0, 0]
    assert m.cancel(100, 100, x_i, x_q, w_i, w_q, coef_width=16) == (96, 104)


def test_cancel_unity_coupling():
    # w = 0.5 (2^14) on term 2, x = 0.5 + 0.25j: estimate (0.25 + 0.125j) 2^23
    x_i, x_q = [0, 0, 1024, 0], [0, 0, 512, 0]
    w_i, w_q = [0, 0, 2**14, 0], [0, 0, 0, 0]
    clean = m.cancel(2**21 + 9, 2**20 - 3, x_i, x_q, w_i, w_q, coef_width=16)
    assert clean == (9, -3)


def test_cancel_saturates_both_ends():
    x_i, x_q = [2047, 0, 0, 0], [0, 0, 0, 0]
    high = m.cancel(2**23 - 1, 0, x_i, x_q, [-(2**15), 0, 0, 0], [0, 0, 0, 0], coef_width=16)
    low = m.cancel(-(2**23), 0, x_i, x_q, [2**15 - 1, 0, 0, 0], [0, 0, 0, 0], coef_width=16)
    assert high[0] == 2**23 - 1
    assert low[0] == -(2**23)


def test_cancel_narrow_coefficients():
    # at COEF_WIDTH 14 the product is rounded by one bit
    clean = m.cancel(0, 0, [3, 0, 0, 0], [0, 0, 0, 0], [1, 0, 0, 0], [0, 0, 0, 0], coef_width=14)
    assert clean == (-2, 0)


# coefficient update

def test_update_real_gain():
    # k = 1.0, e = (2^10 - 2^9 j) at 24-bit scale: w += e 2^15 / 2^23
    w = m.coef_update([0] * 4, [0] * 4, [2**22, 0, 0, 0], [0] * 4, 2**10, -(2**9), coef_width=16)
    assert [int(v) for v in w[0]] == [4, 0, 0, 0]
    assert [int(v) for v in w[1]] == [-2, 0, 0, 0]


def test_update_conjugates_gain():
    # k = j: conj(k) e = -j (2^10 - 2^9 j) = -2^9 - 2^10 j
    w = m.coef_update([0] * 4, [0] * 4, [0] * 4, [0, 2**22, 0, 0], 2**10, -(2**9), coef_width=16)
    assert [int(v) for v in w[0]] == [0, -2, 0, 0]
    assert [int(v) for v in w[1]] == [0, -4, 0, 0]


def test_update_rounds_half_up():
    # re = 2^29 rounds to 1, re = -2^29 rounds to 0
    w = m.coef_update([0] * 4, [0] * 4, [2**22, 0, 0, 0], [0] * 4, 2**7, 0, coef_width=16)
    assert int(w[0][0]) == 1
    w = m.coef_update([0] * 4, [0] * 4, [2**22, 0, 0, 0], [0] * 4, -(2**7), 0, coef_width=16)
    assert int(w[0][0]) == 0


def test_update_saturates_both_ends():
    k_i = [2**22] * 4
    high = m.coef_update([2**15 - 3] * 4, [0] * 4, k_i, [0] * 4, 2**11, 0, coef_width=16)
    low = m.coef_update([-(2**15) + 1] * 4, [0] * 4, k_i, [0] * 4, -(2**11), 0, coef_width=16)
    assert list(high[0]) == [2**15 - 1] * 4
    assert list(low[0]) == [-(2**15)] * 4


def test_update_narrow_coefficients():
    # at COEF_WIDTH 14 the shift is 32 and the word saturates at 13 bits of magnitude
    w = m.coef_update([2**13 - 1, 0, 0, 0], [0] * 4, [2**22, 2**22, 0, 0], [0] * 4, 2**10, 0, coef_width=14)
    assert list(w[0][:2]) == [2**13 - 1, 1]


# RLS engine

def test_engine_single_reference():
    # P = 0.5 I, x = (0.5, 0, 0, 0), lambda shift 6
    cov = m.cov_init(0x400000)
    new, step = m.engine_update(cov, [1024, 0, 0, 0], [0] * 4, 6, 0x400000)
    assert list(step["pi_i"]) == [2**18, 0, 0, 0]
    assert step["a"] == 2**28
    assert step["alpha"] == 258048 + 2**15
    assert step["r"] == 3780781
    assert list(step["k_i"]) == [945195, 0, 0, 0]
    assert step["m"][0] == 0x400000 - 472598
    # 3721706 + 58151 is not above DELTA, so it is divided; the idle diagonals are held
    assert list(new) == [3779857, 0x400000, 0x400000, 0x400000] + [0] * 12


def test_engine_quadrature_reference():
    cov = m.cov_init(0x400000)
    new, step = m.engine_update(cov, [0] * 4, [0, 1024, 0, 0], 6, 0x400000)
    assert list(step["pi_q"]) == [0, 2**18, 0, 0]
    assert list(step["k_q"]) == [0, 945195, 0, 0]
    assert list(new[:4]) == [0x400000, 3779857, 0x400000, 0x400000]


def test_engine_off_diagonal_update():
    # x = (0.5, 0.5j): k pi^H gives a purely imaginary P01
    cov = m.cov_init(0x400000)
    new, step = m.engine_update(cov, [1024, 0, 0, 0], [0, 1024, 0, 0], 6, 0x400000)
    assert step["alpha"] == 258048 + 2**16
    k = int(step["k_i"][0])
    assert int(step["k_q"][1]) == k
    assert k == m.rnd(((1 << 40) // (258048 + 2**16)) * 2**18, 20)

    # P01 = -k0 conj(pi1) = +j k 2^18, rounded by 2^19, then divided since no diagonal is held
    m01 = -m.rnd(-k * 2**18, 19)
    assert new[4] == 0
    assert new[5] == m01 + (m01 >> 6)
    assert new[5] > 0


def test_pi_and_alpha_round_half_up():
    # pi = 8193 / 2^14 rounds to 1 and -8192 / 2^14 to 0, and a small a leaves alpha at lam
    cov = np.zeros(16, dtype=np.int64)
    cov[0] = 8193
    cov[1] = 8192
    step = m.engine_gain(cov, [1, -1, 0, 0], [0] * 4, 6)
    assert list(step["pi_i"]) == [1, 0, 0, 0]
    cov[0] = 2**22
    step = m.engine_gain(cov, [1, 0, 0, 0], [0] * 4, 6)
    assert step["pi_i"][0] == 256
    assert step["alpha"] == 258048


def test_alpha_lower_clamp():
    # indefinite P: P00 = P11 = 0.125, P01 = -0.25, x = (0.5, 0.5): a < 0
    cov = np.zeros(16, dtype=np.int64)
    cov[0] = cov[1] = 0x100000
    cov[4] = -0x200000
    step = m.engine_gain(cov, [1024, 1024, 0, 0], [0] * 4, 6)
    assert list(step["pi_i"][:2]) == [-(2**16), -(2**16)]
    assert step["a"] == -(2**27)
    assert step["alpha"] == 258048
    assert step["r"] == 4260880


def test_alpha_stays_in_range():
    # the largest x^H P x of a bounded Hermitian P stays far below the upper clamp
    cov = np.full(16, 2**23 - 1, dtype=np.int64)
    step = m.engine_gain(cov, [-2048] * 4, [-2048] * 4, 2)
    assert step["alpha"] < 2**24 - 1
    assert step["alpha"] > 2**23


@pytest.mark.parametrize("alpha, expected", [
    (2**18, 2**22),
    (3 * 2**18, 1398101),
    (258048, 4260880),
    (196608, 5592405),
])
def test_reciprocal(alpha, expected):
    # alpha = lam exactly when x = 0
    assert (1 << 40) // alpha == expected
    if alpha in (258048, 196608):
        shift = 6 if alpha == 258048 else 2
        step = m.engine_gain(m.cov_init(0x400000), [0] * 4, [0] * 4, shift)
        assert step["r"] == expected
        assert expected < 2**23


def test_hold_threshold():
    delta = 0x400000
    downdated = np.zeros((3, 16), dtype=np.int64)
    downdated[:, 0] = [4129776, 4129777, 4129778]
    downdated[:, 1:4] = 0x100000
    downdated[:, 4] = 1000
    downdated[:, 5] = -64
    new = m.engine_divide(downdated, 6, delta)
    assert list(new[:, 0]) == [4194303, 4194304, 4129778]
    # the held row 0 leaves P01 undivided
    assert list(new[:, 4]) == [1015, 1015, 1000]
    assert list(new[:, 5]) == [-65, -65, -64]
    assert list(new[:, 1]) == [0x100000 + 0x4000] * 3


def test_divide_clamps_and_saturates():
    downdated = np.zeros(16, dtype=np.int64)
    downdated[0] = -5
    downdated[1] = 0x100000
    downdated[10] = 8388000
    downdated[11] = -(2**23)
    new = m.engine_divide(downdated, 6, 0x400000)
    assert new[0] == 0
    assert new[10] == 2**23 - 1
    assert new[11] == -(2**23)


def test_delta_register_drop_clamps_diagonal():
    # a diagonal above a newly written smaller DELTA is held and clamped to it
    new = m.engine_divide(m.cov_init(0x400000), 6, 0x200000)
    assert list(new[:4]) == [0x200000] * 4


# word packing

def test_ref_word_fields():
    word = words.ref_word([1, -1, 0, 5], [2, 0, -2048, 2047])
    assert word & 0xFFF == 1
    assert (word >> 12) & 0xFFF == 2
    assert (word >> 24) & 0xFFF == 0xFFF
    assert (word >> 60) & 0xFFF == 0x800
    assert (word >> 72) & 0xFFF == 5
    assert (word >> 84) & 0xFFF == 0x7FF
    assert words.ref_fields(word) == ([1, -1, 0, 5], [2, 0, -2048, 2047])


def test_tone_and_coef_words():
    assert words.tone_word(-1, 1) == 0x000001FFFFFF
    assert words.tone_fields(0x800000000001) == (1, -(2**23))
    coef = words.coef_word([-(2**13), 0, 0, 1], [0, 0, 0, -1])
    assert coef & 0xFFFF == 0xE000
    assert coef >> 96 == 0xFFFF0001
    assert words.coef_fields(coef) == ([-(2**13), 0, 0, 1], [0, 0, 0, -1])


def test_cov_words():
    cov = list(range(1, 17))
    cov[15] = -1
    packed = words.cov_words(cov)
    assert packed[0] & 0xFFFFFF == 1
    assert (packed[0] >> 120) == 6 & 0xFF
    assert packed[2] >> 104 == 0xFFFFFF
    assert words.cov_fields(packed) == cov


def test_word_length_matches_rtl_package():
    package = pathlib.Path(__file__).resolve().parents[2] / "rtl" / "common" / "ec_pkg.sv"
    found = re.search(r"COEF_WIDTH\s*=\s*(\d+)\s*;", package.read_text())
    assert found is not None
    assert int(found.group(1)) == m.COEF_WIDTH
