#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

# units with the plan's estimates that the synthesized counts replace
SLICE_UNITS = {
    "operand capture and control chains": "1,000",
    "decode and multiply": "5,500",
    "preload bank": "2,500",
    "alignment and reduction": "6,000",
    "conversion": "1,500",
    "cascade adder": "2,500",
}
CONTROL_UNITS = {
    "preload sequencer": "",
    "accumulator": "",
    "result port": "",
    "APB register file": "",
    "control handshake and synchronizers": "",
}
LAYOUT_UNITS = ["port buffers", "clock trunk"]
ASIDE = "buffers and ties"

# registers and clock gates by instance name, first match wins
SLICE_REGISTERS = [
    (r"g_bank\[", "preload bank"),
    (r"u_product_path\.u_align_reduce\.", "alignment and reduction"),
    (r"u_product_path\.u_convert\.", "conversion"),
    (r"u_product_path\.", "decode and multiply"),
    (r"u_cascade_add\.", "cascade adder"),
    (r"(s0_|side\[|down_|up_|u_operand_gate\.|u_down_gate\.)", "operand capture and control chains"),
]
MAC_REGISTERS = [
    (r"u_ctrl\.(u_send|u_receive|u_core_reset_sync|u_apb_reset_sync|u_apb_regs\.g_sync\[\d+\]\.u_sync)\.", "control handshake and synchronizers"),
    (r"u_ctrl\.down_out_", "control handshake and synchronizers"),
    (r"u_ctrl\.u_preload\.", "preload sequencer"),
    (r"u_ctrl\.u_accumulator\.", "accumulator"),
    (r"u_ctrl\.u_apb_regs\.", "APB register file"),
    (r"u_entry\.", "cascade entry"),
]

# the bank's read multiplexer feeds the S0 weight register but grows with D like the bank
SLICE_CONES = [(r"s0_weight\[", "preload bank")]

# output ports and tile input pins
SLICE_EDGES = [
    (r"casc_out_", "cascade adder"),
    (r"(down_out_|up_out_|scan_out)", "operand capture and control chains"),
]
MAC_EDGES = [
    (r"pl_ready", "preload sequencer"),
    (r"res_", "result port"),
    (r"apb_", "APB register file"),
    (r"scan_out", "control handshake and synchronizers"),
    (r"g_slice\[0\]\.u_slice/(casc_in_|up_in_)", "cascade entry"),
    (r"g_slice\[15\]\.u_slice/down_in_wr_", "preload sequencer"),
    (r"g_slice\[15\]\.u_slice/down_in_", "control handshake and synchronizers"),
]

# cells that the layout adds to the block level
MAC_LAYOUT = [
    (r"(scan_)?(input|output)\d+$", "port buffers"),
    (r"clock_(trunk|channel|control)\d*$", "clock trunk"),
]

TILE = "merino_slice"
SEQUENTIAL = re.compile(r"(DFF|SDF|ICG|DHL|DLL|ASYNC_DFF)")
SET_ASIDE = re.compile(r"(BUF|HB|TIE)")
TOKEN = re.compile(r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+)|(\S))", re.S)


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def match(rules, name):
    for pattern, unit in rules:
        if re.match(pattern, name):
            return unit
    return None


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []
        try:
            with open(path) as file:
                text = file.read()
        except OSError as error:
            fail(f"{path} cannot be read: {error.strerror}")
        words = [match.group(2) or match.group(3) or match.group(4)
                 for match in TOKEN.finditer(text) if not match.group(1) and match.group(0).strip()]
        statements = []
        inside = False
        for word in words:
            if word == "module":
                inside = True
                statements.append([])
            if not inside:
                continue
            if word == "endmodule":
                inside = False
                continue
            statements[-1].append(word)
        modules = [statement for statement in statements if statement[1] == top]
        if len(modules) != 1:
            fail(f"{path} holds {len(modules)} modules named {top}")
        body = modules[0]
        start = body.index(";") + 1
        while start < len(body):
            end = body.index(";", start)
            self.statement(body[start:end])
            start = end + 1

    def statement(self, words):
        if words[0] in ("input", "output", "inout", "wire"):
            names = words[1:]
            if names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
                for name in names:
                    self.widths[name] = width
            for name in names:
                if name != "," and words[0] != "wire":
                    self.ports[name] = words[0]
        elif words[0] == "assign":
            equal = words.index("=")
            self.aliases.append((words[1:equal], words[equal + 1:]))
        else:
            connections = {}
            index = 3
            while index < len(words):
                pin = words[index + 1]
                depth = 0
                for end in range(index + 2, len(words)):
                    depth += {"(": 1, ")": -1}.get(words[end], 0)
                    if depth == 0:
                        break
                connections[pin] = self.bits(words[index + 3:end])
                index = end + 2
            self.instances[words[1].lstrip("\\")] = (words[0], connections)

    def bits(self, words):
        result = []
        index = 0
        while index < len(words):
            word = words[index]
            index += 1
            if word in ("{", "}", ","):
                continue
            if word[0].isdigit():
                result.extend([None] * (int(word.split("'")[0]) if "'" in word else 1))
                continue
            if index < len(words) and words[index] == "[":
                close = words.index("]", index)
                inside = words[index + 1:close]
                index = close + 1
                if len(inside) == 1:
                    result.append(f"{word}[{inside[0]}]")
                    continue
                msb, lsb = int(inside[0]), int(inside[2])
            elif word in self.widths:
                msb, lsb = self.widths[word]
            else:
                result.append(word)
                continue
            step = -1 if msb >= lsb else 1
            result.extend(f"{word}[{bit}]" for bit in range(msb, lsb + step, step))
        return result


