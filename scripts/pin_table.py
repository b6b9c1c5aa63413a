#!/usr/bin/env python3
import argparse
import csv
import re
import sys

EDGES = ["west", "south", "north", "east"]


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_pins(path, macro):
    """Size of the macro, and each signal pin's direction and shapes, from a LEF abstract."""
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
    body = re.search(rf"^MACRO {macro}\s*$(.*?)^END {macro}\s*$", text, re.M | re.S)
    if not body:
        fail(f"{path} has no macro {macro}")
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", body.group(1), re.M)
    if not size:
        fail(f"{path} gives no size of {macro}")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body.group(1), re.M | re.S):
        name, pin = match.groups()
        use = re.search(r"USE (\w+) ;", pin)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+) ;", pin)
        shapes = []
        layer = None
        for line in pin.split("\n"):
            layer_line = re.match(r"^\s*LAYER (\S+) ;", line)
            rect = re.match(r"^\s*RECT\s+(-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) ;", line)
            if layer_line:
                layer = layer_line.group(1)
            elif rect:
                if layer is None:
                    fail(f"pin {name} has a shape before any layer")
                shapes.append((layer, *map(float, rect.groups())))
        if not direction or not shapes:
            fail(f"pin {name} has no direction or no shape")
        pins[name] = (direction.group(1).lower(), shapes)
    if not pins:
        fail(f"{path} has no signal pin in {macro}")
    return float(size.group(1)), float(size.group(2)), pins


def edge(shape, width, height):
    _, x0, y0, x1, y1 = shape
    touches = {"west": x0 <= 0.0, "east": x1 >= width, "south": y0 <= 0.0, "north": y1 >= height}
    found = [name for name in EDGES if touches[name]]
    return found[0] if len(found) == 1 else None


def main():
    parser = argparse.ArgumentParser(description="the signal pins of a LEF abstract in order along each edge")
    parser.add_argument("lef")
    parser.add_argument("macro")
    parser.add_argument("output")
    arguments = parser.parse_args()

    width, height, pins = read_pins(arguments.lef, arguments.macro)
    rows = []
    for name, (direction, shapes) in pins.items():
        on_edge = [(edge(shape, width, height), shape) for shape in shapes if edge(shape, width, height)]
        if len(on_edge) != 1:
            fail(f"pin {name} has {len(on_edge)} shapes on one edge of {arguments.macro}, one expected")
        side, (layer, x0, y0, x1, y1) = on_edge[0]
        x = (x0 + x1) / 2
        y = (y0 + y1) / 2
        along = y if side in ("west", "east") else x
        rows.append((EDGES.index(side), along, name, direction, side, layer, f"{x:.3f}", f"{y:.3f}"))
    rows.sort(key=lambda row: (row[0], row[1], row[2]))

    with open(arguments.output, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["name", "direction", "edge", "layer", "x_um", "y_um"])
        for row in rows:
            writer.writerow(row[2:])
    counts = ", ".join(f"{sum(1 for row in rows if row[4] == side)} {side}" for side in EDGES)
    print(f"{len(rows)} signal pins of {arguments.macro} in {arguments.output}: {counts}")


if __name__ == "__main__":
    main()
