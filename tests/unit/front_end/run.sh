#!/bin/sh
# ------------------------------------------------------------------------------
# run.sh : build and run the front-end unit testbench
# ------------------------------------------------------------------------------
# Usage: tests/unit/front_end/run.sh [case period] ...
# The model checks run first. Without arguments every case runs, backoff at
# 47 cycles a sample and the others at 41.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/front_end
mkdir -p "$build"
cd "$root"

python3 tests/unit/front_end/check_model.py

rtl="rtl/tdpd_front_end.v rtl/tdpd_basis.v rtl/tdpd_band_filter.v rtl/tdpd_error.v"
rtl="$rtl rtl/tdpd_fe_cmac.v rtl/tdpd_fe_mul.v rtl/tdpd_fe_mul_wide.v rtl/tdpd_fe_ring.v"
rtl="$rtl rtl/tdpd_mem_sp256x64.v sim/fakeram_256x64.v"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_front_end -Mdir "$build/obj" -o tb_front_end \
    tests/unit/front_end/tb_front_end.sv $rtl > "$build/build.log"

[ $# -eq 0 ] && set -- band 41 fullscale 41 backoff 47 peak_sum 41
while [ $# -ge 2 ]; do
    timeout 60 "$build/obj/tb_front_end" "+case=tests/cases/front_end/$1" "+period=$2"
    shift 2
done
