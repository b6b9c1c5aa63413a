#!/usr/bin/env python3
import argparse
import collections
import csv
import fnmatch
import re
import sys
import tomllib

# the driver that each budget is taken from; other drivers of the same pins
# (the block's ports at tile 0, the control region at tile 15) are padded by
# the block's own hold repair
DRIVERS = {"op_*": "port", "scan_in*": "port", "casc_in_*": "tile", "down_in_*": "tile", "up_in_*": "tile"}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def budgets(path):
    try:
        with open(path, "rb") as file:
            config = tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path} cannot be read: {error}")
    found = {}
    for entry in config.get("timing", {}).get("port", []):
        if "input_ns" not in entry:
            continue
        for pattern in entry["name"]:
            if pattern not in DRIVERS:
                fail(f"{path}: no driver class for the input budget of {pattern}")
            found[pattern] = entry["input_ns"][0] * 1000.0
    if set(found) != set(DRIVERS):
        fail(f"{path} budgets {sorted(found)}, expected {sorted(DRIVERS)}")
    return found


def arrivals(path):
    try:
        with open(path, newline="") as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
    if not rows:
        fail(f"{path} holds no tile input")
    for row in rows:
        if None in row.values() or row["driver"] not in ("tile", "port", "register"):
            fail(f"{path}: unparsed line {row}")
        try:
            row["arrival_ps"] = float(row["arrival_ps"])
        except ValueError:
            fail(f"{path}: unparsed arrival {row['arrival_ps']}")
    return rows


parser = argparse.ArgumentParser(description="the tile inputs' earliest arrivals in the block against the tile's minimum input budgets")
parser.add_argument("arrivals", nargs="+", help="tables that the flat timing run writes with BUDGETS")
parser.add_argument("--budgets", default="signoff/merino_slice.budgets.toml")
args = parser.parse_args()

limits = budgets(args.budgets)
earliest = {}
others = collections.defaultdict(list)
for path in args.arrivals:
    for row in arrivals(path):
        patterns = [pattern for pattern in DRIVERS if fnmatch.fnmatchcase(row["port"], pattern)]
        if len(patterns) != 1:
            fail(f"{path}: tile input {row['port']} matches {len(patterns)} budgets")
        pattern = patterns[0]
        if row["driver"] == DRIVERS[pattern]:
            if pattern not in earliest or row["arrival_ps"] < earliest[pattern]["arrival_ps"]:
                earliest[pattern] = row
        else:
            others[pattern].append(row)

failures = 0
for pattern, limit in limits.items():
    if pattern not in earliest:
        print(f"FAIL  {pattern}: no input driven by a {DRIVERS[pattern]}")
        failures += 1
        continue
    row = earliest[pattern]
    where = f"{row['tile']}/{row['port']} from {row['start']}"
    verdict = "pass" if row["arrival_ps"] >= limit else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict}  {pattern:10} earliest {row['arrival_ps']:6.1f} ps from a {DRIVERS[pattern]}, budget {limit:4.1f} ps, at {where}")
    if others[pattern]:
        first = min(others[pattern], key=lambda item: item["arrival_ps"])
        print(f"note  {pattern:10} {len(others[pattern])} inputs from other drivers, earliest {first['arrival_ps']:.1f} ps at {first['tile']}/{first['port']} from {first['start']}")

if failures:
    print(f"input budgets: {failures} failed")
    sys.exit(1)
print("input budgets: passed")
