"""Compare the SystemVerilog model with the exact reference on random and directed vectors."""

import argparse
import random
import struct
import subprocess
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import reference
from reference import E2M1, E4M3, E5M2, INT8

ROOT = Path(__file__).resolve().parents[2]
MODEL = ROOT / "tb" / "merino_model_pkg.sv"
BENCH = ROOT / "tests" / "model" / "check_model.sv"
CASES = ROOT / "tests" / "cases" / "arith_cases.hex"
SIMULATE = ROOT / "tools" / "model_sim.sh"

SCALE_CORNERS = [0, 1, 126, 127, 128, 254, 255]

ELEMENT_CORNERS = {
    E4M3: [0x00, 0x80, 0x01, 0x81, 0x07, 0x87, 0x08, 0x88, 0x38, 0xB8, 0x77, 0xF7, 0x78, 0x7E, 0xFE],
    E5M2: [0x00, 0x80, 0x01, 0x81, 0x03, 0x83, 0x04, 0x84, 0x3C, 0xBC, 0x3F, 0x7B, 0xFB, 0x78],
    E2M1: [0x0, 0x8, 0x1, 0x9, 0x2, 0xA, 0x6, 0x7, 0xF],
    INT8: [0x00, 0x01, 0xFF, 0x02, 0x7F, 0x80, 0x81, 0x40, 0xC0],
}

SPECIAL_ELEMENTS = {
    E4M3: [0x7F, 0xFF],
    E5M2: [0x7C, 0xFC, 0x7D, 0x7E, 0x7F, 0xFD, 0xFE, 0xFF],
    E2M1: [],
    INT8: [],
}

ADDITION_CORNERS = [
    0x00000000, 0x80000000, 0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF,
    0x00800000, 0x80800000, 0x00800001, 0x80800001, 0x01000000, 0x81000000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F7FFFFE, 0x7F000000, 0x7F800000, 0xFF800000,
    0x7FC00000, 0x7F800001, 0xFFFFFFFF, 0x3F800000, 0xBF800000, 0x3F800001,
    0xBF7FFFFF, 0x33800000, 0xB3800000, 0x33000000, 0x4B800000, 0x4B7FFFFF,
]


def is_special(element_format, byte):
    return reference.decode(element_format, byte).special


def random_element(rng, element_format, allow_special):
    while True:
        byte = rng.randrange(256)
        if allow_special or not is_special(element_format, byte):
            return byte


def with_high_bits(rng, element_format, byte):
    """E2M1 ignores bits [7:4], so fill them with noise."""
    if element_format == E2M1:
        return (rng.randrange(16) << 4) | (byte & 0xF)
    return byte


def float_element(rng, element_format, exponent, mantissa=None, negative=None):
    exponent_bits, mantissa_bits, _ = reference.FLOAT_FORMATS[element_format]
    if mantissa is None:
        mantissa = rng.randrange(1 << mantissa_bits)
    if negative is None:
        negative = rng.random() < 0.5
    sign_bit = 1 << (exponent_bits + mantissa_bits)
    return (sign_bit if negative else 0) | (exponent << mantissa_bits) | mantissa


def largest_exponent(element_format):
    return {E4M3: 15, E5M2: 30, E2M1: 3}[element_format]


def spread_lane(rng, element_format, exponent_sum):
    """Two elements whose exponent codes add to about exponent_sum, often with a zero mantissa."""
    top = largest_exponent(element_format)
    exponent_sum = max(2, min(2 * top, exponent_sum))
    first = rng.randint(max(1, exponent_sum - top), min(top, exponent_sum - 1))
    second = exponent_sum - first
    zero_mantissa = rng.random() < 0.6
    a = float_element(rng, element_format, first, 0 if zero_mantissa else None)
    w = float_element(rng, element_format, second, 0 if zero_mantissa else None)
    if element_format == E4M3 and (a & 0x7F) == 0x7F:
        a ^= 0x01
    if element_format == E4M3 and (w & 0x7F) == 0x7F:
        w ^= 0x01
    return a, w


