#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

import klayout.db as db

PURPOSES = ("", ".PIN", ".LABEL")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_layout(path, top):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    if not layout.has_cell(top):
        fail(f"{path} has no cell {top}")
    if layout.cell(top).bbox().empty():
        fail(f"{path}: {top} is empty")
    return layout


# names of the routing layers by the technology's LEF/DEF map, and of the
# cells' own layers by the layer properties
def layer_names(technology, properties):
    names = {}
    for path, pattern in ((properties, r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]+?)\s*</name>"),
                          (technology, r"'([\w.]+) : (\d+)/(\d+)'")):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"{path} cannot be read: {error.strerror}")
        found = re.findall(pattern, text)
        if not found:
            fail(f"{path} names no layer")
        for match in found:
            if path == properties:
                layer, datatype, name = match
            else:
                name, layer, datatype = match
            names[(int(layer), int(datatype))] = name
    return names


def main():
    parser = argparse.ArgumentParser(description="the layers in which a metal revision's GDS differs from its base's")
    parser.add_argument("base", help="GDS of the base")
    parser.add_argument("revision", help="GDS of the revision")
    parser.add_argument("output", help="list of the layers that differ")
    parser.add_argument("--top", default="merino_mac", help="the top cell of both layouts")
    parser.add_argument("--name", required=True, help="the revision's name, for the list")
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology, whose LEF/DEF map names the routing layers")
    parser.add_argument("--properties", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--allowed", required=True, help="routing layers that may change, such as M1,M2,M3,V1,V2")
    args = parser.parse_args()

    if os.path.exists(args.output):
        os.remove(args.output)
    print(f"note  reads {args.base} {args.revision} {args.technology} {args.properties}")
    start = time.time()
    names = layer_names(args.technology, args.properties)
    missing = [layer for layer in args.allowed.split(",") if layer not in names.values()]
    if missing:
        fail(f"{args.technology} maps no layer {', '.join(missing)}")
    allowed = {layer + suffix for layer in args.allowed.split(",") for suffix in PURPOSES}
    base = read_layout(args.base, args.top)
    revision = read_layout(args.revision, args.top)
    print(f"note  read both layouts in {time.time() - start:.1f} s, {base.cells()} and {revision.cells()} cells")

    # Cells are compared by name, shape by shape on each layer, and each
    # instance that only one side holds counts with every layer of its cell.
    diff = db.LayoutDiff()
    changed = set()
    problems = []
    layers_of = {}

    def current():
        if diff.layer_index_a() >= 0:
            return diff.layer_info_a()
        return diff.layer_info_b()

    def mark_layer(*_):
        info = current()
        changed.add((info.layer, info.datatype))

    def mark_instance(layout, instance):
        index = instance.cell_index
        if (id(layout), index) not in layers_of:
            cell = layout.cell(index)
            layers_of[(id(layout), index)] = {(layout.get_info(layer).layer, layout.get_info(layer).datatype)
                                              for layer in layout.layer_indexes() if not cell.bbox(layer).empty()}
        changed.update(layers_of[(id(layout), index)])

    for event in ("polygon", "box", "path", "text", "edge", "edge_pair"):
        getattr(diff, f"on_begin_{event}_differences").add(mark_layer)
    diff.on_layer_in_a_only.add(lambda info: changed.add((info.layer, info.datatype)))
    diff.on_layer_in_b_only.add(lambda info: changed.add((info.layer, info.datatype)))
    diff.on_instance_in_a_only.add(lambda instance, _: mark_instance(base, instance))
    diff.on_instance_in_b_only.add(lambda instance, _: mark_instance(revision, instance))
    diff.on_dbu_differs.add(lambda a, b: problems.append(f"database units differ, {a} and {b}"))
    diff.on_cell_name_differs.add(lambda a, b: problems.append(f"cell {a.name} is {b.name} in the revision"))
    same = diff.compare(base, revision, db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames)
    if problems:
        fail("; ".join(problems))
    if not same and not changed:
        fail("the layouts differ, but in no layer that the comparison could name")
    elapsed = time.time() - start

    rows = []
    illegal = []
    for key in sorted(changed):
        name = names.get(key, "unnamed")
        rows.append(f"{key[0]}/{key[1]} {name}")
        if name in allowed:
            print(f"note  {key[0]}/{key[1]} {name} differs")
        else:
            print(f"FAIL  {key[0]}/{key[1]} {name} differs, outside {args.allowed}")
            illegal.append(f"{key[0]}/{key[1]} {name}")
    if illegal:
        fail(f"{len(illegal)} of the {len(rows)} layers that differ lie outside {args.allowed}: {', '.join(illegal)}")

    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output, "w") as file:
        file.write(f"# layers of {args.top} in which the metal revision {args.name} differs from its base, by GDS layer and datatype\n")
        for row in rows:
            file.write(row + "\n")
    print(f"mask list of {args.name}: {len(rows)} layers differ, all within {args.allowed}, compared in {elapsed:.1f} s, passed")


main()
