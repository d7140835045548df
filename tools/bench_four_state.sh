#!/bin/bash
# ------------------------------------------------------------------------------
# bench_four_state.sh : top-level testbench runs in Poppy, four-state
# ------------------------------------------------------------------------------
# Usage: tools/bench_four_state.sh BUILD_DIR [+test=NAME ...]
# Without tests every run of design.json is taken. Runs go two at a time.

set -u
cd "$(dirname "$0")/.."
build=${1:?build folder}
shift
mkdir -p "$build/cells" "$build/logs"

# Kit cells under the names that the RTL uses
for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101; do
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' \
    "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_$file.v" > "$build/cells/$file.v"
done

{
  echo tests/bench/tamarind_dpd_tb.sv
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
  ls sim/*.v "$build"/cells/*.v
} > "$build/files.f"

if [ $# -eq 0 ]; then
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
else
  runs=("$@")
fi

run_one() {
  name=$(echo "$1" | tr -d '+' | tr ' =' ',=')
  start=$(date +%s)
  poppy sim -f "$build/files.f" --top tamarind_dpd_tb --seed 1 --threads 1 \
    --cache "$build/cache" $1 +period_ns=0.678168 > "$build/logs/$name.log" 2>&1
  rc=$?
  printf "%-60s rc %d %5d s  %s\n" "$1" $rc $(( $(date +%s) - start )) \
    "$(grep 'BENCH' "$build/logs/$name.log" | tail -1)"
}
export -f run_one
export build
printf "%s\n" "${runs[@]}" | xargs -P 2 -I{} bash -c 'run_one "{}"'
