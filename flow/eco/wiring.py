"""Wiring steps of the ECO stage on DEF files."""

import argparse
import sys
from collections import Counter, defaultdict

from defnets import DefFile, Technology, path_ends, path_layers, path_shapes, touch, wiring_lines


def read_nets_file(path):
    """Nets to route anew, nets to trim and the pin shapes of the latter."""
    reroute = []
    trim = []
    pins = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "reroute" and len(words) == 2:
                reroute.append(words[1])
            elif words[0] == "trim" and len(words) == 2:
                trim.append(words[1])
            elif words[0] == "pin" and len(words) == 10:
                net, kind, instance, pin, layer = words[1:6]
                box = tuple(int(value) for value in words[6:10])
                pins[net].append((kind, f"{instance}/{pin}", layer, box))
            else:
                raise ValueError(f"{path}:{number}: unread line")
    return reroute, trim, pins


def connected(shapes_a, shapes_b):
    return any(layer_a == layer_b and touch(box_a, box_b) for layer_a, box_a in shapes_a for layer_b, box_b in shapes_b)


def blocks(count, edges):
    """Biconnected components of a graph, each as a set of its vertices."""
    adjacent = defaultdict(list)
    for first, second in edges:
        adjacent[first].append(second)
        adjacent[second].append(first)
    order = {}
    low = {}
    stack = []
    found = []
    for root in range(count):
        if root in order:
            continue
        order[root] = low[root] = len(order)
        walk = [(root, None, iter(adjacent[root]))]
        while walk:
            vertex, parent, others = walk[-1]
            advanced = False
            for other in others:
                if other == parent:
                    continue
                if other not in order:
                    order[other] = low[other] = len(order)
                    stack.append((vertex, other))
                    walk.append((other, vertex, iter(adjacent[other])))
                    advanced = True
                    break
                if order[other] < order[vertex]:
                    low[vertex] = min(low[vertex], order[other])
                    stack.append((vertex, other))
            if advanced:
                continue
            walk.pop()
            if parent is not None:
                low[parent] = min(low[parent], low[vertex])
                if low[vertex] >= order[parent]:
                    block = set()
                    while True:
                        edge = stack.pop()
                        block.update(edge)
                        if edge == (parent, vertex):
                            break
                    found.append(block)
    return found


