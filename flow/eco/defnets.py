"""DEF sections, components and net wiring, and the technology LEF's layers
and vias, as the ECO stage reads them."""

import re
from collections import Counter

SECTION = re.compile(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|VIAS|NONDEFAULTRULES|BLOCKAGES|REGIONS|GROUPS|FILLS|PINPROPERTIES|STYLES)\s")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class Technology:
    """Routing and cut layers from the bottom, the routing layers' default
    widths and the rectangles of each via, in database units."""

    def __init__(self, path):
        self.layers = []
        self.routing = set()
        self.widths = {}
        self.vias = {}
        scale = None
        block = None
        name = None
        via_layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split("#")[0].replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "DATABASE" and words[1] == "MICRONS":
                    scale = int(words[2])
                elif block is None and words[0] == "LAYER" and len(words) == 2:
                    block, name = "layer", words[1]
                elif block is None and words[0] == "VIA" and len(words) >= 2:
                    block, name = "via", words[1]
                    self.vias[name] = []
                elif block is not None and words[0] == "END" and len(words) > 1 and words[1] == name:
                    block = None
                elif block == "layer" and words[0] == "TYPE" and words[1] in ("ROUTING", "CUT"):
                    if name not in self.layers:
                        self.layers.append(name)
                    if words[1] == "ROUTING":
                        self.routing.add(name)
                elif block == "layer" and words[0] == "WIDTH" and len(words) == 3 and name not in self.widths:
                    self.widths[name] = float(words[1])
                elif block == "via" and words[0] == "LAYER":
                    via_layer = words[1]
                elif block == "via" and words[0] == "RECT":
                    self.vias[name].append((via_layer, tuple(float(word) for word in words[1:5])))
        if scale is None:
            raise ValueError(f"{path}: no DATABASE MICRONS")
        self.scale = scale
        self.widths = {layer: round(width * scale) for layer, width in self.widths.items()}
        self.vias = {
            name: [(layer, tuple(round(value * scale) for value in box)) for layer, box in rects]
            for name, rects in self.vias.items()
        }

    def range(self, text):
        """Metal and cut layers from one metal to another: 'M1-M3' gives M1,
        V1, M2, V2 and M3."""
        low, high = text.split("-")
        if low not in self.routing or high not in self.routing:
            raise ValueError(f"layer range {text} names no routing layer of the technology")
        return set(self.layers[self.layers.index(low):self.layers.index(high) + 1])


class DefFile:
    """A DEF file kept as text: its sections' extents, the components'
    places and each net's own statement."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.sections = {}
        start = None
        name = None
        for number, line in enumerate(self.lines):
            match = SECTION.match(line)
            if match and start is None:
                name = match.group(1)
                start = number
            elif start is not None and line.startswith(f"END {name}"):
                self.sections[name] = (start, number)
                start = None
        for required in ("COMPONENTS", "NETS"):
            if required not in self.sections:
                raise ValueError(f"{path}: no {required} section")
        self.nets = {}
        begin, end = self.sections["NETS"]
        for statement in split_statements(self.lines[begin + 1:end]):
            net = Net(statement)
            if net.name in self.nets:
                raise ValueError(f"{path}: net {net.name} appears twice")
            self.nets[net.name] = net
        declared = int(self.lines[begin].split()[1])
        if declared != len(self.nets):
            raise ValueError(f"{path}: NETS declares {declared} nets and holds {len(self.nets)}")
        self.components = {}
        begin, end = self.sections["COMPONENTS"]
        for statement in split_statements(self.lines[begin + 1:end]):
            tokens = " ".join(statement).split()
            if tokens[0] != "-":
                raise ValueError(f"{path}: unread component line {statement[0]!r}")
            self.components[tokens[1]] = component_place(tokens)

    def outside_nets(self):
        """Every line but those of the NETS section."""
        begin, end = self.sections["NETS"]
        return self.lines[:begin] + self.lines[end + 1:]

    def vias(self, technology):
        """Rectangles of each via that the wiring may name: the technology's
        and this file's own. A via made by a rule has its layers only."""
        vias = dict(technology.vias)
        if "VIAS" in self.sections:
            begin, end = self.sections["VIAS"]
            for statement in split_statements(self.lines[begin + 1:end]):
                tokens = " ".join(statement).replace(";", " ").split()
                rects = []
                for index, token in enumerate(tokens):
                    if token == "LAYERS":
                        rects.extend((layer, None) for layer in tokens[index + 1:index + 4])
                    elif token == "RECT":
                        x1, y1, x2, y2 = (int(tokens[index + offset]) for offset in (3, 4, 7, 8))
                        rects.append((tokens[index + 1], (x1, y1, x2, y2)))
                vias[tokens[1]] = rects
        return vias

    def write(self, path, replaced):
        """Writes this file with the statements of some nets replaced, each
        by a list of lines."""
        begin, end = self.sections["NETS"]
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines[:begin + 1]) + "\n")
            for net in self.nets.values():
                handle.write("\n".join(replaced.get(net.name, net.text)) + "\n")
            handle.write("\n".join(self.lines[end:]))


