"""Exact reference for the vector value and the FP32 addition, in rational arithmetic."""

from fractions import Fraction
from math import floor

NAN = 0x7FC00000
LANES = 10
WINDOW_FRACTION_BITS = 28

E4M3, E5M2, E2M1, INT8 = 0, 1, 2, 3

# exponent bits, mantissa bits, exponent bias
FLOAT_FORMATS = {
    E4M3: (4, 3, 7),
    E5M2: (5, 2, 15),
    E2M1: (2, 1, 1),
}

FORMAT_NAMES = {E4M3: "E4M3", E5M2: "E5M2", E2M1: "E2M1", INT8: "INT8"}


class Element:
    def __init__(self, value, unit, special):
        self.value = value
        self.unit = unit
        self.special = special


def decode(element_format, byte):
    """Value, weight of the lowest significand bit, and whether it is NaN or infinity."""
    if element_format == INT8:
        integer = byte - 256 if byte & 0x80 else byte
        return Element(Fraction(integer, 64), Fraction(1, 64), False)

    exponent_bits, mantissa_bits, bias = FLOAT_FORMATS[element_format]
    width = 1 + exponent_bits + mantissa_bits
    code = byte & ((1 << width) - 1)
    negative = (code >> (width - 1)) & 1
    exponent = (code >> mantissa_bits) & ((1 << exponent_bits) - 1)
    mantissa = code & ((1 << mantissa_bits) - 1)

    if element_format == E4M3:
        special = exponent == 15 and mantissa == 7
    elif element_format == E5M2:
        special = exponent == 31
    else:
        special = False

    if exponent == 0:
        magnitude = Fraction(mantissa, 1 << mantissa_bits) * Fraction(2) ** (1 - bias)
        unit = Fraction(2) ** (1 - bias - mantissa_bits)
    else:
        magnitude = (1 + Fraction(mantissa, 1 << mantissa_bits)) * Fraction(2) ** (exponent - bias)
        unit = Fraction(2) ** (exponent - bias - mantissa_bits)
    return Element(-magnitude if negative else magnitude, unit, special)


def fp32_round(value):
    """Round a nonzero rational to 24 significant bits, nearest even, and encode it.

    Returns the word and a dictionary of what happened on the way.
    """
    events = {"inexact": False, "tie": False, "carry": False, "overflow": False, "flush": False}
    negative = value < 0
    magnitude = abs(value)

    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    assert Fraction(2) ** exponent <= magnitude < Fraction(2) ** (exponent + 1)

    scaled = magnitude / Fraction(2) ** (exponent - 23)
    significand = floor(scaled)
    fraction = scaled - significand
    events["inexact"] = fraction != 0
    events["tie"] = fraction == Fraction(1, 2)
    if fraction > Fraction(1, 2) or (fraction == Fraction(1, 2) and significand % 2 == 1):
        significand += 1
    if significand == 1 << 24:
        significand = 1 << 23
        exponent += 1
        events["carry"] = True

    biased = exponent + 127
    if biased >= 255:
        events["overflow"] = True
        return NAN, events
    if biased <= 0:
        events["flush"] = True
        return 0, events
    word = (int(negative) << 31) | (biased << 23) | (significand - (1 << 23))
    return word, events


def vector_details(element_format, operand, weight, scale):
    """The slice's value V of a valid vector, with the facts that led to it."""
    details = {"reason": None, "truncated": False, "cancelled": False, "events": {}}

    if scale == 0xFF:
        details["reason"] = "nan scale"
        return NAN, details

    operands = [decode(element_format, (operand >> (8 * lane)) & 0xFF) for lane in range(LANES)]
    weights = [decode(element_format, (weight >> (8 * lane)) & 0xFF) for lane in range(LANES)]
    if any(element.special for element in operands + weights):
        details["reason"] = "nan element"
        return NAN, details

    products = [(a.value * w.value, a.unit * w.unit) for a, w in zip(operands, weights)]
    nonzero_units = [unit for value, unit in products if value != 0]
    if not nonzero_units:
        details["reason"] = "zero products"
        return 0, details

    least_weight = max(nonzero_units) / 2**WINDOW_FRACTION_BITS
    window_sum = Fraction(0)
    for value, unit in products:
        kept = floor(abs(value) / least_weight)
        if kept * least_weight != abs(value):
            details["truncated"] = True
        window_sum += kept if value >= 0 else -kept

    if window_sum == 0:
        details["reason"] = "zero sum"
        details["cancelled"] = True
        return 0, details

    scaled = window_sum * least_weight * Fraction(2) ** (scale - 127)
    word, events = fp32_round(scaled)
    details["reason"] = "converted"
    details["events"] = events
    return word, details


def vector_value(element_format, operand, weight, scale):
    return vector_details(element_format, operand, weight, scale)[0]


def fp32_value(word):
    """Value of an FP32 word whose exponent field is neither 0 nor 255."""
    exponent = (word >> 23) & 0xFF
    magnitude = Fraction((1 << 23) | (word & 0x7FFFFF), 1 << 23) * Fraction(2) ** (exponent - 127)
    return -magnitude if word >> 31 else magnitude


def add_details(x, y):
    """add(x, y) of the FP32 addition, with the facts that led to it."""
    details = {"reason": None, "events": {}}
    x_exponent = (x >> 23) & 0xFF
    y_exponent = (y >> 23) & 0xFF

    x_value = Fraction(0) if x_exponent == 0 else None
    y_value = Fraction(0) if y_exponent == 0 else None
    if x_exponent == 255 or y_exponent == 255:
        details["reason"] = "special input"
        return NAN, details
    if x_value is None:
        x_value = fp32_value(x)
    if y_value is None:
        y_value = fp32_value(y)

    total = x_value + y_value
    if total == 0:
        details["reason"] = "zero sum"
        return 0, details

    word, events = fp32_round(total)
    details["reason"] = "rounded"
    details["events"] = events
    return word, details


def add(x, y):
    return add_details(x, y)[0]
