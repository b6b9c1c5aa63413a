import os
import re
import subprocess
import sys
import time

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
deck = os.path.join(platform, "drc", "asap7.lydrc")

# deck run on one window, started by the check below
# The deck asks for eight threads, so its thread call is capped to the share
# that this run was given.
if globals().get("deck_gds"):
    limit = pya.Macro()
    limit.interpreter = pya.Macro.Ruby
    limit.text = f"""
$thread_limit = {int(globals().get("threads", "1"))}
$in_gds = '{deck_gds}'
$report_file = '{deck_report}'
class DRC::DRCEngine
  alias_method :deck_threads, :threads
  def threads(count = nil)
    deck_threads(count && [count, $thread_limit].min)
  end
end
"""
    limit.run()
    try:
        pya.Macro(deck).run()
    except Exception as error:
        print(f"Error: {error}")
        sys.exit(1)
    sys.exit(0)

started = time.time()
failures = 0


def result(ok, what):
    global failures
    print(f"{'pass' if ok else 'FAIL'}  {what}")
    if not ok:
        failures += 1


def finish():
    print(f"run time {time.time() - started:.0f} s")
    if failures:
        print(f"stack seam check: {failures} failed")
        sys.exit(1)
    print("stack seam check: passed")
    sys.exit(0)


def stop(what):
    result(False, what)
    finish()


def setting(name):
    value = globals().get(name, "")
    if not value:
        stop(f"{name} is not set")
    return value


# inputs

block_gds = setting("block_gds")
block_def = setting("block_def")
tile_lef = setting("tile_lef")
work = setting("work")
margin = float(setting("margin"))
thread_limit = int(setting("threads"))
technology_file = os.path.join(platform, "KLayout", "asap7.lyt")
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in "L R SL".split()]
lef_files.append(tile_lef)
for path in [block_gds, block_def, deck, technology_file, *lef_files]:
    if not os.path.isfile(path):
        stop(f"{path} cannot be read")
if thread_limit < 3:
    stop(f"the three deck runs need three threads, and {thread_limit} were given")
os.makedirs(work, exist_ok=True)

# outline and supply nets from the routed DEF

with open(block_def) as file:
    text = file.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
outline = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
design = re.search(r"^DESIGN (\S+) ;", text, re.M)
if not units or not outline or not design:
    stop(f"{block_def} has no rectangular DIEAREA, UNITS or DESIGN")
top_name = design.group(1)
left, bottom, right, top = (int(value) / int(units.group(1)) for value in outline.groups())
height = top - bottom
start = text.find("\nSPECIALNETS ")
end = text.find("\nEND SPECIALNETS", start)
supplies = set()
if start >= 0 and end > start:
    for statement in re.split(r"\n\s*- ", text[start:end])[1:]:
        if re.search(r"\+\s*USE\s+(POWER|GROUND)\b", statement):
            supplies.add(statement.split()[0])
del text
if not supplies:
    stop(f"{block_def} has no special net of use POWER or GROUND")

# named shapes: wires, special wires and pins with their nets

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.net_property_name = "net"
lefdef.pin_property_name = "pin"
named = pya.Layout()
named.read(block_def, options)
if not named.has_cell(top_name):
    stop(f"{block_def} gives no cell {top_name}")
named_top = named.cell(top_name)

# metal and via layers by the names of the platform's layer map
conductors = {}
for index in named.layer_indexes():
    info = named.get_info(index)
    if re.fullmatch(r"[MV]\d+", info.name):
        conductors[info.name] = (info.layer, info.datatype)
metals = sorted((name for name in conductors if name[0] == "M"), key=lambda name: int(name[1:]))
cuts = [name for name in conductors if name[0] == "V" and f"M{name[1:]}" in conductors and f"M{int(name[1:]) + 1}" in conductors]
if not metals or not cuts:
    stop(f"no metal and via layers named in {technology_file}")