def make_vector(rng, element_format):
    operand = [0] * reference.LANES
    weight = [0] * reference.LANES
    family = rng.choices(["uniform", "corner", "sparse", "cancel", "spread"], [15, 20, 15, 15, 35])[0]
    allow_special = rng.random() < 0.1

    if family == "uniform":
        for lane in range(reference.LANES):
            operand[lane] = random_element(rng, element_format, allow_special)
            weight[lane] = random_element(rng, element_format, allow_special)

    elif family == "corner":
        pool = ELEMENT_CORNERS[element_format] + (SPECIAL_ELEMENTS[element_format] if allow_special else [])
        for lane in range(reference.LANES):
            operand[lane] = rng.choice(pool)
            weight[lane] = rng.choice(pool)

    elif family == "sparse":
        active = rng.sample(range(reference.LANES), rng.randint(1, 3))
        for lane in range(reference.LANES):
            if lane in active:
                operand[lane] = random_element(rng, element_format, False)
                weight[lane] = random_element(rng, element_format, False)
            elif rng.random() < 0.5:
                operand[lane] = rng.choice([0x00, 0x80])
                weight[lane] = random_element(rng, element_format, False)
            else:
                operand[lane] = random_element(rng, element_format, False)
                weight[lane] = rng.choice([0x00, 0x80])
        if allow_special:
            lane = rng.randrange(reference.LANES)
            if SPECIAL_ELEMENTS[element_format]:
                operand[lane] = rng.choice(SPECIAL_ELEMENTS[element_format])

    elif family == "cancel":
        lanes = list(range(reference.LANES))
        rng.shuffle(lanes)
        for first, second in zip(lanes[0:8:2], lanes[1:8:2]):
            operand[first] = random_element(rng, element_format, False)
            weight[first] = random_element(rng, element_format, False)
            operand[second] = operand[first] ^ (0x08 if element_format == E2M1 else 0x80)
            weight[second] = weight[first]
        if rng.random() < 0.5:
            operand[lanes[8]] = random_element(rng, element_format, False)
            weight[lanes[8]] = random_element(rng, element_format, False)

    else:
        if element_format == INT8:
            return make_vector(rng, element_format)
        top = largest_exponent(element_format)
        emax = rng.randint(2, 2 * top)
        count = rng.randint(2, 4)
        lanes = rng.sample(range(reference.LANES), count)
        operand[lanes[0]], weight[lanes[0]] = spread_lane(rng, element_format, emax)
        for lane in lanes[1:]:
            gap = rng.randint(0, 46)
            operand[lane], weight[lane] = spread_lane(rng, element_format, emax - gap)

    operand = [with_high_bits(rng, element_format, byte) for byte in operand]
    weight = [with_high_bits(rng, element_format, byte) for byte in weight]
    operand_word = sum(byte << (8 * lane) for lane, byte in enumerate(operand))
    weight_word = sum(byte << (8 * lane) for lane, byte in enumerate(weight))
    if rng.random() < 0.5:
        scale = rng.choice(SCALE_CORNERS)
    else:
        scale = rng.randrange(256)
    return element_format, operand_word, weight_word, scale


def fp32(negative, exponent, fraction):
    return (int(negative) << 31) | (exponent << 23) | fraction


