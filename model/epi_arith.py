from fractions import Fraction

# BF16 CONSTANTS
BF16_NAN = 0x7FC0
BF16_MAX_MAG = 0x7F7F
BF16_ONE = 0x3F80
EXPONENT_BIAS = 127

# LANE WINDOW
WINDOW_BITS = 26                            # fraction bits below 2^E_max
SIDE_PRESHIFT = 12                          # S x 2^12 puts a side term on the window
MAIN_PRESHIFT = 3                           # H / 2^3 puts the main term on the window

QUANT_LIMIT = 127
EXPONENT_LIMIT = 127
ALPHA_FULL = 256
TABLE_ENTRIES = 128


# INTEGER HELPERS

def to_signed(value, bits):
    """Return the two's complement reading of the low ``bits`` bits of value."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round_shift_even(value, shift):
    """Divide a non-negative integer by 2^shift, rounding to nearest, ties to even."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


# BF16 FIELDS

def decode(x):
    """Split a BF16 word into (sign, biased exponent, fraction).

    Foyaite-EPI specification, Arithmetic, BF16.
    """
    x &= 0xFFFF
    return x >> 15, (x >> 7) & 0xFF, x & 0x7F


def sign_of(x):
    return (x >> 15) & 1


def exponent_of(x):
    return (x >> 7) & 0xFF


def fraction_of(x):
    return x & 0x7F


def is_zero(x):
    """A biased exponent of 0 is zero whatever the fraction holds (no subnormals)."""
    return exponent_of(x) == 0


def is_inf(x):
    return exponent_of(x) == 255 and fraction_of(x) == 0


def is_nan(x):
    return exponent_of(x) == 255 and fraction_of(x) != 0


def is_special(x):
    """Infinity or NaN."""
    return exponent_of(x) == 255


def significand(x):
    """M = 128 + F for a finite nonzero value."""
    return 128 + fraction_of(x)


def magnitude(x):
    """Magnitude code, the low 15 bits. For values that are not NaN it orders as an unsigned integer.

    Foyaite-EPI specification, Arithmetic, BF16.
    """
    return x & 0x7FFF


def compose(sign, biased_exponent, mantissa):
    """Build a BF16 word from a sign, a biased exponent and an 8-bit significand (128 to 255).

    A biased exponent of 255 or more saturates to the largest finite
    magnitude with the sign, and one of 0 or less gives +0, so neither
    infinity nor negative zero can be produced.
    """
    if not 128 <= mantissa <= 255:
        raise ValueError(f"significand {mantissa} outside 128..255")
    if biased_exponent >= 255:
        return (sign << 15) | BF16_MAX_MAG
    if biased_exponent <= 0:
        return 0
    return (sign << 15) | (biased_exponent << 7) | (mantissa - 128)


# EXACT VALUES

def to_fraction(x):
    """Exact value of a finite BF16 word as a Fraction (zero for E = 0)."""
    sign, biased, _ = decode(x)
    if biased == 255:
        raise ValueError(f"0x{x:04X} is not finite")
    if biased == 0:
        return Fraction(0)
    value = Fraction(significand(x)) * Fraction(2) ** (biased - 134)
    return -value if sign else value


def round_to_bf16(value):
    """Round an exact rational to BF16, nearest even, saturating and flushing as compose does."""
    value = Fraction(value)
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    value = abs(value)

    # exponent k with 2^k <= value < 2^(k+1)
    k = value.numerator.bit_length() - value.denominator.bit_length()
    if value < Fraction(2) ** k:
        k -= 1

    # 8-bit significand on the scale 2^(k-7)
    scaled = value / Fraction(2) ** (k - 7)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole & 1):
        whole += 1
    if whole == 256:
        whole = 128
        k += 1
    return compose(sign, k + EXPONENT_BIAS, whole)


def from_float(number):
    """BF16 word of a Python float, nearest even. Meant for tests and stimulus."""
    if number != number:
        return BF16_NAN
    if number in (float("inf"), float("-inf")):
        return 0x7F80 if number > 0 else 0xFF80
    return round_to_bf16(Fraction(number))


# LANE VALUE

