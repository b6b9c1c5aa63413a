"""Write tests/cases/arith_cases.hex from the exact reference."""

import argparse
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import reference
from reference import E2M1, E4M3, E5M2, INT8, NAN

CASE_FILE = Path(__file__).resolve().parents[2] / "tests" / "cases" / "arith_cases.hex"


def lanes(elements):
    word = 0
    for lane, element in elements.items():
        word |= element << (8 * lane)
    return word


def every_lane(element):
    return {lane: element for lane in range(reference.LANES)}


def negated(format_code, elements):
    sign_bit = 0x08 if format_code == E2M1 else 0x80
    return {lane: element ^ sign_bit for lane, element in elements.items()}


class Case:
    def __init__(self, name, format_code, operand, weight, scale=127, chapter=None, exact=None):
        self.name = name
        self.format_code = format_code
        self.operand = lanes(operand)
        self.weight = lanes(weight)
        self.scale = scale
        self.chapter = chapter
        self.exact = exact

    def expected(self):
        return reference.vector_value(self.format_code, self.operand, self.weight, self.scale)

    def exact_word(self):
        """The word that rounding the exact sum, with no window, would give."""
        total = Fraction(0)
        for lane in range(reference.LANES):
            a = reference.decode(self.format_code, (self.operand >> (8 * lane)) & 0xFF)
            w = reference.decode(self.format_code, (self.weight >> (8 * lane)) & 0xFF)
            total += a.value * w.value
        return reference.fp32_round(total * Fraction(2) ** (self.scale - 127))[0]

    def line(self):
        return (f"{self.format_code:x}_{self.operand:020x}_{self.weight:020x}_"
                f"{self.scale:02x}_{self.expected():08x} // {self.name}")


TINY_LANES = {lane: 0x01 for lane in range(1, 10)}

# the worked cases of the Arithmetic chapter, with the chapter's words
WORKED = [
    Case("unit product", E4M3, {0: 0x38}, {0: 0x38}, chapter=0x3F800000),
    Case("zero element left out of the maximum", E5M2, {0: 0x00, **TINY_LANES}, {0: 0x7B, **TINY_LANES},
         chapter=0x31100000),
    Case("window truncation", E5M2, {0: 0x7B, 1: 0xFB, 2: 0x04, 3: 0x01}, {0: 0x3C, 1: 0x3C, 2: 0x3C, 3: 0x01},
         chapter=0x38800000, exact=0x38800020),
    Case("tie to even", E5M2, {0: 0x7B, 1: 0x18}, {0: 0x3C, 1: 0x3C}, chapter=0x47600000, exact=0x47600000),
    Case("NaN scale", E4M3, {0: 0x38}, {0: 0x38}, scale=0xFF, chapter=NAN),
    Case("overflow", E5M2, {0: 0x7B}, {0: 0x7B}, scale=254, chapter=NAN),
    Case("flush", E2M1, {0: 0x01}, {0: 0x01}, scale=0, chapter=0x00000000),
]

UNIT_LANES = {lane: 0x38 for lane in range(10)}
POWER_LANES = {lane: 0x10 + 8 * lane for lane in range(10)}
CARRY_OPERAND = {0: 0x78, 1: 0x81}
CARRY_WEIGHT = {0: 0x78, 1: 0x01}
FLUSH_CARRY_OPERAND = {0: 0x3C, 1: 0x81}
FLUSH_CARRY_WEIGHT = {0: 0x3C, 1: 0x01}
TIE_OPERAND = {0: 0x7B, 1: 0x18, 2: 0x1C}
TIE_WEIGHT = {0: 0x3C, 1: 0x3C, 2: 0x3C}

