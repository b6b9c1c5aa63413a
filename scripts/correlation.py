#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

HEADER = ["endpoint", "start", "class", "estimate_ps", "signoff_ps"]
NAME = re.compile(r"^(merino_slice|merino_mac)\.(SS|FF)\.(func|shift)\.(placement|global_routing)\.tsv$")
CLASSES = {
    "merino_slice": ["flop_to_flop", "scan_link", "scan_input", "input_port", "output_port", "clock_gate"],
    "merino_mac": ["flop_to_flop", "scan_link", "scan_input", "input_port", "output_port", "clock_gate", "tile_pin"],
}
# the endpoints that the repair acts on, by sign-off slack
WINDOW_PS = {"SS": 100.0, "FF": 50.0}
CHECK = {"SS": "setup", "FF": "hold"}
STAGE = {"placement": "after the tree", "global_routing": "global route"}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_table(path):
    match = NAME.match(os.path.basename(path))
    if not match:
        fail(f"{path}: the name is not LEVEL.CORNER.MODE.ESTIMATE.tsv")
    level = match.group(1)
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: empty or without the header line")
    # the last line counts the endpoints, so that a cut at a line end shows too
    count = re.match(r"^# (\d+) endpoints$", lines[-1])
    if not count or int(count.group(1)) != len(lines) - 2:
        fail(f"{path}: truncated, the last line is '{lines[-1]}'")
    rows = []
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER) or fields[2] not in CLASSES[level]:
                raise ValueError
            rows.append((fields[2], float(fields[3]), float(fields[4])))
        except ValueError:
            fail(f"{path}:{number}: cannot parse '{line}'")
    for name in CLASSES[level]:
        if name not in {row[0] for row in rows}:
            fail(f"{path} has no {name} endpoint")
    return match.groups(), rows


def percentile(values, share):
    return values[max(0, math.ceil(share * len(values)) - 1)]


# the margins of the repair after the tree and of the one on the global routes
def settings_margins(root, level):
    path = os.path.join(root, "flow", level, "settings.tcl")
    with open(path) as file:
        found = {(check, "global_routing" if route else "placement"): value
                 for route, check, value in re.findall(r"^set (route_)?(setup|hold)_margin (\S+)(?:\s*;#.*)?$", file.read(), re.M)}
    if len(found) != 4:
        fail(f"{path} gives no setup and hold margins after the tree and on the global routes")
    return found


parser = argparse.ArgumentParser(description="repair margins from the estimate and sign-off slack of every endpoint")
parser.add_argument("tables", nargs="+", help="TSV files of scripts/correlation.tcl")
args = parser.parse_args()

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
tables = [read_table(path) for path in args.tables]
margins = {}
print(f"{'level':12} {'corner':6} {'mode':5} {'estimate':14} {'class':12} {'ends':>5} {'window':>6} "
      f"{'median':>7} {'p95':>7} {'p99':>7} {'max':>7} {'margin':>6}")
for path, ((level, corner, mode, estimate), rows) in zip(args.tables, tables):
    for name in CLASSES[level]:
        ends = [row for row in rows if row[0] == name]
        gaps = sorted(guess - signoff for _, guess, signoff in ends if abs(signoff) <= WINDOW_PS[corner])
        margin = 0
        figures = [f"{'-':>7}"] * 4
        if gaps:
            margin = max(0, math.ceil(gaps[-1]))
            figures = [f"{percentile(gaps, share):7.2f}" for share in (0.5, 0.95, 0.99, 1.0)]
        print(f"{level:12} {corner:6} {mode:5} {estimate:14} {name:12} {len(ends):5} {len(gaps):6} {' '.join(figures)} {margin:6}")
        key = (level, CHECK[corner], estimate)
        best, sources = margins.get(key, (-1, []))
        if margin > best:
            margins[key] = (margin, [f"{name} ({mode})"])
        elif margin == best:
            sources.append(f"{name} ({mode})")

print()
print(f"{'level':12} {'check':6} {'stage':15} {'proposed':>8} {'settings':>8}   driven by")
for (level, check, estimate), (margin, sources) in sorted(margins.items(), key=lambda item: (item[0][:2], list(STAGE).index(item[0][2]))):
    current = settings_margins(root, level)[(check, estimate)]
    source = ", ".join(sources) if margin > 0 else "none, the estimate is not optimistic"
    print(f"{level:12} {check:6} {STAGE[estimate]:15} {margin:8} {current:>8}   {source}")
