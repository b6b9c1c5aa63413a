#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

CHAINS = 66
TILES = 16
TILE_CHAINS = 4
FLAVORS = ("R", "L", "SL")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
CONSTANT = re.compile(r"(\d+)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")


# cell models: the kit's RVT models under the names of every flavor, each primitive once

def write_models(kit, path):
    files = sorted(pathlib.Path(kit).glob("asap7sc7p5t_*_RVT_*.v"))
    if len(files) != 5:
        fail(f"{kit} holds {len(files)} RVT model files, 5 expected")
    primitives = {}
    modules = []
    for file in files:
        text = read(file)
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        modules += re.findall(r"^module\s+(\w+)_ASAP7_75t_R\b(.*?^endmodule)", text, re.M | re.S)
    pathlib.Path(path).parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as file:
        file.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            file.write(text + "\n\n")
        for flavor in FLAVORS:
            for base, text in modules:
                file.write(f"module {base}_ASAP7_75t_{flavor}{text}\n\n")


def read_directions(path):
    directions = {}
    for base, text in re.findall(r"^module\s+(\w+)_ASAP7_75t_R\b(.*?)^endmodule", read(path), re.M | re.S):
        outputs = set()
        for declaration in re.findall(r"^\s*output\s+([^;]+);", text, re.M):
            outputs.update(name.strip() for name in declaration.split(","))
        directions[base] = outputs
    if not directions:
        fail(f"{path} holds no cell model")
    return directions


# structural netlists: ports, instances and their connections bit by bit

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.loads = collections.defaultdict(list)
        self.alias = {}

    def net(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit


def bits_of(name, ranges):
    if name in ranges:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def parse_expression(tokens, position, ranges):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, ranges)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    constant = CONSTANT.fullmatch(token)
    if constant:
        width, base, digits = constant.groups()
        value = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[base.lower()])
        return [f"constant {value >> index & 1}" for index in reversed(range(int(width)))], position + 1
    if position + 1 < len(tokens) and tokens[position + 1] == "[":
        if tokens[position + 3] == ":":
            high, low = int(tokens[position + 2]), int(tokens[position + 4])
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)], position + 6
        return [f"{token}[{tokens[position + 2]}]"], position + 4
    return bits_of(token, ranges), position + 1


def parse_netlist(path, modules):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read(path), flags=re.S)
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        tokens = TOKEN.findall(body)
        module = Module(tokens[0])
        modules[module.name] = module
        statements = []
        current = []
        for token in tokens[tokens.index(";") + 1:]:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements:
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                names = statement[1:]
                width = None
                if names[0] == "[":
                    width = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    if width:
                        module.ranges[name] = width
                    if keyword != "wire":
                        module.ports[name] = keyword
            elif keyword == "assign":
                equals = statement.index("=")
                left, _ = parse_expression(statement, 1, module.ranges)
                right, _ = parse_expression(statement, equals + 1, module.ranges)
                for target, source in zip(left, right):
                    module.alias[target] = source
            else:
                master, name = statement[0], statement[1]
                pins = {}
                position = 3
                while position < len(statement) and statement[position] == ".":
                    pin = statement[position + 1]
                    if statement[position + 3] == ")":
                        position += 4
                    else:
                        pins[pin], position = parse_expression(statement, position + 3, module.ranges)
                        position += 1
                    if statement[position] == ",":
                        position += 1
                module.instances[name] = (master, pins)


def connect(modules, directions):
    for module in modules.values():
        for name, (master, pins) in module.instances.items():
            child = modules.get(master)
            for pin, bits in pins.items():
                if child:
                    port_bits = bits_of(pin, child.ranges)
                    if len(port_bits) != len(bits):
                        fail(f"{module.name}/{name}: {pin} has {len(bits)} bits, {len(port_bits)} expected")
                    outputs = child.ports.get(pin) == "output"
                else:
                    cell = re.fullmatch(r"(\w+)_ASAP7_75t_(SL|L|R)", master)
                    if not cell or cell.group(1) not in directions:
                        fail(f"{module.name}/{name} is a {master}, which has no model")
                    port_bits = [pin]
                    outputs = pin in directions[cell.group(1)]
                if not outputs:
                    for port_bit, bit in zip(port_bits, bits):
                        module.loads[module.net(bit)].append((name, port_bit))


# chains: from a scan input through scan flip-flops, buffers and inverters to a scan output

def output_net(module, instance):
    master, pins = module.instances[instance]
    for pin in ("QN", "Q", "Y"):
        if pin in pins:
            return module.net(pins[pin][0]), pin == "QN" or re.match(r"(CK)?INV", master) is not None
    fail(f"{module.name}/{instance} has no output")


def scan_port(net, name):
    return re.fullmatch(rf"{name}\[\d+\]", net) is not None


def next_links(modules, module, net):
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, parity = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if scan_port(net, "scan_out") and module.ports.get("scan_out") == "output":
            found.append(("port", net, parity))
        for instance, pin in module.loads.get(net, []):
            master = module.instances[instance][0]
            if master in modules and scan_port(pin, "scan_in"):
                found.append(("tile", (instance, pin), parity))
            elif master.startswith("SDF") and pin == "SI":
                found.append(("flop", instance, parity))
            elif re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A" or re.match(r"(DLL|DHL)", master) and pin == "D":
                following, inverts = output_net(module, instance)
                queue.append((following, parity ^ inverts))
    return found


