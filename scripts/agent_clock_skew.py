#!/usr/bin/env python3
"""Clock skew of the save agent from its clock pin."""

import argparse
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = "build/cse_agent/results/asap7/cse_agent"
SDC = "constraints/cse_agent_func.sdc"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
BANK_LIB = os.path.join(LIB_DIR, "fakeram_256x64.lib")
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
GROUPS = ("AO_{vt}_{c}_nldm_211120.lib.gz", "INVBUF_{vt}_{c}_nldm_220122.lib.gz",
          "OA_{vt}_{c}_nldm_211120.lib.gz", "SIMPLE_{vt}_{c}_nldm_211120.lib.gz",
          "SEQ_{vt}_{c}_nldm_220123.lib")
# The partition's share of the block's 100 ps skew over both levels
SKEW_LIMIT_PS = 40.0
TIMEOUT_S = 900

# Each register clock pin's rising-edge latency from port clk, early and late
SESSION = r"""
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach library $::env(SKEW_LIBS) {
  read_liberty $library
}
read_db $::env(SKEW_ODB)
if {$::env(SKEW_SPEF) == "placement"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(SKEW_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
set banks 0
foreach pin [all_registers -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {clock_core|clk_core} [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    puts "UNCLOCKED [get_full_name $pin]"
    continue
  }
  set early [tcl::mathfunc::min {*}$times]
  set late [tcl::mathfunc::max {*}$times]
  puts [format "ARRIVAL %s %s %.3f %.3f" $master [get_full_name $pin] [expr {$early * 1e12}] [expr {$late * 1e12}]]
}
puts "SESSION DONE"
"""


def libraries(corner):
    code = CORNERS[corner]
    files = [os.path.join(LIB_DIR, "asap7sc7p5t_" + group.format(vt=vt, c=code))
             for vt in ("LVT", "RVT", "SLVT") for group in GROUPS]
    return files + [BANK_LIB]


def measure(corner, odb, spef, sdc):
    for path in libraries(corner):
        if not os.path.isfile(path):
            raise RuntimeError(f"{path} not found")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(SESSION)
        script = handle.name
    env = dict(os.environ, FLOW_HOME=FLOW_HOME, SKEW_LIBS=" ".join(libraries(corner)),
               SKEW_ODB=odb, SKEW_SPEF=spef, SKEW_SDC=sdc)
    try:
        run = subprocess.run(["openroad", "-no_splash", "-exit", script], capture_output=True, text=True,
                             env=env, timeout=TIMEOUT_S, cwd=ROOT)
    finally:
        os.unlink(script)
    lines = run.stdout.splitlines()
    if "SESSION DONE" not in lines:
        raise RuntimeError(f"openroad stopped at {corner}: " + "\n".join((run.stdout + run.stderr).splitlines()[-15:]))
    flops = []
    banks = []
    unclocked = []
    for line in lines:
        fields = line.split()
        if fields[:1] == ["ARRIVAL"]:
            entry = (fields[2], float(fields[3]), float(fields[4]))
            (banks if fields[1] == "fakeram_256x64" else flops).append(entry)
        elif fields[:1] == ["UNCLOCKED"]:
            unclocked.append(fields[1])
    return flops, banks, unclocked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variant", default="eco", help="flow variant whose final layout is read (default: eco)")
    parser.add_argument("--odb", help="layout (default: the variant's 6_final.odb)")
    parser.add_argument("--spef", help="parasitics, or 'placement' for estimates before routing "
                                       "(default: the variant's 6_final.spef)")
    parser.add_argument("--sdc", default=os.path.join(ROOT, SDC))
    parser.add_argument("--limit-ps", type=float, default=SKEW_LIMIT_PS)
    args = parser.parse_args()
    results = os.path.join(ROOT, RESULTS, args.variant)
    args.odb = args.odb or os.path.join(results, "6_final.odb")
    args.spef = args.spef or os.path.join(results, "6_final.spef")
    print(f"Reading {args.odb} with {args.spef}", flush=True)
    for path in (args.odb, args.sdc) + ((args.spef,) if args.spef != "placement" else ()):
        if not os.path.isfile(path):
            print(f"CLOCK SKEW FAIL: {path} not found")
            return 1

    failures = 0
    for corner in CORNERS:
        print(f"Measuring clk_core latencies at {corner}", flush=True)
        try:
            flops, banks, unclocked = measure(corner, args.odb, args.spef, args.sdc)
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            print(f"  FAIL {error}")
            failures += 1
            continue
        if not flops:
            print("  FAIL no register clock pin measured")
            failures += 1
            continue
        # Take each pin midway between its early and late latency, so the derates drop out
        middle = sorted(((low + high) / 2, name) for name, low, high in flops)
        mean = sum(time for time, name in middle) / len(middle)
        skew = middle[-1][0] - middle[0][0]
        print(f"  {len(flops)} flops: latency {middle[0][0]:.1f} to {middle[-1][0]:.1f} ps, mean {mean:.1f} ps, "
              f"skew {skew:.1f} ps (earliest {middle[0][1]}, latest {middle[-1][1]})", flush=True)
        for name, low, high in banks:
            print(f"  bank {name}: {low:.1f} to {high:.1f} ps, {(low + high) / 2 - mean:+.1f} ps from the flops' mean")
        if unclocked:
            print(f"  FAIL {len(unclocked)} register clock pins without clk_core, first {unclocked[0]}")
            failures += 1
        if skew > args.limit_ps:
            print(f"  FAIL skew {skew:.1f} ps over {args.limit_ps:.0f} ps")
            failures += 1
    if failures:
        print(f"CLOCK SKEW FAIL ({failures} problems)")
        return 1
    print(f"CLOCK SKEW PASS: at most {args.limit_ps:.0f} ps at every corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
