import argparse
import os
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print(f"Error: {message}")
    sys.exit(1)


# cell masters: outline, class, pin directions and pin boxes
def read_masters(lef_files):
    masters = {}
    for path in lef_files:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                fail(f"macro {name} in {path} has no SIZE or CLASS")
            pins, boxes = {}, {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
                box = db.DBox()
                for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
                    box += db.DBox(*[float(value) for value in rect])
                boxes[pin.group(1)] = box
            masters[name] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "class": kind.group(1).split(),
                "pins": pins,
                "pin boxes": boxes,
            }
    if not masters:
        fail("the LEF files hold no macro")
    return masters


def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\s*$", text, re.M | re.S)
    if not match:
        fail(f"{path} has no {name} section")
    statements = [statement.strip() for statement in match.group(2).split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(match.group(1)):
        fail(f"{path}: {name} holds {len(statements)} entries, its header says {match.group(1)}")
    return statements


# placement, ports and connections of a DEF; the routing is read by the layout reader
def read_def(path, masters):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA")
    scale = 1.0 / int(units.group(1))
    design = {"die": db.DBox(*[int(value) * scale for value in die.groups()]), "cells": {}, "ports": {}, "nets": {}}

    for statement in section(text, "COMPONENTS", path):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                         statement, re.S)
        if not match:
            fail(f"{path}: unplaced or unread component: {statement[:80]}")
        name, master, x, y, orient = match.groups()
        if master not in masters:
            fail(f"{path}: {name} is a {master}, which no LEF file defines")
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) * scale, int(y) * scale
        design["cells"][name] = {"master": master, "box": db.DBox(x, y, x + width, y + height), "orient": orient}

    for statement in section(text, "PINS", path):
        match = re.match(r"-\s+(\S+)\s.*?\+\s+DIRECTION\s+(\w+)", statement, re.S)
        if not match:
            fail(f"{path}: port without a direction: {statement[:80]}")
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        at = db.DPoint(int(place.group(1)) * scale, int(place.group(2)) * scale) if place else None
        design["ports"][match.group(1)] = {"direction": match.group(2), "at": at}

    for statement in section(text, "NETS", path):
        match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            fail(f"{path}: unread net: {statement[:80]}")
        name, rest = match.groups()
        connections = re.split(r"\s\+\s", " " + rest + " ", maxsplit=1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
        if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", connections).strip():
            fail(f"{path}: net {name} has a connection that is not a pin pair")
        for cell, pin in pins:
            if cell != "PIN" and cell not in design["cells"]:
                fail(f"{path}: net {name} reaches {cell}, which is not a component")
        design["nets"][name] = pins
    return design


# signal and supply wires of a DEF by layer, each a box with its net's name
def read_routing(def_file, lef_files):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # the reader takes a relative LEF path from the DEF's folder and passes by one that it cannot find
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    config.net_property_name = 1
    config.produce_obstructions = False
    config.produce_blockages = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    wires = defaultdict(list)
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if not re.fullmatch(r"M\d", name):
            continue
        for shape in layout.top_cell().shapes(index).each():
            if shape.is_path() and shape.path.num_points() != 2:
                fail(f"{def_file}: a wire of net {shape.property(1)} on {name} bends")
            wires[name].append((shape.property(1), shape.dbbox()))
    if not wires:
        fail(f"{def_file} holds no routing")
    return wires


def cell_kind(master):
    kind = master["class"]
    if kind[0] == "BLOCK":
        return "macro"
    if len(kind) > 1 and kind[1] in ("WELLTAP", "SPACER"):
        return "physical"
    if "CLK" in master["pins"]:
        return "register"
    return "logic"


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.kind = {}
        self.master = {}
        for name, cell in design["cells"].items():
            self.master[name] = masters[cell["master"]]
            self.kind[name] = cell_kind(self.master[name])
        self.driver = {}
        self.sinks = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        for net, pins in design["nets"].items():
            for cell, pin in pins:
                if cell == "PIN":
                    if pin not in design["ports"]:
                        fail(f"net {net} names port {pin}, which the DEF does not define")
                    if design["ports"][pin]["direction"] == "INPUT":
                        self.driver[net] = (cell, pin)
                    else:
                        self.sinks[net].append((cell, pin))
                    continue
                direction = self.master[cell]["pins"].get(pin)
                if direction is None:
                    fail(f"net {net} names pin {pin} of {cell}, which its master lacks")
                if direction == "OUTPUT":
                    self.driver[net] = (cell, pin)
                    self.outputs[cell].append(net)
                elif direction == "INPUT":
                    self.sinks[net].append((cell, pin))
                    self.inputs[cell].append(net)

    def port_net(self, port):
        for net, pins in self.design["nets"].items():
            if ("PIN", port) in pins:
                return net
        fail(f"port {port} has no net")

    # buffers and inverters behind a clock port, each with the number of
    # cells from the port up to and including it; a clock gate passes the
    # clock on at the same count
    def clock_network(self, port):
        depth = {}
        nets = {self.port_net(port): 0}
        queue = [self.port_net(port)]
        while queue:
            net = queue.pop(0)
            for cell, pin in self.sinks[net]:
                if cell == "PIN" or cell in depth:
                    continue
                if self.kind[cell] == "logic":
                    depth[cell] = nets[net] + 1
                elif self.kind[cell] == "register" and pin == "CLK" and "GCLK" in self.master[cell]["pins"]:
                    depth[cell] = nets[net]
                else:
                    continue
                for output in self.outputs[cell]:
                    if output not in nets:
                        nets[output] = depth[cell]
                        queue.append(output)
        return {cell: count for cell, count in depth.items() if self.kind[cell] == "logic"}, nets

    # each logic cell takes the unit that most of its fan-out cone ends in;
    # endpoint(cell, pin) gives ("data" or "scan", unit) or None for an
    # endpoint that counts for no unit, and cells whose cone ends in none
    # take the unit of their drivers
    def label_logic(self, labels, endpoint, skip):
        data, scan = {}, {}
        for start in self.kind:
            if self.kind[start] != "logic" or start in skip or start in data:
                continue
            stack = [(start, False)]
            active = set()
            while stack:
                cell, done = stack.pop()
                if cell in data:
                    continue
                if not done:
                    active.add(cell)
                    stack.append((cell, True))
                    for net in self.outputs[cell]:
                        for sink, pin in self.sinks[net]:
                            if sink != "PIN" and self.kind[sink] == "logic" and sink not in skip \
                                    and sink not in data and sink not in active:
                                stack.append((sink, False))
                    continue
                active.discard(cell)
                totals = {"data": Counter(), "scan": Counter()}
                for net in self.outputs[cell]:
                    for sink, pin in self.sinks[net]:
                        if sink != "PIN" and self.kind[sink] == "logic":
                            if sink in data:
                                totals["data"].update(data[sink])
                                totals["scan"].update(scan[sink])
                            continue
                        found = endpoint(sink, pin)
                        if found:
                            totals[found[0]][found[1]] += 1.0
                for kind, store in (("data", data), ("scan", scan)):
                    weight = sum(totals[kind].values())
                    store[cell] = Counter({unit: share / weight for unit, share in totals[kind].items()} if weight else {})
        for cell in data:
            shares = data[cell] or scan[cell]
            if shares:
                labels[cell] = shares.most_common(1)[0][0]
        changed = True
        while changed:
            changed = False
            for cell in data:
                if cell in labels:
                    continue
                for net in self.inputs[cell]:
                    source = self.driver.get(net, ("PIN", None))[0]
                    if source != "PIN" and source in labels:
                        labels[cell] = labels[source]
                        changed = True
                        break
        return labels


# units of the tile from the register names that synthesis keeps
TILE_UNITS = [
    ("spare cells", "#e377c2", r"spare_"),
    ("operand capture", "#1f77b4", r"(s0_|side\[|u_operand_gate\.)"),
    ("control chains", "#17becf", r"(down_|up_|u_down_gate\.)"),
    ("weight banks", "#9467bd", r"g_bank\["),
    ("decode and multiply", "#d62728", r"u_product_path\.(s1_|u_s1_gate\.)"),
    ("alignment and reduction", "#ff7f0e", r"u_product_path\.u_align_reduce\."),
    ("conversion", "#bcbd22", r"u_product_path\.u_convert\."),
    ("cascade adder", "#2ca02c", r"u_cascade_add\."),
]
TILE_OUTPUTS = [("cascade adder", r"casc_out_"), ("control chains", r"(down|up)_out_")]


def tile_units(netlist):
    labels = {}
    for cell, kind in netlist.kind.items():
        if kind != "register":
            continue
        plain = cell.replace("\\", "")
        for unit, colour, pattern in TILE_UNITS:
            if re.match(pattern, plain):
                labels[cell] = unit
                break
        else:
            fail(f"register {plain} belongs to no unit")

    # the weight read multiplexer feeds the operand registers, yet belongs to the banks
    def endpoint(cell, pin):
        if cell == "PIN":
            for unit, pattern in TILE_OUTPUTS:
                if re.match(pattern, pin):
                    return ("data", unit)
            return None
        if netlist.kind[cell] != "register":
            return None
        if pin == "SI":
            return ("scan", labels[cell])
        if pin == "SE":
            return ("data", "scan enable")
        if pin == "CLK":
            return None
        if cell.replace("\\", "").startswith("s0_weight"):
            return ("data", "weight banks")
        return ("data", labels[cell])

    clock, _ = netlist.clock_network("clk")
    for cell in clock:
        labels[cell] = "clock tree"

    # spare gates and their ties drive nothing
    spares = {cell for cell in netlist.kind if cell.replace("\\", "").startswith("spare_")}
    for cell in spares:
        labels[cell] = "spare cells"
    netlist.label_logic(labels, endpoint, set(clock) | spares)
    loose = [cell for cell, kind in netlist.kind.items() if kind == "logic" and cell not in labels]
    if loose:
        fail(f"{len(loose)} logic cells of the tile reach no register or port, {loose[0]} among them")
    for unit, colour, pattern in TILE_UNITS:
        if unit not in labels.values():
            fail(f"no cell of the tile belongs to {unit}")
    return labels


class Picture:
    def __init__(self, place=lambda box: box):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.place = place

    # layers are drawn in the order they are made, each over the ones before
    def layer(self, fill, frame=None, hollow=False):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame or fill, hollow))
        return self.top.shapes(index)

    def add(self, shapes, box):
        shapes.insert(self.place(box))

    def text(self, shapes, text, x, y, height):
        generator = db.TextGenerator.default_generator()
        region = generator.text(text, self.layout.dbu, height / generator.dheight())
        shapes.insert(region.moved(db.DVector(x, y).to_itype(self.layout.dbu)))
        return len(text) * 0.75 * height

    # entries of (shapes, label) in rows of at most the given width
    def legend(self, words, entries, x, y, height, width):
        left = x
        for shapes, label in entries:
            size = height * 2 + len(label) * 0.75 * height
            if x > left and x + size > left + width:
                x, y = left, y - height * 2.4
            shapes.insert(db.DBox(x, y - height * 0.15, x + height * 1.3, y + height * 1.15))
            x += height * 2 + self.text(words, label, x + height * 2, y, height) + height * 2
        return y

    def save(self, path, area, width, note):
        height = round(width * area.height() / area.width())
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        cellview = view.show_layout(self.layout, False)
        for index, fill, frame, hollow in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(index).layer}/0@{cellview + 1}"
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.dither_pattern = 1 if hollow else 0
            view.insert_layer(view.end_layers(), node)
        view.max_hier()

        # an old image must not pass for a new one
        if os.path.exists(path):
            os.remove(path)
        view.save_image_with_options(path, width, height, 0, 3, 0, area, False)
        if not os.path.exists(path):
            fail(f"no image was written to {path}")
        with open(path, "rb") as file:
            image = file.read()
        if image[:8] != b"\x89PNG\r\n\x1a\n" or image[12:16] != b"IHDR":
            fail(f"{path} is not a PNG image")

        # the note goes in a text chunk after the header
        text = b"Comment\0" + note.encode("latin-1")
        chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
        with open(path, "wb") as file:
            file.write(image[:33] + chunk + image[33:])
        print(f"wrote {path}, {width} x {height} pixels")