DIRECTED = [
    # scale and element specials
    Case("NaN scale on a zero vector", E4M3, {}, {}, scale=0xFF),
    Case("NaN scale on an INT8 vector", INT8, {0: 0x80}, {0: 0x80}, scale=0xFF),
    Case("E4M3 NaN operand beside a zero weight", E4M3, {**UNIT_LANES, 4: 0x7F}, {**UNIT_LANES, 4: 0x00}),
    Case("E4M3 negative NaN weight beside a zero operand", E4M3, {9: 0x00}, {9: 0xFF}),
    Case("E4M3 0x7E is the largest number, not NaN", E4M3, {0: 0x7E}, {0: 0x7E}),
    Case("E5M2 infinity operand times zero", E5M2, {0: 0x7C}, {0: 0x00}),
    Case("E5M2 negative infinity weight", E5M2, {0: 0x3C, 7: 0x3C}, {0: 0x3C, 7: 0xFC}),
    Case("E5M2 NaN 0x7D operand", E5M2, {2: 0x7D}, {2: 0x3C}),
    Case("E5M2 NaN 0xFF weight", E5M2, {5: 0x3C}, {5: 0xFF}),
    Case("NaN element before a flush", E4M3, {0: 0x01, 1: 0x7F}, {0: 0x01, 1: 0x00}, scale=0),
    Case("NaN element before cancellation", E5M2, {0: 0x7B, 1: 0xFB, 2: 0x7E}, {0: 0x3C, 1: 0x3C, 2: 0x00}),
    Case("E2M1 ignores the high bits", E2M1, {0: 0xF2}, {0: 0x72}),
    Case("E2M1 high bits set on negative six times six", E2M1, {0: 0xFF}, {0: 0x77}),
    Case("INT8 0x7F and 0xFF are numbers", INT8, {0: 0x7F, 1: 0xFF}, {0: 0x7F, 1: 0x7F}),

    # overflow, flush and the rounding carry
    Case("largest finite after scale", E4M3, {0: 0x7E}, {0: 0x7E}, scale=237),
    Case("overflow after scale", E4M3, {0: 0x7E}, {0: 0x7E}, scale=238),
    Case("unit product at scale 254", E4M3, {0: 0x38}, {0: 0x38}, scale=254),
    Case("unit product at scale 128", E4M3, {0: 0x38}, {0: 0x38}, scale=128),
    Case("unit product at scale 126", E4M3, {0: 0x38}, {0: 0x38}, scale=126),
    Case("unit product at scale 1 is the smallest normal", E4M3, {0: 0x38}, {0: 0x38}, scale=1),
    Case("unit product at scale 0 flushes", E4M3, {0: 0x38}, {0: 0x38}, scale=0),
    Case("rounding carry", E4M3, CARRY_OPERAND, CARRY_WEIGHT),
    Case("rounding carry into overflow", E4M3, CARRY_OPERAND, CARRY_WEIGHT, scale=239),
    Case("rounding carry out of flush", E5M2, FLUSH_CARRY_OPERAND, FLUSH_CARRY_WEIGHT, scale=1),
    Case("rounding carry that still flushes", E5M2, FLUSH_CARRY_OPERAND, FLUSH_CARRY_WEIGHT, scale=0),

    # rounding and the window
    Case("tie rounded up to even", E5M2, TIE_OPERAND, TIE_WEIGHT),
    Case("negative tie rounded up to even", E5M2, negated(E5M2, TIE_OPERAND), TIE_WEIGHT),
    Case("just above a tie", E5M2, {0: 0x7B, 1: 0x18, 2: 0x01}, {0: 0x3C, 1: 0x3C, 2: 0x3C}),
    Case("negative truncation toward zero", E5M2, {0: 0x7B, 1: 0xFB, 2: 0x84, 3: 0x81},
         {0: 0x3C, 1: 0x3C, 2: 0x3C, 3: 0x01}),
    Case("partial truncation", E5M2, {0: 0x40, 1: 0xC0, 2: 0x07}, {0: 0x40, 1: 0x40, 2: 0x01}),
    Case("negative partial truncation", E5M2, {0: 0x40, 1: 0xC0, 2: 0x87}, {0: 0x40, 1: 0x40, 2: 0x01}),
    Case("largest product kept 33 bits down", E5M2, {0: 0x44, 1: 0xC4, 2: 0x07}, {0: 0x48, 1: 0x48, 2: 0x07}),
    Case("largest product lost 34 bits down", E5M2, {0: 0x48, 1: 0xC8, 2: 0x07}, {0: 0x48, 1: 0x48, 2: 0x07}),
    Case("exact cancellation", E5M2, {0: 0x7B, 1: 0xFB}, {0: 0x3C, 1: 0x3C}),
    Case("cancellation leaving a negative rest", E4M3, {0: 0x38, 1: 0xB8, 2: 0x88}, {0: 0x38, 1: 0x38, 2: 0x38}),

    # signs and zeros
    Case("negative unit product", E4M3, {0: 0xB8}, {0: 0x38}),
    Case("two negative elements", E4M3, {0: 0xB8}, {0: 0xB8}),
    Case("negative zeros give +0", E4M3, {0: 0x80, 1: 0x80}, {0: 0x7E, 1: 0x80}),
    Case("E2M1 negative zero", E2M1, {0: 0x08}, {0: 0x07}),
    Case("lanes do not cross", E4M3, {0: 0x38}, {1: 0x38}),
    Case("every lane a different power of two", E4M3, UNIT_LANES, POWER_LANES),

    # zero products and the maximum exponent
    Case("zero weight beside a large operand", E5M2, {0: 0x7B, **TINY_LANES}, {0: 0x00, **TINY_LANES}),
    Case("negative zero operand beside a large weight", E5M2, {0: 0x80, **TINY_LANES}, {0: 0x7B, **TINY_LANES}),
    Case("one tiny product beside a zero product", E5M2, {0: 0x00, 1: 0x01}, {0: 0x7B, 1: 0x01}),
    Case("only zero products", E5M2, every_lane(0x7B), every_lane(0x00)),

    # INT8
    Case("INT8 -128 x -128", INT8, {0: 0x80}, {0: 0x80}),
    Case("INT8 -128 x -128 in every lane", INT8, every_lane(0x80), every_lane(0x80)),
    Case("INT8 -128 x 127", INT8, {0: 0x80}, {0: 0x7F}),
    Case("INT8 smallest product", INT8, {0: 0x01}, {0: 0x01}),
    Case("INT8 smallest negative product", INT8, {0: 0xFF}, {0: 0x01}),
    Case("INT8 lane sums", INT8, {lane: lane + 1 for lane in range(10)}, every_lane(0x01)),
    Case("INT8 cancellation", INT8, {0: 0x80, 1: 0x80, 2: 0x80}, {0: 0x80, 1: 0x7F, 2: 0x01}),

    # largest and smallest magnitudes
    Case("E4M3 largest in every lane", E4M3, every_lane(0x7E), every_lane(0x7E)),
    Case("E4M3 largest negative in every lane", E4M3, every_lane(0xFE), every_lane(0x7E)),
    Case("E4M3 smallest", E4M3, {0: 0x01}, {0: 0x01}),
    Case("E5M2 largest in every lane", E5M2, every_lane(0x7B), every_lane(0x7B)),
    Case("E5M2 smallest", E5M2, {0: 0x01}, {0: 0x01}),
    Case("E5M2 smallest at scale 1 flushes", E5M2, {0: 0x01}, {0: 0x01}, scale=1),
    Case("E2M1 largest in every lane", E2M1, every_lane(0x07), every_lane(0x07)),
    Case("E2M1 largest negative", E2M1, {0: 0x0F}, {0: 0x07}),
    Case("E2M1 smallest", E2M1, {0: 0x01}, {0: 0x01}),
    Case("INT8 largest positive in every lane", INT8, every_lane(0x7F), every_lane(0x7F)),
]

