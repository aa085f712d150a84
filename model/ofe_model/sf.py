"""Short float of doc/arithmetic.rst, bit-exact.

A value is a 19-bit encoding: sign in bit 18, exponent in bits 17:11 (bias 63)
and fraction in bits 10:0 under a hidden one.  Every operation accepts either
plain Python ints or numpy integer arrays and returns the same kind.  The int
path rounds exact rationals with Python integers; the array path aligns the
operands in int64 with a sticky bit.  The two are written independently and
tested against each other in model/test_sf.py.
"""

from fractions import Fraction

import numpy as np

SIGN = 1 << 18
EXP_MASK = 0x7F
FRAC_MASK = 0x7FF
BIAS = 63
FRAC_BITS = 11
MAX_MAG = (127 << 11) | 2047
ONE = BIAS << 11

VAR_FRACTION = (0, 185, 387, 608, 848, 1110, 1396, 1708)
CODE_THRESHOLD = (91, 284, 495, 726, 977, 1250, 1549, 1874)

# a value is mantissa * 2^(e - LSB_OFFSET), mantissa = 2048 + f
LSB_OFFSET = BIAS + FRAC_BITS


def encode(sign, exponent, fraction):
    """Pack sign (0 or 1), exponent (0 to 127) and fraction (0 to 2047)."""
    return (sign << 18) | (exponent << 11) | fraction


def decode(a):
    """Split an encoding into (sign, exponent, fraction)."""
    return (a >> 18) & 1, (a >> 11) & EXP_MASK, a & FRAC_MASK


def is_zero(a):
    """True where the exponent is 0 (every such encoding reads as zero)."""
    return ((a >> 11) & EXP_MASK) == 0


def to_fraction(a):
    """Exact value of one encoding as a Fraction."""
    sign, exponent, fraction = decode(a)
    if exponent == 0:
        return Fraction(0)
    value = Fraction(2048 + fraction) * Fraction(2) ** (exponent - LSB_OFFSET)
    return -value if sign else value


def to_float(a):
    """Value as float (exact, since 12 significant bits fit a double)."""
    if isinstance(a, np.ndarray):
        a = a.astype(np.int64)
        sign, exponent, fraction = decode(a)
        value = np.ldexp((2048 + fraction).astype(np.float64), (exponent - LSB_OFFSET).astype(np.int32))
        value = np.where(exponent == 0, 0.0, value)
        return np.where(sign == 1, -value, value)
    return float(to_fraction(a))


# scalar path

def _round_rational(sign, numerator, denominator):
    """Round sign * numerator / denominator (both >= 0) to an encoding."""
    if numerator == 0:
        return sign << 18
    exponent = numerator.bit_length() - denominator.bit_length()
    while True:
        shift = FRAC_BITS - exponent
        if shift >= 0:
            quotient, remainder = divmod(numerator << shift, denominator)
            divisor = denominator
        else:
            divisor = denominator << -shift
            quotient, remainder = divmod(numerator, divisor)
        if quotient < 2048:
            exponent -= 1
        elif quotient >= 4096:
            exponent += 1
        else:
            break

    if 2 * remainder > divisor or (2 * remainder == divisor and quotient & 1):
        quotient += 1
    if quotient == 4096:
        quotient = 2048
        exponent += 1

    biased = exponent + BIAS
    if biased < 1:
        return sign << 18
    if biased > 127:
        return (sign << 18) | MAX_MAG
    return encode(sign, biased, quotient - 2048)


def _round_scaled(value, power):
    """Round the exact value * 2^power, value a signed Python int."""
    sign = 1 if value < 0 else 0
    magnitude = -value if value < 0 else value
    if power >= 0:
        return _round_rational(sign, magnitude << power, 1)
    return _round_rational(sign, magnitude, 1 << -power)


def _parts(a):
    sign, exponent, fraction = decode(a)
    if exponent == 0:
        return sign, 0, 0
    return sign, exponent, 2048 + fraction


def from_fraction(x):
    """Round a Fraction, int or float to the nearest encoding."""
    x = Fraction(x)
    sign = 1 if x < 0 else 0
    x = abs(x)
    return _round_rational(sign, x.numerator, x.denominator)


def _add_int(a, b):
    sign_a, exp_a, mant_a = _parts(a)
    sign_b, exp_b, mant_b = _parts(b)
    low = min(exp_a, exp_b)
    total = 0
    if exp_a:
        total += (-mant_a if sign_a else mant_a) << (exp_a - low)
    if exp_b:
        total += (-mant_b if sign_b else mant_b) << (exp_b - low)
    if total == 0:
        return 0
    return _round_scaled(total, low - LSB_OFFSET)


