#!/bin/sh
# ------------------------------------------------------------------------------
# run.sh : build and run the solver unit testbenches
# ------------------------------------------------------------------------------
# Usage: tests/unit/solver/run.sh [solver|fp] [extra simulator arguments]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/solver
mkdir -p "$build"
cd "$root"

bench=${1:-solver}
[ $# -gt 0 ] && shift

rtl="rtl/tdpd_fp_mul.v rtl/tdpd_fp_add.v rtl/tdpd_fp_div.v rtl/tdpd_fp_from_int.v rtl/tdpd_fp_to_fix.v"
if [ "$bench" = solver ]; then
    rtl="$rtl rtl/tdpd_solver_rpath.v rtl/tdpd_solver_cmac.v rtl/tdpd_solver.v"
    rtl="$rtl rtl/tdpd_mem_sp128x64.v sim/fakeram7_128x64.v"
fi

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "tb_$bench" -Mdir "$build/obj_$bench" -o "tb_$bench" \
    "tests/unit/solver/tb_$bench.sv" $rtl > "$build/build_$bench.log"
"$build/obj_$bench/tb_$bench" "$@"