FRAME = "#505050"
SUPPLIES = ("VDD", "VSS")


def signal_wires(picture, shapes, wires, layers, skip=()):
    for layer in layers:
        for net, box in wires.get(layer, []):
            if net not in SUPPLIES and net not in skip:
                picture.add(shapes, box)


def tile_picture(design, netlist, wires, image, width, note):
    labels = tile_units(netlist)
    die = design["die"]
    picture = Picture()
    picture.add(picture.layer("#eeeeee"), die)
    signal_wires(picture, picture.layer("#c4c4c4"), wires, ["M2", "M3", "M4", "M5"])
    colours = [(unit, colour) for unit, colour, pattern in TILE_UNITS]
    colours += [("clock tree", "#303030"), ("scan enable", "#9a9a9a")]
    units = {unit: picture.layer(colour) for unit, colour in colours}
    for cell, unit in labels.items():
        picture.add(units[unit], design["cells"][cell]["box"])
    picture.add(picture.layer(FRAME, hollow=True), die)

    # legend east of the tile with a bar of 10 um
    words = picture.layer("#000000")
    height = die.height() / 28
    left = die.right + height * 2
    entries = [(units[unit], unit.upper()) for unit, colour in colours]
    bottom = picture.legend(words, entries, left, die.top - height * 2, height, 0) - height * 2.2
    words.insert(db.DBox(left, bottom + height * 0.3, left + 10, bottom + height * 0.6))
    picture.text(words, "10 UM", left + 10 + height * 0.7, bottom, height)
    picture.save(image, db.DBox(die.left - 1, die.bottom - 1, left + height * 23, die.top + 1), width, note)