def make_addition(rng):
    family = rng.choices(["uniform", "corner", "close", "cancel", "tie", "overflow", "small"],
                         [10, 15, 25, 15, 15, 5, 15])[0]
    if family == "uniform":
        return rng.getrandbits(32), rng.getrandbits(32)
    if family == "corner":
        x = rng.choice(ADDITION_CORNERS)
        y = rng.choice(ADDITION_CORNERS) if rng.random() < 0.5 else rng.getrandbits(32)
        return (x, y) if rng.random() < 0.5 else (y, x)
    if family == "close":
        exponent = rng.randint(1, 254)
        other = min(254, max(1, exponent + rng.randint(-30, 30)))
        x = fp32(rng.random() < 0.5, exponent, rng.getrandbits(23))
        y = fp32(rng.random() < 0.5, other, rng.getrandbits(23))
        return x, y
    if family == "cancel":
        x = fp32(rng.random() < 0.5, rng.randint(1, 254), rng.getrandbits(23))
        magnitude = (x & 0x7FFFFFFF) + rng.randint(-3, 3)
        magnitude = min(0x7F7FFFFF, max(0x00800000, magnitude))
        return x, (x & 0x80000000) ^ 0x80000000 | magnitude
    if family == "tie":
        exponent = rng.randint(25, 254)
        x = fp32(rng.random() < 0.5, exponent, rng.getrandbits(23))
        offset = rng.choice([24, 24, 24, 23, 25])
        y = fp32(rng.random() < 0.5, exponent - offset, 0 if rng.random() < 0.7 else rng.getrandbits(23))
        return x, y
    if family == "overflow":
        x = fp32(False, rng.randint(252, 254), rng.getrandbits(23))
        y = fp32(False, rng.randint(230, 254), rng.getrandbits(23))
        negative = rng.random() < 0.5
        sign = 0x80000000 if negative else 0
        return x | sign, y | sign
    x = fp32(rng.random() < 0.5, rng.randint(1, 3), rng.getrandbits(23))
    y = fp32(not (x >> 31), rng.randint(1, 3), rng.getrandbits(23))
    return x, y


def vector_classes(element_format, details):
    classes = [f"format {reference.FORMAT_NAMES[element_format]}", details["reason"]]
    if details["truncated"]:
        classes.append("window truncation")
    for event, happened in details["events"].items():
        if happened:
            classes.append(event)
    return classes


def addition_classes(x, y, details):
    classes = [details["reason"]]
    if (x >> 23) & 0xFF == 0 or (y >> 23) & 0xFF == 0:
        classes.append("zero or subnormal input")
    for event, happened in details["events"].items():
        if happened:
            classes.append(event)
    return classes


VECTOR_CLASSES = [
    "format E4M3", "format E5M2", "format E2M1", "format INT8", "nan scale", "nan element",
    "zero products", "zero sum", "converted", "window truncation", "inexact", "tie", "carry",
    "overflow", "flush",
]

ADDITION_CLASSES = [
    "special input", "zero sum", "rounded", "zero or subnormal input", "inexact", "tie", "carry",
    "overflow", "flush",
]


def read_cases(path):
    cases = []
    for line in path.read_text().splitlines():
        text = line.split("//")[0].strip()
        if not text:
            continue
        fields = text.split("_")
        if fields[0] == "f":
            return cases
        element_format, operand, weight, scale, expected = (int(field, 16) for field in fields)
        cases.append((element_format, operand, weight, scale, expected, line.split("//")[1].strip()))
    raise SystemExit(f"{path}: no end line")


def ieee_single_sum(x, y):
    """Single precision sum of two normal words through double precision, or None past the normal range."""
    total = struct.unpack("<f", struct.pack("<I", x))[0] + struct.unpack("<f", struct.pack("<I", y))[0]
    if total == 0 or abs(total) < 2.0**-126 or abs(total) >= 2.0**128:
        return None
    try:
        word = struct.unpack("<I", struct.pack("<f", total))[0]
    except OverflowError:
        return None
    if (word >> 23) & 0xFF in (0, 255):
        return None
    return word


