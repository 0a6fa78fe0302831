#!/usr/bin/env python3
"""Floorplan check of the placed Sorotin-CSE top level.

Run it inside OpenROAD:
    openroad -python -exit scripts/check_top_floorplan.py [--odb DATABASE] [--config CONFIG] [--rst RUN]
TOP_ODB also names another database (default: the placed database).
"""

import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLACED = "build/sorotin_cse/results/asap7/sorotin_cse/base/3_place.odb"
CONFIG = "flow/sorotin_cse/config.mk"

# Floorplan targets
UTILIZATION_MAX = 0.40
CHANNEL_MAX_UM = 12.0
KEEPOUT_UM = 10.0
EDGE_GAP_MAX_UM = 6.5
TAP_OFFSET_MAX_UM = 20.0
TOP_LAYER = "M7"
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PLL_SUPPLIES = {"VSS", "VDD_PLL"}
WEST_PORTS = re.compile(r"^(clk_ref|rst_ref_n|rst_n|reg_\w+|test_clk|test_mode|scan_en|scan_in|scan_out|clk_core_out)(\[\d+\])?$")

# M5 and M6 track grids of the top, in nm
M5_PITCH, M6_PITCH, M6_FIRST = 48, 64, 16
M6_REACH = 48

failures = []


def fail(check, text):
    failures.append(f"{check}: {text}")
    print(f"  FAIL {check}: {text}", flush=True)


def note(text):
    print(f"  {text}", flush=True)


def um(value):
    return value / UNITS


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def config_value(name):
    with open(os.path.join(ROOT, CONFIG)) as stream:
        for line in stream:
            found = re.match(rf"^\s*export\s+{name}\s*\??=\s*(.*?)\s*$", line)
            if found:
                return found.group(1)
    return None


def master_shapes(master, layer):
    """Obstructions and pin shapes of a master on one layer, in the master's frame."""
    shapes = [rect(box) for box in master.getObstructions() if box.getTechLayer() and box.getTechLayer().getName() == layer]
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() and box.getTechLayer().getName() == layer:
                    shapes.append(rect(box))
    return shapes


def placed(inst, shape):
    """A master-frame shape in the top's frame, for R0 and MX."""
    x, y = inst.getLocation()
    height = inst.getMaster().getHeight()
    if inst.getOrient() == "MX":
        return (x + shape[0], y + height - shape[3], x + shape[2], y + height - shape[1])
    return (x + shape[0], y + shape[1], x + shape[2], y + shape[3])


# Arguments: --odb DATABASE and --config CONFIG override TOP_ODB and the defaults,
# and --rst RUN also prints the hand-off's floorplan figures and pin table
arguments = sys.argv[1:]
options = {}
while arguments:
    flag = arguments.pop(0)
    if flag not in ("--odb", "--config", "--rst") or not arguments:
        print(f"FLOORPLAN FAIL: unknown or incomplete argument {flag}", flush=True)
        sys.exit(1)
    options[flag] = arguments.pop(0)
if "--config" in options:
    CONFIG = options["--config"]
path = options.get("--odb", os.environ.get("TOP_ODB", os.path.join(ROOT, PLACED)))
print(f"== reading {path}", flush=True)
if not os.path.exists(path):
    print(f"FLOORPLAN FAIL: {path} does not exist", flush=True)
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
UNITS = block.getDbUnitsPerMicron()
die = rect(block.getDieArea())
core = rect(block.getCoreArea())
insts = list(block.getInsts())

# Partitions
print("== partitions", flush=True)
agents = {}
for inst in insts:
    if inst.getMaster().getName() == "cse_agent":
        number = re.search(r"(\d+)$", inst.getName())
        agents[int(number.group(1)) if number else inst.getName()] = inst
if sorted(agents) != list(range(8)):
    fail("partitions", f"expected u_agent0 to u_agent7, found {sorted(agents, key=str)}")
