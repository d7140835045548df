#!/bin/bash
# ------------------------------------------------------------------------------
# bench_sim.sh : top-level testbench build and runs in Poppy
# ------------------------------------------------------------------------------
# Usage, from the repository root:
#   tools/bench_sim.sh build BUILD_DIR [RTL_DIR]
#   tools/bench_sim.sh run BUILD_DIR LOG PLUSARG...
# build writes the file list, with the design files of design.json taken from
# RTL_DIR instead of rtl/, and elaborates the testbench. run compiles and runs
# it four-state at the core_clk period of design.json, and exits with the
# simulator's status.

set -u
command=${1:?"build or run"}
build=${2:?"build folder"}

case $command in
  build)
    rtl=${3:-rtl}
    rm -rf "$build"
    mkdir -p "$build/cells" "$build/logs"

    # Kit cells under the names that the RTL uses
    for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101; do
      sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' \
        "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_$file.v" > "$build/cells/$file.v" || exit 1
    done

    {
      echo tests/bench/tamarind_dpd_tb.sv
      python3 -c 'import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name)' "$rtl"
      ls sim/*.v "$build"/cells/*.v
    } > "$build/files.f" || exit 1

    python3 -c 'import json
print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "core_clk"))' \
      > "$build/period_ns" || exit 1

    poppy elab -f "$build/files.f" --top tamarind_dpd_tb > "$build/elab.log" 2>&1
    ;;

  run)
    log=${3:?"log file"}
    shift 3
    poppy sim -f "$build/files.f" --top tamarind_dpd_tb --seed 1 --threads 1 \
      "$@" +period_ns="$(cat "$build/period_ns")" > "$log" 2>&1
    ;;

  *)
    echo "bench_sim.sh: unknown command $command" >&2
    exit 2
    ;;
esac
