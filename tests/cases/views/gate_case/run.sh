#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh : clock gate in scan shift, variants of the constraints
# ------------------------------------------------------------------------------
# Usage: tests/cases/views/gate_case/run.sh [OUT_DIR]
# Runs each variant in its own openroad session, prints its findings and
# exits 1 when one differs from the outcome listed below.
set -u

here=$(cd "$(dirname "$0")" && pwd)
out_dir=${1:-build/gate_case}
cpus=${VIEWS_CPUS:-12,14}
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
mkdir -p "$out_dir"

# Variant, rising edge at the gated flop, scan ports timed, endpoints clean
expected="
handoff           no  no  no
scan_en_free      yes yes yes
gate_pin_held     no  no  no
enable_held       no  no  no
reference_ungated no  no  no
reference_port    no  no  no
flop_pin_held     yes yes yes
"

passed=0
failed=0
while read -r variant rising timed clean; do
    [ -n "$variant" ] || continue
    log=$out_dir/$variant.log
    GATE_VARIANT=$variant taskset -c "$cpus" openroad -exit -no_init -threads 1 "$here/gate_case.tcl" > "$log" 2>&1
    findings=$(sed -n '/^variant /,$p' "$log")
    if [ -z "$findings" ]; then
        echo "variant $variant: FAIL, no findings ($log)"
        failed=$((failed + 1))
        continue
    fi
    echo "$findings"

    seen_rising=no
    echo "$findings" | grep -q '^  gated clock edges   rise' && seen_rising=yes
    seen_timed=yes
    echo "$findings" | grep -q 'untimed' && seen_timed=no
    seen_clean=no
    echo "$findings" | grep -q '^  unconstrained       none$' && seen_clean=yes

    if [ "$seen_rising $seen_timed $seen_clean" = "$rising $timed $clean" ]; then
        passed=$((passed + 1))
    else
        echo "  FAIL: rising, timed and clean are $seen_rising $seen_timed $seen_clean, not $rising $timed $clean"
        failed=$((failed + 1))
    fi
done <<< "$expected"

# The arcs that the constant disables, as the timer reports them
grep '^u_gate CLK GCLK' "$out_dir/handoff.log"
sed -n '/^CLK -> GCLK/,/^variant /p' "$out_dir/handoff.log" | grep -v '^variant '

echo "gate case: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
