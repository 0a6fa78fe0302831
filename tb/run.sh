#!/usr/bin/env bash
# Top-level testbench runner
#
# Usage: tb/run.sh [--build-only | --no-build] [TEST ...]
# With no TEST it runs every entry of the bench in design.json.

set -uo pipefail
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/bench}
mkdir -p "$out"

# Check that the vectors match the reference model
python3 model/cse_ref.py vectors "$out/vectors" > /dev/null || exit 1
if ! diff -rq "$out/vectors" tb/vectors > /dev/null; then
  echo "tb/vectors differ from model/cse_ref.py: run python3 model/cse_ref.py vectors tb/vectors"
  exit 1
fi

# Collect the sources; the PLL stub gives way to its model
read -r -a rtl < <(python3 -c '
import json
design = json.load(open("design.json"))
print(" ".join(f for f in design["files"] if f != "rtl/cse_pll.sv"))')
read -r -a bench < <(python3 -c '
import json
print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# Build
build=1
if [ "${1:-}" = "--no-build" ]; then
  build=0
  shift
fi
if [ "$build" -eq 1 ]; then
  echo "building cse_tb in $out/obj"
  start=$(date +%s)
  if ! verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module cse_tb -Mdir "$out/obj" -o cse_tb --output-groups 4 --output-split-cfuncs 1000 \
      --x-initial unique --x-assign unique \
      -v "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v" \
      "${rtl[@]}" views/cse_pll/cse_pll_model.sv tb/models/*.sv "${bench[@]}" > "$out/build.log" 2>&1 \
    || ! make -s -C "$out/obj" -f Vcse_tb.mk -j "${BENCH_JOBS:-4}" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1; then
    tail -30 "$out/build.log"
    echo "build failed"
    exit 1
  fi
  echo "built in $(( $(date +%s) - start )) s"
fi
[ "${1:-}" = "--build-only" ] && exit 0

# Pick the runs
runs=()
if [ $# -gt 0 ]; then
  for name in "$@"; do
    runs+=("+test=$name")
  done
else
  while IFS= read -r line; do
    runs+=("$line")
  done < <(python3 -c '
import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    print(entry)')
fi

# Run each
passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  log="$out/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/cse_tb" $plusargs > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v '^- ' "$log" | tail -1)
  figures=$(grep '^FIGURE' "$log" | tr '\n' ' ')
  if [ "$verdict" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    printf '%-24s %6.1f s  PASS  %s\n' "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    printf '%-24s %6.1f s  FAIL  %s\n' "$name" "$seconds" "$(grep -m1 'BENCH FAIL' "$log")"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