else:
    for number, inst in agents.items():
        box = rect(inst.getBBox())
        north = number < 4
        want = "R0" if north else "MX"
        if inst.getOrient() != want:
            fail("orientation", f"{inst.getName()} is {inst.getOrient()}, not {want}")
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            fail("placement", f"{inst.getName()} is {inst.getPlacementStatus()}")
        gap = die[3] - box[3] if north else box[1] - die[1]
        if gap > EDGE_GAP_MAX_UM * UNITS or gap < 0:
            fail("edge", f"{inst.getName()} lies {um(gap):.3f} um from its die edge")
        height = inst.getMaster().getHeight()
        phase = box[1] % M6_PITCH if north else (box[1] + height - 2 * M6_FIRST) % M6_PITCH
        if phase or box[0] % M5_PITCH:
            fail("tracks", f"{inst.getName()} at ({um(box[0]):.3f}, {um(box[1]):.3f}) is off the M5 or M6 tracks")
    for row in (range(4), range(4, 8)):
        boxes = [rect(agents[n].getBBox()) for n in row]
        for west, east in zip(boxes, boxes[1:]):
            channel = east[0] - west[2]
            if channel <= 0 or channel > CHANNEL_MAX_UM * UNITS:
                fail("channels", f"channel of {um(channel):.3f} um")
        note("channels " + ", ".join(f"{um(east[0] - west[2]):.3f}" for west, east in zip(boxes, boxes[1:])) + " um")
    note(f"partitions R0 north and MX south, on the M5 and M6 tracks")

# PLL and keep-out
print("== PLL keep-out", flush=True)
plls = [inst for inst in insts if inst.getMaster().getName() == "cse_pll"]
region = None
if len(plls) != 1:
    fail("pll", f"{len(plls)} cse_pll instances")
