#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

MACRO = "merino_mac"


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# statements of the file, each a tuple of its words, without comments; the
# writer puts one statement on a line, and block lines carry no semicolon
def statements(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
    result = []
    for line in text.splitlines():
        for part in line.split("#", 1)[0].split(";"):
            if part.split():
                result.append(tuple(part.split()))
    return result


# the macro's own statements, each pin's shapes and the units, by section
def sections(path):
    units = None
    header = []
    pins = {}
    inside_macro = False
    pin = None
    port_layer = None
    obstruction = False
    seen_macro = False
    for statement in statements(path):
        keyword = statement[0]
        if not inside_macro:
            if keyword == "DATABASE" and len(statement) == 3 and statement[1] == "MICRONS":
                units = statement[2]
            elif keyword == "MACRO":
                if len(statement) != 2:
                    fail(f"{path}: MACRO statement {' '.join(statement)} is not understood")
                if statement[1] == MACRO:
                    inside_macro = True
                    seen_macro = True
            continue
        if obstruction:
            if statement == ("END",):
                obstruction = False
            continue
        if pin is not None:
            if statement == ("END", pin["name"]):
                pins[pin["name"]] = pin
                pin = None
            elif keyword == "PORT":
                port_layer = None
            elif statement == ("END",):
                port_layer = None
            elif keyword == "LAYER":
                port_layer = statement[1]
            elif keyword in ("RECT", "POLYGON"):
                if port_layer is None:
                    fail(f"{path}: pin {pin['name']} has a shape outside a layer")
                pin["shapes"].append(" ".join((port_layer,) + statement))
            else:
                pin["statements"].append(" ".join(statement))
            continue
        if keyword == "PIN":
            if len(statement) != 2:
                fail(f"{path}: PIN statement {' '.join(statement)} is not understood")
            if statement[1] in pins:
                fail(f"{path}: pin {statement[1]} is given twice")
            pin = {"name": statement[1], "statements": [], "shapes": []}
        elif keyword == "OBS":
            obstruction = True
        elif statement == ("END", MACRO):
            inside_macro = False
        else:
            header.append(" ".join(statement))
    if not seen_macro:
        fail(f"{path} holds no MACRO {MACRO}")
    if inside_macro or pin is not None or obstruction:
        fail(f"{path} ends inside the macro {MACRO}")
    if units is None:
        fail(f"{path} gives no DATABASE MICRONS")
    if not any(line.startswith("SIZE ") for line in header):
        fail(f"{path}: {MACRO} has no SIZE")
    if not pins:
        fail(f"{path}: {MACRO} has no pin")

    # shapes are compared as sets, so that the writer's order does not count
    def digest(lines):
        return hashlib.sha256("\n".join(lines).encode()).hexdigest()

    result = {}
    size_lines = [f"DATABASE MICRONS {units}"] + header
    size = next(line for line in header if line.startswith("SIZE "))
    result["size"] = (digest(size_lines), size)
    signal_lines = []
    signal_count = 0
    signal_shapes = 0
    for name in sorted(pins):
        pin = pins[name]
        if not pin["shapes"]:
            fail(f"{path}: pin {name} has no shape")
        uses = [line.split()[1] for line in pin["statements"] if line.startswith("USE ")]
        lines = [f"PIN {name}"] + pin["statements"] + sorted(pin["shapes"])
        if uses and uses[0] in ("POWER", "GROUND"):
            result[name] = (digest(lines), f"{uses[0].lower()}, {len(pin['shapes'])} shapes")
        else:
            signal_lines += lines
            signal_count += 1
            signal_shapes += len(pin["shapes"])
    result["pins"] = (digest(signal_lines), f"{signal_count} signal pins, {signal_shapes} shapes")
    return result


def file_digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def extract(args):
    found = sections(args.lef)
    with open(args.output, "w") as stream:
        stream.write(f"# size, signal pins and supply pins of {args.name} abstract of {MACRO}, each a digest\n")
        stream.write("# of its statements with the shapes sorted; the obstructions are left out\n")
        origin = f" --origin \"{args.origin}\"" if args.origin else ""
        stream.write(f"# written by: python3 scripts/lef_sections.py extract {args.lef} {args.output} --name \"{args.name}\"{origin}\n")
        stream.write(f"# from {args.lef}, sha256 {file_digest(args.lef)}\n")
        if args.origin:
            stream.write(f"# which is {args.origin}\n")
        for name, (value, summary) in found.items():
            stream.write(f"{name} {value} {summary}\n")
    print(f"wrote {args.output}: {len(found)} sections of {args.lef}")


def check(args):
    print(f"note  reads {args.lef} and {args.sections}")
    if not os.path.isfile(args.sections):
        fail(f"{args.sections} does not exist")
    expected = {}
    for number, line in enumerate(open(args.sections), 1):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        match = re.match(r"^(\S+) ([0-9a-f]{64}) (.+)$", line)
        if not match:
            fail(f"{args.sections}, line {number} is not understood: {line}")
        if match.group(1) in expected:
            fail(f"{args.sections}, line {number} gives {match.group(1)} again")
        expected[match.group(1)] = (match.group(2), match.group(3))
    for name in ("size", "pins"):
        if name not in expected:
            fail(f"{args.sections} gives no {name} section")
    found = sections(args.lef)

    failed = 0
    for name in sorted(set(expected) | set(found)):
        if name not in found:
            print(f"FAIL  {name}: in {args.sections} but not in {args.lef}")
            failed += 1
        elif name not in expected:
            print(f"FAIL  {name}: in {args.lef} ({found[name][1]}) but not in {args.sections}")
            failed += 1
        elif found[name][0] != expected[name][0]:
            print(f"FAIL  {name}: {found[name][1]}, sha256 {found[name][0][:12]}, differs from {expected[name][1]}, sha256 {expected[name][0][:12]}")
            failed += 1
        else:
            print(f"pass  {name}: {found[name][1]}")
    if failed:
        fail(f"{failed} of {len(set(expected) | set(found))} sections of {args.lef} differ from {args.sections}")
    print(f"hand-off abstract: size, pins and supplies as in {args.sections}, {len(found)} sections, passed")


def main():
    parser = argparse.ArgumentParser(description=f"the size, pins and supplies of an abstract of {MACRO}, as digests")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("extract", help="write the digests of a LEF")
    command.add_argument("lef")
    command.add_argument("output")
    command.add_argument("--name", required=True, help="whose abstract it is, such as \"release 1.3's\"")
    command.add_argument("--origin", help="how that LEF was made, so that it can be made again")
    command = commands.add_parser("check", help="compare a LEF with written digests")
    command.add_argument("lef")
    command.add_argument("sections")
    args = parser.parse_args()
    if not os.path.isfile(args.lef):
        fail(f"{args.lef} does not exist")
    extract(args) if args.command == "extract" else check(args)


main()
