#!/usr/bin/env bash
# Hand-off views of one level: scripts/write_views.sh cse_agent|sorotin_cse
# The partition's folders and variant come from AGENT_WORK, AGENT_VARIANT and
# AGENT_VIEWS, the top's from TOP_WORK, TOP_VARIANT and TOP_VIEWS.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cores=${NUM_CORES:-6}
design=${1:-}
case "$design" in
  cse_agent)
    work=${AGENT_WORK:-$root/build/cse_agent}
    variant=${AGENT_VARIANT:-eco}
    views=${AGENT_VIEWS:-$work/views}
    ;;
  sorotin_cse)
    work=${TOP_WORK:-$root/build/sorotin_cse}
    variant=${TOP_VARIANT:-eco}
    views=${TOP_VIEWS:-$work/views}
    ;;
  *)
    echo "VIEWS FAIL: give the level, cse_agent or sorotin_cse, not '$design'"
    exit 1
    ;;
esac
results=$work/results/asap7/$design/$variant
logs=$work/logs/asap7/$design/$variant

# Check the routed layout is there
for file in 6_final.odb 6_final.v 6_final.spef 6_final.gds; do
  if [ ! -s "$results/$file" ]; then
    echo "VIEWS FAIL: $results/$file not found"
    exit 1
  fi
done
echo "Writing the views of $design from $results into $views"
rm -rf "$views"
mkdir -p "$views"

# Run one session on the final layout, and stop on its errors
flow() {
  make --no-print-directory -f "$flow_home/Makefile" \
    DESIGN_CONFIG="$root/flow/$design/config.mk" WORK_HOME="$work" FLOW_VARIANT="$variant" NUM_CORES="$cores" "$@"
}
session() {
  local script=$1 stem=$2 status=0
  flow run RUN_SCRIPT="$script" RUN_LOG_NAME_STEM="$stem" > /dev/null || status=$?
  if [ "$status" -ne 0 ] || grep -qE "^(\[ERROR|Error)" "$logs/$stem.log"; then
    grep -E "^(\[ERROR|Error)" "$logs/$stem.log" || true
    echo "VIEWS FAIL: $stem ended with status $status, see $logs/$stem.log"
    exit 1
  fi
}

# Write each corner's model in its own session, the abstract with the typical one
for corner in slow typical fast; do
  start=$SECONDS
  VIEW_CORNER=$corner VIEWS_DIR=$views session "$root/flow/$design/views.tcl" "views_$corner"
  grep -E "^(worst slack|Insertion delay|Abstract:|Driving cells|Wrote)" "$logs/views_$corner.log" || true
  echo "Wrote the $corner view in $((SECONDS - start)) s"
done

# Find the typical libraries that the netlist links to: the partition's
# memories from the flow, the top's blocks from their views
cells=$(flow print-TC_NLDM_LIB_FILES | sed -n 's/^TC_NLDM_LIB_FILES: //p')
if [ "$design" = cse_agent ]; then
  blocks=$(flow print-ADDITIONAL_LIBS | sed -n 's/^ADDITIONAL_LIBS: //p')
else
  agent_views=$(flow print-AGENT_VIEWS | sed -n 's/^AGENT_VIEWS: //p')
  pll_views=$(flow print-PLL_VIEWS | sed -n 's/^PLL_VIEWS: //p')
  blocks="$agent_views/cse_agent_typical.lib $pll_views/cse_pll_tt.lib"
fi
read -ra typical <<< "$cells $blocks"
if [ -z "$cells" ]; then
  echo "VIEWS FAIL: the flow gives no typical cell libraries"
  exit 1
fi
for library in "${typical[@]}"; do
  if [ ! -s "$library" ]; then
    echo "VIEWS FAIL: typical library $library not found"
    exit 1
  fi
done
echo "Typical libraries: ${#typical[@]}"

# Write each mode's constraints in its own session, resolved on the typical corner
for mode in func shift; do
  start=$SECONDS
  VIEW_MODE=$mode VIEWS_DIR=$views VIEW_LIBERTY="${typical[*]}" session "$root/flow/common/views_sdc.tcl" "views_sdc_$mode"
  grep -E "^(Clocks in|Wrote)" "$logs/views_sdc_$mode.log" || true
  echo "Wrote the $mode constraints in $((SECONDS - start)) s"
done

# Copy the netlist and layout
cp "$results/6_final.v" "$views/$design.v"
cp "$results/6_final.gds" "$views/$design.gds"

# Give the parasitics each corner's name
# The kit's extraction rules (rcx_patterns.rules) hold one corner, so the
# flow's single extraction serves slow, typical and fast alike.
cp "$results/6_final.spef" "$views/${design}_typical.spef"
ln -f "$views/${design}_typical.spef" "$views/${design}_slow.spef"
ln -f "$views/${design}_typical.spef" "$views/${design}_fast.spef"
echo "Parasitics: one extraction with the kit's single rule set, under the slow, typical and fast names"

# Read every view back
"${PYTHON_EXE:-python3}" "$root/scripts/check_views.py" --design "$design" --views "$views" --results "$results" \
  --liberty "${typical[@]}"
