# Floorplan and scan check

import os
import re
import sys

import odb

checkpoint = os.environ["CHECK_DB"]
case = os.environ.get("CHECK_CASE")
failures = []


def fail(message):
    print(f"check_floorplan: FAIL {message}")
    failures.append(message)


def note(message):
    print(f"check_floorplan: {message}")


# Read the flow's settings as plain 'set name value' lines
settings = {}
with open("flow/settings.tcl") as source:
    for line in source:
        match = re.match(r"^set (\w+) (.+)$", line.strip())
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")

# Read the limits' routing layers
with open("signoff/carabid_pcr.limits.toml") as source:
    limits = source.read()
top_layer = re.search(r'^top_layer = "(\w+)"', limits, re.M).group(1)
top_supply_layer = re.search(r'^top_supply_layer = "(\w+)"', limits, re.M).group(1)

database = odb.dbDatabase.create()
odb.read_db(database, checkpoint)
block = database.getChip().getBlock()
dbu = block.getDefUnits()
note(f"reading {checkpoint}")

# Apply a bad case, if one is given
if case:
    note(f"applying case {case}")
    exec(open(case).read())


def um(value):
    return value / dbu


def polygon_area(points):
    total = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2.0


# Outline: an L, a 1.6:1 box less a northwest notch of a third by a half
die_points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
if die_points[0] == die_points[-1]:
    die_points = die_points[:-1]
die_box = block.getDieArea()
width = um(die_box.dx())
height = um(die_box.dy())
notch_x = width / 3.0
notch_y = height / 2.0
expected = {(0, 0), (die_box.xMax(), 0), (die_box.xMax(), die_box.yMax()),
            (round(notch_x * dbu), die_box.yMax()), (round(notch_x * dbu), round(notch_y * dbu)),
            (0, round(notch_y * dbu))}
if set(die_points) != expected or len(die_points) != 6:
    fail(f"die is not the L with a northwest notch: {[(um(x), um(y)) for x, y in die_points]}")
aspect = width / height
if abs(aspect - float(settings["aspect_ratio"])) > 0.01:
    fail(f"die aspect {aspect:.3f}, not {settings['aspect_ratio']}")
note(f"die {width:.2f} x {height:.2f} um, notch {notch_x:.2f} x {height - notch_y:.2f} um")

# Utilization over the L core: cells and macros against the core polygon
core_points = [(point.getX(), point.getY()) for point in block.getCoreAreaPolygon().getPoints()]
core_area = polygon_area(core_points) / (dbu * dbu)
cell_area = 0.0
macro_area = 0.0
filled = False
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / (dbu * dbu)
    if master.isBlock():
        macro_area += area
    elif re.match(r"^sg13g2_fill_", master.getName()):
        filled = True
    else:
        cell_area += area
utilization = (cell_area + macro_area) / core_area
note(f"core L {core_area:.0f} um2, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
     f"utilization {100 * utilization:.1f}%")
start = float(settings["target_utilization"])
if start != 0.53:
    fail(f"starting utilization in the flow is {start}, not 0.53")
# Placement repair adds buffers, so the placed figure may rise a few points.
# The clock trees, repair and fill add more after that, so a finished layout's
# figure is only reported: the starting utilization is judged when placed.
if filled:
    note("the layout is filled, so its utilization is reported and not judged")
elif utilization < start - 0.01 or utilization > start + 0.07:
    fail(f"utilization {100 * utilization:.1f}% is outside {100 * (start - 0.01):.0f}% to {100 * (start + 0.07):.0f}%")

# Macros: orientation, pins facing the channel, channel height, halo
plan = {
    "u_fold_bank0": "MX", "u_fold_bank1": "R0",
    "u_llr_ram0": "MX", "u_llr_ram1": "R0", "u_llr_ram2": "MX", "u_llr_ram3": "R0",
}
macros = {}
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    for key in plan:
        if re.search(rf"(^|\.){key}\.u_macro$", inst.getName()):
            macros[key] = inst
for key, orientation in plan.items():
    if key not in macros:
        fail(f"no SRAM instance {key}")
        continue
    actual = macros[key].getOrient()
    if actual != orientation:
        fail(f"{macros[key].getName()} is {actual}, planned {orientation}")
