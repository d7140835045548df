#!/bin/bash
# ------------------------------------------------------------------------------
# run.sh : build and run the lanes testbench at one LANES value
# ------------------------------------------------------------------------------
# Usage: tests/unit/lanes/run.sh [LANES] [CASE_DIR]
# The model checks run first.

set -euo pipefail

lanes=${1:-8}
cases=${2:-tests/cases/lanes}
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/lanes/sim_L$lanes
mkdir -p "$root/build/lanes"

cd "$root"

python3 tests/unit/lanes/test_lanes_model.py

memory_files=${LANES_MEMORY_FILES:-"rtl/tdpd_mem_rf128x64.v sim/fakeregfile_128x64.v"}
for file in $memory_files; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file is missing"
    exit 1
  fi
done

verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-UNUSEDSIGNAL \
  --top-module tb_lanes -GLANES="$lanes" --Mdir "$build" -o tb_lanes \
  rtl/tdpd_lanes.v rtl/tdpd_term_file.v rtl/tdpd_lane.v \
  rtl/tdpd_lane_schedule.v rtl/tdpd_lane_cmul.v $memory_files \
  tests/unit/lanes/tb_lanes.sv > "$build.log" 2>&1 || { tail -30 "$build.log"; exit 1; }

"$build/tb_lanes" +cases="$cases" +verilator+seed+$lanes
