# FP32 arithmetic

from fractions import Fraction

RD = "RD"
RU = "RU"
RN = "RN"
MODES = (RD, RU, RN)

QUIET_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
LARGEST_FINITE = 0x7F7FFFFF
SMALLEST_NORMAL = 0x00800000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000

ZERO = "zero"
FINITE = "finite"
INFINITE = "infinite"
NAN = "nan"

SIGNIFICAND_BITS = 24
EXPONENT_BIAS = 127
SIGN_BIT = 0x80000000


# Operand decoding

def sign_of(bits):
    return (bits >> 31) & 1


def decode(bits):
    """Return (kind, sign, significand, exponent), value = significand * 2**exponent."""
    sign = sign_of(bits)
    field = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if field == 0xFF:
        if fraction:
            return NAN, sign, 0, 0
        return INFINITE, sign, 0, 0

    # Read subnormals as zeros of their sign
    if field == 0:
        return ZERO, sign, 0, 0
    return FINITE, sign, fraction | 0x800000, field - EXPONENT_BIAS - 23


def is_nan(bits):
    return decode(bits)[0] == NAN


def negate(bits):
    return bits ^ SIGN_BIT


def zero_of(sign):
    return NEGATIVE_ZERO if sign else POSITIVE_ZERO


def infinity_of(sign):
    return NEGATIVE_INFINITY if sign else POSITIVE_INFINITY


def check_mode(mode):
    if mode not in MODES:
        raise ValueError(f"unknown rounding mode {mode!r}")


# Result rounding

def round_up_magnitude(sign, mode, remainder, half, lowest_bit):
    if remainder == 0:
        return False
    if mode == RN:
        if remainder > half:
            return True
        if remainder < half:
            return False
        return lowest_bit == 1
    if mode == RU:
        return sign == 0
    return sign == 1


def tiny_result(sign, mode):
    # Round tiny results outward in the directed modes
    if mode == RD:
        return SIGN_BIT | SMALLEST_NORMAL if sign else POSITIVE_ZERO
    if mode == RU:
        return NEGATIVE_ZERO if sign else SMALLEST_NORMAL
    return zero_of(sign)


def overflow_result(sign, mode):
    if mode == RD:
        return NEGATIVE_INFINITY if sign else LARGEST_FINITE
    if mode == RU:
        return SIGN_BIT | LARGEST_FINITE if sign else POSITIVE_INFINITY
    return infinity_of(sign)


def round_exact(sign, magnitude, exponent, mode):
    """Round sign * magnitude * 2**exponent (magnitude > 0) to FP32 bits."""
    check_mode(mode)
    length = magnitude.bit_length()
    leading = length - 1 + exponent

    # Decide tininess before rounding
    if leading < -126:
        return tiny_result(sign, mode)

    # Keep 24 significant bits
    shift = length - SIGNIFICAND_BITS
    if shift > 0:
        significand = magnitude >> shift
        remainder = magnitude - (significand << shift)
        half = 1 << (shift - 1)
        if round_up_magnitude(sign, mode, remainder, half, significand & 1):
            significand += 1
        scaled = exponent + shift
    else:
        significand = magnitude << -shift
        scaled = exponent + shift
    if significand == 1 << SIGNIFICAND_BITS:
        significand >>= 1
        scaled += 1

    # Apply the overflow rule of the mode
    top = scaled + 23
    if top > 127:
        return overflow_result(sign, mode)
    return (sign << 31) | ((top + EXPONENT_BIAS) << 23) | (significand & 0x7FFFFF)


# Addition

def add(a, b, mode):
    check_mode(mode)
    kind_a, sign_a, mag_a, exp_a = decode(a)
    kind_b, sign_b, mag_b, exp_b = decode(b)

    # Propagate NaN and infinities
    if kind_a == NAN or kind_b == NAN:
        return QUIET_NAN
    if kind_a == INFINITE and kind_b == INFINITE:
        if sign_a != sign_b:
            return QUIET_NAN
        return infinity_of(sign_a)
    if kind_a == INFINITE:
        return infinity_of(sign_a)
    if kind_b == INFINITE:
        return infinity_of(sign_b)

    # Handle zero operands
    if kind_a == ZERO and kind_b == ZERO:
        if sign_a == sign_b:
            return zero_of(sign_a)
        return exact_zero_sum(mode)
    if kind_a == ZERO:
        return b
    if kind_b == ZERO:
        return a

    # Align and sum exactly
    exponent = min(exp_a, exp_b)
    value_a = mag_a << (exp_a - exponent)
    value_b = mag_b << (exp_b - exponent)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return exact_zero_sum(mode)
    sign = 1 if total < 0 else 0
    return round_exact(sign, abs(total), exponent, mode)