# block pins on the north and south edges, by the net that each is on
pins = {"north": {}, "south": {}}
for index in named.layer_indexes():
    if not named.get_info(index).name.endswith(".PIN"):
        continue
    for shape in named_top.shapes(index).each():
        pin = shape.property("pin")
        net = shape.property("net")
        if pin is None or net is None or net in supplies:
            continue
        box = shape.dbbox()
        if abs(box.top - top) < 1e-4:
            pins["north"][net] = pin
        if abs(box.bottom - bottom) < 1e-4:
            pins["south"][net] = pin


def partner(pin):
    return re.sub(r"_(in|out)_", lambda match: "_out_" if match.group(1) == "in" else "_in_", pin, count=1)


south_pins = set(pins["south"].values())
lonely = sorted(pin for pin in pins["north"].values() if partner(pin) not in south_pins)
result(pins["north"] and not lonely, f"{len(pins['north'])} signal pins on the north edge, each with its partner on the south edge{', not ' + ' '.join(lonely[:4]) if lonely else ''}")

# the stack: the block's GDS twice, the upper copy at y = block height, both R0

layout = pya.Layout()
layout.read(block_gds)
if not layout.has_cell(top_name):
    stop(f"{block_gds} has no cell {top_name}")
block = layout.cell(top_name)
dbu = layout.dbu
shift = round(height / dbu)
if abs(shift * dbu - height) > 1e-6:
    stop(f"the block height {height:.4f} um is off the GDS grid of {dbu} um")
seam = top
extent = block.dbbox()
window = pya.DBox(min(extent.left, left), seam - margin, max(extent.right, right), seam + margin)
copies = {"lower": [0], "upper": [shift], "stack": [0, shift]}
print(f"block {top_name} {right - left:.3f} x {height:.3f} um, upper copy at y = {height:.3f} um, both in R0")
print(f"window x {window.left:.3f} to {window.right:.3f} um, y {window.bottom:.3f} to {window.top:.3f} um, seam at y = {seam:.3f} um")


# each copy alone and the stack, flattened and clipped to the window
def flatten(name, offsets):
    flat = pya.Layout()
    flat.dbu = dbu
    cell = flat.create_cell(f"{top_name}_{name}")
    box = window.to_itype(dbu)
    for index in layout.layer_indexes():
        region = pya.Region()
        for offset in offsets:
            region += pya.Region(block.begin_shapes_rec_touching(index, box.moved(0, -offset))).moved(0, offset)
        region &= pya.Region(box)
        cell.shapes(flat.layer(layout.get_info(index))).insert(region)
    return flat


windows = {name: flatten(name, offsets) for name, offsets in copies.items()}

# supplies and signals at the seam
# Net names come from the routed DEF, since the GDS labels only the cells'
# rails and the block pins. Each copy is traced alone over its metal and
# vias, and every piece of metal that touches the seam takes the names of
# the DEF shapes on its net.


def inside(polygon):
    center = polygon.decompose_trapezoids()[0].bbox().center()
    return pya.DPoint(center.x * dbu, center.y * dbu)


def trace(name):
    flat = windows[name]
    netlist = pya.LayoutToNetlist(pya.RecursiveShapeIterator(flat, flat.top_cell(), []))
    regions = {}
    for layer in metals + cuts:
        regions[layer] = netlist.make_layer(flat.layer(*conductors[layer]), layer)
        netlist.connect(regions[layer])
    for cut in cuts:
        level = int(cut[1:])
        netlist.connect(regions[cut], regions[f"M{level}"])
        netlist.connect(regions[cut], regions[f"M{level + 1}"])
    netlist.extract_netlist()
    return netlist, regions


def label(copy, net):
    if net in supplies:
        return net
    if copy == "lower" and net in pins["north"]:
        return "seam/" + partner(pins["north"][net])
    if copy == "upper" and net in pins["south"]:
        return "seam/" + pins["south"][net]
    return f"{copy}/{net}"