# an E5M2 infinity among the weights, in each lane that the list above leaves out
DIRECTED += [
    Case(f"E5M2 infinity weight in lane {lane}", E5M2, {lane: 0x3C}, {lane: 0x7C})
    for lane in (0, 1, 2, 3, 4, 6, 8, 9)
]


def check_chapter(cases):
    """Compare each worked case with the word the chapter gives."""
    problems = []
    for case in cases:
        got = case.expected()
        if case.chapter is not None and got != case.chapter:
            problems.append(f"{case.name}: chapter gives {case.chapter:08x}, reference gives {got:08x}")
        if case.exact is not None and case.exact_word() != case.exact:
            problems.append(f"{case.name}: chapter gives an exact word of {case.exact:08x}, "
                            f"reference gives {case.exact_word():08x}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", type=Path, default=CASE_FILE)
    arguments = parser.parse_args()

    problems = check_chapter(WORKED)
    for problem in problems:
        print(problem)
    if problems:
        print(f"{len(problems)} worked cases disagree with the chapter, no file written")
        return 1

    lines = ["// written by tests/model/make_cases.py from tests/model/reference.py"]
    lines += [case.line() for case in WORKED + DIRECTED]
    lines.append("f" + "_" + "0" * 20 + "_" + "0" * 20 + "_00_00000000 // end of list")
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"{len(WORKED)} worked and {len(DIRECTED)} directed cases written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
