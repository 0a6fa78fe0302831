#!/usr/bin/env python3
"""Read-back check of a level's hand-off views"""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import tempfile
import time
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
TECH_LEF = FLOW_HOME / "platforms/asap7/lef/asap7_tech_1x_201209.lef"
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
# Hardened blocks whose layout a level's GDS must carry
BLOCKS = {"sorotin_cse": ["cse_agent"], "cse_agent": []}
TIMEOUT_S = 900

ROOT = Path(__file__).resolve().parent.parent
# Commands of the sign-off helper that the project's constraints source
HELPER = re.compile(r"(?<!\w)sdc\.tcl|at_mean_arrival|mean_clock_arrival|clock_arrival")
SOURCE = re.compile(r"(?:^|[;\[{])\s*source\s")
CLOCK = re.compile(r"^\s*create_(?:generated_)?clock\s")

SESSION = r"""
read_lef {tech}
if {{[catch {{read_lef {lef}}} message]}} {{
  puts "FAIL lef: $message"
}}
set master [[ord::get_db] findMaster {design}]
if {{$master == "NULL"}} {{
  puts "FAIL lef: no macro {design}"
}} else {{
  set supply {{}}
  set signal {{}}
  foreach mterm [$master getMTerms] {{
    if {{[lsearch {{POWER GROUND}} [$mterm getSigType]] >= 0}} {{
      lappend supply [$mterm getName]
    }} else {{
      lappend signal [$mterm getName]
    }}
  }}
  puts "LEF size [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]"
  puts "LEF signal [llength $signal]"
  puts "LEF supply [join $supply ,]"
  set known [concat $signal $supply]
}}
foreach {{corner library}} {{{libraries}}} {{
  if {{[catch {{read_liberty $library}} message]}} {{
    puts "FAIL liberty $corner: $message"
    continue
  }}
  set cell [get_lib_cells -quiet {design}_$corner/{design}]
  if {{[llength $cell] != 1}} {{
    puts "FAIL liberty $corner: no cell {design} in library {design}_$corner"
    continue
  }}
  set bits 0
  set unknown {{}}
  foreach port [get_lib_pins {design}_$corner/{design}/*] {{
    if {{[$port is_bus] || [$port is_pwr_gnd]}} {{
      continue
    }}
    incr bits
    if {{[info exists known] && [lsearch -exact $known [get_name $port]] < 0}} {{
      lappend unknown [get_name $port]
    }}
  }}
  puts "LIBERTY $corner $bits [llength $unknown] [lrange $unknown 0 4]"
}}
puts "SESSION DONE"
"""

SDC_SESSION = r"""
foreach library {{{libraries}}} {{
  read_liberty $library
}}
read_verilog {netlist}
link_design {design}
puts "SDC BEGIN"
if {{[catch {{read_sdc {sdc}}} message]}} {{
  puts "FAIL read_sdc: $message"
}}
puts "SDC END"
set names {{}}
foreach clock [all_clocks] {{
  lappend names [get_name $clock]
}}
puts "SDC clocks [llength $names] [lsort $names]"
puts "SESSION DONE"
"""


class Checker:
    def __init__(self, design, views):
        self.design = design
        self.views = views
        self.failures = []

    def fail(self, text):
        self.failures.append(text)
        print(f"  FAIL {text}", flush=True)

    def path(self, suffix):
        return self.views / f"{self.design}{suffix}"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def expected(design):
    names = {".lef": "abstract", ".v": "netlist", ".gds": "layout"}
    names.update({f"_{corner}.lib": f"Liberty, {corner}" for corner in CORNERS})
    names.update({f"_{corner}.spef": f"parasitics, {corner}" for corner in CORNERS})
    names.update({f"_{mode}.sdc": f"constraints, {mode} mode" for mode in MODES})
    return names