channel = float(settings["sram_channel"])
for lower, upper in (("u_fold_bank0", "u_fold_bank1"), ("u_llr_ram0", "u_llr_ram1"), ("u_llr_ram2", "u_llr_ram3")):
    if lower in macros and upper in macros:
        gap = um(macros[upper].getBBox().yMin() - macros[lower].getBBox().yMax())
        note(f"channel {lower} to {upper}: {gap:.2f} um")
        if gap < channel:
            fail(f"channel between {lower} and {upper} is {gap:.2f} um, under {channel} um")
if "u_fold_bank0" in macros:
    reach = um(macros["u_fold_bank0"].getBBox().xMax()) + float(settings["macro_halo"]) - notch_x
    note(f"fold bank column reaches {reach:.1f} um east of the notch line")
if {"u_llr_ram0", "u_llr_ram3"} <= set(macros):
    if um(die_box.xMax() - macros["u_llr_ram0"].getBBox().xMax()) > 2 * float(settings["grid_margin"]):
        fail("LLR RAMs are not in the east column")
if "u_fold_bank0" in macros and um(macros["u_fold_bank0"].getBBox().xMin()) > 2 * float(settings["grid_margin"]):
    fail("fold banks are not in the west column")

halo = round(float(settings["macro_halo"]) * dbu)
crowded = 0
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    for macro in macros.values():
        keep = macro.getBBox()
        if (box.xMin() < keep.xMax() + halo and box.xMax() > keep.xMin() - halo
                and box.yMin() < keep.yMax() + halo and box.yMax() > keep.yMin() - halo):
            crowded += 1
            break
if crowded:
    fail(f"{crowded} cells lie within the {settings['macro_halo']} um keep-out of an SRAM")

# Pin sides
def side_of(box):
    if box.xMin() == die_box.xMax() or box.xMax() == die_box.xMax():
        return "east"
    if box.yMin() == 0:
        return "south"
    if box.xMin() == round(notch_x * dbu) and box.yMin() >= round(notch_y * dbu):
        return "notch east"
    if box.yMax() == round(notch_y * dbu) and box.xMax() <= round(notch_x * dbu):
        return "notch south"
    return "elsewhere"


sides = [
    (r"^(lane_clk[01]|lane_data[01]\[\d+\])$", "notch east"),
    (r"^(lane_clk[23]|lane_data[23]\[\d+\])$", "notch south"),
    (r"^llr_", "east"),
    (r"^(h\w+|irq|clk_core|rst_n|test_clk|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])", "south"),
]
misplaced = 0
pin_layers = {settings["pin_layer_horizontal"], settings["pin_layer_vertical"]}
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() != top_supply_layer:
                    fail(f"supply pin {name} on {box.getTechLayer().getName()}, not {top_supply_layer}")
                    break
        continue
    want = next((side for pattern, side in sides if re.match(pattern, name)), None)
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            side = side_of(box)
            layer = box.getTechLayer().getName()
            if want is None or side != want or layer not in pin_layers:
                misplaced += 1
                if misplaced <= 10:
                    fail(f"pin {name} is on the {side} face on {layer}, planned {want}")
if misplaced:
    note(f"{misplaced} pins off their planned face")
else:
    note("every pin on its planned face")

# Routing layers: signals on Metal2 to the limits' top layer, nothing on TopMetal2
signal_layers = settings["signal_layers"].split()
if signal_layers != ["Metal2", top_layer]:
    fail(f"flow routes signals on {signal_layers}, planned Metal2 to {top_layer}")
tech = database.getTech()
max_layer = block.getMaxRoutingLayer()
if max_layer > 0 and tech.findRoutingLayer(max_layer).getName() != top_layer:
    fail(f"database routes signals up to {tech.findRoutingLayer(max_layer).getName()}")
forbidden = "TopMetal2"
for net in block.getNets():
    for special in net.getSWires():
        for box in special.getWires():
            if box.getTechLayer() and box.getTechLayer().getName() == forbidden:
                fail(f"net {net.getName()} has a supply wire on {forbidden}")
                break
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() == forbidden:
                    fail(f"pin {bterm.getName()} on {forbidden}")