def trim_net(net, pins, technology, vias):
    """The net's paths less the branches that served only the pins it lost.

    A path is needed if it lies on some way between two pins that stay,
    which the tree of the wiring's biconnected blocks tells. Of the rest,
    whatever hangs together with a lost pin goes, and the other pieces (the
    router's patches on needed wire) stay."""
    shapes = [path_shapes(path, technology, vias) for path in net.paths]
    kept = defaultdict(list)
    dropped = defaultdict(list)
    for kind, name, layer, box in pins:
        (kept if kind == "keep" else dropped)[name].append((layer, box))
    nodes = shapes + list(kept.values())
    terminals = set(range(len(shapes), len(nodes)))
    edges = [(first, second) for first in range(len(nodes)) for second in range(first + 1, len(nodes)) if connected(nodes[first], nodes[second])]

    # the blocks between pins that stay, found by cutting leaf blocks off
    # the block tree while they hold no such pin
    needed = set()
    if len(terminals) > 1:
        remaining = blocks(len(nodes), edges)
        changed = True
        while changed:
            changed = False
            for block in list(remaining):
                shared = {vertex for vertex in block if any(vertex in other for other in remaining if other is not block)}
                if len(shared) <= 1 and not (block - shared) & terminals:
                    remaining.remove(block)
                    changed = True
        for block in remaining:
            needed |= block
        if not terminals <= needed:
            raise ValueError(f"net {net.name}: its wires do not join the pins that stay")

    # pieces of the rest that reach a lost pin go
    rest = set(range(len(shapes))) - needed
    cut = set()
    for start in sorted(rest):
        if start in cut:
            continue
        piece = {start}
        frontier = [start]
        while frontier:
            current = frontier.pop()
            for first, second in edges:
                other = second if first == current else first if second == current else None
                if other is not None and other in rest and other not in piece:
                    piece.add(other)
                    frontier.append(other)
        if any(connected(shapes[index], pin) for index in piece for pin in dropped.values()):
            cut |= piece
    alive = set(range(len(shapes))) - cut

    def joined(members):
        nodes = [shapes[index] for index in members] + list(kept.values())
        reached = {0}
        frontier = [0]
        while frontier:
            current = frontier.pop()
            for other in range(len(nodes)):
                if other not in reached and connected(nodes[current], nodes[other]):
                    reached.add(other)
                    frontier.append(other)
        return len(reached) == len(nodes)

    # a via or wire that still lands on a lost pin goes where the pins stay
    # joined without it, as one in the middle of a run of wire does
    for index in sorted(alive):
        if any(connected(shapes[index], pin) for pin in dropped.values()) and joined(alive - {index}):
            alive.discard(index)

    # so does a segment whose end met what was cut and now meets nothing,
    # where a branch joined the cut one
    stubs = True
    while stubs and len(kept) > 1:
        stubs = False
        for index in sorted(alive):
            others = [shapes[other] for other in alive if other != index] + list(kept.values())
            before = [shapes[other] for other in range(len(shapes)) if other != index] + list(kept.values()) + list(dropped.values())
            for end in path_ends(net.paths[index], technology):
                if not any(connected([end], other) for other in others) and any(connected([end], other) for other in before) and joined(alive - {index}):
                    alive.discard(index)
                    stubs = True
                    break

    for index in alive:
        for name, pin in dropped.items():
            if connected(shapes[index], pin):
                raise ValueError(f"net {net.name}: a wire that stays still touches {name}, which left the net")
    return [net.paths[index] for index in sorted(alive)]


def command_trim(arguments):
    technology = Technology(arguments.tech_lef)
    design = DefFile(arguments.def_file)
    vias = design.vias(technology)
    _, trim, pins = read_nets_file(arguments.nets)
    replaced = {}
    for name in trim:
        net = design.nets[name]
        if net.after_wiring:
            raise ValueError(f"net {name}: attributes after its wiring")
        paths = trim_net(net, pins[name], technology, vias)
        removed = len(net.paths) - len(paths)
        replaced[name] = wiring_lines(net.header(), paths) if paths else net.header()[:-1] + [net.header()[-1] + " ;"]
        print(f"trim: {name} keeps {len(paths)} of {len(net.paths)} wiring paths, {removed} cut")
    design.write(arguments.output, replaced)


def command_splice(arguments):
    design = DefFile(arguments.def_file)
    routed = DefFile(arguments.routed)
    reroute, _, _ = read_nets_file(arguments.nets)
    replaced = {}
    for name in reroute:
        if name not in routed.nets:
            raise ValueError(f"{arguments.routed} has no net {name}")
        net = routed.nets[name]
        if net.pins != design.nets[name].pins:
            raise ValueError(f"net {name} has other pins in {arguments.routed}")
        if len(net.pins) > 1 and not net.paths:
            raise ValueError(f"net {name} is not routed in {arguments.routed}")
        replaced[name] = net.text
        print(f"splice: {name}, {len(net.paths)} wiring paths")
    design.write(arguments.output, replaced)


