#!/bin/sh
# ------------------------------------------------------------------------------
# run.sh : build and run the control-plane unit testbenches
# ------------------------------------------------------------------------------
# Usage: run.sh [testbench ...]   (default: the model check and all seven)
# PLUSARGS is passed to every testbench run.

set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/control}
tests=${*:-"tb_apb_bridge tb_core_regs tb_control tb_abort_at_drain tb_coef_out tb_top_smoke tb_shift_exit"}

rtl="$root/rtl/tdpd_apb_bridge.v $root/rtl/tdpd_core_regs.v $root/rtl/tdpd_control.v
     $root/rtl/tdpd_coef_store.v $root/rtl/tdpd_coef_out.v $root/rtl/tdpd_sync_bit.v
     $root/rtl/tdpd_reset_sync.v $root/rtl/tdpd_mem_sp256x34.v $root/sim/fakeram7_256x34.v"

# The top needs the kit's cell models under the names of the LVT cells.
cells=$build/cells
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$cells"
for f in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101; do
  sed 's/_R\b/_L/g' "$kit/asap7sc7p5t_$f.v" > "$cells/$f.v"
done

status=0
if [ $# -eq 0 ]; then
  python3 "$here/check_model.py" || status=1
fi

for tb in $tests; do
  mkdir -p "$build/$tb"
  sources=$rtl
  if [ "$tb" = tb_top_smoke ] || [ "$tb" = tb_shift_exit ]; then
    sources="$root/rtl/*.v $root/sim/*.v $cells/*.v"
  fi
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$tb" -I"$here" -Mdir "$build/$tb" -o "$tb" \
    "${TB_SOURCE:-$here/$tb.sv}" $sources > "$build/$tb/build.log" 2>&1 || {
      echo "BUILD FAILED $tb (see $build/$tb/build.log)"; status=1; continue; }
  if timeout 60 "$build/$tb/$tb" ${PLUSARGS:-} > "$build/$tb/run.log" 2>&1; then
    grep "^PASS" "$build/$tb/run.log" || { echo "NO PASS LINE $tb"; status=1; }
  else
    grep -m 20 "ERROR\|FAIL" "$build/$tb/run.log" || tail -n 5 "$build/$tb/run.log"
    status=1
  fi
done
exit $status