# Supply rails: each Metal1 rail piece is fed by via stacks to the straps
# along its length, never from its ends alone. Between two feeds it may run
# a little over one strap pitch, and past its last feed at most one pitch.
# A rail fed from one end over a length L drops four times what it drops
# over 2L fed from both ends, and the grid's budget in the plan assumes
# feeds at every strap.
strap_pitch = float(settings["top_strap_pitch"])
feed_gap_limit = 1.05 * strap_pitch
feed_end_limit = strap_pitch
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if net is None:
        fail(f"no supply net {net_name}")
        continue
    rails = {}
    feeds = {}
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                if via.getBottomLayer().getName() == "Metal1":
                    y = (box.yMin() + box.yMax()) // 2
                    feeds.setdefault(y, []).append((box.xMin() + box.xMax()) // 2)
            elif box.getTechLayer().getName() == "Metal1":
                y = (box.yMin() + box.yMax()) // 2
                rails.setdefault(y, []).append((box.xMin(), box.xMax()))
    pieces = 0
    unfed = 0
    worst_gap = (0, None)
    worst_end = (0, None)
    for y, spans in rails.items():
        for x0, x1 in spans:
            pieces += 1
            xs = sorted(x for x in feeds.get(y, []) if x0 <= x <= x1)
            where = f"{net_name} rail at y {um(y):.2f} from x {um(x0):.2f} to {um(x1):.2f}"
            if not xs:
                unfed += 1
                fail(f"{where} has no via stack")
                continue
            gap = max([b - a for a, b in zip(xs, xs[1:])] or [0])
            end = max(xs[0] - x0, x1 - xs[-1])
            if gap > worst_gap[0]:
                worst_gap = (gap, where)
            if end > worst_end[0]:
                worst_end = (end, where)
            if um(gap) > feed_gap_limit:
                fail(f"{where}: {um(gap):.1f} um between two feeds, over {feed_gap_limit:.1f} um")
            if um(end) > feed_end_limit:
                fail(f"{where}: {um(end):.1f} um beyond its last feed, over {feed_end_limit:.1f} um")
    if pieces == 0:
        fail(f"{net_name} has no Metal1 rails")
        continue
    note(f"{net_name}: {pieces} rail pieces, {sum(len(v) for v in feeds.values())} feeds; widest gap "
         f"{um(worst_gap[0]):.1f} um, longest end {um(worst_end[0]):.1f} um ({worst_end[1]})")

# Spare cells: clusters of the planned mix, inputs tied to the cluster's own
# tie cells within their fanout, outputs free, fixed and dont_touch, about
# 1% of the cells, and a cluster within one grid pitch of every cell. A
# spare whose output has a load is used by an ECO: each of its inputs is
# then driven by one cell, a tie or logic, and it is counted apart.
def tcl_list(value):
    return value.replace("{", " ").replace("}", " ").split()


spare_logic = tcl_list(settings["spare_logic"])
spare_ties = tcl_list(settings["spare_ties"])
spare_pitch = float(settings["spare_pitch"])
tie_fanout = int(settings["spare_tie_fanout"])
mix = sorted(spare_logic + spare_ties)
clusters = {}
others = []
for inst in block.getInsts():
    match = re.match(r"^spare_(\d+)_\d+$", inst.getName())
    if match:
        clusters.setdefault(int(match.group(1)), []).append(inst)
    elif not inst.getMaster().isBlock() and not re.match(r"^sg13g2_(fill|decap|antenna)", inst.getMaster().getName()):
        others.append(inst)
spare_count = sum(len(cells) for cells in clusters.values())
counts = {}
for cells in clusters.values():
    for inst in cells:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
note(f"{spare_count} spare cells in {len(clusters)} clusters: "
     + ", ".join(f"{counts[name]} {name}" for name in sorted(counts)))
share = 100.0 * spare_count / max(1, len(others))
note(f"spare cells are {share:.2f}% of the {len(others)} other cells")
if not 0.7 <= share <= 1.5:
    fail(f"spare cells are {share:.2f}% of the cells, not about 1% (0.7% to 1.5%)")
centers = []
bad_spares = 0
used_spares = []
for index, cells in sorted(clusters.items()):
    names = sorted(inst.getMaster().getName() for inst in cells)
    if names != mix:
        fail(f"spare cluster {index} holds {names}, planned {mix}")
    xs = [inst.getBBox().xMin() for inst in cells] + [inst.getBBox().xMax() for inst in cells]
    ys = [inst.getBBox().yMin() for inst in cells] + [inst.getBBox().yMax() for inst in cells]
    centers.append(((min(xs) + max(xs)) // 2, (min(ys) + max(ys)) // 2))
    if um(max(xs) - min(xs)) > 0.25 * spare_pitch or um(max(ys) - min(ys)) > 0.25 * spare_pitch:
        fail(f"spare cluster {index} is spread over {um(max(xs) - min(xs)):.1f} x {um(max(ys) - min(ys)):.1f} um")
    for inst in cells:
        problems = []
        if not inst.isDoNotTouch():
            problems.append("not dont_touch")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            problems.append(f"{inst.getPlacementStatus()}, not fixed")
        is_tie = inst.getMaster().getName() in spare_ties
        used = not is_tie and any(
            iterm.getMTerm().getIoType() == "OUTPUT" and iterm.getNet() is not None
            and (len(iterm.getNet().getITerms()) > 1 or iterm.getNet().getBTerms())
            for iterm in inst.getITerms())
        if used:
            used_spares.append(inst.getName())
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            supply = {"POWER": "VDD", "GROUND": "VSS"}.get(mterm.getSigType())
            if supply and (iterm.getNet() is None or iterm.getNet().getName() != supply):
                problems.append(f"supply pin {mterm.getName()} not on {supply}")
            if mterm.getSigType() != "SIGNAL":
                continue
            net = iterm.getNet()
            if mterm.getIoType() == "INPUT":
                drivers = [] if net is None else [other.getInst() for other in net.getITerms()
                                                  if other.getMTerm().getIoType() == "OUTPUT"]
                if used:
                    if len(drivers) != 1:
                        problems.append(f"input {mterm.getName()} of a used spare has {len(drivers)} drivers")
                elif len(drivers) != 1 or drivers[0] not in cells or drivers[0].getMaster().getName() not in spare_ties:
                    problems.append(f"input {mterm.getName()} not tied by its cluster's tie cell")
            elif mterm.getIoType() == "OUTPUT" and net is not None:
                loads = [other for other in net.getITerms() if other.getInst() != inst]
                if is_tie:
                    if len(loads) > tie_fanout:
                        problems.append(f"tie drives {len(loads)} inputs, over {tie_fanout}")
                    if any(other.getInst() not in cells for other in loads):
                        problems.append("tie drives a cell outside its cluster")
        if problems:
            bad_spares += 1
            if bad_spares <= 10:
                fail(f"spare {inst.getName()} ({inst.getMaster().getName()}): {'; '.join(problems)}")
logic_spares = sum(1 for cells in clusters.values() for inst in cells
                   if inst.getMaster().getName() not in spare_ties)
note(f"spare gates: {len(used_spares)} used, {logic_spares - len(used_spares)} free"
     + (f" (used: {', '.join(sorted(used_spares))})" if used_spares else ""))
if not clusters:
    fail("no spare cells")
else:
    reach = {}
    for inst in others:
        if not inst.isPlaced():
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centers)
        unit = inst.getName().split(".")[0] if "." in inst.getName() else "(unnamed cells)"
        if distance > reach.get(unit, (0, None))[0]:
            reach[unit] = (distance, inst.getName())
    for unit, (distance, name) in sorted(reach.items()):
        if um(distance) > spare_pitch:
            fail(f"{unit}: {name} is {um(distance):.0f} um from the nearest spare cluster, over {spare_pitch:.0f} um")
    farthest = max(reach.items(), key=lambda item: item[1][0])
    note(f"nearest spare cluster within {um(farthest[1][0]):.0f} um of every cell "
         f"(farthest: {farthest[1][1]}), bound {spare_pitch:.0f} um; {len(reach)} units")

# Scan: every flop a scan flop, and the scan ports in place
plain = 0
scan = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if re.match(r"^sg13g2_sdf", name):
        scan += 1
    elif re.match(r"^sg13g2_df", name):
        plain += 1
note(f"{scan} scan flops, {plain} flops without scan")
if plain:
    fail(f"{plain} flops were not replaced by scan flops")
for port in [f"scan_in[{i}]" for i in range(8)] + [f"scan_out[{i}]" for i in range(8)] + ["scan_en"]:
    if block.findBTerm(port) is None:
        fail(f"scan port {port} is missing")
note("scan chains are not stitched at this stage, so their length and order are not checked")

if failures:
    note(f"FAIL, {len(failures)} problems in {checkpoint}")
    sys.exit(1)
note(f"PASS {checkpoint}")