def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["PIN"]:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[:1] == ["DIRECTION"]:
                    directions[(macro, pin)] = words[1]
    return directions


def assign_units(netlist, directions, registers, cones, edges, units):
    loads = collections.defaultdict(list)
    for name, (master, connections) in netlist.instances.items():
        for pin, nets in connections.items():
            direction = directions.get((master, pin))
            if direction is None:
                fail(f"{netlist.path}: {master} has no pin {pin} in the LEF files")
            if direction != "OUTPUT":
                for net in filter(None, nets):
                    loads[net].append((name, pin))
    for port, direction in netlist.ports.items():
        if direction == "output":
            for net in netlist.bits([port]):
                loads[net].append((None, port))
    for left, right in netlist.aliases:
        for target, source in zip(netlist.bits(left), netlist.bits(right)):
            if source is not None:
                loads[source].extend(loads[target])

    unit_of = {}
    for name, (master, _) in netlist.instances.items():
        if master != TILE and SEQUENTIAL.match(master):
            unit_of[name] = match(registers, name)
            if unit_of[name] is None:
                fail(f"{netlist.path}: register {name} belongs to no unit")

    def is_edge(load):
        return load[0] is None or netlist.instances[load[0]][0] == TILE

    def load_unit(load):
        name, pin = load
        if is_edge(load):
            edge = pin if name is None else f"{name}/{pin}"
            unit = match(edges, edge)
            if unit is None:
                fail(f"{netlist.path}: {edge} belongs to no unit")
            return unit
        if name in unit_of and SEQUENTIAL.match(netlist.instances[name][0]):
            return match(cones, name) or unit_of[name]
        return unit_of[name]

    def outputs(name):
        master, connections = netlist.instances[name]
        return [load for pin, nets in connections.items() if directions[(master, pin)] == "OUTPUT"
                for net in filter(None, nets) for load in loads[net]]

    # logic is counted with the registers that it feeds, or with the port or tile pin that it drives
    shared = 0
    on_path = set()
    for first, (master, _) in netlist.instances.items():
        if master == TILE or first in unit_of:
            continue
        stack = [(first, False)]
        while stack:
            name, expanded = stack.pop()
            if name in unit_of:
                continue
            if not expanded:
                if name in on_path:
                    fail(f"{netlist.path}: combinational loop through {name}")
                on_path.add(name)
                stack.append((name, True))
                stack.extend((load[0], False) for load in outputs(name) if not is_edge(load) and load[0] not in unit_of)
                continue
            on_path.discard(name)
            targets = outputs(name)
            if not targets:
                fail(f"{netlist.path}: cell {name} drives nothing and belongs to no unit")
            votes = collections.Counter(map(load_unit, [load for load in targets if is_edge(load)] or targets))
            shared += len(set(map(load_unit, targets))) > 1
            best = max(votes.values())
            unit_of[name] = next(unit for unit in units if votes.get(unit) == best)

    counts = collections.Counter()
    for name, (master, _) in netlist.instances.items():
        if master != TILE:
            counts[ASIDE if SET_ASIDE.match(master) else unit_of[name]] += 1
    return counts, shared