def lane_value(psum, factor, scale, acts, weights, ocount, exclude):
    """Lane value v of one beat and column, as a BF16 word.

    Foyaite-EPI specification, Arithmetic, Lane value, steps 1 to 7.

    psum is the INT32 partial sum (a negative integer, or its 32-bit
    encoding), factor the column's dequantization factor d, scale the
    token's input scale a, acts and weights the eight outlier activations
    x_k and weights w_k, ocount the input outlier count K (0 to 8) and
    exclude the column word's exclude flag.
    """
    if not 0 <= ocount <= 8:
        raise ValueError(f"outlier count {ocount} outside 0..8")
    p = to_signed(psum, 32)

    # step 1, excluded column
    if exclude:
        return 0

    # step 2, any infinity or NaN among the used inputs
    used = [factor, scale] + list(acts[:ocount]) + list(weights[:ocount])
    if any(is_special(word) for word in used):
        return BF16_NAN

    # terms as (sign, exponent, kind, significand, sticky)
    terms = []

    # step 3, side terms
    for k in range(ocount):
        x = acts[k]
        w = weights[k]
        if is_zero(x) or is_zero(w):
            continue
        term_sign = sign_of(x) ^ sign_of(w)
        product = significand(x) * significand(w)
        term_exponent = (exponent_of(x) - EXPONENT_BIAS) + (exponent_of(w) - EXPONENT_BIAS)
        terms.append((term_sign, term_exponent, "side", product, False))

    # step 4, main term
    if p != 0 and not is_zero(factor) and not is_zero(scale):
        term_sign = (1 if p < 0 else 0) ^ sign_of(factor) ^ sign_of(scale)
        magnitude_p = abs(p)
        leading = magnitude_p.bit_length() - 1
        normalized = magnitude_p << (31 - leading)
        top = normalized >> 16
        cut = (normalized & 0xFFFF) != 0
        product = top * (significand(factor) * significand(scale))
        term_exponent = leading + (exponent_of(factor) - EXPONENT_BIAS) + (exponent_of(scale) - EXPONENT_BIAS)
        terms.append((term_sign, term_exponent, "main", product, cut))

    # step 5, alignment with the sticky rule
    if not terms:
        return 0
    largest = max(term[1] for term in terms)
    total = 0
    for term_sign, term_exponent, kind, product, cut in terms:
        distance = largest - term_exponent
        if kind == "side":
            widened = product << SIDE_PRESHIFT
            shift = distance
        else:
            widened = product
            shift = MAIN_PRESHIFT + distance
        aligned = widened >> shift
        lost = (widened & ((1 << shift) - 1)) != 0
        if lost or cut:
            aligned |= 1

        # step 6, exact sum
        total += -aligned if term_sign else aligned

    if not -(1 << 32) <= total < (1 << 32):
        raise AssertionError("sum exceeds 33 bits")

    return round_sum(total, largest)


def round_sum(total, largest):
    """Step 7 of the lane value: round the exact sum Z on the window below 2^E_max to BF16.

    Foyaite-EPI specification, Arithmetic, Lane value.
    """
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    value = abs(total)
    leading = value.bit_length() - 1

    if leading >= 8:
        mantissa = value >> (leading - 7)
        round_bit = (value >> (leading - 8)) & 1
        below = (value & ((1 << (leading - 8)) - 1)) != 0
        if round_bit and (below or mantissa & 1):
            mantissa += 1
        if mantissa == 256:
            mantissa = 128
            leading += 1
    else:
        mantissa = value << (7 - leading)

    biased = largest - WINDOW_BITS + leading + EXPONENT_BIAS
    return compose(sign, biased, mantissa)


# SMOOTHING

def smooth(v, e):
    """Apply the column's smoothing exponent, v_s = v x 2^(-e).

    Foyaite-EPI specification, Arithmetic, Smoothing. e is the signed
    exponent of the column word (a negative integer or its 8-bit encoding).
    Zero and NaN pass unchanged. Lane values are never infinite, so an
    infinite v is rejected.
    """
    e = to_signed(e, 8)
    if is_zero(v) or is_nan(v):
        return v
    if is_inf(v):
        raise ValueError("lane values are never infinite")
    return compose(sign_of(v), exponent_of(v) - e, significand(v))


# MAXIMA

def column_maximum(values, exclude=False):
    """Largest magnitude code of a column's lane values over a group.

    Foyaite-EPI specification, Arithmetic, Maxima. values are the lane
    values v before smoothing. NaN and an excluded column count as zero.
    """
    if exclude:
        return 0
    return max((magnitude(v) for v in values if not is_nan(v)), default=0)


def token_maximum(values, skip=None):
    """Token maximum A over smoothed values v_s.

    Foyaite-EPI specification, Arithmetic, Maxima. skip is a parallel list
    of flags for the columns that are left out (excluded columns and the
    channels of the layer's outlier list). NaN is always left out.
    """
    if skip is None:
        skip = [False] * len(values)
    result = 0
    for value, left_out in zip(values, skip):
        if left_out or is_nan(value):
            continue
        result = max(result, magnitude(value))
    return result


