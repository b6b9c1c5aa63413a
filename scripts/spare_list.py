#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import sys

KINDS = ["inv", "buf", "nand2", "nor2", "aoi21", "oai21", "mux", "xor2", "dff", "tiehi", "tielo"]
FUNCTIONS = {
    "inv": "INV", "buf": "BUF", "nand2": "NAND2", "nor2": "NOR2", "aoi21": "AOI21", "oai21": "OAI21",
    "mux": "AO22", "xor2": "XOR2", "dff": "SDFH", "tiehi": "TIEHI", "tielo": "TIELO",
}
SPARE = re.compile(rf"^spare_([A-Za-z0-9]+)_({'|'.join(KINDS)})(\d+)$")
KIT_LEFS = [f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "R", "SL")]
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_PORTS = {"clk", "apb_pclk"}
TILE_LIMIT = 16.0

# islands of each level, and the kinds that each must hold
STRIP_KINDS = {"inv", "buf", "nand2", "nor2", "tiehi", "tielo"}
PLANS = {
    "merino_slice": {f"r{row}c{column}": set(KINDS) for row in range(3) for column in range(4)},
    "merino_mac": {
        **{f"ctl{index}": set(KINDS) for index in range(5)},
        "chan0": set(KINDS),
        **{f"strip{index:02d}": STRIP_KINDS for index in range(32)},
    },
}
APB_ISLANDS = {"merino_mac": {"ctl0"}}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")


# LEF macros: size, class and signal pins with their directions

def read_macros(path, macros):
    text = read(path)
    found = 0
    for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", body, re.M)
        kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
        if not size or not kind:
            fail(f"{path}: macro {name} gives no size or class")
        pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
            use = re.search(r"^\s*USE (\w+) ;", pin_body, re.M)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            direction = re.search(r"^\s*DIRECTION (\w+) ;", pin_body, re.M)
            if not direction:
                fail(f"{path}: pin {pin} of {name} has no direction")
            pins[pin] = direction.group(1)
        macros[name] = (float(size.group(1)), float(size.group(2)), kind.group(1), pins)
        found += 1
    if not found:
        fail(f"{path} holds no macro")


# DEF: every statement of every section is read, and any that is not understood fails

class Design:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.components = {}
        self.nets = {}
        self.pin_nets = {}


def statements(path):
    try:
        file = open(path)
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
    with file:
        tokens = []
        start = None
        for number, line in enumerate(file, 1):
            if "#" in line:
                line = line[:line.index("#")]
            for token in line.split():
                if start is None:
                    start = number
                if token == ";":
                    yield start, tokens
                    tokens = []
                    start = None
                else:
                    tokens.append(token)
        if tokens:
            yield start, tokens


NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_WORDS = {"NEW", "RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE", "(", ")", "*", "+", "DO", "BY", "STEP"}
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES", "FILLS", "SLOTS", "STYLES", "PINPROPERTIES", "SCANCHAINS"}
HEADER_WORDS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"}


class Unparsed(Exception):
    pass


def expect(condition, what):
    if not condition:
        raise Unparsed(what)


def point(tokens, position, values=(2, 3)):
    expect(tokens[position] == "(", "a point")
    end = tokens.index(")", position)
    inside = tokens[position + 1:end]
    expect(len(inside) in values and all(NUMBER.match(value) or value == "*" for value in inside), "a point")
    return end + 1


def routing(tokens, position, special):
    """The wiring after + ROUTED, FIXED, COVER or NOSHIELD, up to the next option or the end."""
    while True:
        expect(position < len(tokens) and re.match(r"^[A-Za-z]\w*$", tokens[position]), "a layer")
        position += 1
        if special:
            expect(NUMBER.match(tokens[position]), "a wire width")
            position += 1
            while tokens[position:position + 1] == ["+"] and tokens[position + 1] in ("SHAPE", "STYLE", "MASK"):
                position += 3
        while position < len(tokens) and tokens[position] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            position += 1 if tokens[position] == "TAPER" else 2
        after_point = False
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                position = point(tokens, position)
                after_point = True
            elif token == "RECT":
                position = point(tokens, position + 1, values=(4,))
                after_point = False
            elif token == "VIRTUAL":
                position = point(tokens, position + 1, values=(2,))
                after_point = True
            elif token == "MASK":
                position += 2
            elif token == "DO":
                expect(tokens[position + 2] == "BY" and tokens[position + 4] == "STEP", "a via array")
                position += 7
            elif token in ("NEW", "+"):
                break
            else:
                expect(after_point and token not in ROUTE_WORDS, f"a via after a point, not {token}")
                position += 1
                if position < len(tokens) and tokens[position] in ORIENTATIONS:
                    position += 1
                after_point = False
        if position < len(tokens) and tokens[position] == "NEW":
            position += 1
            continue
        return position


