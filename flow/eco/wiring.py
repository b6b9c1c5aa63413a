"""Wiring steps of the ECO stage on DEF files."""

import argparse
import sys
from collections import Counter, defaultdict

from defnets import DefFile, Technology, path_ends, path_layers, path_points, path_shapes, touch, wiring_lines


def read_nets_file(path):
    """Nets to route anew, to trim and to extend, and the pin shapes of the
    latter two."""
    nets = {"reroute": [], "trim": [], "extend": []}
    pins = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in nets and len(words) == 2:
                nets[words[0]].append(words[1])
            elif words[0] == "pin" and len(words) == 10 and words[2] in ("keep", "drop", "add"):
                net, kind, instance, pin, layer = words[1:6]
                box = tuple(int(value) for value in words[6:10])
                pins[net].append((kind, f"{instance}/{pin}", layer, box))
            else:
                raise ValueError(f"{path}:{number}: unread line")
    return nets["reroute"], nets["trim"], nets["extend"], pins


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


def between(count, edges, terminals):
    """Vertices on some way between two terminals, found by cutting leaf
    blocks off the block tree while they hold no terminal."""
    needed = set()
    if len(terminals) < 2:
        return needed
    remaining = blocks(count, edges)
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
    return needed


def path_sides(path, technology, vias):
    """Where a path meets others: both ends of a wire, or each metal
    rectangle of a via or patch on its own."""
    ends = path_ends(path, technology)
    if ends:
        return ends
    return [(layer, box) for layer, box in path_shapes(path, technology, vias) if layer in technology.routing]


def patch(layer, box):
    """A wiring path that is one rectangle."""
    x, y = box[0], box[1]
    return (layer, "(", str(x), str(y), ")", "RECT", "(", "0", "0", str(box[2] - x), str(box[3] - y), ")")


def trim_net(net, pins, technology, vias, allowed):
    """The net's paths less the branches that served only the pins it lost,
    with the shapes of what stays only for wiring above the range that now
    leads to no pin.

    Wiring outside the layer range stays, and what joins it to the rest of
    the net stays with it. A path is needed if it lies on some way between
    two pins that stay or such wiring, which the tree of the wiring's
    biconnected blocks tells. Of the rest, whatever hangs together with a
    lost pin goes, and then every dead end that the cut left, back to a
    junction."""
    shapes = [path_shapes(path, technology, vias) for path in net.paths]
    fixed = {index for index, path in enumerate(net.paths) if not path_layers(path, vias) <= allowed}
    kept = defaultdict(list)
    dropped = defaultdict(list)
    for kind, name, layer, box in pins:
        if kind == "keep":
            kept[name].append((layer, box))
        elif kind == "drop":
            dropped[name].append((layer, box))
    nodes = shapes + list(kept.values())
    pin_nodes = set(range(len(shapes), len(nodes)))
    edges = [(first, second) for first in range(len(nodes)) for second in range(first + 1, len(nodes)) if connected(nodes[first], nodes[second])]
    needed = between(len(nodes), edges, pin_nodes | fixed)
    if len(pin_nodes | fixed) > 1 and not pin_nodes | fixed <= needed:
        raise ValueError(f"net {net.name}: its wires do not join the pins that stay")
    serving = between(len(nodes), edges, pin_nodes)
    idle = {index for index in needed | fixed if index < len(shapes) and index not in serving}

    # pieces of the rest that reach a lost pin go
    rest = set(range(len(shapes))) - needed - fixed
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
        if len(nodes) < 2:
            return True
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
    for index in sorted(alive - fixed):
        if any(connected(shapes[index], pin) for pin in dropped.values()) and joined(alive - {index}):
            alive.discard(index)

    # so does a wire, via or patch with a side that met something before the
    # cut and now meets nothing, until none is left
    everything = shapes + list(kept.values()) + list(dropped.values())
    stubs = True
    while stubs:
        stubs = False
        for index in sorted(alive - fixed):
            others = [shapes[other] for other in alive if other != index] + list(kept.values())
            before = [shape for other, shape in enumerate(everything) if other != index]
            for side in path_sides(net.paths[index], technology, vias):
                if not any(connected([side], other) for other in others) and any(connected([side], other) for other in before) and joined(alive - {index}):
                    alive.discard(index)
                    stubs = True
                    break

    # Where wiring above the range ends on a cut branch, its via keeps the
    # metal below as the base had it, so that the pad is no smaller than the
    # rules allow. A via on that metal that went is kept as its rectangle on
    # that layer.
    patches = []
    restored = set()
    for index in sorted(fixed):
        for layer, box in shapes[index]:
            if layer not in allowed or layer not in technology.routing:
                continue
            others = [shapes[other] for other in alive if other != index] + list(kept.values()) + [[shape] for shape in patches]
            if any(connected([(layer, box)], other) for other in others):
                continue
            frontier = [(layer, box)]
            while frontier:
                current = frontier.pop()
                for other in sorted(set(range(len(shapes))) - alive):
                    on_layer = [shape for shape in shapes[other] if shape[0] == layer]
                    if not any(touch(current[1], shape[1]) for shape in on_layer):
                        continue
                    if path_ends(net.paths[other], technology) and path_layers(net.paths[other], vias) == {layer}:
                        alive.add(other)
                        restored.add(other)
                        frontier.extend(on_layer)
                    else:
                        for shape in on_layer:
                            if shape not in patches:
                                patches.append(shape)
                                frontier.append(shape)

    for index in alive:
        for name, pin in dropped.items():
            if connected(shapes[index], pin):
                raise ValueError(f"net {net.name}: a wire that stays still touches {name}, which left the net")
    for shape in patches:
        for name, pin in dropped.items():
            if connected([shape], pin):
                raise ValueError(f"net {net.name}: the metal under wiring above the range touches {name}, which left the net")
    paths = [net.paths[index] for index in sorted(alive)] + [patch(layer, box) for layer, box in patches]
    idle_shapes = [shape for index in sorted(alive) if index in idle or index in restored for shape in shapes[index]] + patches
    return paths, idle_shapes