traced = {}
for copy in ("lower", "upper"):
    netlist, regions = trace(copy)
    offset = copies[copy][0] * dbu
    band = window.moved(0, -offset).to_itype(named.dbu)
    names = {}
    missing = []
    probes = 0
    for index in named.layer_indexes():
        base = named.get_info(index).name
        if base not in regions:
            continue
        for shape in named_top.shapes(index).each_touching(band):
            net = shape.property("net")
            if net is None or shape.polygon is None:
                continue
            clipped = pya.Region(shape.polygon.to_dtype(named.dbu).moved(0, offset).to_itype(dbu)) & pya.Region(window.to_itype(dbu))
            for polygon in clipped.each():
                probes += 1
                point = inside(polygon)
                found = netlist.probe_net(regions[base], point)
                if found is None:
                    missing.append(f"{net} on {base} at ({point.x:.3f}, {point.y:.3f})")
                    continue
                names.setdefault(found.cluster_id, set()).add(label(copy, net))
    traced[copy] = (netlist, regions, names)
    result(probes > 0 and not missing, f"{copy} copy: {probes - len(missing)} of {probes} named DEF shapes in the window lie on metal of the GDS{', not ' + '; '.join(missing[:4]) if missing else ''}")
    joined = [sorted(group) for group in names.values() if len(group) > 1]
    result(not joined, f"{copy} copy: no net in the window carries two names{', not ' + ' + '.join(joined[0]) if joined else ''}")


# pieces of metal that touch the seam line, with the names on their nets
def pieces(copy, layer):
    netlist, regions, names = traced[copy]
    found = []
    line = round(seam / dbu)
    for polygon in regions[layer].merged().each():
        box = polygon.bbox()
        if (copy == "lower" and box.top >= line) or (copy == "upper" and box.bottom <= line):
            net = netlist.probe_net(regions[layer], inside(polygon))
            found.append((polygon, names.get(net.cluster_id, set()) if net else set()))
    return found


def kind(group):
    if not group:
        return "unnamed"
    if group <= supplies:
        return "supply"
    if all(name.startswith("seam/") for name in group):
        return "pin"
    return "signal"


