#!/usr/bin/env bash
# Top hand-off views
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=${TOP_WORK:-$root/build/sorotin_cse}
cores=${NUM_CORES:-8}
variant=${TOP_VARIANT:-base}
results=$work/results/asap7/sorotin_cse/$variant
logs=$work/logs/asap7/sorotin_cse/$variant
views=${TOP_VIEWS:-$work/views}

# Check the routed layout is there
for file in 6_final.odb 6_final.v 6_final.spef 6_final.gds; do
  if [ ! -s "$results/$file" ]; then
    echo "VIEWS FAIL: $results/$file not found"
    exit 1
  fi
done
rm -rf "$views"
mkdir -p "$views"

# Write each corner's model in its own session
for corner in slow typical fast; do
  echo "Writing the $corner view"
  VIEW_CORNER=$corner VIEWS_DIR=$views PROJECT_DIR=$root make --no-print-directory -f "$flow_home/Makefile" \
    DESIGN_CONFIG="$root/flow/sorotin_cse/config.mk" WORK_HOME="$work" FLOW_VARIANT="$variant" NUM_CORES="$cores" \
    run RUN_SCRIPT="$root/flow/sorotin_cse/views.tcl" RUN_LOG_NAME_STEM="views_$corner" > /dev/null
  if grep -qE "^(\[ERROR|Error)" "$logs/views_$corner.log"; then
    grep -E "^(\[ERROR|Error)" "$logs/views_$corner.log"
    echo "VIEWS FAIL: errors in $logs/views_$corner.log"
    exit 1
  fi
  grep -E "^(worst slack|Wrote)" "$logs/views_$corner.log" || true
done

# Check every view is written
missing=0
for view in sorotin_cse.lef sorotin_cse_slow.lib sorotin_cse_typical.lib sorotin_cse_fast.lib sorotin_cse.v \
            sorotin_cse.spef sorotin_cse.gds sorotin_cse_func.sdc sorotin_cse_shift.sdc; do
  if [ ! -s "$views/$view" ]; then
    echo "VIEWS FAIL: $views/$view not written"
    missing=1
  fi
done
if [ $missing -ne 0 ]; then
  exit 1
fi
ls -l "$views"
echo "VIEWS PASS: $views"