def component(design, tokens):
    expect(len(tokens) >= 3 and tokens[0] == "-", "a component")
    name, master = tokens[1], tokens[2]
    expect(name not in design.components, f"one component {name}")
    status, location, orientation = "UNPLACED", None, None
    position = 3
    while position < len(tokens):
        expect(tokens[position] == "+", "an option")
        option = tokens[position + 1]
        if option in ("PLACED", "FIXED", "COVER"):
            end = point(tokens, position + 2, values=(2,))
            location = (int(tokens[position + 3]), int(tokens[position + 4]))
            orientation = tokens[end]
            expect(orientation in ORIENTATIONS, "an orientation")
            status = option
            position = end + 1
        elif option == "UNPLACED":
            position += 2
        elif option in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
            position += 3
        elif option == "HALO":
            position += 6 + (tokens[position + 2] == "SOFT")
        else:
            raise Unparsed(f"component option {option}")
    design.components[name] = (master, status, location, orientation)


def net(design, tokens, special):
    expect(len(tokens) >= 2 and tokens[0] == "-", "a net")
    name = tokens[1]
    connections = []
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        end = tokens.index(")", position)
        inside = tokens[position + 1:end]
        expect(len(inside) == 2 or inside[2:] == ["+", "SYNTHESIZED"], "a connection")
        connections.append((inside[0], inside[1]))
        position = end + 1
    while position < len(tokens):
        expect(tokens[position] == "+", "a net option")
        option = tokens[position + 1]
        if option in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            position = routing(tokens, position + 2, special)
        elif option == "SHIELD":
            position = routing(tokens, position + 3, special)
        elif option in ("USE", "SOURCE", "NONDEFAULTRULE", "WEIGHT", "PATTERN", "SHIELDNET", "ESTCAP", "ORIGINAL", "VOLTAGE"):
            position += 3
        elif option == "FIXEDBUMP":
            position += 2
        elif option == "PROPERTY":
            position += 4
        elif special and option == "RECT":
            position = point(tokens, point(tokens, position + 3, values=(2,)), values=(2,))
        elif special and option == "POLYGON":
            position += 3
            while position < len(tokens) and tokens[position] == "(":
                position = point(tokens, position)
        else:
            raise Unparsed(f"net option {option}")
    if not special:
        expect(name not in design.nets, f"one net {name}")
        design.nets[name] = connections