def _mul_int(a, b):
    sign_a, exp_a, mant_a = _parts(a)
    sign_b, exp_b, mant_b = _parts(b)
    sign = sign_a ^ sign_b
    if exp_a == 0 or exp_b == 0:
        return sign << 18
    return _round_scaled(-(mant_a * mant_b) if sign else mant_a * mant_b, exp_a + exp_b - 2 * LSB_OFFSET)


def _div_int(a, b):
    sign_a, exp_a, mant_a = _parts(a)
    sign_b, exp_b, mant_b = _parts(b)
    sign = sign_a ^ sign_b
    if exp_a == 0:
        return sign << 18
    if exp_b == 0:
        return (sign << 18) | MAX_MAG
    power = exp_a - exp_b
    if power >= 0:
        return _round_rational(sign, mant_a << power, mant_b)
    return _round_rational(sign, mant_a, mant_b << -power)


def _scale_int(a, k):
    sign, exponent, fraction = decode(a)
    if exponent == 0:
        return a
    biased = exponent + k
    if biased < 1:
        return sign << 18
    if biased > 127:
        return (sign << 18) | MAX_MAG
    return encode(sign, biased, fraction)


def _to_int_int(a):
    value = to_fraction(a)
    whole = round(value)
    return max(-2048, min(2047, whole))


def _var_int(c):
    return encode(0, BIAS + ((c - 128) >> 3), VAR_FRACTION[c & 7])


def _code_int(a):
    sign, exponent, fraction = decode(a)
    if exponent == 0 or sign:
        return 0
    steps = sum(1 for t in CODE_THRESHOLD if t <= fraction)
    return max(0, min(254, 128 + 8 * (exponent - BIAS) + steps))


# array path

def _bit_length(magnitude):
    """Bit length of non-negative int64 values below 2^62."""
    _, length = np.frexp(magnitude.astype(np.float64))
    length = length.astype(np.int64)
    # the conversion to double can round up to the next power of two
    over = (length > 0) & ((magnitude >> np.maximum(length - 1, 0)) == 0)
    return length - over


def _pack(sign, magnitude, power):
    """Round sign * magnitude * 2^power (int64 arrays, magnitude < 2^62)."""
    length = _bit_length(magnitude)
    shift = length - 12
    right = np.maximum(shift, 0)
    quotient = magnitude >> right
    remainder = magnitude & ((np.int64(1) << right) - 1)
    half = np.where(shift > 0, np.int64(1) << np.maximum(right - 1, 0), 0)
    up = (shift > 0) & ((remainder > half) | ((remainder == half) & ((quotient & 1) == 1)))
    quotient = quotient + up
    quotient = np.where(shift < 0, magnitude << np.maximum(-shift, 0), quotient)

    carry = quotient == 4096
    quotient = np.where(carry, 2048, quotient)
    biased = power + length - 1 + carry + BIAS

    result = (sign << 18) | (np.clip(biased, 0, 127) << 11) | (quotient - 2048)
    result = np.where(biased > 127, (sign << 18) | MAX_MAG, result)
    result = np.where((biased < 1) | (magnitude == 0), sign << 18, result)
    return result.astype(np.int64)


def _fields(a):
    a = np.asarray(a, dtype=np.int64)
    sign = (a >> 18) & 1
    exponent = (a >> 11) & EXP_MASK
    mantissa = np.where(exponent == 0, 0, 2048 + (a & FRAC_MASK))
    return sign, exponent, mantissa


def _sf_vec(n):
    n = np.asarray(n, dtype=np.int64)
    sign = (n < 0).astype(np.int64)
    return _pack(sign, np.abs(n), np.zeros_like(n))


def _add_vec(a, b):
    sign_a, exp_a, mant_a = _fields(a)
    sign_b, exp_b, mant_b = _fields(b)
    key_a = np.where(exp_a == 0, 0, np.asarray(a, dtype=np.int64) & 0x3FFFF)
    key_b = np.where(exp_b == 0, 0, np.asarray(b, dtype=np.int64) & 0x3FFFF)
    swap = key_b > key_a
    sign_big = np.where(swap, sign_b, sign_a)
    exp_big = np.where(swap, exp_b, exp_a)
    mant_big = np.where(swap, mant_b, mant_a)
    sign_small = np.where(swap, sign_a, sign_b)
    exp_small = np.where(swap, exp_a, exp_b)
    mant_small = np.where(swap, mant_a, mant_b)

    # beyond 16 bits of alignment the smaller operand only acts as a sticky bit
    distance = exp_big - exp_small
    aligned = mant_small << np.maximum(16 - distance, 0)
    aligned = np.where(distance > 16, 1, aligned)
    aligned = np.where(mant_small == 0, 0, aligned)
    wide = mant_big << 16
    magnitude = np.where(sign_big == sign_small, wide + aligned, wide - aligned)

    sign = np.where(magnitude == 0, 0, sign_big)
    return _pack(sign, magnitude, exp_big - LSB_OFFSET - 16)