bucket = round(1.0 / dbu)
print("layer  lower pieces at the seam: all (supply, pin, signal, unnamed)  contacts with the upper copy: like, other net, unnamed")
supply_pieces = 0
supply_meeting = 0
like = 0
unlike = []
unnamed = []
pin_links = set()
for layer in metals + cuts:
    lower = pieces("lower", layer)
    upper = pieces("upper", layer)
    if not lower and not upper:
        continue
    columns = {}
    for polygon, group in upper:
        box = polygon.bbox()
        for column in range(box.left // bucket, box.right // bucket + 1):
            columns.setdefault(column, []).append((polygon, group))
    counts = {"supply": 0, "pin": 0, "signal": 0, "unnamed": 0}
    met = {"like": 0, "other": 0, "unnamed": 0}
    for polygon, group in lower:
        counts[kind(group)] += 1
        box = polygon.bbox().enlarged(1, 1)
        candidates = {}
        for column in range(box.left // bucket, box.right // bucket + 1):
            for other_polygon, other in columns.get(column, []):
                if other_polygon.bbox().touches(box):
                    candidates[str(other_polygon)] = (other_polygon, other)
        partners = [other for other_polygon, other in candidates.values() if not pya.Region(polygon).interacting(pya.Region(other_polygon)).is_empty()]
        if kind(group) == "supply":
            supply_pieces += 1
            supply_meeting += bool(partners)
        for other in partners:
            where = polygon.bbox().center()
            place = f"{layer} at ({where.x * dbu:.3f}, {where.y * dbu:.3f})"
            if not group or not other:
                met["unnamed"] += 1
                unnamed.append(place)
            elif group == other and len(group) == 1:
                met["like"] += 1
                like += 1
                if kind(group) == "pin":
                    pin_links |= group
            else:
                met["other"] += 1
                unlike.append(f"{'/'.join(sorted(group))} against {'/'.join(sorted(other))} on {place}")
    print(f"{layer:<5}  {len(lower):5d} ({counts['supply']}, {counts['pin']}, {counts['signal']}, {counts['unnamed']}){'':35}{met['like']}, {met['other']}, {met['unnamed']}")

result(supply_pieces > 0, f"{supply_pieces} supply pieces of the lower copy touch the seam, {supply_meeting} of them meet shapes of the upper copy")
result(not unlike, f"{like} contacts across the seam between shapes of one net, {len(unlike)} between two nets{': ' + '; '.join(unlike[:4]) if unlike else ''}")
result(not unnamed, f"{len(unnamed)} contacts across the seam with a piece that carries no net name{': ' + '; '.join(unnamed[:4]) if unnamed else ''}")
expected = {"seam/" + pin for pin in south_pins}
result(expected and pin_links == expected, f"{len(pin_links)} of {len(expected)} south-edge pins of the upper copy meet their partner in the lower copy")

# the platform's deck on each window, the three side by side

runs = {}
for name in ("stack", "lower", "upper"):
    gds = os.path.abspath(os.path.join(work, f"{name}.gds"))
    report = os.path.abspath(os.path.join(work, f"{name}.lyrdb"))
    windows[name].write(gds)
    if os.path.exists(report):
        os.remove(report)
    share = thread_limit - 2 if name == "stack" else 1
    log = open(os.path.join(work, f"{name}_drc.log"), "w")
    command = [os.path.realpath(sys.executable), "-b", "-r", os.path.abspath(__file__), "-rd", f"deck_gds={gds}", "-rd", f"deck_report={report}", "-rd", f"threads={share}"]
    runs[name] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), report, log, time.time())

# markers of the stack that neither copy has alone

drc = {}
for name, (process, report, log, begun) in runs.items():
    status = process.wait()
    log.close()
    markers = None
    if status == 0 and os.path.isfile(report):
        database = pya.ReportDatabase("")
        database.load(report)
        markers = {}
        for category in database.each_category():
            # some rules of the deck have a blank name, and some join their name
            # and description into one string
            rule = category.name() if category.name().strip() else category.description
            rule = rule.split(" : ")[0].strip()
            half = len(rule) // 2
            if rule[:half] == rule[half:]:
                rule = rule[:half]
            found = markers.setdefault(rule, set())
            for item in database.each_item_per_category(category.rdb_id()):
                found.add(" ".join(sorted(value.to_s() for value in item.each_value())))
        print(f"deck on the {name} window: {len(markers)} rules, {sum(len(found) for found in markers.values())} markers, {time.time() - begun:.0f} s")
    drc[name] = markers
ran = [name for name, markers in drc.items() if markers]
result(len(ran) == 3 and len({frozenset(markers) for markers in drc.values()}) == 1, f"the deck ran with the same rules on the windows of {', '.join(ran) or 'none'} (logs in {work})")
if len(ran) < 3:
    finish()

print("rule                  stack  lower alone  upper alone  new")
added = 0
for rule in sorted(drc["stack"]):
    stack = drc["stack"][rule]
    alone = drc["lower"][rule] | drc["upper"][rule]
    new = stack - alone
    added += len(new)
    if stack or alone:
        print(f"{rule:<20}  {len(stack):5d}  {len(drc['lower'][rule]):11d}  {len(drc['upper'][rule]):11d}  {len(new):3d}")
gone = sum(len((drc["lower"][rule] | drc["upper"][rule]) - drc["stack"][rule]) for rule in drc["stack"])
print(f"{gone} markers of the copies alone are not in the stack")
result(added == 0, f"{added} markers in the stack that neither copy has alone")
finish()