def simulate(arguments, vectors_path, work):
    if arguments.simulator == "verilator":
        build = work / "verilator"
        command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", "check_model",
                   "-Mdir", str(build), str(arguments.model), str(BENCH)]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout[-3000:], result.stderr[-3000:])
            raise SystemExit(f"build failed with exit code {result.returncode}")
        command = [str(build / "Vcheck_model"), f"+vectors={vectors_path}"]
    else:
        command = [str(SIMULATE), "--top", "check_model", str(arguments.model), str(BENCH),
                   f"+vectors={vectors_path}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        raise SystemExit(f"cannot run the simulator: {error}")
    (work / "simulation.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        raise SystemExit(f"simulation failed with exit code {result.returncode}")
    results = [int(line.split()[1], 16) for line in result.stdout.splitlines() if line.startswith("result ")]
    checked = [line for line in result.stdout.splitlines() if line.startswith("checked ")]
    if not checked or int(checked[-1].split()[1]) != len(results):
        raise SystemExit("the bench did not report the number of results it printed")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=7321)
    parser.add_argument("--vectors", type=int, default=60000)
    parser.add_argument("--additions", type=int, default=60000)
    parser.add_argument("--model", type=Path, default=MODEL)
    parser.add_argument("--cases", type=Path, default=CASES)
    parser.add_argument("--simulator", choices=["default", "verilator"], default="default")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "model_check")
    parser.add_argument("--least", type=int, default=20, help="fewest vectors each class must see")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)

    # stimulus
    items = []
    for index in range(arguments.vectors):
        items.append(("v", make_vector(rng, index % 4)))
    for _ in range(arguments.additions):
        items.append(("a", make_addition(rng)))
    cases = read_cases(arguments.cases)
    for case in cases:
        items.append(("case", case))

    lines = []
    for kind, item in items:
        if kind == "a":
            lines.append(f"a {item[0]:08x} {item[1]:08x}")
        else:
            lines.append(f"v {item[0]:x} {item[1]:020x} {item[2]:020x} {item[3]:02x}")
    vectors_path = work / "vectors.txt"
    vectors_path.write_text("\n".join(lines) + "\n")

    results = simulate(arguments, vectors_path, work)
    if len(results) != len(items):
        print(f"{len(items)} lines sent, {len(results)} results printed")
        return 1

    # comparison
    mismatches = []
    failing_items = 0
    vector_count = Counter()
    addition_count = Counter()
    ieee_checked = 0
    for (kind, item), result, line in zip(items, results, lines):
        before = len(mismatches)
        if kind == "a":
            expected, details = reference.add_details(*item)
            addition_count.update(addition_classes(item[0], item[1], details))
            ieee = None
            if (item[0] >> 23) & 0xFF not in (0, 255) and (item[1] >> 23) & 0xFF not in (0, 255):
                ieee = ieee_single_sum(*item)
            if ieee is not None:
                ieee_checked += 1
                if ieee != expected:
                    mismatches.append(f"{line}: reference {expected:08x}, single precision {ieee:08x}")
        else:
            expected, details = reference.vector_details(*item[:4])
            if kind == "v":
                vector_count.update(vector_classes(item[0], details))
            elif item[4] != expected:
                mismatches.append(f"{line}: case file {item[4]:08x}, reference {expected:08x} ({item[5]})")
        if result != expected:
            mismatches.append(f"{line}: model {result:08x}, reference {expected:08x}")
        if len(mismatches) > before:
            failing_items += 1

    print(f"seed {arguments.seed}, {arguments.vectors} vectors, {arguments.additions} additions, "
          f"{len(cases)} directed cases, {ieee_checked} additions also against single precision")
    print("vector classes: " + ", ".join(f"{name} {vector_count[name]}" for name in VECTOR_CLASSES))
    print("addition classes: " + ", ".join(f"{name} {addition_count[name]}" for name in ADDITION_CLASSES))

    thin = [name for name in VECTOR_CLASSES if vector_count[name] < arguments.least]
    thin += [name for name in ADDITION_CLASSES if addition_count[name] < arguments.least]
    if thin:
        print(f"classes seen fewer than {arguments.least} times: {', '.join(thin)}")

    for mismatch in mismatches[:20]:
        print(mismatch)
    print(f"{len(items) - failing_items} passed, {failing_items} failed")
    return 1 if failing_items or thin else 0


if __name__ == "__main__":
    sys.exit(main())
