#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh : tx and core hand-over proofs and their must-fail checks
# ------------------------------------------------------------------------------
# Usage: tests/formal/handoff/run.sh   (from anywhere)
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
mkdir -p "$root/build/formal/handoff/mutants"
build=$(cd "$root/build/formal/handoff" && pwd -P)
cd "$root/tests/formal/handoff"

failed=0

# ------------------------------------------------------------------------------
# RTL mutants
# ------------------------------------------------------------------------------
# Each patch moves one hand-over load, loads without its tx edge or reads a
# hand-over register outside the load, and a patch that no longer applies
# fails the run.

for mutant in tdpd_ref_capture:ref_capture_early tdpd_ref_capture:ref_capture_late \
              tdpd_ref_capture:ref_capture_ungated tdpd_ref_capture:ref_capture_wdata \
              tdpd_coef_out:coef_out_early tdpd_coef_out:coef_out_late \
              tdpd_coef_out:coef_out_unguarded; do
    module=${mutant%%:*}
    patch_name=${mutant#*:}
    variant=${patch_name##*_}
    output=$build/mutants/${module}_$variant.v
    rm -f "$output" "$output.rej"
    if ! patch -s -o "$output" "$root/rtl/$module.v" "$root/tests/cases/handoff/$patch_name.patch"; then
        echo "mutant $patch_name: patch does not apply"
        rm -f "$output" "$output.rej"
        failed=$((failed + 1))
    fi
done

# ------------------------------------------------------------------------------
# Proofs and must-fail checks
# ------------------------------------------------------------------------------
# Each line gives the file, the task, the expected result and, for a check
# that must fail, the assertion that must fail. A time-out, an error or an
# undecided proof is a failure.

checks="
ref_capture       proof     PASS
ref_capture       induction PASS
ref_capture       stops     PASS
ref_capture       restart   PASS
ref_capture       early     FAIL load_after_tx_edge
ref_capture       settled   FAIL load_of_settled_value
ref_capture       late      FAIL load_at_tx_edge
ref_capture       wrong     FAIL load_in_second_cycle
ref_capture       reach     FAIL no_word_taken
ref_capture_loads proof     PASS
ref_capture_loads ungated   FAIL same_control
ref_capture_loads wdata     FAIL same_memory_port
coef_out          proof     PASS
coef_out          induction PASS
coef_out          stops     PASS
coef_out          restart   PASS
coef_out          early     FAIL change_after_tx_edge
coef_out          late      FAIL load_of_settled_value
coef_out          unguarded FAIL load_of_settled_value
coef_out          wrong     FAIL change_at_tx_edge
coef_out          reach     FAIL no_coefficient_taken
coef_out          latewrite FAIL no_late_write
"

printf '%-18s %-10s %-9s %-11s %6s\n' unit task expected result time
while read -r unit task expected assertion; do
    [ -n "$unit" ] || continue
    work=$build/${unit}_$task
    start=$(date +%s)
    timeout 900 sby -f -d "$work" "$unit.sby" "$task" > "$build/${unit}_$task.log" 2>&1
    seconds=$(( $(date +%s) - start ))
    result=$(awk '{ print $1; exit }' "$work/status" 2>/dev/null)
    result=${result:-ERROR}

    verdict=ok
    if [ "$result" != "$expected" ]; then
        verdict=WRONG
    elif [ "$expected" = FAIL ] && ! grep -q "failed assertion [a-z_]*\.$assertion " "$work/logfile.txt"; then
        verdict=WRONG
        result="FAIL(other)"
    fi
    [ "$verdict" = ok ] || failed=$((failed + 1))
    printf '%-18s %-10s %-9s %-11s %5ss %s\n' "$unit" "$task" "$expected" "$result" "$seconds" \
        "$([ "$verdict" = ok ] || echo "<- see $build/${unit}_$task.log")"
done <<< "$checks"

if [ "$failed" -ne 0 ]; then
    echo "HANDOFF FORMAL FAIL ($failed wrong)"
    exit 1
fi
echo "HANDOFF FORMAL PASS"