def block_tiles(design, netlist):
    tiles = sorted((cell for cell, kind in netlist.kind.items() if kind == "macro"),
                   key=lambda cell: design["cells"][cell]["box"].bottom)
    if len(tiles) != 16:
        fail(f"the block holds {len(tiles)} tiles, not 16")
    return tiles


# on its side with north to the east, the west strip on top
def sideways(box):
    return db.DBox(box.bottom, -box.right, box.top, -box.left)


def number_tiles(picture, design, tiles, words, height):
    for number, tile in enumerate(tiles):
        centre = picture.place(design["cells"][tile]["box"]).center()
        picture.text(words, str(number), centre.x - len(str(number)) * height * 0.375, centre.y - height / 2, height)


def block_picture(design, netlist, wires, image, width, note):
    die = design["die"]
    tiles = block_tiles(design, netlist)
    picture = Picture(sideways)
    picture.add(picture.layer("#f2f2f2"), die)
    outlines = picture.layer("#dfe5ec")
    for tile in tiles:
        picture.add(outlines, design["cells"][tile]["box"])
    signal_wires(picture, picture.layer("#8ea9c6"), wires, ["M2", "M3", "M4", "M5"])
    signal_wires(picture, picture.layer("#e0913f"), wires, ["M6", "M7"])
    cells = picture.layer("#2f5f96")
    for cell, kind in netlist.kind.items():
        if kind in ("logic", "register"):
            picture.add(cells, design["cells"][cell]["box"])
    frames = picture.layer(FRAME, hollow=True)
    for tile in tiles:
        picture.add(frames, design["cells"][tile]["box"])
    picture.add(frames, die)
    number_tiles(picture, design, tiles, picture.layer("#8793a0"), 18)

    # ends of the column named below it
    words = picture.layer("#000000")
    column = picture.place(die)
    height = 9
    picture.text(words, "SOUTH", column.left, column.bottom - height * 1.6, height)
    label = "NORTH: CONTROL REGION"
    picture.text(words, label, column.right - len(label) * 0.75 * height, column.bottom - height * 1.6, height)
    label = "WEST STRIP ALONG THE TOP EDGE"
    picture.text(words, label, column.center().x - len(label) * 0.375 * height, column.bottom - height * 1.6, height)
    area = db.DBox(column.left - 2, column.bottom - height * 2.2, column.right + 2, column.top + 2)
    picture.save(image, area, width, note)