def trace(modules, top, start):
    stack = []
    module = modules[top]
    net = module.net(start)
    prefix = ""
    flops = []
    seen = set()
    parity = 0
    while True:
        links = next_links(modules, module, net)
        if not links:
            return flops, parity, None, f"ends on net {prefix}{net} after {len(flops)} flip-flops"
        if len(links) > 1:
            return flops, parity, None, f"forks on net {prefix}{net} after {len(flops)} flip-flops"
        kind, target, inverts = links[0]
        parity ^= inverts
        if kind == "flop":
            name = prefix + target
            if name in seen:
                return flops, parity, None, f"loops at {name}"
            flops.append(name)
            seen.add(name)
            net, inverts = output_net(module, target)
            parity ^= inverts
        elif kind == "tile":
            instance, pin = target
            stack.append((module, instance, prefix))
            prefix += instance.lstrip("\\") + "/"
            module = modules[module.instances[instance][0]]
            net = module.net(pin)
        elif stack:
            parent, instance, prefix = stack.pop()
            pins = parent.instances[instance][1]
            port_bits = bits_of(re.sub(r"\[\d+\]$", "", target), module.ranges)
            bits = pins[re.sub(r"\[\d+\]$", "", target)]
            module = parent
            net = module.net(bits[port_bits.index(target)])
        else:
            return flops, parity, target, None


def is_spare(path):
    return path.rsplit("/", 1)[-1].startswith("spare_")


def scan_flops(modules, name, prefix=""):
    found = []
    for instance, (master, pins) in modules[name].instances.items():
        if master in modules:
            found += scan_flops(modules, master, prefix + instance.lstrip("\\") + "/")
        elif master.startswith("SDF"):
            found.append(prefix + instance)
    return found


parser = argparse.ArgumentParser(description="cell models and scan chains for the shift simulation")
commands = parser.add_subparsers(dest="command", required=True)
models = commands.add_parser("models", help="the kit's RVT models under the names of every flavor")
models.add_argument("kit", help="folder of the kit's cell models")
models.add_argument("output", help="model file to write")
chains = commands.add_parser("chains", help="traces every chain and writes its length and polarity")
chains.add_argument("block", help="netlist of merino_mac")
chains.add_argument("tile", help="netlist of merino_slice")
chains.add_argument("models", help="model file that the models command wrote")
chains.add_argument("output", help="chain table to write")
args = parser.parse_args()

if args.command == "models":
    write_models(args.kit, args.output)
    sys.exit(0)

directions = read_directions(args.models)
modules = {}
parse_netlist(args.tile, modules)
parse_netlist(args.block, modules)
for name in ("merino_mac", "merino_slice"):
    if name not in modules:
        fail(f"no module {name} in {args.block} or {args.tile}")
tiles = [name for name, (master, _) in modules["merino_mac"].instances.items() if master == "merino_slice"]
if len(tiles) != TILES:
    fail(f"merino_mac has {len(tiles)} tiles, {TILES} expected")
connect(modules, directions)

# open scan inputs mean that the chains are not stitched
open_inputs = {}
for name in ("merino_slice", "merino_mac"):
    flops = [pins for master, pins in modules[name].instances.values() if master.startswith("SDF")]
    open_inputs[name] = (sum("SI" not in pins for pins in flops), len(flops))
if any(count for count, _ in open_inputs.values()):
    fail("the scan chains are not stitched: " + " and ".join(f"{count} of {total} scan flip-flops of {name} have an open scan input" for name, (count, total) in open_inputs.items()))

rows = []
visited = set()
failures = 0
for chain in range(CHAINS):
    flops, parity, end, problem = trace(modules, "merino_mac", f"scan_in[{chain}]")
    visited.update(flops)
    if problem is None and end != f"scan_out[{chain}]":
        problem = f"reaches {end}"
    if problem is None and not flops:
        problem = "holds no flip-flop"
    if problem:
        print(f"FAIL  chain {chain} {problem}")
        failures += 1
    rows.append((chain, len(flops), parity))

# spare flip-flops have their scan inputs tied and must stay off every chain
everything = scan_flops(modules, "merino_mac")
spares = [name for name in everything if is_spare(name)]
chained = [name for name in everything if not is_spare(name)]
stitched = [name for name in spares if name in visited]
if stitched:
    print(f"FAIL  {len(stitched)} of {len(spares)} spare flip-flops are on a chain, such as {stitched[0]}")
    failures += 1
missing = [name for name in chained if name not in visited]
if missing:
    print(f"FAIL  {len(missing)} of {len(chained)} scan flip-flops are on no chain, such as {missing[0]}")
    failures += 1
if failures:
    sys.exit(1)

tile_lengths = [length for chain, length, _ in rows[:TILES * TILE_CHAINS]]
print(f"{CHAINS} chains hold {len(chained)} scan flip-flops: {min(tile_lengths)} to {max(tile_lengths)} in the tiles' chains, {rows[64][1]} in chain 64 and {rows[65][1]} in chain 65")
print(f"{len(spares)} spare flip-flops stay off the chains")
pathlib.Path(args.output).parent.mkdir(parents=True, exist_ok=True)
with open(args.output, "w") as file:
    for chain, length, parity in rows:
        file.write(f"{length << 1 | parity:05x}\n")