def command_trim(arguments):
    technology = Technology(arguments.tech_lef)
    allowed = technology.range(arguments.layers)
    design = DefFile(arguments.def_file)
    vias = design.vias(technology)
    _, trim, _, pins = read_nets_file(arguments.nets)
    replaced = {}
    with open(arguments.idle, "w") as idle:
        for name in trim:
            net = design.nets[name]
            if net.after_wiring:
                raise ValueError(f"net {name}: attributes after its wiring")
            paths, idle_shapes = trim_net(net, pins[name], technology, vias, allowed)
            kept = len(set(paths) & set(net.paths))
            added = len(paths) - kept
            replaced[name] = wiring_lines(net.header(), paths) if paths else net.header()[:-1] + [net.header()[-1] + " ;"]
            print(f"trim: {name} keeps {kept} of {len(net.paths)} wiring paths, {len(net.paths) - kept} cut, {added} patches in their place")
            outside = sorted({layer for layer, _ in idle_shapes} - allowed, key=technology.layers.index)
            if outside:
                print(f"trim: {name} keeps wiring on {' '.join(outside)} that now leads to no pin, in {len(idle_shapes)} shapes")
            for layer, box in idle_shapes:
                idle.write(f"idle {name} {layer} {' '.join(str(value) for value in box)}\n")
    design.write(arguments.output, replaced)


def uncovered(box, boxes):
    """The parts of a rectangle that none of the others covers."""
    parts = [box]
    for other in boxes:
        remaining = []
        for x1, y1, x2, y2 in parts:
            if other[0] >= x2 or other[2] <= x1 or other[1] >= y2 or other[3] <= y1:
                remaining.append((x1, y1, x2, y2))
                continue
            if other[0] > x1:
                remaining.append((x1, y1, other[0], y2))
            if other[2] < x2:
                remaining.append((other[2], y1, x2, y2))
            low, high = max(x1, other[0]), min(x2, other[2])
            if other[1] > y1:
                remaining.append((low, y1, high, other[1]))
            if other[3] < y2:
                remaining.append((low, other[3], high, y2))
        parts = remaining
    return parts


def covered(shapes, cover):
    return all(not uncovered(box, [other for other_layer, other in cover if other_layer == layer]) for layer, box in shapes)


def pieces(nodes):
    """Groups of nodes that touch, each as a set of indices."""
    found = []
    left = set(range(len(nodes)))
    while left:
        start = left.pop()
        piece = {start}
        frontier = [start]
        while frontier:
            current = frontier.pop()
            for other in list(left):
                if connected(nodes[current], nodes[other]):
                    left.discard(other)
                    piece.add(other)
                    frontier.append(other)
        found.append(piece)
    return found


def wire_by_layer(paths, technology, vias):
    """Wire length in microns on each metal and the number of cuts on each
    via layer, in the technology's order."""
    scale = technology.scale
    amounts = Counter()
    for path in paths:
        points = path_points(path)
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            amounts[path[0]] += (abs(x2 - x1) + abs(y2 - y1)) / scale
        for token in path[1:]:
            for layer, _ in vias.get(token, []):
                if layer not in technology.routing:
                    amounts[layer] += 1
    order = {layer: index for index, layer in enumerate(technology.layers)}
    return [(layer, amounts[layer]) for layer in sorted(amounts, key=order.get)]