else:
    pll = plls[0]
    pll_box = rect(pll.getBBox())
    margin = KEEPOUT_UM * UNITS
    for blockage in block.getBlockages():
        box = rect(blockage.getBBox())
        if not blockage.isSoft() and box[0] <= pll_box[0] - margin and box[1] <= pll_box[1] - margin \
                and box[2] >= pll_box[2] + margin and box[3] >= pll_box[3] + margin:
            region = box
    if region is None:
        fail("keep-out", "no hard placement blockage reaches 10 um around the PLL")
    else:
        note(f"keep-out ({um(region[0]):.3f}, {um(region[1]):.3f}) ({um(region[2]):.3f}, {um(region[3]):.3f})")
        intruders = [inst.getName() for inst in insts if inst is not pll and inst.isPlaced()
                     and overlaps(rect(inst.getBBox()), region)]
        if intruders:
            fail("keep-out", f"{len(intruders)} cells inside, such as {intruders[:3]}")
        spine_west = min(rect(agents[n].getBBox())[0] for n in (0, 4)) if len(agents) == 8 else core[0]
        if pll_box[0] - spine_west > 60 * UNITS:
            fail("pll", "the PLL is not at the spine's west end")

        # The obstructions on M1 to M7 leave only a corridor east of the PLL
        pll_nets = {iterm.getNet().getName() for iterm in pll.getITerms() if iterm.getNet()}
        signal_boxes = [rect(iterm.getBBox()) for iterm in pll.getITerms() if iterm.getMTerm().getSigType() in ("SIGNAL", "CLOCK")]
        corridor = (pll_box[2], min(b[1] for b in signal_boxes) - 2 * UNITS, region[2], max(b[3] for b in signal_boxes) + 2 * UNITS)
        step = UNITS // 2
        for layer in KEEPOUT_LAYERS:
            covers = [rect(o.getBBox()) for o in block.getObstructions() if o.getBBox().getTechLayer().getName() == layer]
            open_points = 0
            for x in range(region[0] + step // 2, region[2], step):
                for y in range(region[1] + step // 2, region[3], step):
                    inside_pll = pll_box[0] <= x <= pll_box[2] and pll_box[1] <= y <= pll_box[3]
                    if inside_pll or any(c[0] <= x <= c[2] and c[1] <= y <= c[3] for c in covers):
                        continue
                    if not (corridor[0] <= x <= corridor[2] and corridor[1] <= y <= corridor[3]):
                        open_points += 1
            if open_points:
                fail("keep-out", f"{layer} is open outside the east corridor at {open_points} points")
        note(f"obstructions on {KEEPOUT_LAYERS[0]} to {KEEPOUT_LAYERS[-1]} leave one corridor east of the PLL")

        # The obstructions' outer edges keep clear of the tracks beside them
        # A track beyond an edge either lies too close for a wire of its own
        # layer, or far enough that the pads of vias on it, on the layers
        # below and above, clear the obstruction too (run r17's M3 spacing
        # violation came from a VIA23 on an M2 track 29 nm from the edge).
        tech = db.getTech()
        routing = ["M2", "M3", "M4", "M5", "M6", "M7"]
        edge_layers = {"y": [], "x": []}
        for name in routing:
            layer = tech.findLayer(name)
            axis = "y" if layer.getDirection() == "HORIZONTAL" else "x"
            grid = block.findTrackGrid(layer)
            if grid is None:
                fail("keep-out edges", f"no track grid on {name}")
                continue
            tracks = sorted(grid.getGridY() if axis == "y" else grid.getGridX())
            clear = layer.getWidth() // 2 + layer.getSpacing()
            reach = clear
            for via in tech.getVias():
                boxes = list(via.getBoxes())
                names = [b.getTechLayer().getName() for b in boxes if b.getTechLayer()]
                if name not in names:
                    continue
                for b in boxes:
                    other = b.getTechLayer()
                    if other is None or other.getName() == name or other.getName() not in KEEPOUT_LAYERS:
                        continue
                    half = max(-b.yMin(), b.yMax()) if axis == "y" else max(-b.xMin(), b.xMax())
                    reach = max(reach, half + other.getSpacing())
            edge_layers[axis].append((name, tracks, clear, reach))
        near = (region[0] - UNITS, region[1] - UNITS, region[2] + UNITS, region[3] + UNITS)
        for layer in KEEPOUT_LAYERS[1:]:
            covers = [rect(o.getBBox()) for o in block.getObstructions()
                      if o.getBBox().getTechLayer().getName() == layer and overlaps(rect(o.getBBox()), near)]
            if not covers:
                fail("keep-out edges", f"no obstruction on {layer}")
                continue
            outer = (min(c[0] for c in covers), min(c[1] for c in covers), max(c[2] for c in covers), max(c[3] for c in covers))
            for edge, axis, direction in ((outer[0], "x", -1), (outer[1], "y", -1), (outer[2], "x", 1), (outer[3], "y", 1)):
                for name, tracks, clear, reach in edge_layers[axis]:
                    for track in tracks:
                        distance = direction * (track - edge)
                        if clear <= distance < reach:
                            fail("keep-out edges", f"{layer} obstruction edge at {axis} = {um(edge):.3f} um leaves the {name} "
                                 f"track at {um(track):.3f} um {distance} dbu away, where a via pad reaches within spacing "
                                 f"(band {clear} to {reach} dbu)")
        note("the obstructions' outer edges leave no track at a distance where a wire fits but a via pad does not")

        # No other net's metal on M1 to M7, and no foreign strap over the PLL on M8 and M9
        for net in block.getNets():
            name = net.getName()
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        layers = [box.getTechVia().getBottomLayer().getName() if box.getTechVia() else box.getBlockVia().getBottomLayer().getName()]
                    else:
                        layers = [box.getTechLayer().getName()]
                    if not overlaps(rect(box), region):
                        continue
                    if layers[0] in KEEPOUT_LAYERS:
                        fail("keep-out", f"{name} has a supply shape on {layers[0]} inside the keep-out")
                    elif name not in PLL_SUPPLIES:
                        fail("keep-out", f"{name} has a strap on {layers[0]} over the PLL")
            wire = net.getWire()
            if wire is None:
                continue
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path_item, shape = odb.dbWirePath(), odb.dbWirePathShape()
            while paths.getNextPath(path_item):
                while paths.getNextShape(shape):
                    box = shape.shape
                    layer = box.getTechLayer().getName() if box.getTechLayer() else ""
                    if layer in KEEPOUT_LAYERS and overlaps(rect(box), region) and name not in pll_nets:
                        fail("keep-out", f"signal net {name} has a wire on {layer} inside the keep-out")
        vdd_pll = block.findNet("VDD_PLL")
        feeds = [f"{i.getInst().getName()}/{i.getMTerm().getName()}" for i in vdd_pll.getITerms()] if vdd_pll else []
        if feeds != [f"{pll.getName()}/VDD_PLL"]:
            fail("supply", f"VDD_PLL feeds {feeds}")
        note("no cell, no other net's metal on M1 to M7 and no foreign strap in the PLL region")

# Pins
print("== pins", flush=True)
core_pins = {}
for number, inst in agents.items():
    for iterm in inst.getITerms():
        name = iterm.getMTerm().getName()
        if name.startswith("core_"):
            layer = iterm.getMTerm().getMPins()[0].getGeometry()[0].getTechLayer().getName()
            core_pins[f"core{number}_{name[5:]}"] = (number, rect(iterm.getBBox()), layer)
free_tracks = {}
for number in (3, 7):
    if number in agents:
        inst = agents[number]
        box = rect(inst.getBBox())
        shapes = [placed(inst, s) for s in master_shapes(inst.getMaster(), "M6")]
        free_tracks[number] = (box, shapes)
sides = {"north": 0, "south": 0, "east": 0, "west": 0}
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    bpins = list(bterm.getBPins())
    if not bpins or not bpins[0].getPlacementStatus() in ("PLACED", "FIRM", "FIXED", "LOCKED", "COVER"):
        fail("pins", f"{name} is not placed")
        continue
    box = bpins[0].getBoxes()[0]
    layer = box.getTechLayer().getName()
    box = rect(box)
    side = "west" if box[0] <= die[0] else "east" if box[2] >= die[2] else "south" if box[1] <= die[1] else "north" if box[3] >= die[3] else "inside"
    sides[side] = sides.get(side, 0) + 1
    if name in core_pins:
        number, target, target_layer = core_pins[name]
        want = "north" if number < 4 else "south"
        centre = (box[0] + box[2]) // 2
        if side != want or abs(centre - (target[0] + target[2]) // 2) > 1 or layer != target_layer:
            fail("pins", f"{name} on the {side} edge at x {um(centre):.3f} on {layer}, not over its partition pin")
    elif name.startswith("core"):
        fail("pins", f"{name} has no partition pin")
    elif name.startswith("axi_"):
        if side != "east" or layer != "M6":
            fail("pins", f"{name} on the {side} edge on {layer}, not east on M6")
        centre = (box[1] + box[3]) // 2
        for partition, shapes in free_tracks.values():
            if partition[1] <= centre <= partition[3]:
                if (centre - M6_FIRST) % M6_PITCH:
                    fail("pins", f"{name} at y {um(centre):.3f} is off the M6 tracks")
                if any(s[1] < centre + M6_REACH and s[3] > centre - M6_REACH for s in shapes):
                    fail("pins", f"{name} at y {um(centre):.3f} is on a track that the partition uses")
    elif WEST_PORTS.match(name):
        if side != "west":
            fail("pins", f"{name} on the {side} edge, not west")
        elif region and overlaps((box[0], box[1], box[2] + 1, box[3]), (die[0], region[1], die[2], region[3])):
            fail("pins", f"{name} faces the PLL keep-out")
    else:
        fail("pins", f"{name} belongs to no interface")
note("pins by side: " + ", ".join(f"{side} {count}" for side, count in sides.items()))

# Utilization
print("== utilization", flush=True)
# Fill and decap cells of a routed database are left out, as at placement
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")
cell_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in insts
                if not i.getMaster().isBlock() and i.isPlaced() and not PHYSICAL_ONLY.match(i.getMaster().getName()))
macro_area = sum((i.getBBox().xMax() - i.getBBox().xMin()) * (i.getBBox().yMax() - i.getBBox().yMin())
                 for i in insts if i.getMaster().isBlock() and i.getMaster().getName() != "cse_pll")
keepout_area = (region[2] - region[0]) * (region[3] - region[1]) if region else 0
free_area = (core[2] - core[0]) * (core[3] - core[1]) - macro_area - keepout_area
share = cell_area / free_area if free_area > 0 else 1.0
line = f"{cell_area / UNITS ** 2:.0f} um2 of cells over {free_area / UNITS ** 2:.0f} um2 left by partitions and keep-out: {100 * share:.1f}%"
if cell_area == 0:
    fail("utilization", "no placed standard cell")
elif share > UTILIZATION_MAX:
    fail("utilization", line + f", over {100 * UTILIZATION_MAX:.0f}%")
else:
    note(line)

# Taps at their columns
print("== taps", flush=True)
for column in range(4):
    if column not in agents:
        continue
    box = rect(agents[column].getBBox())
    centre = (box[0] + box[2]) / 2
    pattern = re.compile(rf"^u_(merge/chain_data|broadcast/tap_data)\[(\d+)\]")
    xs = []
    for inst in insts:
        found = pattern.match(inst.getName().replace("\\", ""))
        if found and int(found.group(2)) // 256 == column and inst.isPlaced():
            xs.append((rect(inst.getBBox())[0] + rect(inst.getBBox())[2]) / 2)
    if not xs:
        fail("taps", f"no placed tap register of column {column}")
        continue
    offset = sum(xs) / len(xs) - centre
    if abs(offset) > TAP_OFFSET_MAX_UM * UNITS:
        fail("taps", f"column {column}'s taps sit {um(offset):.1f} um from its centre line")
    else:
        note(f"column {column}: {len(xs)} tap registers, {um(offset):+.1f} um from the centre line")

# Routing layers
print("== routing layers", flush=True)
if config_value("MAX_ROUTING_LAYER") != TOP_LAYER:
    fail("layers", f"MAX_ROUTING_LAYER is {config_value('MAX_ROUTING_LAYER')}, not {TOP_LAYER}")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path_item, shape = odb.dbWirePath(), odb.dbWirePathShape()
    while paths.getNextPath(path_item):
        while paths.getNextShape(shape):
            layer = shape.shape.getTechLayer()
            if layer and layer.getName() in ("M8", "M9"):
                fail("layers", f"signal net {net.getName()} uses {layer.getName()}")
                break
note(f"signals up to {TOP_LAYER}, M8 and M9 for supplies")


def span(values):
    return f"{um(min(values)):.1f} to {um(max(values)):.1f} um"


def corridors(layer):
    """The y spans in which the keep-out's obstructions leave the band east of the PLL open from end to end."""
    band = (pll_box[2], region[1], region[2], region[3])
    covers = [rect(o.getBBox()) for o in block.getObstructions()
              if o.getBBox().getTechLayer().getName() == layer and overlaps(rect(o.getBBox()), band)]
    edges = sorted({band[1], band[3]} | {c[1] for c in covers if band[1] < c[1] < band[3]}
                   | {c[3] for c in covers if band[1] < c[3] < band[3]})
    found = []
    for low, high in zip(edges, edges[1:]):
        middle = (low + high) / 2
        if any(c[1] <= middle <= c[3] and c[0] < band[2] and c[2] > band[0] for c in covers):
            continue
        if found and found[-1][1] == low:
            found[-1] = (found[-1][0], high)
        else:
            found.append((low, high))
    return found


def handoff_tables(run):
    """Floorplan figures and the pin table of the integration notes, from this database."""
    if len(agents) != 8 or region is None:
        print("FLOORPLAN FAIL: the hand-off figures need eight partitions and the PLL keep-out", flush=True)
        sys.exit(1)
    width, height = um(die[2] - die[0]), um(die[3] - die[1])
    print(f"Die {width:.1f} x {height:.1f} um = {width * height:,.0f} um2 (run {run})")
    print(f"PLL lower-left corner ({um(pll_box[0] - die[0]):.3f}, {um(pll_box[1] - die[1]):.3f}) um, keep-out "
          f"({um(region[0]):.3f}, {um(region[1]):.3f}) to ({um(region[2]):.3f}, {um(region[3]):.3f}) um")
    for layer in KEEPOUT_LAYERS:
        for low, high in corridors(layer):
            print(f"Corridor east of the PLL open on {layer}: y = {um(low):.3f} to {um(high):.3f} um")

    # Gather the pins of each row of the table
    rows = {key: [] for key in ("north", "south", "wide", "axi", "reference", "test")}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        box = bterm.getBPins()[0].getBoxes()[0]
        # Each pin as name, layer, x and y of its centre, and its core's number
        found = re.match(r"^core(\d)_", name)
        entry = (name, box.getTechLayer().getName(), (box.xMin() + box.xMax()) // 2 - die[0],
                 (box.yMin() + box.yMax()) // 2 - die[1], int(found.group(1)) if found else None)
        if found:
            rows["north" if entry[4] < 4 else "south"].append(entry)
        elif re.match(r"^axi_(wdata|wstrb)\b", name):
            rows["wide"].append(entry)
        elif name.startswith("axi_"):
            rows["axi"].append(entry)
        elif re.match(r"^(clk_ref|rst_ref_n|reg_)", name):
            rows["reference"].append(entry)
        elif WEST_PORTS.match(name):
            rows["test"].append(entry)
        else:
            print(f"FLOORPLAN FAIL: pin {name} belongs to no row of the table", flush=True)
            sys.exit(1)
    if any(not pins for pins in rows.values()):
        print(f"FLOORPLAN FAIL: no pin in rows {[key for key, pins in rows.items() if not pins]}", flush=True)
        sys.exit(1)

    def layers(pins):
        return ", ".join(sorted({pin[1] for pin in pins}))

    # Describe the core links by their offset from each partition
    origin = rect(agents[0].getBBox())[0]
    offsets = {number: rect(agents[number].getBBox())[0] - origin for number in range(4)}
    steps = {offsets[number] - offsets[number - 1] for number in range(1, 4)}
    counts = {number: sum(1 for pin in rows["north"] + rows["south"] if pin[4] == number) for number in range(8)}
    north = {number: sorted(pin[2] - offsets[number] for pin in rows["north"] if pin[4] == number)
             for number in range(4)}
    south = {number: sorted(pin[2] for pin in rows["south"] if pin[4] == number) for number in range(4, 8)}
    if len(set(counts.values())) != 1:
        print(f"FLOORPLAN FAIL: the core links have different pin counts {counts}", flush=True)
        sys.exit(1)
    if len(steps) == 1 and len({tuple(xs) for xs in north.values()}) == 1:
        north_text = (f"Straight above each partition's own pin, core ``N`` at x = {span(north[0])} plus ``N`` x "
                      f"{um(steps.pop()):.3f} um")
    else:
        north_text = "Straight above each partition's own pin, " + ", ".join(
            f"core {number} at x = {span([x + offsets[number] for x in xs])}" for number, xs in north.items())
    if all(south[number] == sorted(x + offsets[number - 4] for x in north[number - 4]) for number in south):
        south_text = "Straight below each partition's own pin, core ``N`` at the x of core ``N`` - 4"
    else:
        south_text = "Straight below each partition's own pin, " + ", ".join(
            f"core {number} at x = {span(xs)}" for number, xs in south.items())

    # Describe the memory port by what it crosses
    over = []
    for number in (7, 3):
        box = rect(agents[number].getBBox())
        ys = [pin[3] for pin in rows["wide"] if box[1] <= pin[3] + die[1] <= box[3]]
        over.append((number, ys))
    if sum(len(ys) for number, ys in over) != len(rows["wide"]) or len({len(ys) for number, ys in over}) != 1:
        print("FLOORPLAN FAIL: the W data and strobe pins are not shared evenly over the east partitions", flush=True)
        sys.exit(1)
    wide_text = (f"{len(over[0][1])} over each east partition, on its free reserved M6 tracks ("
                 + ", ".join(f"y = {span(ys)} over ``u_agent{number}``" for number, ys in over) + ")")
    spine = (max(rect(agents[n].getBBox())[3] for n in range(4, 8)),
             min(rect(agents[n].getBBox())[1] for n in range(4)))
    axi_ys = [pin[3] for pin in rows["axi"]]
    inside = all(spine[0] <= y + die[1] <= spine[1] for y in axi_ys)
    axi_text = f"{'In the spine' if inside else 'Partly over the partitions'}, y = {span(axi_ys)}"

    def west_text(pins):
        ys = [pin[3] for pin in pins]
        if min(ys) + die[1] >= region[3]:
            where = "North of the PLL keep-out"
        elif max(ys) + die[1] <= region[1]:
            where = "South of the PLL keep-out"
        else:
            where = "Beside the PLL keep-out"
        return f"{where}, y = {span(ys)}"

    table = [
        ("North", "``core0_*`` to ``core3_*``", f"4 x {counts[0]}", layers(rows["north"]), north_text),
        ("South", "``core4_*`` to ``core7_*``", f"4 x {counts[4]}", layers(rows["south"]), south_text),
        ("East", "``axi_wdata``, ``axi_wstrb``", str(len(rows["wide"])), layers(rows["wide"]), wide_text),
        ("East", "Every other ``axi_*`` port", str(len(rows["axi"])), layers(rows["axi"]), axi_text),
        ("West", "``clk_ref``, ``rst_ref_n``, ``reg_*``", str(len(rows["reference"])), layers(rows["reference"]),
         west_text(rows["reference"])),
        ("West", "``rst_n``, ``test_clk``, ``test_mode``, ``scan_en``, ``clk_core_out``, ``scan_in[35:0]``, "
                 "``scan_out[35:0]``", str(len(rows["test"])), layers(rows["test"]), west_text(rows["test"])),
    ]
    print()
    print(f".. list-table:: Pins of run ``{run}``, from the block's lower-left corner")
    print("   :header-rows: 1")
    print("   :widths: 9 31 9 9 42")
    print()
    print("   * - Edge\n     - Ports\n     - Pins\n     - Layer\n     - Placement")
    for row in table:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    print(flush=True)


if "--rst" in options:
    print("== hand-off figures", flush=True)
    handoff_tables(options["--rst"])

if failures:
    print(f"FLOORPLAN FAIL: {len(failures)} problems", flush=True)
    sys.exit(1)
print("FLOORPLAN PASS", flush=True)
