#!/usr/bin/env python3
import argparse
import sys
import tomllib

LAYER = "M9"

# the outer M9 straps of each rail, out of the VSS and VDD pairs that repeat
# every 21.6 um from x = 5.4 with VDD 2.6 um east of VSS
STRAPS = {"VDD": (8.0, 51.2), "VSS": (5.4, 48.6)}

BLOCK_HEIGHT = 743.04
TILE_BASE = 2.16
TILE_PITCH = 45.36
TILES = 16
PAD_LENGTH = 16.0
FEED_STEP = 2.0

# the VDD pad over the control region runs from 727.0 to 743.0 um, so that
# its last point stays inside the north edge
CONTROL_PAD_MIDDLE = 735.0

BEGIN = "# begin feed points"
END = "# end feed points"
NOTE = [
    "# generated from the feed pattern by python3 scripts/power_sources.py signoff/merino_mac.common.toml",
    "# and checked with --check, so change the pattern in the script rather than these lists",
]


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# VSS pads at the tiles' edges, VDD pads at their middles and over the control region
def pad_middles():
    return {
        "VDD": [TILE_BASE + TILE_PITCH * (k + 0.5) for k in range(TILES)] + [CONTROL_PAD_MIDDLE],
        "VSS": [TILE_BASE + TILE_PITCH * k for k in range(TILES + 1)],
    }


# a row of points for each pad, on both straps of its rail, without those past the block's edges
def pads():
    rows = {}
    steps = round(PAD_LENGTH / FEED_STEP)
    for rail, middles in pad_middles().items():
        rows[rail] = []
        for middle in middles:
            along = [round(middle - PAD_LENGTH / 2 + FEED_STEP * step, 3) for step in range(steps + 1)]
            along = [y for y in along if 0.0 <= y <= BLOCK_HEIGHT]
            rows[rail].append([[LAYER, x, y] for x in STRAPS[rail] for y in along])
    return rows


def flat(rows):
    return [point for row in rows for point in row]


def text():
    lines = [BEGIN, *NOTE]
    for rail, rows in pads().items():
        lines.append(f"sources.{rail} = [")
        for index, row in enumerate(rows):
            points = ", ".join(f'["{layer}", {x!r}, {y!r}]' for layer, x, y in row)
            lines.append(f"  {points}{',' if index < len(rows) - 1 else ''}")
        lines.append("]")
    lines.append(END)
    return lines


def marked(path):
    try:
        with open(path) as file:
            lines = file.read().split("\n")
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
    begins = [index for index, line in enumerate(lines) if line == BEGIN]
    ends = [index for index, line in enumerate(lines) if line == END]
    if len(begins) != 1 or len(ends) != 1 or begins[0] > ends[0]:
        fail(f"{path} needs one line '{BEGIN}' and one later line '{END}' in its [power] table")
    return lines, begins[0], ends[0]


def parsed_sources(path):
    try:
        with open(path, "rb") as file:
            configuration = tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path} cannot be parsed: {error}")
    sources = configuration.get("power", {}).get("sources")
    if not isinstance(sources, dict):
        fail(f"{path} has no power.sources")
    return sources


def compare(path):
    found = parsed_sources(path)
    expected = {rail: flat(rows) for rail, rows in pads().items()}
    problems = []
    for rail in sorted(set(found) | set(expected)):
        have = found.get(rail)
        want = expected.get(rail)
        if have is None or want is None:
            problems.append(f"sources.{rail} is {'missing' if have is None else 'not part of the pattern'}")
            continue
        if len(have) != len(want):
            problems.append(f"sources.{rail} has {len(have)} points, the pattern {len(want)}")
        for index, (point, wanted) in enumerate(zip(have, want)):
            if point != wanted:
                problems.append(f"sources.{rail}[{index}] is {point}, the pattern gives {wanted}")
                break
    return problems, expected


def main():
    parser = argparse.ArgumentParser(description="writes or checks the block's supply feed points in its sign-off configuration")
    parser.add_argument("configuration", nargs="?", default="signoff/merino_mac.common.toml")
    parser.add_argument("--check", action="store_true", help="compare the file with the pattern and write nothing")
    arguments = parser.parse_args()
    path = arguments.configuration

    lines, begin, end = marked(path)
    if arguments.check:
        problems, expected = compare(path)
        if lines[begin:end + 1] != text():
            problems.append("the lines between the markers are not as the generator writes them")
        for problem in problems:
            print(f"FAIL  {problem}")
        if problems:
            print(f"feed points in {path} differ from the pattern, rewrite them with python3 scripts/power_sources.py {path}")
            sys.exit(1)
        counts = ", ".join(f"{len(points)} {rail}" for rail, points in expected.items())
        print(f"pass  feed points in {path} match the pattern: {counts}")
        return

    with open(path, "w") as file:
        file.write("\n".join(lines[:begin] + text() + lines[end + 1:]))
    problems, expected = compare(path)
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        sys.exit(1)
    counts = ", ".join(f"{len(points)} {rail}" for rail, points in expected.items())
    print(f"feed points written to {path}: {counts}")


if __name__ == "__main__":
    main()
