import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import epi_arith as arith  # noqa: E402
from model.epi_arith import from_float as bf  # noqa: E402

ONE = 0x3F80
NAN = 0x7FC0
INF = 0x7F80
ZEROS = [0] * 8


def lane(psum, factor=ONE, scale=ONE, acts=ZEROS, weights=ZEROS, ocount=0, exclude=False):
    acts = list(acts) + [0] * (8 - len(acts))
    weights = list(weights) + [0] * (8 - len(weights))
    return arith.lane_value(psum, factor, scale, acts, weights, ocount, exclude)


# BF16 HELPERS

def test_decode_fields():
    assert arith.decode(0xC0D8) == (1, 129, 0x58)
    assert arith.magnitude(0xC0D8) == 0x40D8


def test_special_values():
    assert arith.is_inf(0x7F80)
    assert arith.is_inf(0xFF80)
    assert arith.is_nan(0x7FC0)
    assert arith.is_nan(0xFF81)
    assert not arith.is_nan(0x7F80)
    assert arith.is_zero(0x0000)
    assert arith.is_zero(0x8000)
    assert arith.is_zero(0x0045)                 # subnormal input reads as zero


def test_compose_saturates_and_flushes():
    assert arith.compose(0, 127, 128) == ONE
    assert arith.compose(1, 255, 200) == 0xFF7F
    assert arith.compose(0, 300, 128) == 0x7F7F
    assert arith.compose(1, 0, 255) == 0x0000
    assert arith.compose(1, -5, 128) == 0x0000


def test_round_to_bf16():
    assert bf(1.0) == ONE
    assert bf(-2.25) == 0xC010
    assert arith.round_to_bf16(Fraction(257, 256)) == ONE
    assert arith.round_to_bf16(Fraction(259, 256)) == 0x3F82
    assert arith.round_to_bf16(Fraction(-1, 127)) == 0xBC01


# MAIN AND SIDE TERMS

def test_one_times_one():
    assert lane(1) == ONE
    assert lane(0, acts=[ONE], weights=[ONE], ocount=1) == ONE
    assert lane(1, acts=[ONE], weights=[ONE], ocount=1) == bf(2.0)


def test_main_term_significands():
    # 3 x 1.5 x 1.5 = 6.75
    assert lane(3, factor=bf(1.5), scale=bf(1.5)) == 0x40D8
    assert lane(-3, factor=bf(1.5), scale=bf(1.5)) == 0xC0D8
    assert lane(3, factor=bf(-1.5), scale=bf(-1.5)) == 0x40D8


def test_side_term_sign():
    assert lane(0, acts=[bf(1.5)], weights=[bf(-1.5)], ocount=1) == 0xC010


def test_side_term_cancels_main_term():
    # 3 x 1 x 1 + (-3) x 1 is an exact zero, and zero is always +0
    assert lane(3, acts=[bf(-3.0)], weights=[ONE], ocount=1) == 0x0000
    assert lane(-3, acts=[bf(3.0)], weights=[ONE], ocount=1) == 0x0000


def test_side_term_sets_largest_exponent():
    # 1 + 2^20: the main term sits 20 bits below the window top
    assert lane(1, acts=[bf(2.0**20)], weights=[ONE], ocount=1) == bf(2.0**20)
    assert lane(1 << 13, acts=[bf(2.0**20)], weights=[ONE], ocount=1) == 0x4981
    assert lane(1 << 12, acts=[bf(2.0**20)], weights=[ONE], ocount=1) == 0x4980


# ROUNDING AND STICKY

def test_tie_rounds_to_even():
    # 257/256 lies halfway between 1.0 and 1 + 2^-7
    assert lane(257, scale=bf(2.0**-8)) == ONE
    # 259/256 lies halfway between 1 + 2^-7 and 1 + 2^-6
    assert lane(259, scale=bf(2.0**-8)) == 0x3F82


def test_sticky_breaks_tie():
    # A side term of 2^-40 loses every bit, leaves A = 1 and lifts the tie
    assert lane(257, scale=bf(2.0**-8), acts=[bf(2.0**-40)], weights=[ONE], ocount=1) == 0x3F81
    assert lane(257, scale=bf(2.0**-8), acts=[bf(-2.0**-40)], weights=[ONE], ocount=1) == ONE


def test_partial_sum_cut_is_sticky():
    # p = 257 x 2^16 + 1 normalizes with q = 1
    assert lane((257 << 16) + 1, scale=bf(2.0**-24)) == 0x3F81
    assert lane(257 << 16, scale=bf(2.0**-24)) == ONE