# the clock trunk: the block's clock buffers from the clk port down to the
# depth at which the tile pins hang, with the channel and control region
# branches of the same depth
def clock_trunk(design, netlist, tiles):
    depth, nets = netlist.clock_network("clk")
    tile_nets = {}
    for net, count in nets.items():
        for cell, pin in netlist.sinks[net]:
            if cell in tiles and pin == "clk":
                tile_nets[cell] = net
    if len(tile_nets) != len(tiles):
        fail(f"the clock reaches {len(tile_nets)} of {len(tiles)} tile pins")
    levels = {nets[net] for net in tile_nets.values()}
    if len(levels) != 1:
        fail(f"the tile pins hang at clock depths {sorted(levels)}")
    bottom = levels.pop()
    trunk = {cell for cell, count in depth.items() if count <= bottom}
    trunk_nets = {net: count for net, count in nets.items() if count <= bottom}
    others = set(depth) - trunk
    return trunk, trunk_nets, others, bottom


STRIP_STRETCH = 40
LEVEL_COLOURS = ["#e377c2", "#d62728", "#ff7f0e", "#2ca02c", "#1f77b4", "#9467bd", "#8c564b"]


def clock_picture(design, netlist, wires, image, width, note):
    die = design["die"]
    tiles = block_tiles(design, netlist)
    trunk, trunk_nets, others, bottom = clock_trunk(design, netlist, tiles)
    strip = min(design["cells"][tile]["box"].left for tile in tiles)

    # the strip drawn wider, the rest at scale
    def across(x):
        return x * STRIP_STRETCH if x <= strip else strip * STRIP_STRETCH + x - strip

    def place(box):
        return db.DBox(box.bottom, -across(box.right), box.top, -across(box.left))

    # buffers and pins are drawn 3 um long to be seen beside the column
    def marker(box):
        middle = box.center().y
        return db.DBox(box.left, middle - 1.5, box.right, middle + 1.5)

    picture = Picture(place)
    picture.add(picture.layer("#f2f2f2"), die)
    outlines = picture.layer("#e4e8ee")
    for tile in tiles:
        picture.add(outlines, design["cells"][tile]["box"])
    signal_wires(picture, picture.layer("#d4d9df"), wires, ["M2", "M3", "M4", "M5", "M6", "M7"], skip=trunk_nets)
    cells = picture.layer("#b4bfcc")
    for cell, kind in netlist.kind.items():
        if kind in ("logic", "register") and cell not in trunk and cell not in others:
            picture.add(cells, design["cells"][cell]["box"])
    frames = picture.layer("#8a96a3", hollow=True)
    for tile in tiles:
        picture.add(frames, design["cells"][tile]["box"])
    picture.add(frames, die)

    # buffers under the trunk wires, which are coloured by the number of buffers before them
    other_buffers = picture.layer("#a8a8a8")
    for cell in others:
        picture.add(other_buffers, marker(design["cells"][cell]["box"]))
    buffers = picture.layer("#303030")
    for cell in trunk:
        picture.add(buffers, marker(design["cells"][cell]["box"]))
    if not 2 <= bottom < len(LEVEL_COLOURS):
        fail(f"the trunk is {bottom} buffers deep, the drawing takes 2 to {len(LEVEL_COLOURS) - 1}")
    levels = [picture.layer(colour) for colour in LEVEL_COLOURS[:bottom + 1]]
    drawn = set()
    for layer in ["M2", "M3", "M4", "M5", "M6", "M7"]:
        for net, box in wires.get(layer, []):
            if net in trunk_nets:
                picture.add(levels[trunk_nets[net]], box)
                drawn.add(net)
    if drawn != set(trunk_nets):
        fail(f"{len(set(trunk_nets) - drawn)} trunk nets have no wire, {sorted(set(trunk_nets) - drawn)[0]} among them")
    pins = picture.layer("#17becf")
    for tile in tiles:
        cell = design["cells"][tile]
        if cell["orient"] != "N":
            fail(f"tile {tile} stands in {cell['orient']}, not N")
        pin = netlist.master[tile]["pin boxes"]["clk"].moved(cell["box"].p1 - db.DPoint(0, 0))
        picture.add(pins, marker(db.DBox(pin.right - 0.2, pin.bottom, pin.right + 0.5, pin.top)))

    # tile numbers, the clk port above the column and the legend below it
    words = picture.layer("#000000")
    number_tiles(picture, design, tiles, picture.layer("#9aa5b1"), 14)
    column = picture.place(die)
    height = 10
    port = design["ports"]["clk"]["at"]
    if port is None:
        fail("the clk port is not placed")
    picture.text(words, "CLK", port.y - height * 1.1, column.top + height * 0.5, height)
    entries = [(levels[0], "CLK PORT TO ROOT"), (levels[1], "ROOT TO LEVEL 1")]
    entries += [(levels[level], f"LEVEL {level - 1} TO {level}") for level in range(2, bottom)]
    entries += [(levels[bottom], f"LEVEL {bottom - 1} TO TILES, CHANNEL AND CONTROL REGION")]
    entries += [(buffers, "TRUNK BUFFER"), (other_buffers, "OTHER CLOCK BUFFER"), (pins, "TILE CLK PIN")]
    entries += [(cells, "OTHER CELL OF THE BLOCK")]
    lowest = picture.legend(words, entries, column.left, column.bottom - height * 2, height, column.width())
    for line in (f"NORTH IS TO THE RIGHT. THE WEST STRIP ({strip:g} UM) IS DRAWN {STRIP_STRETCH} TIMES WIDER.",
                 "BUFFERS AND PINS ARE DRAWN 3 UM LONG."):
        lowest -= height * 2.2
        picture.text(words, line, column.left, lowest, height)
    area = db.DBox(column.left - 2, lowest - height, column.right + 2, column.top + height * 2)
    picture.save(image, area, width, note)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["tile", "block", "clock"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, required=True)
    args = parser.parse_args()

    masters = read_masters(args.lef)
    design = read_def(args.def_file, masters)
    netlist = Netlist(design, masters)
    wires = read_routing(args.def_file, args.lef)
    note = f"Generated by flow/pictures.py {args.kind} (make pictures) from {args.def_file}"
    if args.kind == "tile":
        tile_picture(design, netlist, wires, args.image, args.width, note)
    elif args.kind == "block":
        block_picture(design, netlist, wires, args.image, args.width, note)
    else:
        clock_picture(design, netlist, wires, args.image, args.width, note)


if __name__ == "__main__":
    main()