def port_bits(netlist, design):
    """Bits of the ports of the netlist's module DESIGN"""
    text = netlist.read_text(errors="replace")
    start = re.search(rf"^module\s+{design}\s*\(", text, re.M)
    if not start:
        return None
    end = text.find("endmodule", start.end())
    body = text[start.end():end if end >= 0 else len(text)]
    bits = 0
    for width, names in re.findall(r"^\s*(?:input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        count = len([name for name in names.split(",") if name.strip()])
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            count *= abs(high - low) + 1
        bits += count
    return bits


def check_text(check, results):
    """Formats that a reader would accept, and copies equal to the layout's files"""
    design = check.design
    before = len(check.failures)
    netlist = check.path(".v")
    text = netlist.read_text(errors="replace")
    if not re.search(rf"^module\s+{design}\b", text, re.M) or not text.rstrip().endswith("endmodule"):
        check.fail(f"{netlist.name}: no whole module {design}")
    spef = check.path("_typical.spef")
    with open(spef, errors="replace") as handle:
        head = handle.read(4096)
    if not head.startswith("*SPEF") or f'*DESIGN "{design}"' not in head:
        check.fail(f"{spef.name}: no SPEF header for {design}")
    nets = ends = 0
    with open(spef, errors="replace") as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                nets += 1
            elif line.startswith("*END"):
                ends += 1
    if nets == 0 or nets != ends:
        check.fail(f"{spef.name}: {nets} nets and {ends} ends")
    for corner in ("slow", "fast"):
        if not os.path.samefile(check.path(f"_{corner}.spef"), spef):
            check.fail(f"{design}_{corner}.spef is not the one extraction")
    lef = check.path(".lef")
    if not lef.read_text(errors="replace").rstrip().endswith("END LIBRARY"):
        check.fail(f"{lef.name}: no END LIBRARY at its end")
    for corner in CORNERS:
        library = check.path(f"_{corner}.lib")
        if not library.read_text(errors="replace").rstrip().endswith("}"):
            check.fail(f"{library.name}: the library group is not closed")
    if results:
        for suffix, name in ((".v", "6_final.v"), (".gds", "6_final.gds"), ("_typical.spef", "6_final.spef")):
            if sha256(check.path(suffix)) != sha256(results / name):
                check.fail(f"{design}{suffix} differs from {results / name}")
    if len(check.failures) == before:
        print(f"  netlist, parasitics ({nets} nets), abstract and Liberty are whole", flush=True)


def run_session(check, script, tool="openroad"):
    """Output of a session of SCRIPT in OpenROAD or OpenSTA (sta), or None when it failed"""
    name = {"openroad": "OpenROAD", "sta": "OpenSTA"}[tool]
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", prefix="check_views_", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run([tool, "-exit", "-no_init", "-no_splash", "-threads", "1", handle.name],
                                capture_output=True, text=True, timeout=TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        check.fail(f"{name} session did not run: {error}")
        return None
    finally:
        os.unlink(handle.name)
    output = result.stdout + result.stderr
    for line in output.splitlines():
        if line.startswith("FAIL ") or "[ERROR" in line or line.startswith("Error"):
            check.fail(f"{name}: {line.removeprefix('FAIL ')}")
    if result.returncode != 0 or "SESSION DONE" not in output:
        check.fail(f"{name} session ended with {result.returncode} before its end")
        return None
    return output


def check_openroad(check):
    """LEF and Liberty through OpenROAD's own readers"""
    design = check.design
    libraries = " ".join(f"{corner} {check.path(f'_{corner}.lib')}" for corner in CORNERS)
    output = run_session(check, SESSION.format(tech=TECH_LEF, lef=check.path(".lef"), design=design,
                                               libraries=libraries))
    if output is None:
        return
    figures = dict(re.findall(r"^LEF (\w+) (.*)$", output, re.M))
    expected_bits = port_bits(check.path(".v"), design)
    signal = int(figures.get("signal", "-1"))
    if signal >= 0:
        if expected_bits is None or signal != expected_bits:
            check.fail(f"{design}.lef has {signal} signal pins, the netlist's ports have {expected_bits} bits")
        print(f"  {design}.lef read: {figures['size'].replace(' ', ' x ')} um, {signal} signal pins, "
              f"supply pins {figures.get('supply', 'none')}", flush=True)
    found = {corner: (int(bits), int(unknown), rest)
             for corner, bits, unknown, rest in re.findall(r"^LIBERTY (\w+) (\d+) (\d+) ?(.*)$", output, re.M)}
    for corner in CORNERS:
        if corner not in found:
            check.fail(f"{design}_{corner}.lib gave no cell")
            continue
        bits, unknown, names = found[corner]
        if unknown:
            check.fail(f"{design}_{corner}.lib: {unknown} pins not in the abstract ({names})")
        if signal >= 0 and bits < signal:
            check.fail(f"{design}_{corner}.lib has {bits} pins, the abstract {signal} signal pins")
        print(f"  {design}_{corner}.lib read: {bits} pin bits", flush=True)


def check_sdc(check, libraries):
    """Each mode's constraints stand alone: written from their own file, no helper, read clean on the netlist"""
    design = check.design
    for mode in MODES:
        sdc = check.path(f"_{mode}.sdc")
        before = len(check.failures)
        lines = sdc.read_text(errors="replace").splitlines()
        origin = f"constraints/{design}_{mode}.sdc"
        header = re.fullmatch(r"# Generated by (\S+) from (\S+)", lines[0]) if lines else None
        if not header:
            check.fail(f"{sdc.name}: no header naming the script and constraint file it was generated from")
        elif header.group(2) != origin or not (ROOT / origin).is_file():
            check.fail(f"{sdc.name}: generated from {header.group(2)}, expected {origin}")
        elif not (ROOT / header.group(1)).is_file():
            check.fail(f"{sdc.name}: generated by {header.group(1)}, which the project does not hold")
        for number, line in enumerate(lines, 1):
            if SOURCE.search(line):
                check.fail(f"{sdc.name} line {number} sources a file: {line.strip()}")
            elif HELPER.search(line):
                check.fail(f"{sdc.name} line {number} needs the sign-off helper: {line.strip()}")
        written = sum(1 for line in lines if CLOCK.match(line))

        # Read it in a bare OpenSTA session on the level's netlist
        output = run_session(check, SDC_SESSION.format(libraries=" ".join(str(path) for path in libraries),
                                                       netlist=check.path(".v"), design=design, sdc=sdc), "sta")
        if output is None:
            continue
        # An object that the netlist lacks fails, and OpenSTA's other remarks are shown
        reading = output.split("SDC BEGIN", 1)[-1].split("SDC END", 1)[0]
        for line in reading.splitlines():
            if "[WARNING" in line or line.startswith("Warning"):
                if "not found" in line:
                    check.fail(f"{sdc.name}: {line.strip()}")
                else:
                    print(f"  note: {line.strip()}", flush=True)
        found = re.search(r"^SDC clocks (\d+) ?(.*)$", output, re.M)
        clocks = int(found.group(1)) if found else 0
        if clocks == 0 or clocks != written:
            check.fail(f"{sdc.name}: {clocks} clocks read back, {written} created in the file")
        if len(check.failures) == before:
            print(f"  {sdc.name} read on {check.path('.v').name}: {clocks} clock{'s' if clocks > 1 else ''} "
                  f"({found.group(2)}), from {origin}, no helper call", flush=True)


def check_gds(check):
    """The layout through KLayout: the top cell and each hardened block have shapes"""
    try:
        import klayout.db as kdb
    except ImportError as error:
        check.fail(f"KLayout's Python module is missing from {sys.executable} ({error}); run with $PYTHON_EXE")
        return
    gds = check.path(".gds")
    layout = kdb.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        check.fail(f"{gds.name} cannot be read: {str(error).splitlines()[0]}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [check.design]:
        check.fail(f"{gds.name}: top cells {tops}, expected {check.design}")
    for name in [check.design] + BLOCKS[check.design]:
        cell = layout.cell(name)
        if cell is None:
            check.fail(f"{gds.name}: no cell {name}")
            continue
        shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
        if shapes == 0 or cell.bbox().empty():
            check.fail(f"{gds.name}: cell {name} has no shapes")
        print(f"  {gds.name} read: cell {name}, {shapes} shapes, "
              f"{cell.bbox().width() * layout.dbu:.3f} x {cell.bbox().height() * layout.dbu:.3f} um", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, choices=sorted(BLOCKS))
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--results", type=Path, help="final layout's folder, whose files the copies must equal")
    parser.add_argument("--liberty", type=Path, nargs="+", required=True,
                        help="typical libraries that the netlist links to, for reading the constraints back")
    args = parser.parse_args()
    check = Checker(args.design, args.views)
    start = time.time()
    listing = check.path("_views.txt")
    if listing.exists():
        listing.unlink()

    # Check every view is there
    print(f"check_views: {args.design} in {args.views}", flush=True)
    names = expected(args.design)
    for suffix in names:
        path = check.path(suffix)
        if not path.is_file() or path.stat().st_size == 0:
            check.fail(f"{path.name} missing or empty")
    if not TECH_LEF.is_file():
        check.fail(f"{TECH_LEF} not found")
    for library in args.liberty:
        if not library.is_file():
            check.fail(f"typical library {library} not found")

    # Read each one back
    if not check.failures:
        check_text(check, args.results)
        check_openroad(check)
        check_sdc(check, args.liberty)
        check_gds(check)
    if check.failures:
        print(f"VIEWS FAIL: {args.design}, {len(check.failures)} problems")
        return 1

    # List what was read back
    lines = [f"# Hand-off views of {args.design}, generated by scripts/check_views.py once each was read back",
             "# The kit's extraction rules hold one corner, so the three SPEF names are one extraction."]
    for suffix, what in names.items():
        path = check.path(suffix)
        lines.append(f"{path.name:28} {path.stat().st_size:>11} {sha256(path)[:16]}  {what}")
    listing.write_text("\n".join(lines) + "\n")
    print(f"VIEWS PASS: {args.design}, {len(names)} views read back in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