def test_small_sum_is_exact():
    # both terms at 2^-26 of the window: Z = 2 needs no rounding
    tiny = bf(2.0**-13)
    assert lane(0, acts=[tiny, tiny], weights=[tiny, tiny], ocount=2) == bf(2.0**-25)


# SATURATION AND FLUSH

def test_saturation():
    assert lane(0x7FFFFFFF, factor=0x7F7F, scale=0x7F7F) == 0x7F7F
    assert lane(-5, factor=0x7F7F, scale=0x7F7F) == 0xFF7F
    assert lane(1, factor=0x7F7F) == 0x7F7F


def test_rounding_carry_saturates():
    # 255.5 x 2^120 rounds up to 2^128, which has biased exponent 255
    assert lane(1, factor=0x7F7F, acts=[bf(2.0**119)], weights=[ONE], ocount=1) == 0x7F7F
    # 254.5 x 2^120 rounds down to even
    assert lane(1, factor=0x7F7E, acts=[bf(2.0**119)], weights=[ONE], ocount=1) == 0x7F7E


def test_flush_to_zero():
    assert lane(1, factor=0x0080) == 0x0080
    assert lane(1, factor=0x0080, scale=bf(0.5)) == 0x0000
    assert lane(-1, factor=0x0080, scale=bf(2.0**-10)) == 0x0000
    assert lane(0, acts=[0x0080], weights=[0x0080], ocount=1) == 0x0000


# NAN AND INFINITY

def test_special_inputs_give_nan():
    assert lane(1, factor=INF) == NAN
    assert lane(1, scale=0x7FC1) == NAN
    assert lane(0, factor=0xFF80) == NAN
    assert lane(1, acts=[INF], weights=[ONE], ocount=1) == NAN
    # rule 2 comes before the zero test of rule 3
    assert lane(1, acts=[0], weights=[0xFFFF], ocount=1) == NAN


def test_unused_positions_are_ignored():
    assert lane(1, acts=[ONE, INF], weights=[ONE, NAN], ocount=1) == bf(2.0)
    assert lane(1, acts=[INF] * 8, weights=[NAN] * 8, ocount=0) == ONE


def test_exclude_comes_first():
    assert lane(1, factor=INF, exclude=True) == 0x0000
    assert lane(12345, exclude=True) == 0x0000


def test_zero_inputs():
    assert lane(0) == 0x0000
    assert lane(7, factor=0x0000) == 0x0000
    assert lane(7, scale=0x8000) == 0x0000
    assert lane(7, factor=0x0011) == 0x0000      # subnormal factor is zero


# PARTIAL SUM RANGE

def test_most_negative_psum():
    assert lane(-(1 << 31)) == 0xCF00
    assert lane(0x80000000) == 0xCF00
    assert lane((1 << 31) - 1) == 0x4F00
    assert lane(0xFFFFFFFF) == 0xBF80


# OUTLIER COUNT

def test_outlier_count_zero_and_eight():
    assert lane(0, acts=[ONE] * 8, weights=[ONE] * 8, ocount=0) == 0x0000
    assert lane(0, acts=[ONE] * 8, weights=[ONE] * 8, ocount=8) == bf(8.0)
    assert lane(8, acts=[ONE] * 8, weights=[ONE] * 8, ocount=8) == bf(16.0)
    with pytest.raises(ValueError):
        lane(0, ocount=9)


# SMOOTHING

def test_smoothing():
    assert arith.smooth(ONE, 3) == bf(0.125)
    assert arith.smooth(ONE, -3) == bf(8.0)
    assert arith.smooth(ONE, 0xFD) == bf(8.0)    # 8-bit encoding of -3
    assert arith.smooth(0xC0D8, 1) == bf(-3.375)
    assert arith.smooth(0x7F00, -1) == 0x7F7F
    assert arith.smooth(0xFF00, -1) == 0xFF7F
    assert arith.smooth(0x0080, 1) == 0x0000
    assert arith.smooth(0x8080, 1) == 0x0000
    assert arith.smooth(NAN, 5) == NAN
    assert arith.smooth(0x0000, -5) == 0x0000


# MAXIMA

def test_column_maximum():
    assert arith.column_maximum([ONE, 0xC100, NAN, bf(2.0)]) == 0x4100
    assert arith.column_maximum([NAN] * 4) == 0
    assert arith.column_maximum([ONE] * 4, exclude=True) == 0