def pin(design, tokens):
    expect(len(tokens) >= 2 and tokens[0] == "-", "a pin")
    position = 2
    while position < len(tokens):
        expect(tokens[position] == "+", "a pin option")
        option = tokens[position + 1]
        if option in ("NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            position += 3
        elif option in ("SPECIAL", "PORT"):
            position += 2
        elif option == "LAYER":
            position += 3
            while tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                position += 2
            position = point(tokens, point(tokens, position, values=(2,)), values=(2,))
        elif option == "POLYGON":
            position += 3
            while position < len(tokens) and tokens[position] == "(":
                position = point(tokens, position)
        elif option == "VIA":
            position = point(tokens, position + 3, values=(2,))
        elif option in ("PLACED", "FIXED", "COVER"):
            end = point(tokens, position + 2, values=(2,))
            expect(tokens[end] in ORIENTATIONS, "an orientation")
            position = end + 1
        else:
            raise Unparsed(f"pin option {option}")


def read_def(path):
    design = Design(path)
    readers = {
        "COMPONENTS": lambda tokens: component(design, tokens),
        "PINS": lambda tokens: pin(design, tokens),
        "NETS": lambda tokens: net(design, tokens, False),
        "SPECIALNETS": lambda tokens: net(design, tokens, True),
    }
    section = None
    declared = counted = 0
    ended = False
    for line, tokens in statements(path):
        try:
            expect(not ended, "text after END DESIGN")
            keyword = tokens[0]
            if section:
                if keyword == "END":
                    expect(tokens[1:2] == [section], f"END {section}")
                    expect(counted == declared, f"{counted} statements where {section} declares {declared}")
                    section = None
                    # an END line carries no semicolon, so what follows it is the next statement
                    rest = tokens[2:]
                    if not rest:
                        continue
                    tokens, keyword = rest, rest[0]
                else:
                    # sections without a semicolon before END run into it
                    if "END" in tokens and tokens[tokens.index("END") + 1:tokens.index("END") + 2] == [section]:
                        raise Unparsed("a statement without its semicolon")
                    counted += 1
                    if section in readers:
                        readers[section](tokens)
                    else:
                        expect(keyword == "-", f"a {section} statement")
                    continue
            if keyword in readers or keyword in SKIPPED_SECTIONS:
                expect(len(tokens) == 2 and tokens[1].isdigit(), f"the count of {keyword}")
                section, declared, counted = keyword, int(tokens[1]), 0
            elif keyword == "UNITS":
                expect(tokens[1:3] == ["DISTANCE", "MICRONS"] and tokens[3:4] and tokens[3].isdigit(), "the units")
                design.units = int(tokens[3])
            elif keyword == "END":
                expect(tokens == ["END", "DESIGN"], "END DESIGN")
                ended = True
            else:
                expect(keyword in HEADER_WORDS, f"keyword {keyword}")
        except (Unparsed, IndexError, ValueError) as error:
            detail = str(error) if isinstance(error, Unparsed) else "a statement cut short"
            fail(f"{path}, statement at line {line}: expected {detail}, found: {' '.join(tokens[:12])}")
    if section:
        fail(f"{path}: section {section} has no END")
    if not ended:
        fail(f"{path} ends without END DESIGN")
    if not design.units:
        fail(f"{path} gives no distance units")
    for name, connections in design.nets.items():
        for instance, pin_name in connections:
            if instance == "PIN":
                continue
            if (instance, pin_name) in design.pin_nets:
                fail(f"{path}: {instance}/{pin_name} is on both {design.pin_nets[(instance, pin_name)]} and {name}")
            design.pin_nets[(instance, pin_name)] = name
    return design


# what a spare is: its island, kind and cell

def spares_of(design, macros):
    found = {}
    for name, (master, status, location, orientation) in design.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            fail(f"{design.path}: {name} is named like a spare but has no island and kind")
        island, kind, _ = match.groups()
        if master not in macros:
            fail(f"{design.path}: spare {name} is a {master}, which no LEF gives")
        if not re.match(rf"^{FUNCTIONS[kind]}x", master):
            fail(f"{design.path}: spare {name} is a {master}, not a {FUNCTIONS[kind]} cell")
        found[name] = (island, kind, master, status, location, orientation)
    return found


def clock_port(design, macros, net_name):
    """The port behind a clock net, back through single-input cells, or None."""
    for _ in range(64):
        if net_name is None:
            return None
        ports = [pin_name for instance, pin_name in design.nets.get(net_name, []) if instance == "PIN"]
        if ports:
            return ports[0] if len(ports) == 1 else None
        drivers = []
        for instance, pin_name in design.nets.get(net_name, []):
            master = design.components[instance][0] if instance in design.components else None
            if master in macros and macros[master][3].get(pin_name) == "OUTPUT":
                drivers.append(instance)
        if len(drivers) != 1:
            return None
        pins = macros[design.components[drivers[0]][0]][3]
        inputs = [pin_name for pin_name, direction in pins.items() if direction == "INPUT"]
        if len(inputs) != 1:
            return None
        net_name = design.pin_nets.get((drivers[0], inputs[0]))
    return None


def check_connections(design, macros, spares, domains, used=frozenset()):
    """Every spare input on its island's tie nets, flip-flop clocks on their port, outputs open.
    A spare in use keeps its clock, and every input of it is on a net."""
    for name, (island, kind, master, *_) in sorted(spares.items()):
        one, zero = f"spare_{island}_one", f"spare_{island}_zero"
        if name in used:
            pins = macros[master][3]
            untouched = {"OUTPUT": (None,), "INPUT": (one, zero)}
            if kind not in ("tiehi", "tielo") and all(design.pin_nets.get((name, pin_name)) in untouched.get(direction, ())
                                                      for pin_name, direction in pins.items() if not (kind == "dff" and pin_name == "CLK")):
                fail(f"{design.path}: {name} is connected by the change file, but its inputs are still tied and its outputs open")
            for pin_name, direction in pins.items():
                if direction == "INPUT" and design.pin_nets.get((name, pin_name)) is None:
                    fail(f"{design.path}: input {name}/{pin_name} of a spare in use is on no net")
        for pin_name, direction in macros[master][3].items():
            net_name = design.pin_nets.get((name, pin_name))
            if name in used and not (kind == "dff" and pin_name == "CLK"):
                continue
            if kind in ("tiehi", "tielo"):
                wanted = one if kind == "tiehi" else zero
                if net_name != wanted:
                    fail(f"{design.path}: {name}/{pin_name} is on {net_name or 'no net'}, not on {wanted}")
            elif direction == "OUTPUT":
                if net_name is not None:
                    fail(f"{design.path}: output {name}/{pin_name} is on net {net_name}, spare outputs stay open")
            elif kind == "dff" and pin_name == "CLK":
                port = clock_port(design, macros, net_name)
                if port not in CLOCK_PORTS:
                    fail(f"{design.path}: clock of {name} is on {net_name or 'no net'}, which reaches {port or 'no single port'}")
                if name in domains and domains[name] != port:
                    fail(f"{design.path}: clock of {name} reaches {port}, and {domains[name]} in the placed DEF")
                domains[name] = port
            elif net_name not in (one, zero):
                fail(f"{design.path}: input {name}/{pin_name} is on {net_name or 'no net'}, not on {one} or {zero}")

    # the tie nets hold their own island's spares and nothing else
    for island in sorted({spare[0] for spare in spares.values()}):
        for net_name in (f"spare_{island}_one", f"spare_{island}_zero"):
            for instance, pin_name in design.nets.get(net_name, []):
                if spares.get(instance, (None,))[0] != island:
                    fail(f"{design.path}: tie net {net_name} reaches {instance}/{pin_name}, outside island {island}")


def microns(location, units):
    return "(none)" if location is None else f"({location[0] / units:.3f}, {location[1] / units:.3f})"


def rectangle(design, macros, name):
    master, _, (x, y), orientation = design.components[name]
    width, height = macros[master][:2]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = x / design.units, y / design.units
    return x, y, x + width, y + height


def distance(x, y, box):
    left, bottom, right, top = box
    return max(left - x, 0.0, x - right) + max(bottom - y, 0.0, y - top)


def farthest(cells, islands):
    """The cell farthest from its nearest island: (distance, cell, island)."""
    worst = (-1.0, None, None)
    for name, x, y in cells:
        nearest = min((distance(x, y, box), island) for island, box in islands.items())
        if nearest[0] > worst[0]:
            worst = (nearest[0], name, nearest[1])
    return worst


def read_changes(path):
    """The spares that a change file connects: the instance of every connect line."""
    used = set()
    lengths = {"net": 2, "disconnect": 3, "connect": 4}
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != lengths.get(words[0]):
            fail(f"{path}, line {number} is not understood: {line.strip()}")
        if words[0] == "connect" and words[1].startswith("spare_"):
            used.add(words[1])
    if not used:
        fail(f"{path} connects no spare")
    return used


def read_placed_list(path, units):
    placed = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        match = re.fullmatch(r"(spare_\S+)\s+(\S+)\s+(-?\d+\.\d{3})\s+(-?\d+\.\d{3})\s*", line)
        if not match:
            fail(f"{path}, line {number} is not understood: {line.strip()}")
        name, master, x, y = match.groups()
        if name in placed:
            fail(f"{path} lists {name} twice")
        placed[name] = (master, (round(float(x) * units), round(float(y) * units)))
    if not placed:
        fail(f"{path} lists no spare")
    return placed


def main():
    parser = argparse.ArgumentParser(description="hand-off list of a level's spare cells, checked after routing against the placement")
    parser.add_argument("level", choices=sorted(PLANS))
    parser.add_argument("placed_def")
    parser.add_argument("final_def")
    parser.add_argument("output", help="CSV to write")
    parser.add_argument("--placed-list", required=True, help="spares_placed.txt of the place stage")
    parser.add_argument("--tile-lef", help="the tile's abstract, for the block")
    parser.add_argument("--changes", help="change file eco/NAME/changes of a metal revision; the spares that it connects are in use")
    args = parser.parse_args()

    if os.path.exists(args.output):
        os.remove(args.output)
    inputs = [args.placed_def, args.placed_list, args.final_def] + [path for path in (args.tile_lef, args.changes) if path]
    print(f"note  reads {' '.join(inputs)}")
    if args.level == "merino_mac" and not args.tile_lef:
        fail("the block needs the tile's LEF")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    macros = {}
    for name in KIT_LEFS:
        read_macros(os.path.join(flow_home, "platforms/asap7/lef", name), macros)
    if args.level == "merino_mac":
        read_macros(args.tile_lef, macros)
        if "merino_slice" not in macros:
            fail(f"{args.tile_lef} has no macro merino_slice")

    placed = read_def(args.placed_def)
    final = read_def(args.final_def)
    placed_spares = spares_of(placed, macros)
    final_spares = spares_of(final, macros)

    # the placed DEF against the place stage's own list
    listed = read_placed_list(args.placed_list, placed.units)
    for name in sorted(set(listed) | set(placed_spares)):
        if name not in placed_spares:
            fail(f"{name} of {args.placed_list} is missing from {args.placed_def}")
        if name not in listed:
            fail(f"{name} of {args.placed_def} is not in {args.placed_list}")
        master, location = listed[name]
        if (master, location) != (placed_spares[name][2], placed_spares[name][4]):
            fail(f"{name} is a {placed_spares[name][2]} at {microns(placed_spares[name][4], placed.units)} in {args.placed_def},"
                 f" and a {master} at {microns(location, placed.units)} in {args.placed_list}")

    # after routing: the same cells, fixed where they were placed
    for name in sorted(set(placed_spares) | set(final_spares)):
        if name not in final_spares:
            fail(f"spare {name} is missing from {args.final_def}")
        if name not in placed_spares:
            fail(f"spare {name} of {args.final_def} was not placed as a spare in {args.placed_def}")
        island, kind, master, status, location, orientation = final_spares[name]
        before = placed_spares[name]
        if status != "FIXED" or before[3] != "FIXED":
            fail(f"spare {name} is {before[3]} when placed and {status} after routing, FIXED expected")
        if (master, location, orientation) != before[2:3] + before[4:6]:
            fail(f"spare {name} was a {before[2]} at {microns(before[4], placed.units)} {before[5]} when placed"
                 f" and is a {master} at {microns(location, final.units)} {orientation} after routing")

    # spares in use by a metal revision, which the placed DEF still holds tied
    used, revision = set(), None
    if args.changes:
        used = read_changes(args.changes)
        revision = os.path.basename(os.path.dirname(os.path.abspath(args.changes)))
        unknown = sorted(used - set(final_spares))
        if unknown:
            fail(f"{args.changes} connects {', '.join(unknown)}, which {args.final_def} holds as no spare")
        print(f"note  {len(used)} spares in use by {revision}: {', '.join(sorted(used))}")

    domains = {}
    check_connections(placed, macros, placed_spares, domains)
    check_connections(final, macros, final_spares, domains, used)

    # islands against the plan
    plan = PLANS[args.level]
    islands = collections.defaultdict(list)
    for name, (island, kind, *_) in final_spares.items():
        islands[island].append((kind, name))
    for island in sorted(islands):
        if island not in plan:
            fail(f"island {island} is not in the plan of {args.level}")
    for island, wanted in plan.items():
        kinds = collections.Counter(kind for kind, _ in islands.get(island, []))
        if set(kinds) != wanted:
            missing = sorted(wanted - set(kinds)) or ["nothing"]
            extra = sorted(set(kinds) - wanted) or ["nothing"]
            fail(f"island {island} lacks {', '.join(missing)} and holds {', '.join(extra)} beyond its plan")
        if kinds["tiehi"] != 1 or kinds["tielo"] != 1:
            fail(f"island {island} has {kinds['tiehi']} TIEHI and {kinds['tielo']} TIELO cells, one each expected")
        if kinds["mux"] and kinds["inv"] < kinds["mux"] + 1:
            fail(f"island {island} has {kinds['mux']} muxes and {kinds['inv']} inverters, which leaves a mux select without its inverter")
        clocks = {domains[name] for kind, name in islands[island] if kind == "dff"}
        if "apb_pclk" in clocks and island not in APB_ISLANDS.get(args.level, set()):
            fail(f"island {island} has apb_pclk flip-flops, which belong beside the register file")
    for island in APB_ISLANDS.get(args.level, set()):
        if "apb_pclk" not in {domains[name] for kind, name in islands[island] if kind == "dff"}:
            fail(f"island {island} has no apb_pclk flip-flop")

    # count and area
    area = sum(macros[spare[2]][0] * macros[spare[2]][1] for spare in final_spares.values())
    boxes = {}
    for island, members in islands.items():
        corners = [rectangle(final, macros, name) for _, name in members]
        boxes[island] = (min(c[0] for c in corners), min(c[1] for c in corners), max(c[2] for c in corners), max(c[3] for c in corners))
    print(f"{'island':8} {'cells':>5} {'flip-flops':>10}  box (um)")
    for island in plan:
        left, bottom, right, top = boxes[island]
        flops = sum(kind == "dff" for kind, _ in islands[island])
        print(f"{island:8} {len(islands[island]):5} {flops:10}  {left:.3f} {bottom:.3f} to {right:.3f} {top:.3f}")

    # standard cells of the routed level by their centres
    cells = []
    for name, (master, _, location, _) in final.components.items():
        if name in final_spares or PHYSICAL.match(master):
            continue
        if master not in macros:
            fail(f"{args.final_def}: {name} is a {master}, which no LEF gives")
        if macros[master][2] != "CORE":
            continue
        if location is None:
            fail(f"{args.final_def}: {name} is not placed")
        left, bottom, right, top = rectangle(final, macros, name)
        cells.append((name, (left + right) / 2, (bottom + top) / 2))
    if not cells:
        fail(f"{args.final_def} has no standard cell")

    status = 0
    summary = f"{len(final_spares)} spares in {len(islands)} islands, {area:.2f} um2"
    if revision:
        summary += f", {len(used)} in use by {revision}"
    if args.level == "merino_slice":
        full = {island: box for island, box in boxes.items() if {kind for kind, _ in islands[island]} == set(KINDS)}
        reach, cell, island = farthest(cells, full)
        print(f"note  {len(cells)} cells, the farthest {reach:.2f} um from an island with every kind ({cell} to {island}), limit {TILE_LIMIT:.0f} um")
        if reach > TILE_LIMIT:
            print(f"FAIL  {cell} is {reach:.2f} um from the nearest island with every kind, limit {TILE_LIMIT:.0f} um")
            status = 1
        summary += f", every cell within {reach:.2f} um of an island with every kind"
    else:
        tiles = [rectangle(final, macros, name) for name, component in final.components.items() if component[0] == "merino_slice"]
        if len(tiles) != 16:
            fail(f"{args.final_def} has {len(tiles)} tiles, 16 expected")
        west = min(tile[0] for tile in tiles)
        bottom = min(tile[1] for tile in tiles)
        top = max(tile[3] for tile in tiles)
        regions = collections.defaultdict(list)
        for name, x, y in cells:
            region = "control" if y >= top else "channel" if y < bottom else "strip" if x < west else None
            if region is None:
                fail(f"{name} at ({x:.3f}, {y:.3f}) lies over the tiles")
            regions[region].append((name, x, y))
        flop_islands = {island: box for island, box in boxes.items() if any(kind == "dff" for kind, _ in islands[island])}
        strip_islands = {island: box for island, box in boxes.items() if island.startswith("strip")}
        figures = []
        for region, targets, what in (("control", flop_islands, "an island with flip-flops"),
                                      ("channel", flop_islands, "an island with flip-flops"),
                                      ("strip", strip_islands, "a strip island")):
            if not regions[region]:
                fail(f"the {region} region holds no cell")
            reach, cell, island = farthest(regions[region], targets)
            print(f"note  {region:7} {len(regions[region]):5} cells, the farthest {reach:.2f} um from {what} ({cell} to {island})")
            figures.append(f"{region} {reach:.2f} um")
        summary += f", farthest cells {', '.join(figures)}"
    if status:
        sys.exit(status)

    order = {island: index for index, island in enumerate(plan)}
    rows = sorted(final_spares.items(), key=lambda item: (order[item[1][0]], KINDS.index(item[1][1]), int(SPARE.match(item[0]).group(3))))
    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output, "w", newline="") as file:
        file.write("# written by scripts/spare_list.py\n")
        writer = csv.writer(file, lineterminator="\n")
        # a revision's list gains a column that names it beside each spare in use
        writer.writerow(["instance", "cell", "island", "clock", "x_um", "y_um", "orientation"] + (["eco"] if revision else []))
        for name, (island, kind, master, _, (x, y), orientation) in rows:
            row = [name, master, island, domains.get(name, "none"), f"{x / final.units:.3f}", f"{y / final.units:.3f}", orientation]
            writer.writerow(row + ([revision if name in used else ""] if revision else []))
    print(f"spare list of {args.level}: {summary}, passed")


main()
