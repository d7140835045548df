#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh : datapath width checks and their must-fail runs
# ------------------------------------------------------------------------------
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/widths
rm -rf "$build"
mkdir -p "$build/mutants"
cd "$root"

failed=0

fail() {
    echo "FAIL $*"
    failed=$((failed + 1))
}

# ------------------------------------------------------------------------------
# Bounds
# ------------------------------------------------------------------------------

python3 tests/unit/widths/bounds.py || fail "bounds"

# Each narrowed sum must fail on its own stage.
for narrowed in "order_sum=36 A_Q" "obs_sum=35 B_Q"; do
    set -- $narrowed
    log=$build/bounds_${1/=/_}.log
    python3 tests/unit/widths/bounds.py --width "$1" > "$log" 2>&1
    status=$?
    if [ "$status" -ne 1 ] || ! grep -q "^FAIL ${1%=*}: $2" "$log"; then
        fail "bounds --width $1 did not fail on $2 (status $status, $log)"
    else
        echo "bounds --width $1: fails as it must"
        grep "^FAIL ${1%=*}: $2" "$log"
    fi
done

# ------------------------------------------------------------------------------
# Lane rounding
# ------------------------------------------------------------------------------
# Both halves run at once, one a core. A swap offset of 1024 must fail.

cc=${CC:-cc}
if ! $cc -O2 -Wall -o "$build/lane_round" tests/unit/widths/lane_round.c ||
   ! $cc -O2 -Wall -DSWAP_OFFSET=1024 -o "$build/lane_round_1024" tests/unit/widths/lane_round.c; then
    fail "lane_round.c does not compile"
else
    timeout 120 "$build/lane_round" swap > "$build/lane_swap.log" 2>&1 &
    swap_job=$!
    timeout 120 "$build/lane_round" split > "$build/lane_split.log" 2>&1
    split_status=$?
    wait "$swap_job"
    swap_status=$?
    cat "$build/lane_swap.log" "$build/lane_split.log"
    [ "$swap_status" -eq 0 ] || fail "lane swap rounding (status $swap_status)"
    [ "$split_status" -eq 0 ] || fail "lane split product (status $split_status)"

    timeout 60 "$build/lane_round_1024" swap > "$build/lane_swap_1024.log" 2>&1
    status=$?
    if [ "$status" -ne 1 ] || ! grep -q "^FAIL swap" "$build/lane_swap_1024.log"; then
        fail "lane rounding with offset 1024 did not fail (status $status)"
    else
        echo "lane rounding with offset 1024: fails as it must"
        head -1 "$build/lane_swap_1024.log"
    fi
fi

# ------------------------------------------------------------------------------
# Front-end cases
# ------------------------------------------------------------------------------

cases=$build/cases
if ! python3 tests/cases/widths/gen_cases.py "$cases" > "$build/cases.log"; then
    fail "case generation"
fi
cat "$build/cases.log"

# Same sources and options as the front-end unit test, with one file
# replaced for a mutant.
build_front_end() {
    local folder=$1
    local replaced=${2:-}
    local rtl="rtl/tdpd_front_end.v rtl/tdpd_basis.v rtl/tdpd_band_filter.v rtl/tdpd_error.v"
    rtl="$rtl rtl/tdpd_fe_cmac.v rtl/tdpd_fe_mul.v rtl/tdpd_fe_mul_wide.v rtl/tdpd_fe_ring.v"
    rtl="$rtl rtl/tdpd_mem_sp256x64.v sim/fakeram_256x64.v"
    if [ -n "$replaced" ]; then
        rtl=${rtl/rtl\/$(basename "$replaced")/$replaced}
    fi
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_front_end -Mdir "$folder/obj" -o tb_front_end \
        tests/unit/front_end/tb_front_end.sv $rtl > "$folder/build.log" 2>&1
}

run_case() {
    local folder=$1
    local name=$2
    timeout 60 "$folder/obj/tb_front_end" "+case=$cases/$name" "+period=41" > "$folder/$name.log" 2>&1
}

names=$(cd "$cases" 2> /dev/null && ls)
[ "$(echo $names | wc -w)" -eq 46 ] || fail "expected 46 cases, found $(echo $names | wc -w)"

if ! build_front_end "$build"; then
    fail "front-end testbench does not build ($build/build.log)"
else
    passed=0
    for name in $names; do
        if run_case "$build" "$name" && grep -q "^[0-9]* passed, 0 failed" "$build/$name.log"; then
            passed=$((passed + 1))
        else
            fail "case $name ($build/$name.log)"
            grep "^FAIL" "$build/$name.log" | head -3
        fi
    done
    echo "front-end cases: $passed of $(echo $names | wc -w) pass"
fi

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------
# Each narrowed sum must fail all_negative with a wrong result, not with a
# crash or a time-out.

for mutant in order_sum_36:tdpd_fe_cmac obs_sum_35:tdpd_error; do
    name=${mutant%%:*}
    module=${mutant#*:}
    folder=$build/mutants/$name
    mkdir -p "$folder"
    if ! patch -s -N -r - -o "$folder/$module.v" "rtl/$module.v" "tests/cases/widths/$name.patch" < /dev/null; then
        fail "mutant $name: patch does not apply"
        continue
    fi
    if ! build_front_end "$folder" "$folder/$module.v"; then
        fail "mutant $name does not build ($folder/build.log)"
        continue
    fi

    caught=""
    for case_name in $names; do
        run_case "$folder" "$case_name"
        status=$?
        if [ "$status" -ne 0 ] && grep -q "front end: [0-9]* of [0-9]* checks failed" "$folder/$case_name.log"; then
            caught="$caught $case_name"
        elif [ "$status" -ne 0 ]; then
            fail "mutant $name, case $case_name: status $status without a failed check"
        fi
    done
    case " $caught " in
        *" all_negative "*)
            echo "mutant $name: fails as it must, in$caught"
            grep -m 1 "^FAIL" "$folder/all_negative.log" ;;
        *)
            fail "mutant $name passes all_negative" ;;
    esac
done

if [ "$failed" -ne 0 ]; then
    echo "WIDTHS FAIL ($failed)"
    exit 1
fi
echo "WIDTHS PASS"