def test_token_maximum():
    values = [ONE, 0xC100, NAN, bf(100.0)]
    assert arith.token_maximum(values) == bf(100.0)
    assert arith.token_maximum(values, [False, False, False, True]) == 0x4100


# RECIPROCAL AND SCALE

def test_tables():
    reciprocals = arith.reciprocal_table()
    scales = arith.scale_table()
    assert len(reciprocals) == 128
    assert len(scales) == 128
    assert reciprocals[0] == bf(127.0)
    assert reciprocals[64] == bf(84.5)           # 127 / 1.5 = 84.67
    assert reciprocals[127] == bf(63.75)         # 127 x 128 / 255 = 63.749
    assert scales[0] == 0x3C01                   # 1/127 = 129.008 x 2^-14
    assert scales[127] == 0x3C81                 # 255/16256 = 128.504 x 2^-13


def test_reciprocal_and_scale_of_one():
    assert arith.reciprocal(ONE) == 0x42FE
    assert arith.scale(ONE) == 0x3C01


def test_reciprocal_and_scale_of_largest():
    # 127 / (255 x 2^120) = 255.0 x 2^-129 after rounding
    assert arith.reciprocal(0x7F7F) == 0x02FF
    assert arith.scale(0x7F7F) == 0x7C01


def test_reciprocal_saturates_scale_flushes():
    assert arith.reciprocal(0x0080) == 0x7F7F
    assert arith.scale(0x0080) == 0x0000
    assert arith.reciprocal(0) == 0
    assert arith.scale(0) == 0


def test_reciprocal_matches_exact_rounding():
    for a in (ONE, bf(3.0), bf(0.1), bf(1000.0), 0x1234, 0x6F55):
        exact = Fraction(127) / arith.to_fraction(a)
        assert arith.reciprocal(a) == arith.round_to_bf16(exact)
        assert arith.scale(a) == arith.round_to_bf16(arith.to_fraction(a) / 127)


# QUANTIZATION

def test_quantization_ties():
    r = arith.reciprocal(bf(2.0))
    assert r == bf(63.5)
    assert arith.quantize(bf(2.0), r) == 127
    assert arith.quantize(ONE, r) == 64           # 63.5 rounds to even
    assert arith.quantize(0xBF80, r) == -64
    assert arith.quantize(bf(2.5), ONE) == 2
    assert arith.quantize(bf(3.5), ONE) == 4
    assert arith.quantize(bf(-2.5), ONE) == -2
    assert arith.quantize(bf(0.5), ONE) == 0


def test_quantization_clamp_and_zeros():
    assert arith.quantize(bf(200.0), ONE) == 127
    assert arith.quantize(bf(-1000.0), ONE) == -127
    assert arith.quantize(0x7F7F, 0x7F7F) == 127
    assert arith.quantize(NAN, ONE) == 0
    assert arith.quantize(0x0000, ONE) == 0
    assert arith.quantize(ONE, 0) == 0


# SMOOTHING EXPONENTS

def test_log2_code():
    assert arith.log2_code(ONE) == 0
    assert arith.log2_code(bf(1.5)) == 64
    assert arith.log2_code(bf(0.5)) == -128
    assert arith.log2_code(bf(-4.0)) == 256


def test_exponent_half_rounds_up():
    # D = +2^14 is +0.5 and D = -2^14 is -0.5
    assert arith.exponent(bf(2.0), ONE, 128, False) == 1
    assert arith.exponent(ONE, bf(2.0), 128, False) == 0


def test_exponent_alpha_ends():
    assert arith.exponent(bf(4.0), bf(1024.0), 256, False) == 2
    assert arith.exponent(bf(4.0), bf(8.0), 0, False) == -3
    assert arith.exponent(bf(4.0), bf(-8.0), 0, False) == -3   # sign of W ignored


def test_exponent_clamp():
    assert arith.exponent(0x7F00, ONE, 256, False) == 127
    assert arith.exponent(0x7F7F, ONE, 256, False) == 127   # 128.49 rounds to 128
    assert arith.exponent(ONE, 0x7F7F, 0, False) == -127


def test_exponent_zero_cases():
    assert arith.exponent(bf(2.0), ONE, 128, True) == 0
    assert arith.exponent(0, ONE, 128, False) == 0
    assert arith.exponent(bf(2.0), 0, 128, False) == 0
    assert arith.exponent(bf(2.0), INF, 128, False) == 0
    assert arith.exponent(bf(2.0), NAN, 128, False) == 0