def command_check(arguments):
    technology = Technology(arguments.tech_lef)
    allowed = technology.range(arguments.layers)
    base = DefFile(arguments.base)
    final = DefFile(arguments.final)
    vias = final.vias(technology)
    vias.update(base.vias(technology))
    faults = []

    # cells: none added, removed, resized or moved, fill and taps included
    added = sorted(set(final.components) - set(base.components))
    removed = sorted(set(base.components) - set(final.components))
    resized = sorted(name for name in set(base.components) & set(final.components) if base.components[name][0] != final.components[name][0])
    moved = sorted(name for name in set(base.components) & set(final.components) if base.components[name][1:] != final.components[name][1:])
    for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            faults.append(f"{len(names)} cells {kind}, such as {names[0]}")

    # everything outside the nets, the grid and the pins among it
    outside_base = base.outside_nets()
    outside_final = final.outside_nets()
    if outside_base != outside_final:
        for number, (old, new) in enumerate(zip(outside_base, outside_final)):
            if old != new:
                faults.append(f"outside the nets, line {number + 1} differs: {old.strip()!r} became {new.strip()!r}")
                break
        else:
            faults.append("outside the nets, the files differ in length")

    # nets: those whose pins changed, and the wiring of all
    lost = sorted(set(base.nets) - set(final.nets))
    if lost:
        faults.append(f"{len(lost)} nets are gone, such as {lost[0]}")
    changed = sorted(name for name in final.nets if name not in base.nets or final.nets[name].pins != base.nets[name].pins)
    held_differ = []
    layers = Counter()
    rerouted = []
    for name, net in final.nets.items():
        old = base.nets.get(name)
        old_wiring = old.wiring() if old else Counter()
        difference = (net.wiring() - old_wiring) + (old_wiring - net.wiring())
        if name not in changed and (difference or net.attributes != old.attributes):
            held_differ.append(name)
        if difference:
            rerouted.append(name)
        for path, count in difference.items():
            for layer in path_layers(path, vias):
                layers[layer] += count
        if name in changed and len(net.pins) > 1 and not net.paths:
            faults.append(f"changed net {name} has no wiring")
    if held_differ:
        faults.append(f"{len(held_differ)} held nets differ from the base, such as {held_differ[0]}")
    outside = sorted(set(layers) - allowed)
    if outside:
        faults.append(f"layers outside {arguments.layers} changed: {' '.join(outside)}")

    order = {layer: index for index, layer in enumerate(technology.layers)}
    with open(arguments.report, "w") as handle:
        handle.write(f"base {arguments.base}\nresult {arguments.final}\n")
        handle.write(f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}\n")
        handle.write(f"nets with other pins {len(changed)}: {' '.join(changed)}\n")
        handle.write(f"nets with other wiring {len(rerouted)}: {' '.join(rerouted)}\n")
        handle.write(f"layers allowed {' '.join(sorted(allowed, key=order.get))}\n")
        handle.write("layers changed " + " ".join(f"{layer}:{layers[layer]}" for layer in sorted(layers, key=lambda item: order.get(item, 99))) + "\n")
        for fault in faults:
            handle.write(f"fault: {fault}\n")
    with open(arguments.report) as handle:
        sys.stdout.write(handle.read())
    if faults:
        print(f"Error: the ECO's layout breaks {len(faults)} rules, see {arguments.report}")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    trim = steps.add_parser("trim", help="cut the branches that led to the pins a net lost")
    trim.add_argument("--tech-lef", required=True)
    trim.add_argument("--nets", required=True)
    trim.add_argument("def_file")
    trim.add_argument("output")
    splice = steps.add_parser("splice", help="take the routed nets from the router's scratch DEF")
    splice.add_argument("--nets", required=True)
    splice.add_argument("--routed", required=True)
    splice.add_argument("def_file")
    splice.add_argument("output")
    check = steps.add_parser("check", help="compare the result with the base and name the layers that changed")
    check.add_argument("--tech-lef", required=True)
    check.add_argument("--layers", required=True)
    check.add_argument("--report", required=True)
    check.add_argument("base")
    check.add_argument("final")
    arguments = parser.parse_args()
    try:
        {"trim": command_trim, "splice": command_splice, "check": command_check}[arguments.step](arguments)
    except (ValueError, KeyError, OSError) as error:
        print(f"Error: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
