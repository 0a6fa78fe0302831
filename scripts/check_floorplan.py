#!/usr/bin/env python3
"""Floorplan check of the placed save agent partition."""

import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLACED = "build/cse_agent/results/asap7/cse_agent/base/3_3_place_gp.odb"
CONFIG = "flow/cse_agent/config.mk"

# Floorplan targets
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.04
BAND_MAX = 0.65
OUTER_BAND_UM = 12.0
OUTER_BAND_TOLERANCE_UM = 1.0
MIN_CHANNEL_UM = 8.0
RESERVED_FREE_MIN = 0.90
TOP_LAYER = "M6"
BANK = "fakeram_256x64"
FILL = re.compile(r"^(FILLER|DECAP)")

# M6 tracks: pitch, first track, wire width and spacing to a wide strap
M6_PITCH = 0.064
M6_FIRST = 0.016
M6_WIRE = 0.032
M6_WIDE_SPACING = 0.072

failures = []


ROUTED = False


def fail(check, message):
    failures.append(check)
    print(f"FAIL {check}: {message}", flush=True)


def ok(check, message):
    print(f"PASS {check}: {message}", flush=True)


def read_config(path):
    """Return the plain assignments of a config.mk, continuation lines joined."""
    values = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).split("#")[0].strip()
    return values


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def overlap(a, b):
    """Overlap area of two boxes (x0, y0, x1, y1)."""
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def chain_source(net):
    """True when a net is driven by a scan flop or a scan_in port, through buffers."""
    for _ in range(16):
        if net is None:
            return False
        if any(bterm.getName().startswith("scan_in") for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return False
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDF"):
            return True
        if not re.match(r"(BUF|HB)", master):
            return False
        net = next((iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()), None)
    return False


def check_config(config):
    print("== flow settings", flush=True)
    top = layer_number(config.get("MAX_ROUTING_LAYER"))
    if top is None:
        fail("layers", "MAX_ROUTING_LAYER is not set to a metal layer")
    elif top > layer_number(TOP_LAYER):
        fail("layers", f"MAX_ROUTING_LAYER is M{top}, above {TOP_LAYER}")
    else:
        ok("layers", f"MAX_ROUTING_LAYER = M{top}, MIN_ROUTING_LAYER = {config.get('MIN_ROUTING_LAYER')}")
    dont_use = config.get("DONT_USE_CELLS", "").split()
    if not any(re.fullmatch(pattern.replace("*", ".*"), "DFFHQx4_ASAP7_75t_L") for pattern in dont_use):
        fail("scan", "DONT_USE_CELLS does not keep out DFFHQx4, which has no scan twin")
    else:
        ok("scan", "DONT_USE_CELLS keeps out DFFHQx4")
    for name in ("MACRO_PLACE_HALO", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "DIE_AREA", "CORE_AREA"):
        if not config.get(name):
            fail("config", f"{name} is not set")


def check_design(block, config):
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    width = die[2] - die[0]
    height = die[3] - die[1]
    halo = float(config.get("MACRO_ROWS_HALO_X", "0") or 0)
    print(f"== floorplan: die {width:.3f} x {height:.3f} um, core "
          f"{core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um", flush=True)

    die_config = [float(value) for value in config.get("DIE_AREA", "").split()]
    if len(die_config) == 4 and any(abs(a - b) > 0.001 for a, b in zip(die_config, die)):
        fail("config", f"die {die} differs from DIE_AREA {die_config}")

    instances = list(block.getInsts())
    banks = [inst for inst in instances if inst.getMaster().getName() == BANK]
    others = [inst for inst in instances if inst.getMaster().getType() == "BLOCK" and inst not in banks]
    # Leave out the fill of a finished layout, so that it reads as the placement did
    fill = sum(1 for inst in instances if FILL.match(inst.getMaster().getName()))
    cells = [inst for inst in instances
             if inst.getMaster().getType() != "BLOCK" and not FILL.match(inst.getMaster().getName())]
    if fill:
        print(f"  {fill} fill and decap cells left out", flush=True)
    if len(banks) != 4 or others:
        fail("macros", f"{len(banks)} staging banks and {len(others)} other macros, expected 4 and 0")
        return

    # Macro orientation, pin edges and row position
    print("== macros", flush=True)
    placed = []
    for inst in banks:
        box = box_um(inst.getBBox(), dbu)
        pins = [box_um(iterm.getBBox(), dbu) for iterm in inst.getITerms()
                if iterm.getSigType() not in ("POWER", "GROUND")]
        west = sum(1 for pin in pins if abs(pin[0] - box[0]) < 0.001)
        east = sum(1 for pin in pins if abs(pin[2] - box[2]) < 0.001)
        side = "west" if west == len(pins) else "east" if east == len(pins) else "mixed"
        placed.append((box[0], inst.getName(), inst.getOrient(), box, side, inst.getPlacementStatus()))
        print(f"  {inst.getName()} {inst.getOrient()} at ({box[0]:.3f}, {box[1]:.3f}), pins {side}, "
              f"{inst.getPlacementStatus()}", flush=True)
    placed.sort()
    orients = sorted(entry[2] for entry in placed)
    if orients != ["MY", "MY", "R0", "R0"]:
        fail("macros", f"orientations {orients}, expected two MY and two R0")
    else:
        ok("macros", "two MY and two R0")
    if any(entry[5] not in ("FIXED", "LOCKED", "FIRM") for entry in placed):
        fail("macros", "a bank is not fixed")
    pairs_good = True
    for left, right in ((placed[0], placed[1]), (placed[2], placed[3])):
        channel = right[3][0] - left[3][2]
        if left[4] != "east" or right[4] != "west":
            fail("macros", f"{left[1]} pins {left[4]} and {right[1]} pins {right[4]} do not face each other")
            pairs_good = False
        elif channel < MIN_CHANNEL_UM:
            fail("macros", f"channel between {left[1]} and {right[1]} is {channel:.2f} um")
            pairs_good = False
        else:
            print(f"  pair {left[1]} | {channel:.2f} um channel | {right[1]}", flush=True)
    if pairs_good:
        ok("macros", "each pair faces its pin edges across a logic channel")
    tops = {round(entry[3][3], 3) for entry in placed}
    gap = die[3] - max(tops)
    if len(tops) != 1:
        fail("macros", f"banks are not in one row: tops {sorted(tops)}")
    elif abs(gap - OUTER_BAND_UM) > OUTER_BAND_TOLERANCE_UM:
        fail("macros", f"row is {gap:.2f} um from the outer edge, expected {OUTER_BAND_UM}")
    else:
        ok("macros", f"row is {gap:.2f} um from the outer (north) edge")

    # Keep-outs and halos: no row and no cell inside a bank's halo
    print("== keep-outs", flush=True)
    keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for _, _, _, b, _, _ in placed]
    rows_in = [row.getName() for row in block.getRows()
               if any(overlap(box_um(row.getBBox(), dbu), keepout) > 0 for keepout in keepouts)]
    cells_in = []
    for inst in cells:
        x, y = inst.getLocation()
        master = inst.getMaster()
        cx = (x + master.getWidth() / 2) / dbu
        cy = (y + master.getHeight() / 2) / dbu
        if any(k[0] < cx < k[2] and k[1] < cy < k[3] for k in keepouts):
            cells_in.append(inst.getName())
    if rows_in:
        fail("keepouts", f"{len(rows_in)} rows run into a bank halo, first {rows_in[0]}")
    # A global placement is not legal yet, and legalization moves its cells onto
    # rows, none of which runs inside a halo.
    row_heights = {row.getOrigin()[1] for row in block.getRows()}
    legal = all(inst.getLocation()[1] in row_heights for inst in cells)
    if cells_in and legal:
        fail("keepouts", f"{len(cells_in)} cells sit in a bank halo, first {cells_in[0]}")
    elif cells_in:
        print(f"  note: {len(cells_in)} cells of the global placement reach into a halo, "
              f"first {cells_in[0]}; legalization moves them onto rows", flush=True)
    if not rows_in and not (cells_in and legal):
        ok("keepouts", f"no row within {halo} um of a bank"
           + ("" if cells_in else ", and no cell"))

    # Utilization: cell area over the core less the banks and their halos
    print("== utilization", flush=True)
    row_bottom = min(k[1] for k in keepouts)
    row_top = max(k[3] for k in keepouts)
    bands = {
        "outer": (core[0], row_top, core[2], core[3]),
        "bank row": (core[0], row_bottom, core[2], row_top),
        "inner": (core[0], core[1], core[2], row_bottom),
    }
    cell_area = {name: 0.0 for name in bands}
    total_cells = 0.0
    for inst in cells:
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        total_cells += area
        x, y = inst.getLocation()
        cy = (y + master.getHeight() / 2) / dbu
        for name, band in bands.items():
            if band[1] <= cy < band[3]:
                cell_area[name] += area
                break
    blocked = sum(overlap(keepout, core) for keepout in keepouts)
    free = (core[2] - core[0]) * (core[3] - core[1]) - blocked
    overall = total_cells / free
    for name, band in bands.items():
        band_free = (band[2] - band[0]) * (band[3] - band[1]) - sum(overlap(k, band) for k in keepouts)
        share = cell_area[name] / band_free if band_free > 0 else float("inf")
        line = (f"{name} band y {band[1]:.2f} to {band[3]:.2f} um: {cell_area[name]:.0f} um2 "
                f"of {band_free:.0f} um2 free, {100 * share:.1f}%")
        if ROUTED:
            print(f"  note: {line}", flush=True)
        elif share > BAND_MAX:
            fail("utilization", line + f", above {100 * BAND_MAX:.0f}%")
        else:
            ok("utilization", line)
    line = (f"overall {total_cells:.0f} um2 of cells over {free:.0f} um2 "
            f"(core less banks and halos): {100 * overall:.1f}%")
    if ROUTED:
        # The specification defines utilization on the netlist entering
        # placement; the tree and repairs add to it afterwards.
        print(f"  note: {line}; not judged on a routed layout, see the placed check", flush=True)
    elif abs(overall - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail("utilization", line + f", outside {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}%")
    else:
        ok("utilization", line)

    # Pin sides
    print("== pins", flush=True)
    centre = (die[0] + die[2]) / 2
    wrong = []
    highest = 0
    count = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        bpins = list(bterm.getBPins())
        if not bpins:
            wrong.append(f"{name} unplaced")
            continue
        boxes = list(bpins[0].getBoxes())
        box = box_um(boxes[0], dbu)
        highest = max(highest, layer_number(boxes[0].getTechLayer().getName()) or 99)
        x = (box[0] + box[2]) / 2
        on_north = abs(box[3] - die[3]) < 0.001
        on_south = abs(box[1] - die[1]) < 0.001
        if name.startswith("core_"):
            if not on_north:
                wrong.append(f"{name} not on the outer edge")
        elif not on_south:
            wrong.append(f"{name} not on the inner edge")
        elif name.startswith("spine_") and abs(x - centre) > width / 4:
            wrong.append(f"{name} at x {x:.2f} outside the middle half of the inner edge")
        elif name == "clk" and abs(x - centre) > 0.5:
            wrong.append(f"clk at x {x:.2f}, centre {centre:.2f}")
    if wrong:
        fail("pins", f"{len(wrong)} pins misplaced, first: {wrong[:3]}")
    else:
        ok("pins", f"{count} pins: core_* on the outer edge, spine_*, clk and test on the inner "
                   f"edge, spine_* in its middle half, clk at the centre")
    if highest > layer_number(TOP_LAYER):
        fail("layers", f"a signal pin is on M{highest}")

    # Routing layers: no shape of the partition above the top layer
    tech = block.getDataBase().getTech()
    high_shapes = 0
    m6_signal = []
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer() if not wire.isVia() else None
                if layer is not None and (layer_number(layer.getName()) or 0) > layer_number(TOP_LAYER):
                    high_shapes += 1
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and (layer_number(layer.getName()) or 0) > layer_number(TOP_LAYER):
                    high_shapes += 1
                if layer is not None and layer.getName() == "M6" and opcode in (
                        odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                    m6_signal.append((decoder.getPoint()[1] / dbu, net.getName()))
    if high_shapes:
        fail("layers", f"{high_shapes} wires above {TOP_LAYER}")
    else:
        ok("layers", f"no pin or wire above {TOP_LAYER}")

    # Reserved M6 tracks
    print("== reserved M6 tracks", flush=True)
    m6 = tech.findLayer("M6")
    steps = round((height - 2 * M6_FIRST) / M6_PITCH)
    if abs(steps * M6_PITCH + 2 * M6_FIRST - height) > 0.0005:
        fail("tracks", f"die height {height:.3f} does not keep the M6 tracks symmetric under MX")
        return
    phase = (2 * steps) % 3
    reserved = [M6_FIRST + n * M6_PITCH for n in range(steps + 1) if n % 3 == phase]
    grid = block.findTrackGrid(m6)
    partition_tracks = {round(y / dbu, 3) for y in grid.getGridY()} if grid else set()
    taken = [y for y in reserved if round(y, 3) in partition_tracks]
    if taken:
        fail("tracks", f"{len(taken)} reserved M6 tracks are routing tracks of the partition")
    shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer() == m6:
                    shapes.append((wire.yMin() / dbu, wire.yMax() / dbu, net.getName()))
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() == m6:
                    shapes.append((box.yMin() / dbu, box.yMax() / dbu, bterm.getName()))
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() == m6:
            shapes.append((box.yMin() / dbu, box.yMax() / dbu, "obstruction"))
    reach = M6_WIRE / 2 + M6_WIDE_SPACING
    blocked_tracks = [y for y in reserved
                      if any(low - reach < y < high + reach for low, high, _ in shapes)]
    signal = [name for _, _, name in shapes if name not in ("VDD", "VSS")]
    for y_wire, name in m6_signal:
        track = (y_wire - M6_FIRST) / M6_PITCH
        if any(n % 3 == phase and abs(track - n) < 0.5 for n in (int(track), int(track) + 1)):
            signal.append(name)
    free_share = 1 - len(blocked_tracks) / len(reserved)
    line = (f"{len(reserved) - len(blocked_tracks)} of {len(reserved)} reserved tracks free "
            f"({100 * free_share:.1f}%), phase {phase}, {len(shapes)} M6 shapes")
    if signal:
        fail("tracks", f"{len(signal)} signal shapes on reserved M6 tracks, first: {signal[:3]}")
    if free_share < RESERVED_FREE_MIN:
        fail("tracks", line + f", below {100 * RESERVED_FREE_MIN:.0f}%")
    else:
        ok("tracks", line)
    centres = sorted(round((low + high) / 2, 3) for low, high, name in shapes if name == "VDD")
    mirrored = sorted(round(height - (low + high) / 2, 3) for low, high, name in shapes if name in ("VDD", "VSS"))
    all_centres = sorted(round((low + high) / 2, 3) for low, high, name in shapes if name in ("VDD", "VSS"))
    if not centres:
        fail("tracks", "no M6 supply strap")
    elif all_centres != mirrored:
        fail("tracks", "M6 supply straps are not symmetric under MX")
    else:
        ok("tracks", f"{len(all_centres)} M6 straps, symmetric under MX")

    # Scan: every flop a scan flop with SE reached from scan_en
    print("== scan", flush=True)
    plain = [inst.getName() for inst in cells if re.match(r"DFF|DHL|DLL", inst.getMaster().getName())]
    scan = [inst for inst in cells if re.match(r"SDF", inst.getMaster().getName())]
    scan_net = block.findNet("scan_en")
    reached = set()
    if scan_net is not None:
        pending = [scan_net]
        while pending:
            net = pending.pop()
            if net.getName() in reached:
                continue
            reached.add(net.getName())
            for iterm in net.getITerms():
                master = iterm.getInst().getMaster().getName()
                if iterm.isInputSignal() and re.match(r"(BUF|HB)", master):
                    for output in iterm.getInst().getITerms():
                        if output.isOutputSignal() and output.getNet() is not None:
                            pending.append(output.getNet())
    loose = [inst.getName() for inst in scan
             if inst.findITerm("SE").getNet() is None or inst.findITerm("SE").getNet().getName() not in reached]
    stitched = sum(1 for inst in scan if chain_source(inst.findITerm("SI").getNet()))
    if plain:
        fail("scan", f"{len(plain)} flops or latches without scan, first {plain[0]}")
    elif not scan:
        fail("scan", "no scan flop")
    elif loose:
        fail("scan", f"{len(loose)} scan flops with SE not on scan_en, first {loose[0]}")
    else:
        ok("scan", f"{len(scan)} scan flops, none plain, SE reached from scan_en")
    ports = {bterm.getName() for bterm in block.getBTerms()}
    missing = [f"{bus}[{chain}]" for bus in ("scan_in", "scan_out") for chain in range(4)
               if f"{bus}[{chain}]" not in ports]
    if missing:
        fail("scan", f"missing scan ports {missing}")
    print(f"  chains: {stitched} of {len(scan)} scan inputs driven by a scan flop or scan_in "
          f"(chains are stitched after placement)", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default=os.path.join(ROOT, PLACED))
    parser.add_argument("--config", default=os.path.join(ROOT, CONFIG))
    parser.add_argument("--routed", action="store_true",
                        help="report utilization without judging it (it is defined entering placement)")
    args = parser.parse_args()
    global ROUTED
    ROUTED = args.routed

    # Run under OpenROAD's Python, which has the odb module
    if odb is None:
        command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__),
                   "--odb", args.odb, "--config", args.config] + (["--routed"] if args.routed else [])
        try:
            return subprocess.run(command, timeout=600).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"FAIL tool: cannot run openroad: {error}")
            return 1

    for path in (args.odb, args.config):
        if not os.path.isfile(path):
            print(f"FAIL input: {path} not found")
            return 1
    print(f"Checking {args.odb} against {args.config}", flush=True)
    config = read_config(args.config)
    check_config(config)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    check_design(block, config)
    if failures:
        print(f"FLOORPLAN CHECK FAIL ({len(failures)} failures)")
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
