#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

LIMIT_PS = 10.0
LIMIT_SHARE = 0.03
PS = 1e12

PORT = re.compile(r"^port (input|output) (\S+)$")
INSERTION = re.compile(r"^insertion (\S+) (-?[0-9.]+) (-?[0-9.]+)$")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_arcs(path, side):
    """Ports with their JSON paths, and clocks with their insertion, from one side's file."""
    try:
        with open(path) as file:
            lines = file.read().split("\n")
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
    if not lines or not re.match(rf"^corner (\S+) side {side}$", lines[0]):
        fail(f"{path} does not begin with the header of the {side} side")
    corner = lines[0].split()[1]
    ports = {}
    insertion = {}
    number = 1
    ended = False
    while number < len(lines):
        line = lines[number]
        if line == "end":
            ended = True
            if any(rest.strip() for rest in lines[number + 1:]):
                fail(f"{path}:{number + 2}: text after the end")
            break
        port = PORT.match(line)
        clock = INSERTION.match(line)
        if port:
            start = number + 1
            number = start
            while number < len(lines) and not re.match(r"^(port |insertion |end$)", lines[number]):
                number += 1
            text = "\n".join(lines[start:number])
            try:
                checks = json.loads(text)["checks"]
            except (ValueError, KeyError, TypeError):
                fail(f"{path}:{start + 1}: the paths of {port.group(2)} are not a JSON list of checks")
            ports[port.group(2)] = (port.group(1), checks)
            continue
        if clock:
            insertion[clock.group(1)] = (float(clock.group(2)), float(clock.group(3)))
            number += 1
            continue
        fail(f"{path}:{number + 1}: unparsed line: {line}")
    if not ended:
        fail(f"{path} has no end line, so the session stopped early")
    if not ports:
        fail(f"{path} holds no port")
    return corner, ports, insertion


def arc(check, inputs):
    """Kind and value in ps of the arc that a path measures, from the block's pins."""
    kind = check["type"]
    late = check["path_type"] == "max"
    arrival = check["data_arrival_time"]
    margin = check["margin"]
    crpr = check["crpr"]
    source = check.get("source_path") or []
    clock_path = check.get("target_clock_path") or []
    if kind == "check":
        delay = arrival - source[0]["arrival"]
        latency = clock_path[-1]["arrival"] - clock_path[0]["arrival"] if clock_path else 0.0
        if late:
            return "setup", (delay + margin - latency - crpr) * PS
        return "hold", (latency - margin - crpr - delay) * PS
    if kind == "output_delay":
        if check["startpoint"] in inputs:
            return "combinational " + ("late" if late else "early"), (arrival - source[0]["arrival"]) * PS
        launch = check.get("source_clock_path") or []
        if not launch:
            fail(f"the path to {check['endpoint']} has no launching clock path")
        return "clock to output " + ("late" if late else "early"), (arrival - launch[0]["arrival"]) * PS
    if kind == "path_delay" and late:
        return "path delay", (arrival - source[0]["arrival"] + margin) * PS
    fail(f"a path of type {kind}, {check['path_type']}, from {check['startpoint']} cannot be read as an arc")


def arcs_of(ports):
    """(port, kind, clock) to arc value for one side."""
    inputs = {name for name, (direction, _) in ports.items() if direction == "input"}
    found = {}
    for name, (_, checks) in ports.items():
        for check in checks:
            try:
                kind, value = arc(check, inputs)
            except (KeyError, IndexError, TypeError):
                fail(f"a path of {name} lacks a field of its arc")
            clock = check.get("target_clock") or check.get("source_clock") or "none"
            key = (name, kind, clock)
            if key in found:
                fail(f"two paths of {name} give the {kind} arc against {clock}")
            found[key] = value
    return found


