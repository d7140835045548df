#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : build and run the capture-plane unit tests
# ----------------------------------------------------------------------------
# Usage: tests/unit/capture/run.sh [test ...]   (from the repository root)

set -e
root=$(pwd)
build=$root/build/capture/unit
cells=$build/cells
mkdir -p "$cells"

# Kit cell models under their LVT names
# The kit's Verilog only carries the RVT names, so run-time copies in the
# build folder are renamed to the LVT cells that the RTL instantiates.
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
for file in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v; do
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$stdcell/$file" > "$cells/$file"
done
cell_files="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v"

models="sim/fakeram_256x64.v sim/fakeram7_256x34.v sim/fakeram7_128x64.v sim/fakeregfile_128x64.v"
mems="rtl/tdpd_mem_sp256x64.v rtl/tdpd_mem_sp256x34.v rtl/tdpd_mem_sp128x64.v rtl/tdpd_mem_rf128x64.v"
clocks="rtl/tdpd_clock_gate.v rtl/tdpd_clock_mux.v rtl/tdpd_reset_sync.v rtl/tdpd_sync_bit.v"
capture="rtl/tdpd_ref_capture.v rtl/tdpd_obs_capture.v rtl/tdpd_align.v"

tests=${*:-"mem reset_sync clock_reset ref_capture obs_capture align"}
status=0
for test in $tests; do
    case $test in
        mem)         files="$models $mems $clocks" ;;
        reset_sync)  files="$clocks" ;;
        ref_capture) files="$models $mems $clocks $capture" ;;
        obs_capture) files="$models $mems $clocks $capture" ;;
        align)       files="$models $mems $clocks $capture" ;;
        clock_reset) files="$clocks rtl/tdpd_clock_reset.v" ;;
        *) echo "unknown test $test"; exit 2 ;;
    esac
    out=$build/$test
    rm -rf "$out"
    verilator --binary --timing -j 3 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
        --top-module tb_$test --Mdir "$out" -o sim \
        $cell_files $files tests/unit/capture/tb_$test.sv > "$out.build.log" 2>&1 \
        || { echo "$test: BUILD FAILED (see $out.build.log)"; status=1; continue; }
    if timeout 60 "$out/sim" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} > "$out.log" 2>&1 && grep -q "^BENCH PASS" "$out.log" \
        && ! grep -q "BENCH FAIL\|%Error" "$out.log"; then
        echo "$test: PASS"
    else
        echo "$test: FAIL (see $out.log)"
        tail -n 5 "$out.log"
        status=1
    fi
done
exit $status