# RECIPROCAL AND SCALE

def reciprocal_table():
    """The 128 BF16 words 127 / (1 + F/128), nearest even, indexed by F.

    Foyaite-EPI specification, Arithmetic, Reciprocal, scale and quantization.
    """
    return [round_to_bf16(Fraction(127 * 128, 128 + f)) for f in range(TABLE_ENTRIES)]


def scale_table():
    """The 128 BF16 words (1 + F/128) / 127, nearest even, indexed by F.

    Foyaite-EPI specification, Arithmetic, Reciprocal, scale and quantization.
    """
    return [round_to_bf16(Fraction(128 + f, 128 * 127)) for f in range(TABLE_ENTRIES)]


RECIPROCAL_TABLE = reciprocal_table()
SCALE_TABLE = scale_table()


def _check_maximum(a):
    if a & ~0x7FFF:
        raise ValueError(f"token maximum 0x{a:X} is not a 15-bit magnitude code")
    if is_special(a):
        raise ValueError("a token maximum is never infinite or NaN")


def reciprocal(a):
    """Reciprocal r = 127 / A as BF16, from the table and an exponent shift.

    Foyaite-EPI specification, Arithmetic, Reciprocal, scale and quantization.
    A is the token maximum as a magnitude code. A zero maximum gives zero,
    and a biased exponent of 255 or more saturates to 0x7F7F.
    """
    _check_maximum(a)
    if is_zero(a):
        return 0
    entry = RECIPROCAL_TABLE[fraction_of(a)]
    biased = exponent_of(entry) - (exponent_of(a) - EXPONENT_BIAS)
    return compose(0, biased, significand(entry))


def scale(a):
    """Scale s = A / 127 as BF16, from the table and an exponent shift.

    Foyaite-EPI specification, Arithmetic, Reciprocal, scale and quantization.
    A zero maximum gives zero, and a biased exponent of 0 or less gives zero.
    """
    _check_maximum(a)
    if is_zero(a):
        return 0
    entry = SCALE_TABLE[fraction_of(a)]
    biased = exponent_of(entry) + (exponent_of(a) - EXPONENT_BIAS)
    return compose(0, biased, significand(entry))


# QUANTIZATION

def quantize(v_s, r):
    """INT8 result of a smoothed value v_s with the token's reciprocal r.

    Foyaite-EPI specification, Arithmetic, Reciprocal, scale and
    quantization. The exact product v_s x r is rounded to the nearest
    integer, ties to even, and clamped to -127..127. NaN, zero and r = 0
    give 0. Listed outlier channels and excluded columns also give 0, which
    the caller decides (an excluded column already has v = 0).
    """
    if is_nan(v_s) or is_zero(v_s) or is_zero(r):
        return 0
    if is_inf(v_s) or is_special(r) or sign_of(r):
        raise ValueError("v_s must be finite and r a finite positive value")
    product = significand(v_s) * significand(r)
    shift = 268 - exponent_of(v_s) - exponent_of(r)
    if shift < 0:
        whole = QUANT_LIMIT + 1
    else:
        whole = round_shift_even(product, shift)
    whole = min(whole, QUANT_LIMIT)
    return -whole if sign_of(v_s) else whole


# SMOOTHING EXPONENTS

def log2_code(y):
    """Piecewise-linear log2 of a BF16 value in units of 1/128, L(y) = 128 (E - 127) + F.

    Foyaite-EPI specification, Arithmetic, Smoothing exponents. The sign
    is ignored.
    """
    return 128 * (exponent_of(y) - EXPONENT_BIAS) + fraction_of(y)


def exponent(x, w, alpha, listed):
    """Smoothing exponent e of one channel, an integer in -127..127.

    Foyaite-EPI specification, Arithmetic, Smoothing exponents. x is the
    tracked activation maximum X, w the loaded weight maximum W (its sign
    ignored), alpha the ALPHA register and listed whether the channel is in
    the layer's outlier list.
    """
    if listed or is_zero(x) or is_zero(w) or exponent_of(w) == 255:
        return 0
    difference = alpha * log2_code(x) - (ALPHA_FULL - alpha) * log2_code(w)
    e = (difference + (1 << 14)) >> 15
    return max(-EXPONENT_LIMIT, min(EXPONENT_LIMIT, e))