def exact_zero_sum(mode):
    return NEGATIVE_ZERO if mode == RD else POSITIVE_ZERO


def subtract(a, b, mode):
    # Subtract as a sum with the second operand negated
    return add(a, negate(b), mode)


# Multiplication

def multiply(a, b, mode):
    check_mode(mode)
    kind_a, sign_a, mag_a, exp_a = decode(a)
    kind_b, sign_b, mag_b, exp_b = decode(b)
    sign = sign_a ^ sign_b

    # Handle special operands
    if kind_a == NAN or kind_b == NAN:
        return QUIET_NAN
    if (kind_a == INFINITE and kind_b == ZERO) or (kind_a == ZERO and kind_b == INFINITE):
        return QUIET_NAN
    if kind_a == INFINITE or kind_b == INFINITE:
        return infinity_of(sign)
    if kind_a == ZERO or kind_b == ZERO:
        return zero_of(sign)
    return round_exact(sign, mag_a * mag_b, exp_a + exp_b, mode)


# Division

def divide(a, b, mode):
    check_mode(mode)
    kind_a, sign_a, mag_a, exp_a = decode(a)
    kind_b, sign_b, mag_b, exp_b = decode(b)
    sign = sign_a ^ sign_b

    # Handle special operands
    if kind_a == NAN or kind_b == NAN:
        return QUIET_NAN
    if kind_a == kind_b and kind_a in (INFINITE, ZERO):
        return QUIET_NAN
    if kind_a == INFINITE or kind_b == ZERO:
        return infinity_of(sign)
    if kind_a == ZERO or kind_b == INFINITE:
        return zero_of(sign)

    # Form a quotient of 26 or more bits with a sticky bit
    extra = 2 * SIGNIFICAND_BITS + 2
    quotient, remainder = divmod(mag_a << extra, mag_b)
    quotient = (quotient << 1) | (1 if remainder else 0)
    return round_exact(sign, quotient, exp_a - exp_b - extra - 1, mode)


# Halving and quartering

def scale_down(bits, steps):
    kind, sign, _, _ = decode(bits)
    if kind in (NAN, INFINITE):
        return bits
    if kind == ZERO:
        return zero_of(sign)
    field = (bits >> 23) & 0xFF
    lowered = field - steps
    if lowered < 1:
        return zero_of(sign)
    return (bits & ~(0xFF << 23)) | (lowered << 23)


def half(bits):
    return scale_down(bits, 1)


def quarter(bits):
    return scale_down(bits, 2)


# Comparison and conversion helpers

def is_positive_normal(bits):
    kind, sign, _, _ = decode(bits)
    return kind == FINITE and sign == 0


def exact_value(bits):
    """Return the exact value as (numerator, denominator) of a finite input, None otherwise."""
    kind, sign, magnitude, exponent = decode(bits)
    if kind == ZERO:
        return 0, 1
    if kind != FINITE:
        return None
    numerator = -magnitude if sign else magnitude
    if exponent >= 0:
        return numerator << exponent, 1
    return numerator, 1 << -exponent


def from_decimal(text):
    """Encode a decimal string by exact round to nearest (for writing test inputs only)."""
    value = Fraction(text)
    if value == 0:
        return NEGATIVE_ZERO if text.strip().startswith("-") else POSITIVE_ZERO
    sign = 1 if value < 0 else 0
    numerator = abs(value.numerator)
    denominator = value.denominator

    # Form 26 or more bits with a sticky bit
    extra = max(0, 2 * SIGNIFICAND_BITS + 2 + denominator.bit_length() - numerator.bit_length())
    quotient, remainder = divmod(numerator << extra, denominator)
    quotient = (quotient << 1) | (1 if remainder else 0)
    return round_exact(sign, quotient, -extra - 1, RN)


def to_fraction(bits):
    """Return the exact value of a zero or finite input as a Fraction, None otherwise."""
    pair = exact_value(bits)
    if pair is None:
        return None
    return Fraction(pair[0], pair[1])