def split_statements(lines):
    """Statements of a section, each from its '- name' to its ';'."""
    statements = []
    current = []
    for line in lines:
        if not line.strip():
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            statements.append(current)
            current = []
    if current:
        raise ValueError(f"statement without an end: {current[0]!r}")
    return statements


def component_place(tokens):
    """Master, placement status, location and orientation of a component."""
    master = tokens[2]
    status = None
    place = None
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER", "UNPLACED") and tokens[index - 1] == "+":
            status = token
            if token != "UNPLACED":
                place = (tokens[index + 2], tokens[index + 3], tokens[index + 5])
    return (master, status, place)


class Net:
    """A net's pins, its other attributes and its wiring paths, each path
    the tokens of one ROUTED or NEW statement."""

    def __init__(self, statement):
        self.text = statement
        tokens = " ".join(statement).replace(";", " ; ").split()
        if tokens[0] != "-":
            raise ValueError(f"unread net line {statement[0]!r}")
        self.name = tokens[1]
        self.pins = set()
        self.attributes = []
        self.after_wiring = []
        self.paths = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            close = tokens.index(")", index)
            self.pins.add(tuple(tokens[index + 1:close]))
            index = close + 1
        path = None
        while index < len(tokens) and tokens[index] != ";":
            token = tokens[index]
            if token == "+" and tokens[index + 1] in WIRING:
                path = []
                self.paths.append(path)
                index += 2
                continue
            if token == "NEW" and path is not None:
                path = []
                self.paths.append(path)
                index += 1
                continue
            if token == "+":
                if self.paths:
                    self.after_wiring.append(tokens[index + 1])
                path = None
                self.attributes.append(tokens[index + 1])
                index += 2
                continue
            if path is None:
                self.attributes.append(token)
            else:
                path.append(token)
            index += 1
        self.paths = [tuple(path) for path in self.paths if path]

    def wiring(self):
        return Counter(self.paths)

    def header(self):
        """The statement's lines up to its wiring."""
        lines = []
        for line in self.text:
            if line.strip().startswith("+") and line.split()[1] in WIRING:
                break
            lines.append(line)
        if lines and lines[-1].rstrip().endswith(";"):
            lines[-1] = lines[-1].rstrip()[:-1].rstrip()
        return lines


def wiring_lines(header, paths):
    """A net's statement from its header lines and its paths."""
    lines = list(header)
    for index, path in enumerate(paths):
        lead = "+ ROUTED" if index == 0 else "NEW"
        lines.append(f"      {lead} {' '.join(path)}")
    lines[-1] += " ;"
    return lines


def path_layers(path, vias):
    """The layers of one wiring path: its own and those of a via on it."""
    layers = {path[0]}
    for token in path[1:]:
        if token in vias:
            layers.update(layer for layer, _ in vias[token])
    return layers


def path_shapes(path, technology, vias):
    """The rectangles of one wiring path, as (layer, (x1, y1, x2, y2)), for
    a path of default width, such as a trimmed net has."""
    layer = path[0]
    points = []
    shapes = []
    index = 1
    while index < len(path):
        token = path[index]
        if token == "(":
            close = path.index(")", index)
            values = path[index + 1:close]
            if len(values) != 2:
                raise ValueError(f"path {' '.join(path)}: a point with an extension")
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = close + 1
        elif token == "RECT":
            x1, y1, x2, y2 = (int(value) for value in path[index + 2:index + 6])
            x, y = points[-1]
            shapes.append((layer, (x + x1, y + y1, x + x2, y + y2)))
            index += 7
        elif token in vias:
            x, y = points[-1]
            for via_layer, box in vias[token]:
                if box is None:
                    raise ValueError(f"via {token} is made by a rule and has no rectangles here")
                shapes.append((via_layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
            index += 1
        else:
            raise ValueError(f"path {' '.join(path)}: unread word {token}")
    half = technology.widths[layer] // 2
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        shapes.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
    return shapes


def path_points(path):
    """The points of a wiring path up to its first via or patch."""
    points = []
    index = 1
    while index < len(path) and path[index] == "(":
        close = path.index(")", index)
        x, y = path[index + 1:index + 3]
        x = points[-1][0] if x == "*" else int(x)
        y = points[-1][1] if y == "*" else int(y)
        points.append((x, y))
        index = close + 1
    return points


def path_ends(path, technology):
    """Squares of half the width at both ends of a wire segment, none for a
    via or a patch alone."""
    points = path_points(path)
    if len(points) < 2:
        return []
    half = technology.widths[path[0]] // 2
    return [(path[0], (x - half, y - half, x + half, y + half)) for x, y in (points[0], points[-1])]


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]