parser = argparse.ArgumentParser(description="cells of each unit in the synthesized netlists of the tile and the block level")
parser.add_argument("--build", default="build", help="folder with merino_slice/ and merino_mac/")
parser.add_argument("--slice-netlist", help="synthesized tile, BUILD/merino_slice/synth.v by default")
parser.add_argument("--mac-netlist", help="synthesized block level, BUILD/merino_mac/synth.v by default")
parser.add_argument("--rst", action="store_true", help="print the table as the plan's list-table")
args = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lefs.append(os.path.join(args.build, TILE, f"{TILE}.lef"))
for path in lefs:
    if not os.path.exists(path):
        fail(f"{path} is missing")
directions = read_directions(lefs)

slice_path = args.slice_netlist or os.path.join(args.build, TILE, "synth.v")
mac_path = args.mac_netlist or os.path.join(args.build, "merino_mac", "synth.v")
slice_final = Netlist(os.path.join(args.build, TILE, "final.v"), TILE)
mac_final = Netlist(os.path.join(args.build, "merino_mac", "final.v"), "merino_mac")

slice_units = list(SLICE_UNITS)
block_units = list(CONTROL_UNITS) + ["cascade entry"]
tile_counts, tile_shared = assign_units(Netlist(slice_path, TILE), directions, SLICE_REGISTERS, SLICE_CONES, SLICE_EDGES, slice_units)
block_counts, block_shared = assign_units(Netlist(mac_path, "merino_mac"), directions, MAC_REGISTERS, [], MAC_EDGES, block_units)

final_cells = collections.Counter()
for name, (master, _) in mac_final.instances.items():
    if master == TILE:
        final_cells["tiles"] += 1
    else:
        final_cells["cells"] += 1
        final_cells[match(MAC_LAYOUT, name)] += 1
tile_final = sum(1 for master, _ in slice_final.instances.values() if master != TILE)
if final_cells["tiles"] != 16:
    fail(f"{mac_final.path} has {final_cells['tiles']} tiles, 16 expected")
for unit in LAYOUT_UNITS:
    if not final_cells[unit]:
        fail(f"{mac_final.path} holds no cells of the {unit}")

tile_total = sum(tile_counts[unit] for unit in slice_units)
control_total = sum(block_counts[unit] for unit in CONTROL_UNITS)
level_total = control_total + block_counts["cascade entry"]
all_final = 16 * tile_final + final_cells["cells"]

rows = [(unit, SLICE_UNITS[unit], f"{tile_counts[unit]:,}") for unit in slice_units]
rows.append(("slice tile", "about 19,000", f"{tile_total:,}"))
rows += [(unit, CONTROL_UNITS[unit], f"{block_counts[unit]:,}") for unit in CONTROL_UNITS]
rows.append(("control region", "about 9,000", f"{control_total:,}"))
rows.append(("cascade entry", "", f"{block_counts['cascade entry']:,}"))
rows += [(unit, "", f"none, {final_cells[unit]:,} in the routed block") for unit in LAYOUT_UNITS]
rows.append(("block level", "", f"{level_total:,}"))
rows.append(("block, placed and routed", "about 313,000",
             f"{all_final:,}, of which {final_cells['cells']:,} at the block level and {tile_final:,} in each tile"))

report = sys.stdout
if args.rst:
    print(".. list-table::\n   :header-rows: 1\n\n   * - unit\n     - plan\n     - synthesized")
    for row in rows:
        print("   * - " + "\n     - ".join(row).replace(" \n", "\n").rstrip())
    report = sys.stderr
else:
    print(f"{'unit':40} {'plan':14} synthesized")
    for unit, plan, cells in rows:
        print(f"{unit:40} {plan:14} {cells}")
    print(f"{ASIDE:40} {'':14} {tile_counts[ASIDE]} in the tile, {block_counts[ASIDE]} at the block level, left out")

print(f"note  {tile_shared} tile and {block_shared} block-level cells feed more than one unit", file=report)
print(f"pass  every cell assigned: {tile_total:,} of {sum(tile_counts.values()):,} in {slice_path}, "
      f"{level_total:,} of {sum(block_counts.values()):,} in {mac_path}, buffers and ties aside", file=report)