def command_splice(arguments):
    technology = Technology(arguments.tech_lef)
    allowed = technology.range(arguments.layers)
    design = DefFile(arguments.def_file)
    routed = DefFile(arguments.routed)
    extended = DefFile(arguments.extended)
    vias = design.vias(technology)
    vias.update(routed.vias(technology))
    vias.update(extended.vias(technology))
    reroute, _, extend, pins = read_nets_file(arguments.nets)
    replaced = {}
    lines = []
    for name in reroute + extend:
        source = arguments.routed if name in reroute else arguments.extended
        nets = routed.nets if name in reroute else extended.nets
        if name not in nets:
            raise ValueError(f"{source} has no net {name}")
        net = nets[name]
        if net.pins != design.nets[name].pins:
            raise ValueError(f"net {name} has other pins in {source}")
        if len(net.pins) > 1 and not net.paths:
            raise ValueError(f"net {name} is not routed in {source}")
        if name in reroute:
            replaced[name] = net.text
            print(f"splice: {name}, {len(net.paths)} wiring paths")
            continue

        # An extended net keeps its wiring as the trim left it, to the token,
        # and takes from the router only the paths that lie off it, since
        # the router may split a held wire where the new one joins it. The
        # router takes off a stub within the range that the trim left beyond
        # wiring above it, where the new wire joins that wiring; nothing else
        # of the held wiring may go.
        held_paths = design.nets[name].paths
        held_shapes = [path_shapes(path, technology, vias) for path in held_paths]
        routed_shapes = [shape for path in net.paths for shape in path_shapes(path, technology, vias)]
        kept_paths = [path for path, shapes in zip(held_paths, held_shapes) if covered(shapes, routed_shapes)]
        gone = [index for index, path in enumerate(held_paths) if path not in kept_paths]
        terminals = defaultdict(list)
        for kind, pin, layer, box in pins[name]:
            if kind != "drop":
                terminals[pin].append((layer, box))
        fixed = {index for index, path in enumerate(held_paths) if not path_layers(path, vias) <= allowed}
        old_pins = {pin for kind, pin, _, _ in pins[name] if kind == "keep"}
        nodes = held_shapes + [shapes for pin, shapes in terminals.items() if pin in old_pins]
        edges = [(first, second) for first in range(len(nodes)) for second in range(first + 1, len(nodes)) if connected(nodes[first], nodes[second])]
        needed = between(len(nodes), edges, fixed | set(range(len(held_paths), len(nodes))))
        if any(index in fixed or index in needed for index in gone):
            raise ValueError(f"net {name}: the router moved wiring that it was to keep")
        kept = [shape for path in kept_paths for shape in path_shapes(path, technology, vias)]
        added = [path for path in net.paths if path not in kept_paths and not covered(path_shapes(path, technology, vias), kept)]
        outside = set().union(*(path_layers(path, vias) for path in added)) - allowed if added else set()
        new_pins = sorted({pin for kind, pin, _, _ in pins[name] if kind == "add"})
        if outside:
            raise ValueError(f"net {name}: {', '.join(new_pins)} can't be reached within {arguments.layers}; the router used {' '.join(sorted(outside))}")
        paths = kept_paths + added

        # every pin that stays or came on one piece of metal
        nodes = list(terminals.values()) + [path_shapes(path, technology, vias) for path in paths]
        apart = [piece for piece in pieces(nodes) if not piece & {0}]
        if apart:
            names = [pin for index, pin in enumerate(terminals) if any(index in piece for piece in apart)]
            raise ValueError(f"net {name}: {', '.join(names) or 'some wiring'} not joined to the rest of the net")

        # where the new wire meets the held one, and the nearest held wire
        # within the range
        new_shapes = [shape for path in added for shape in path_shapes(path, technology, vias)]
        pin_shapes = [shape for pin in new_pins for shape in terminals[pin]]
        in_range = [shape for shape in kept if shape[0] in allowed and shape[0] in technology.routing]
        joins = sorted({(layer, box) for layer, box in in_range if connected([(layer, box)], new_shapes)})

        def gap(first, second):
            return (max(0, second[0] - first[2], first[0] - second[2]) + max(0, second[1] - first[3], first[1] - second[3])) / technology.scale

        def place(layer, box):
            return f"{layer} ({(box[0] + box[2]) / 2 / technology.scale:.3f}, {(box[1] + box[3]) / 2 / technology.scale:.3f})"

        if joins:
            reach = min(gap(pin, box) for _, pin in pin_shapes for _, box in joins)
            nearest = min(in_range, key=lambda shape: min(gap(pin, shape[1]) for _, pin in pin_shapes))
            distance = min(gap(pin, nearest[1]) for _, pin in pin_shapes)
            where = f"joined on {place(*joins[0])}, {reach:.3f} um from the new pins; the nearest held wire in range, {place(*nearest)}, lies {distance:.3f} um away"
        elif kept:
            where = "joined at a pin of the net"
        else:
            where = "no wiring left after the trim, so routed from the pins"
        added_text = ", ".join(f"{layer} {amount:.3f} um" if layer in technology.routing else f"{layer} {amount:.0f}" for layer, amount in wire_by_layer(added, technology, vias))
        if gone:
            where += f"; the router took off {len(gone)} paths of a stub that the trim left"
        lines.append(f"extended {name}: new pins {', '.join(new_pins)}; {where}; wire added {added_text or 'none'}")
        replaced[name] = wiring_lines(design.nets[name].header(), paths)
        print(f"splice: {name}, {len(kept_paths)} wiring paths held, {len(gone)} taken off and {len(added)} added")
    design.write(arguments.output, replaced)
    with open(arguments.report, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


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

    reroute, trim, extend, pins = read_nets_file(arguments.nets)
    with open(arguments.extensions) as handle:
        extensions = handle.read()
    if len(extensions.splitlines()) != len(extend):
        faults.append(f"{len(extend)} nets to extend and {len(extensions.splitlines())} extensions in {arguments.extensions}")
    idle = defaultdict(set)
    with open(arguments.idle) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 7 or words[0] != "idle" or words[1] not in trim:
                raise ValueError(f"{arguments.idle}:{number}: unread line")
            idle[words[1]].add(words[2])

    order = {layer: index for index, layer in enumerate(technology.layers)}
    with open(arguments.report, "w") as handle:
        handle.write(f"base {arguments.base}\nresult {arguments.final}\n")
        handle.write(f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}\n")
        handle.write(f"nets with other pins {len(changed)}: {' '.join(changed)}\n")
        handle.write(f"nets with other wiring {len(rerouted)}: {' '.join(rerouted)}\n")
        handle.write(f"nets routed whole {len(reroute)}, extended {len(extend)}, trimmed {len(trim)}\n")
        handle.write(f"layers allowed {' '.join(sorted(allowed, key=order.get))}\n")
        handle.write("layers changed " + " ".join(f"{layer}:{layers[layer]}" for layer in sorted(layers, key=lambda item: order.get(item, 99))) + "\n")
        for name in reroute:
            wire = ", ".join(f"{layer} {amount:.3f} um" if layer in technology.routing else f"{layer} {amount:.0f}" for layer, amount in wire_by_layer(final.nets[name].paths, technology, vias))
            handle.write(f"routed {name} whole: wire {wire or 'none'}\n")
        handle.write(extensions)
        for name, on in idle.items():
            frozen = sorted(on - allowed, key=technology.layers.index)
            if not frozen:
                continue
            net = final.nets[name]
            shapes = [path_shapes(path, technology, vias) for path in net.paths]
            terminals = defaultdict(list)
            for kind, pin, layer, box in pins[name]:
                if kind != "drop":
                    terminals[pin].append((layer, box))
            nodes = shapes + list(terminals.values())
            edges = [(first, second) for first in range(len(nodes)) for second in range(first + 1, len(nodes)) if connected(nodes[first], nodes[second])]
            serving = between(len(nodes), edges, set(range(len(shapes), len(nodes))))
            idle_paths = [index for index, path in enumerate(net.paths) if not path_layers(path, vias) <= allowed and index not in serving]
            top = arguments.layers.split("-")[1]
            if idle_paths:
                handle.write(f"trimmed {name}: {len(idle_paths)} of its wiring paths above {top} lead to no pin and stay, since no layer above {top} may change\n")
            else:
                handle.write(f"trimmed {name}: its wiring on {' '.join(frozen)} that the cut left serving no pin now serves a new one\n")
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
    trim.add_argument("--layers", required=True)
    trim.add_argument("--nets", required=True)
    trim.add_argument("--idle", required=True)
    trim.add_argument("def_file")
    trim.add_argument("output")
    splice = steps.add_parser("splice", help="take the routed nets from the router's scratch DEF")
    splice.add_argument("--tech-lef", required=True)
    splice.add_argument("--layers", required=True)
    splice.add_argument("--nets", required=True)
    splice.add_argument("--routed", required=True)
    splice.add_argument("--extended", required=True)
    splice.add_argument("--report", required=True)
    splice.add_argument("def_file")
    splice.add_argument("output")
    check = steps.add_parser("check", help="compare the result with the base and name the layers that changed")
    check.add_argument("--tech-lef", required=True)
    check.add_argument("--layers", required=True)
    check.add_argument("--nets", required=True)
    check.add_argument("--extensions", required=True)
    check.add_argument("--idle", required=True)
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
