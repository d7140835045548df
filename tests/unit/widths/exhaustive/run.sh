#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh : long unit simulations of the datapath widths
# ------------------------------------------------------------------------------
set -u
root=$(cd "$(dirname "$0")/../../../.." && pwd)
build=$root/build/unit/widths_exhaustive
cd "$root"

mode=full
parts=2
selected=""
for argument in "$@"; do
    case $argument in
        --quick) mode=quick ;;
        [1-9]|[1-9][0-9]) parts=$argument ;;
        fe_mul|fp_from_int|fp_to_fix|lane_cmul|fe_mul_wide) selected="$selected $argument" ;;
        *)
            echo "usage: $0 [--quick] [CORES] [UNIT...]"
            exit 2 ;;
    esac
done

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------
# Name, RTL module, checked count in full and quick mode, mutant patch.

units="
fe_mul       tdpd_fe_mul       8589934592  8388608  fe_mul_part_high_20
fp_from_int  tdpd_fp_from_int  4295098368  4325376  fp_from_int_ties_away
fp_to_fix    tdpd_fp_to_fix    4294967296  4456448  fp_to_fix_negative_limit
lane_cmul    tdpd_lane_cmul    50422498    2422498  lane_cmul_ii_high_21
fe_mul_wide  tdpd_fe_mul_wide  107405568   9405568  fe_mul_wide_bias_21
"

if [ "$mode" = quick ]; then
    limit=600
else
    limit=14400
fi

# Two runs at once would remove each other's builds and logs, so a second
# run stops here.
mkdir -p "$build"
exec 9> "$build/lock"
if ! flock -n 9; then
    echo "FAIL another run holds $build/lock"
    echo "EXHAUSTIVE FAIL (1)"
    exit 1
fi

failed=0

fail() {
    echo "FAIL $*"
    failed=$((failed + 1))
}

if ! command -v verilator > /dev/null; then
    echo "FAIL verilator not found"
    echo "EXHAUSTIVE FAIL (1)"
    exit 1
fi

build_unit() {
    local folder=$1
    local module=$2
    local source=$3
    local harness=$4
    verilator --cc --exe --build -j 1 -O3 -Wno-fatal -Wno-lint -Wno-style \
        --top-module "$module" -Mdir "$folder/obj" -o harness -CFLAGS -O2 \
        "$harness" "$source" > "$folder/build.log" 2>&1
}

# Runs every part at once and sums the summary lines. Sets checked, wrong and
# status, where status is the first non-zero exit of a part.
run_parts() {
    local folder=$1
    local name=$2
    local run_mode=$3
    local jobs=""
    local part
    for part in $(seq 0 $((parts - 1))); do
        timeout "$limit" "$folder/obj/harness" "$part" "$parts" "$run_mode" > "$folder/part_$part.log" 2>&1 &
        jobs="$jobs $!"
    done

    status=0
    local job
    for job in $jobs; do
        wait "$job"
        local code=$?
        [ "$status" -eq 0 ] && status=$code
    done

    checked=0
    wrong=0
    local summaries=0
    local line
    for part in $(seq 0 $((parts - 1))); do
        line=$(grep "^$name part $part of $parts ($run_mode): " "$folder/part_$part.log")
        [ -n "$line" ] || continue
        summaries=$((summaries + 1))
        set -- ${line#*: }
        checked=$((checked + $1))
        wrong=$((wrong + $3))
    done
    [ "$summaries" -eq "$parts" ] || [ "$status" -ne 0 ] || status=3
}

# ------------------------------------------------------------------------------
# Builds
# ------------------------------------------------------------------------------
# Every harness and mutant is built first, as many at a time as there are
# cores, because the builds take longer than the quick slices.

echo "$mode mode on $parts cores"

build_later() {
    local folder=$1
    shift
    while [ "$(jobs -rp | wc -l)" -ge "$parts" ]; do
        wait -n
    done
    mkdir -p "$folder"
    (build_unit "$folder" "$@"
     echo $? > "$folder/build.status") &
}

built() {
    [ "$(cat "$1/build.status" 2> /dev/null)" = 0 ]
}

active=""
while read -r name module full_count quick_count patch_name; do
    [ -n "$name" ] || continue
    if [ -n "$selected" ] && [[ " $selected " != *" $name "* ]]; then
        continue
    fi
    active="$active $name"
    rm -rf "${build:?}/$name"
    harness=tests/unit/widths/exhaustive/$name.cpp
    mutant=$build/$name/mutant
    build_later "$build/$name" "$module" "rtl/$module.v" "$harness"
    mkdir -p "$mutant"
    if patch -s -N -r - -o "$mutant/$module.v" "rtl/$module.v" "tests/cases/widths/$patch_name.patch" < /dev/null; then
        build_later "$mutant" "$module" "$mutant/$module.v" "$harness"
    else
        echo "patch does not apply" > "$mutant/build.log"
    fi
done <<< "$units"
wait

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

while read -r name module full_count quick_count patch_name; do
    [[ " $active " == *" ${name:-none} "* ]] || continue
    folder=$build/$name
    expected=$full_count
    [ "$mode" = quick ] && expected=$quick_count

    if ! built "$folder"; then
        fail "$name does not build ($folder/build.log)"
    else
        start=$(date +%s)
        run_parts "$folder" "$name" "$mode"
        seconds=$(($(date +%s) - start))
        cat "$folder"/part_*.log
        if [ "$status" -ne 0 ]; then
            fail "$name: status $status ($folder)"
        elif [ "$checked" -ne "$expected" ]; then
            fail "$name: $checked checked, expected $expected"
        else
            echo "$name: $checked checked, $wrong wrong in $seconds s"
        fi
    fi

    # Mutant
    # The patched copy must fail its quick slice with wrong results, not with
    # a crash or a time-out.
    mutant=$folder/mutant
    if ! built "$mutant"; then
        fail "$name mutant $patch_name does not build ($mutant/build.log)"
        continue
    fi
    run_parts "$mutant" "$name" quick
    if [ "$status" -eq 1 ] && [ "$wrong" -gt 0 ]; then
        echo "$name mutant $patch_name: fails as it must, $wrong of $checked wrong"
        grep -h -m 1 "^FAIL" "$mutant"/part_*.log | head -1
    else
        fail "$name mutant $patch_name: status $status, $wrong of $checked wrong"
    fi
done <<< "$units"

if [ "$failed" -ne 0 ]; then
    echo "EXHAUSTIVE FAIL ($failed, $mode)"
    exit 1
fi
echo "EXHAUSTIVE PASS ($mode)"
