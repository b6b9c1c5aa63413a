#!/usr/bin/env python3
import argparse
import collections
import re
import sys

LIMIT_PCT = 28.0
TILES = 16
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(SL|L|R))\s+\S+\s*\(", re.M)
TILE = re.compile(r"^\s*merino_slice\s+\S+\s*\(", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?\S+\s*\(\s*\.", re.M)


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def count(path, module):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
    if not re.search(rf"^module\s+{module}\b", text, re.M):
        fail(f"{path} holds no module {module}")
    cells = collections.Counter(FLAVORS[match.group(2)] for match in CELL.finditer(text))
    others = {match.group(1) for match in INSTANCE.finditer(text)} - {match.group(1) for match in CELL.finditer(text)} - {"merino_slice"}
    if others:
        fail(f"{path} has instances of {', '.join(sorted(others)[:3])}, which are no kit cells")
    return cells, len(TILE.findall(text))


parser = argparse.ArgumentParser(description="SLVT share over the block and its sixteen tiles")
parser.add_argument("block", help="netlist of merino_mac, with the tiles as instances")
parser.add_argument("tile", help="netlist of merino_slice")
args = parser.parse_args()

block, tiles = count(args.block, "merino_mac")
tile, nested = count(args.tile, "merino_slice")
if tiles != TILES:
    fail(f"{args.block} has {tiles} tile instances, {TILES} expected")
if nested:
    fail(f"{args.tile} instantiates a tile")
if not sum(tile.values()) or not sum(block.values()):
    fail("a netlist has no cells")

total = collections.Counter(block)
for flavor, cells in tile.items():
    total[flavor] += TILES * cells

print(f"{'':8} {'block':>8} {'tile':>8} {'total':>8}")
for flavor in FLAVORS.values():
    print(f"{flavor:8} {block[flavor]:8} {tile[flavor]:8} {total[flavor]:8}")
print(f"{'cells':8} {sum(block.values()):8} {sum(tile.values()):8} {sum(total.values()):8}")

share = 100.0 * total["SLVT"] / sum(total.values())
if share > LIMIT_PCT:
    fail(f"SLVT share {share:.1f}% of {sum(total.values())} cells over both levels, limit {LIMIT_PCT:.0f}%")
print(f"pass  SLVT share {share:.1f}% of {sum(total.values())} cells over both levels, limit {LIMIT_PCT:.0f}%")