def _mul_vec(a, b):
    sign_a, exp_a, mant_a = _fields(a)
    sign_b, exp_b, mant_b = _fields(b)
    return _pack(sign_a ^ sign_b, mant_a * mant_b, exp_a + exp_b - 2 * LSB_OFFSET)


def _div_vec(a, b):
    sign_a, exp_a, mant_a = _fields(a)
    sign_b, exp_b, mant_b = _fields(b)
    sign = sign_a ^ sign_b
    divisor = np.where(mant_b == 0, 1, mant_b)
    quotient = (mant_a << 14) // divisor
    sticky = ((mant_a << 14) % divisor) != 0
    result = _pack(sign, (quotient << 1) | sticky, exp_a - exp_b - 15)
    result = np.where((mant_b == 0) & (mant_a != 0), (sign << 18) | MAX_MAG, result)
    return result.astype(np.int64)


def _scale_vec(a, k):
    a = np.asarray(a, dtype=np.int64)
    sign, exponent, _ = _fields(a)
    biased = exponent + k
    result = (a & ~(np.int64(EXP_MASK) << 11)) | (np.clip(biased, 0, 127) << 11)
    result = np.where(biased > 127, (sign << 18) | MAX_MAG, result)
    result = np.where(biased < 1, sign << 18, result)
    return np.where(exponent == 0, a, result).astype(np.int64)


def _to_int_vec(a):
    sign, exponent, mantissa = _fields(a)
    power = exponent - LSB_OFFSET
    right = np.clip(-power, 0, 13)
    quotient = mantissa >> right
    remainder = mantissa & ((np.int64(1) << right) - 1)
    half = np.where(right > 0, np.int64(1) << np.maximum(right - 1, 0), 0)
    up = (right > 0) & ((remainder > half) | ((remainder == half) & ((quotient & 1) == 1)))
    whole = quotient + up
    whole = np.where(power > 0, 4096, whole)
    whole = np.where(sign == 1, -whole, whole)
    return np.clip(whole, -2048, 2047).astype(np.int64)


def _var_vec(c):
    c = np.asarray(c, dtype=np.int64)
    table = np.array(VAR_FRACTION, dtype=np.int64)
    return ((BIAS + ((c - 128) >> 3)) << 11) | table[c & 7]


def _code_vec(a):
    sign, exponent, mantissa = _fields(a)
    fraction = np.asarray(a, dtype=np.int64) & FRAC_MASK
    steps = np.searchsorted(np.array(CODE_THRESHOLD), fraction, side="right")
    code_value = np.clip(128 + 8 * (exponent - BIAS) + steps, 0, 254)
    return np.where((exponent == 0) | (sign == 1), 0, code_value).astype(np.int64)


# public operations

def _is_array(*values):
    return any(isinstance(v, np.ndarray) for v in values)


def sf(n):
    """Signed integer to short float."""
    if _is_array(n):
        return _sf_vec(n)
    return _round_scaled(int(n), 0)


def add(a, b):
    """a + b; an exact zero sum is +0."""
    if _is_array(a, b):
        return _add_vec(a, b)
    return _add_int(a, b)


def sub(a, b):
    """a - b; an exact zero difference is +0."""
    return add(a, b ^ SIGN)


def mul(a, b):
    """a * b."""
    if _is_array(a, b):
        return _mul_vec(a, b)
    return _mul_int(a, b)


def div(a, b):
    """a / b.  A zero divisor is outside the specification and saturates."""
    if _is_array(a, b):
        return _div_vec(a, b)
    return _div_int(a, b)


def scale(a, k):
    """a * 2^k by exponent change, saturating and flushing."""
    if _is_array(a, k):
        return _scale_vec(a, k)
    return _scale_int(a, k)


def to_int(a):
    """Nearest integer, ties to even, saturated to -2048 to 2047."""
    if _is_array(a):
        return _to_int_vec(a)
    return _to_int_int(a)


def var(c):
    """Variance code (0 to 255) to short float."""
    if _is_array(c):
        return _var_vec(c)
    return _var_int(c)


def code(a):
    """Short float to variance code (0 to 254); zero and negative give 0."""
    if _is_array(a):
        return _code_vec(a)
    return _code_int(a)