def untimed_pins(path):
    """Pins of the Liberty model that have no timing group."""
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text)]
    if not starts:
        fail(f"{path} has no pin")
    untimed = set()
    for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
        if "timing()" not in text[start:end]:
            untimed.add(name)
    return untimed


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description="compares the block's timing model with its routed layout, arc by arc")
    parser.add_argument("layout", help="arcs of the routed block")
    parser.add_argument("model", help="arcs of the block's Liberty model")
    parser.add_argument("liberty", help="the Liberty model")
    parser.add_argument("report", help="table of every arc")
    arguments = parser.parse_args()

    corner, layout_ports, layout_insertion = read_arcs(arguments.layout, "layout")
    model_corner, model_ports, model_insertion = read_arcs(arguments.model, "model")
    if corner != model_corner:
        fail(f"the layout is timed at {corner} and the model at {model_corner}")
    if set(layout_ports) != set(model_ports):
        missing = sorted(set(layout_ports) ^ set(model_ports))
        fail(f"{len(missing)} ports are on one side only, such as {missing[0]}")

    layout = arcs_of(layout_ports)
    model = arcs_of(model_ports)
    one_sided = sorted(set(layout) ^ set(model))
    for key in one_sided[:10]:
        side = "model" if key in model else "layout"
        print(f"FAIL  {corner} {key[1]} of {key[0]} against {key[2]} on the {side} alone")
    if one_sided:
        print(f"FAIL  {corner} {len(one_sided)} arcs on one side alone")
    failures = len(one_sided)

    # worst bit of each bus and arc, with the count of bits and of misses
    groups = collections.defaultdict(list)
    rows = []
    for key in sorted(set(layout) & set(model)):
        name, kind, clock = key
        difference = model[key] - layout[key]
        limit = max(LIMIT_PS, LIMIT_SHARE * abs(layout[key]))
        rows.append(f"{name:28} {kind:24} {clock:9} {layout[key]:9.1f} {model[key]:9.1f} {difference:+7.1f} {limit:5.1f}")
        groups[(bus(name), kind, clock)].append((abs(difference) - limit, difference, layout[key], limit, abs(difference) > limit))
    with open(arguments.report, "w") as file:
        file.write(f"{'port':28} {'arc':24} {'clock':9} {'layout':>9} {'model':>9} {'diff':>7} {'limit':>5}\n")
        file.write("\n".join(rows) + "\n")

    worst = 0.0
    for (name, kind, clock), bits in sorted(groups.items()):
        _, difference, value, limit, _ = max(bits)
        misses = sum(1 for bit in bits if bit[4])
        worst = max(worst, max(abs(bit[1]) for bit in bits))
        verdict = "FAIL" if misses else "pass"
        print(f"{verdict}  {corner} {kind:24} {name:22} {clock:9} {len(bits):4} bits, {misses:4} over, worst {difference:+6.1f} ps on {value:7.1f} (limit {limit:4.1f})")
        failures += misses > 0

    # a port without paths on both sides is one that the model gives no arc
    silent = {name for name, (_, checks) in layout_ports.items() if not checks and not model_ports[name][1]}
    untimed = untimed_pins(arguments.liberty) & set(layout_ports)
    for name in sorted(silent ^ untimed)[:10]:
        print(f"FAIL  {corner} {name} has {'arcs in the model but no path' if name in silent else 'paths but no arc in the model'}")
    failures += len(silent ^ untimed)
    if silent:
        print(f"note  {corner} {len(silent)} ports have no arc in the model and no path on either side, such as {min(silent)}")
    for clock in sorted(set(layout_insertion) | set(model_insertion)):
        if clock not in layout_insertion or clock not in model_insertion:
            fail(f"the insertion of {clock} is on one side only")
        early, late = layout_insertion[clock]
        model_early, model_late = model_insertion[clock]
        print(f"note  {corner} insertion of {clock}: registers {early:.1f} to {late:.1f} ps, model {model_early:.1f} to {model_late:.1f} ps")

    arcs = len(set(layout) & set(model))
    if arcs == 0:
        fail(f"{corner}: no arc is timed on both sides")
    if failures:
        print(f"model check at {corner}: failed, {failures} misses, {arcs} arcs on both sides, worst difference {worst:.1f} ps, table in {arguments.report}")
        sys.exit(1)
    print(f"model check at {corner}: passed, {arcs} arcs, worst difference {worst:.1f} ps, table in {arguments.report}")


if __name__ == "__main__":
    main()
