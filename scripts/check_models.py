#!/usr/bin/env python3
import argparse
import collections
import re
import sys

LIMIT_PS = 10.0
LIMIT_SHARE = 0.03

# What the comparison leaves out. The kit's extraction rules have one corner,
# so every corner is timed on the same wires, and those wires come from the
# extraction that also wrote the models, so an extraction error is on both
# sides. Only port arcs are compared: paths inside the block, the pulse width
# that the clock pins ask for, and slews or loads outside the sweep are not.
# Each edge at the port is compared on its own, and only the functional mode
# is timed.
NOT_COMPARED = ("a second extraction corner or extractor, paths inside the block, the clock pins' minimum pulse "
                "width, slews and loads outside the sweep, and the shift mode")

NUMBER = r"-?[0-9.]+"
ARC = re.compile(rf"^arc (\S+) (\S+) (\S+) (\S+) \{{([^}}]*)\}} (\S+) ({NUMBER})$")
INSERTION = re.compile(rf"^insertion (\S+) (\S+) (\S+) (\S+) ({NUMBER}) ({NUMBER})$")
PORT = re.compile(r"^port (input|output) (\S+)$")
POINTS = re.compile(rf"^points (clock_slews|data_slews|loads \S+)((?: {NUMBER})+)$")
DRIVER_SLEWS = re.compile(rf"^driver_slews (data|clock) ({NUMBER}) ({NUMBER})$")
RESET = re.compile(r"^reset (\S+) (\S+) (\S+)$")
RESET_ENDPOINT = re.compile(r"^reset_endpoint (\S+) (\S+) (\S+)$")
RESET_PATH = re.compile(r"^reset_path (\S+) (\S+) (min|max)$")
RESET_ARC = re.compile(r"^reset_arc (\S+) (\S+) (\S+)$")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


class Side:
    def __init__(self, name):
        self.name = name
        self.corner = None
        self.ports = {}
        self.arcs = {}
        self.points = {}
        self.driver_slews = {}
        self.resets = {}


def read_arcs(path, side):
    """One session's file of arcs, added to what the side already holds."""
    try:
        with open(path) as file:
            lines = file.read().split("\n")
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
    header = re.match(rf"^corner (\S+) side {side.name}$", lines[0]) if lines else None
    if not header:
        fail(f"{path} does not begin with the header of the {side.name} side")
    if side.corner not in (None, header.group(1)):
        fail(f"{path} is timed at {header.group(1)}, the other files of the {side.name} at {side.corner}")
    side.corner = header.group(1)
    ended = False
    for number, line in enumerate(lines[1:], start=2):
        if ended and line.strip():
            fail(f"{path}:{number}: text after the end")
        if not line.strip():
            continue
        if line == "end":
            ended = True
        elif match := ARC.match(line):
            clock_slew, data_slew, load, port, kind, clock, value = match.groups()
            key = ((clock_slew, data_slew, load), port, kind, clock)
            if key in side.arcs:
                fail(f"{path}:{number}: a second {kind} arc of {port} against {clock} at the same point")
            side.arcs[key] = float(value)
        elif match := INSERTION.match(line):
            clock_slew, data_slew, load, clock, early, late = match.groups()
            for kind, value in (("insertion early", early), ("insertion late", late)):
                key = ((clock_slew, data_slew, load), clock, kind, clock)
                if key in side.arcs:
                    fail(f"{path}:{number}: a second {kind} of {clock} at the same point")
                side.arcs[key] = float(value)
        elif match := PORT.match(line):
            side.ports[match.group(2)] = match.group(1)
        elif match := POINTS.match(line):
            values = match.group(2).split()
            if side.points.setdefault(match.group(1), values) != values:
                fail(f"{path}:{number}: other {match.group(1)} than the side's other file")
        elif match := DRIVER_SLEWS.match(line):
            side.driver_slews[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        elif match := RESET.match(line):
            side.resets.setdefault(match.group(1), {"clock": match.group(2), "synchronizer": match.group(3),
                                                    "endpoints": set(), "paths": set(), "arcs": set()})
        elif match := RESET_ENDPOINT.match(line) or RESET_PATH.match(line) or RESET_ARC.match(line):
            reset = side.resets.get(match.group(1))
            if reset is None:
                fail(f"{path}:{number}: {match.group(1)} is not announced as a reset")
            field = {"reset_endpoint": "endpoints", "reset_path": "paths", "reset_arc": "arcs"}[line.split()[0]]
            reset[field].add(match.groups()[1:])
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    if not ended:
        fail(f"{path} has no end line, so the session stopped early")


def liberty_pins(path):
    """Each pin group's text in the Liberty model."""
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text)]
    if not starts:
        fail(f"{path} has no pin")
    pins = {}
    for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
        pins[name] = text[start:end]
    return text, pins


