#!/bin/bash
# Repeat check of the top's tapcell hook: run the hook twice, each in an
# OpenROAD session of its own, on the same floorplan database (the one that
# the tapcell stage reads), and compare where each run fixed the
# u_clock_reset cells. Two runs that differ at any cell fail the check.
#
# usage: scripts/tapcell_repeat.sh [FLOORPLAN_ODB] [HOOK]
#   FLOORPLAN_ODB  default build/sorotin_cse/results/asap7/sorotin_cse/base/2_2_floorplan_macro.odb
#   HOOK           default flow/sorotin_cse/tapcell.tcl
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
odb=${1:-$root/build/sorotin_cse/results/asap7/sorotin_cse/base/2_2_floorplan_macro.odb}
hook=${2:-$root/flow/sorotin_cse/tapcell.tcl}
out=$root/build/checks/tapcell_repeat
fail() { echo "TAPCELL REPEAT FAIL: $*"; exit 1; }
command -v openroad > /dev/null || fail "openroad not found"
[ -f "$odb" ] || fail "no floorplan database $odb"
[ -f "$hook" ] || fail "no hook $hook"
rm -rf "$out"; mkdir -p "$out"
# The hook reads these from the flow's configuration (flow/sorotin_cse/config.mk,
# and the platform's config.mk)
export TAP_CELL_NAME=${TAP_CELL_NAME:-TAPCELL_ASAP7_75t_L}
export MACRO_ROWS_HALO_X=${MACRO_ROWS_HALO_X:-1.08}
export MACRO_ROWS_HALO_Y=${MACRO_ROWS_HALO_Y:-1.08}
cat > "$out/run.tcl" <<'TCL'
read_db $::env(REPEAT_ODB)
source $::env(REPEAT_HOOK)
set block [ord::get_db_block]
set f [open $::env(REPEAT_OUT) w]
foreach inst [$block getInsts] {
  if {[string match u_clock_reset/* [$inst getName]]} {
    puts $f "[$inst getName] [$inst getLocation] [$inst getOrient]"
  }
}
close $f
exit
TCL
for run in 1 2; do
  REPEAT_ODB=$odb REPEAT_HOOK=$hook REPEAT_OUT=$out/cells_$run.txt \
    timeout 900 openroad -no_init -exit "$out/run.tcl" > "$out/run_$run.log" 2>&1 \
    || fail "run $run of the hook ended with an error, see $out/run_$run.log"
  [ -s "$out/cells_$run.txt" ] || fail "run $run listed no u_clock_reset cell"
done
count=$(wc -l < "$out/cells_1.txt")
differ=$(sort "$out/cells_1.txt" | comm -23 - <(sort "$out/cells_2.txt") | wc -l)
if [ "$differ" -ne 0 ]; then
  fail "$differ of $count u_clock_reset cells placed apart in two runs of $(basename "$hook")"
fi
echo "TAPCELL REPEAT PASS: $count u_clock_reset cells at the same sites in two runs"