def check_resets(layout, model, liberty):
    """Failures of the resets: each one enters only its synchronizer, and no clocked arc touches it."""
    failures = []
    text, pins = liberty
    if set(layout.resets) != set(model.resets) or not layout.resets:
        return [f"the resets differ between the sides: {sorted(layout.resets)} and {sorted(model.resets)}"]
    for name, reset in sorted(layout.resets.items()):
        clock = reset["clock"]
        endpoints = reset["endpoints"]
        if len(endpoints) != 1:
            failures.append(f"{name} reaches {len(endpoints)} endpoints in the layout, only its synchronizer expected")
        for pin, clocks in sorted(endpoints):
            if f"{reset['synchronizer']}/" not in pin.replace(".", "/") or clocks != clock:
                failures.append(f"{name} reaches {pin} on {clocks} in the layout, not the first stage of "
                                f"{reset['synchronizer']} on {clock}")
        for side in (layout, model):
            for endpoint, when in sorted(side.resets[name]["paths"]):
                failures.append(f"{name} has a timed {when} path to {endpoint} on the {side.name} side")
        for start, end in sorted(model.resets[name]["arcs"]):
            failures.append(f"the model has a clocked arc from {start} to {end} on {name}")
        group = pins.get(name)
        if group is None:
            failures.append(f"the Liberty model has no pin {name}")
            continue
        if "timing()" in group:
            failures.append(f"the Liberty model has a timing group in the pin {name}")
        if re.search(rf'related_pin\s*:\s*"{re.escape(name)}"', text):
            failures.append(f"the Liberty model has an arc related to {name}")
        if not re.search(r"\basync_reset\s*:", group):
            failures.append(f"the Liberty model does not mark {name} as an asynchronous reset")
    return failures


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def point_name(point):
    clock_slew, data_slew, load = point
    if clock_slew == "driver":
        return "the port drivers" + (" and loads" if load != "-" else "")
    parts = [f"clock slew {clock_slew} ps"]
    if data_slew != "-" and load == "-":
        parts.append(f"data slew {data_slew} ps")
    if load != "-":
        parts.append(f"load {load} fF")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="compares the block's timing model with its routed layout, arc by arc")
    parser.add_argument("layout", help="arcs of the routed block")
    parser.add_argument("liberty", help="the Liberty model")
    parser.add_argument("report", help="table of every arc")
    parser.add_argument("model", nargs="+", help="arcs of the block's Liberty model, one file a session")
    arguments = parser.parse_args()

    layout = Side("layout")
    model = Side("model")
    read_arcs(arguments.layout, layout)
    for path in arguments.model:
        read_arcs(path, model)
    corner = layout.corner
    if corner != model.corner:
        fail(f"the layout is timed at {corner} and the model at {model.corner}")
    if layout.ports != model.ports:
        missing = sorted(set(layout.ports.items()) ^ set(model.ports.items()))
        fail(f"{len(missing)} ports differ between the sides, such as {missing[0][1]}")
    loads = {axis.split()[1] for axis in layout.points if axis.startswith("loads ")}
    if layout.points != model.points or not {"clock_slews", "data_slews"} <= set(layout.points) \
            or loads != {name for name, direction in layout.ports.items() if direction == "output"}:
        fail("the sides were not swept over the same points, with loads for every output")
    for group, axis in (("data", "data_slews"), ("clock", "clock_slews")):
        if group not in layout.driver_slews:
            fail(f"the layout gives no driver slews of the {group} inputs")
        low, high = layout.driver_slews[group]
        values = [float(value) for value in layout.points[axis]]
        if low < min(values) or high > max(values):
            fail(f"the {group} slews from the port drivers, {low:.1f} to {high:.1f} ps, are not within the "
                 f"swept {min(values):g} to {max(values):g} ps")

    liberty = liberty_pins(arguments.liberty)
    failures = 0
    messages = check_resets(layout, model, liberty)
    for message in messages:
        print(f"FAIL  {corner} {message}")
        failures += 1
    if not messages:
        for name, reset in sorted(layout.resets.items()):
            (pin, _), = reset["endpoints"]
            print(f"note  {corner} {name} reaches only {pin} on {reset['clock']}, and neither side times it against a clock")

    one_sided = sorted(set(layout.arcs) ^ set(model.arcs))
    for key in one_sided[:10]:
        side = "model" if key in model.arcs else "layout"
        print(f"FAIL  {corner} {key[2]} of {key[1]} against {key[3]} at {point_name(key[0])} on the {side} alone")
    if one_sided:
        print(f"FAIL  {corner} {len(one_sided)} arcs on one side alone")
    failures += len(one_sided)

    # worst bit and point of each bus and arc, with the count of values and of misses
    groups = collections.defaultdict(list)
    rows = []
    worst = None
    for key in sorted(set(layout.arcs) & set(model.arcs)):
        point, name, kind, clock = key
        value = layout.arcs[key]
        difference = model.arcs[key] - value
        limit = max(LIMIT_PS, LIMIT_SHARE * abs(value))
        rows.append(f"{point[0]:>7} {point[1]:>7} {point[2]:>7} {name:28} {kind:24} {clock:9} "
                    f"{value:9.1f} {model.arcs[key]:9.1f} {difference:+7.1f} {limit:5.1f}")
        entry = (abs(difference) - limit, difference, value, limit, key)
        groups[(bus(name), kind, clock)].append(entry)
        if worst is None or abs(difference) > abs(worst[1]):
            worst = entry
    with open(arguments.report, "w") as file:
        file.write(f"{'clock':>7} {'data':>7} {'load':>7} {'port':28} {'arc':24} {'clock':9} "
                   f"{'layout':>9} {'model':>9} {'diff':>7} {'limit':>5}\n")
        file.write("\n".join(rows) + "\n")
    if worst is None:
        fail(f"{corner}: no arc is timed on both sides")

    for (name, kind, clock), entries in sorted(groups.items()):
        excess, difference, value, limit, key = max(entries)
        misses = sum(1 for entry in entries if entry[0] > 0)
        verdict = "FAIL" if misses else "pass"
        print(f"{verdict}  {corner} {kind:24} {name:22} {clock:9} {len(entries):5} values, {misses:4} over, "
              f"worst {difference:+6.1f} ps on {value:7.1f} (limit {limit:4.1f}) at {key[1]}, {point_name(key[0])}")
        failures += misses > 0

    # a port without paths on both sides is one that the model gives no arc
    reset_names = set(layout.resets)
    timed = {key[1] for key in layout.arcs} | {key[1] for key in model.arcs}
    if not set(layout.ports) & timed:
        fail(f"{corner}: no port has an arc on either side")
    silent = set(layout.ports) - timed
    untimed = {name for name, group in liberty[1].items() if "timing()" not in group} - reset_names
    for name in sorted(silent ^ (untimed & set(layout.ports)))[:10]:
        print(f"FAIL  {corner} {name} has {'arcs in the model but no path' if name in silent else 'paths but no arc in the model'}")
    failures += len(silent ^ (untimed & set(layout.ports)))
    if silent:
        print(f"note  {corner} {len(silent)} ports have no arc in the model and no path on either side, such as {min(silent)}")

    print(f"note  {corner} not compared: {NOT_COMPARED}")
    excess, difference, value, limit, key = worst
    point, name, kind, clock = key
    print(f"note  {corner} worst arc: {kind} of {name} against {clock} at {point_name(point)}, "
          f"layout {value:.1f} ps, model {model.arcs[key]:.1f} ps, {difference:+.1f} ps (limit {limit:.1f})")
    arcs = len(set(layout.arcs) & set(model.arcs))
    counts = [len(values) for axis, values in layout.points.items() if axis.startswith("loads ")]
    points = (f"{len(layout.points['clock_slews'])} clock slews, {len(layout.points['data_slews'])} data slews, "
              f"{min(counts)} to {max(counts)} loads an output")
    if failures:
        print(f"model check at {corner}: failed, {failures} misses, {arcs} arcs on both sides over {points} and the drivers, "
              f"worst difference {abs(difference):.1f} ps, table in {arguments.report}")
        sys.exit(1)
    print(f"model check at {corner}: passed, {arcs} arcs over {points} and the drivers, worst difference {abs(difference):.1f} ps, "
          f"table in {arguments.report}")


if __name__ == "__main__":
    main()
