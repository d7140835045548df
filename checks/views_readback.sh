#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# views_readback.sh : reads the hand-off views back as the chip team would
# ------------------------------------------------------------------------------
# Usage: checks/views_readback.sh VIEWS_DIR OUT_DIR [STEP ...]
# Steps: files headers model gds scan sdc compare (all by default).
# VIEWS_SDC_RUNS lists the mode:corner sessions of the sdc step and
# VIEWS_COMPARE_CORNERS the corners of the compare step. Exits 1 when any step
# fails.
set -u

views_dir=${1:?views folder}
out_dir=${2:?log folder}
shift 2
steps=${*:-files headers model gds scan sdc compare}

design=tamarind_dpd
platform_dir=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
cpus=${VIEWS_CPUS:-12,14}
threads=${VIEWS_THREADS:-2}
python=${PYTHON_EXE:-python3}
sdc_runs=${VIEWS_SDC_RUNS:-func:SS shift:SS func:TT func:FF}
compare_corners=${VIEWS_COMPARE_CORNERS:-SS FF}
top_dir=$(cd "$(dirname "$0")/../tests/cases/views" && pwd)
checks_dir=$(cd "$(dirname "$0")" && pwd)

mkdir -p "$out_dir"
passed=0
failed=0

report() {
    local name=$1 status=$2 log=$3
    if [ "$status" -eq 0 ]; then
        echo "read-back $name: pass"
        passed=$((passed + 1))
    else
        echo "read-back $name: FAIL ($log)"
        grep '^FAIL' "$log" | head -8
        failed=$((failed + 1))
    fi
}

# Runs one openroad session and fails it on its exit status, on a missing
# PASS line, or on any warning or error after the marker line.
run_openroad() {
    local name=$1 marker=$2 script=$3 log=$out_dir/$1.log
    shift 3
    env "$@" PLATFORM_DIR="$platform_dir" \
        taskset -c "$cpus" openroad -exit -no_init -threads "$threads" "$script" > "$log" 2>&1
    local status=$?
    local noise
    noise=$(sed -n "/^views: $marker\$/,\$p" "$log" | grep -E '^(\[WARNING|\[ERROR|Warning|Error)')
    if [ -n "$noise" ]; then
        echo "$noise" | head -8 | sed 's/^/FAIL: /' >> "$log"
        status=1
    fi
    grep -q '^views: '"$marker"'$' "$log" || status=1
    grep -q '^PASS:' "$log" || status=1
    grep -E '^(LEF|Liberty|Netlist|Top|SDC|Endpoints|Timing|Crossing|Pin skew|Scan ports|Flat|Compare):' "$log"
    report "$name" "$status" "$log"
}

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

if [[ " $steps " == *" files "* ]]; then
    log=$out_dir/files.log
    status=0
    : > "$log"
    for view in $design.gds $design.lef $design.v ${design}_scan_chains.json \
                ${design}_SS.lib ${design}_TT.lib ${design}_FF.lib \
                ${design}_SS.spef ${design}_TT.spef ${design}_FF.spef \
                ${design}_func.sdc ${design}_shift.sdc; do
        if [ -s "$views_dir/$view" ]; then
            echo "present $view $(stat -L -c %s "$views_dir/$view")" >> "$log"
        else
            echo "FAIL: $view is missing or empty" >> "$log"
            status=1
        fi
    done
    report files "$status" "$log"
fi

# ------------------------------------------------------------------------------
# Liberty headers
# ------------------------------------------------------------------------------
# SS and FF must call themselves an estimate, because the SRAM views are
# typical only.

if [[ " $steps " == *" headers "* ]]; then
    log=$out_dir/headers.log
    status=0
    : > "$log"
    for corner in SS TT FF; do
        lib=$views_dir/${design}_$corner.lib
        head -5 "$lib" >> "$log" 2>&1
        if ! head -5 "$lib" 2>/dev/null | grep -q "^library (${design}_$corner) {"; then
            echo "FAIL: $lib is no library ${design}_$corner" >> "$log"
            status=1
        fi
        if [ "$corner" != TT ] && ! grep -q '^  comment : "Estimate: ' "$lib"; then
            echo "FAIL: $lib does not say that it is an estimate" >> "$log"
            status=1
        fi
    done
    report headers "$status" "$log"
fi

# ------------------------------------------------------------------------------
# Abstract and timing models
# ------------------------------------------------------------------------------

if [[ " $steps " == *" model "* ]]; then
    for corner in SS TT FF; do
        run_openroad "model_$corner" block "$checks_dir/views_model.tcl" \
            VIEWS_DIR="$views_dir" VIEWS_CORNER=$corner VIEWS_TOP_DIR="$top_dir"
    done
fi

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

if [[ " $steps " == *" gds "* ]]; then
    log=$out_dir/gds.log
    taskset -c "$cpus" "$python" "$checks_dir/views_gds.py" --gds "$views_dir/$design.gds" \
        --lef "$views_dir/$design.lef" --lyt "$platform_dir/KLayout/asap7.lyt" \
        --allow-empty 'fake.*' > "$log" 2>&1
    status=$?
    grep '^GDS:' "$log"
    report gds "$status" "$log"
fi

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

if [[ " $steps " == *" scan "* ]]; then
    log=$out_dir/scan.log
    taskset -c "$cpus" python3 "$checks_dir/views_scan.py" --chains "$views_dir/${design}_scan_chains.json" \
        --netlist "$views_dir/$design.v" > "$log" 2>&1
    status=$?
    grep '^Scan:' "$log"
    report scan "$status" "$log"
fi

# ------------------------------------------------------------------------------
# Constraints and parasitics on the netlist
# ------------------------------------------------------------------------------

if [[ " $steps " == *" sdc "* ]]; then
    for run in $sdc_runs; do
        mode=${run%%:*}
        corner=${run##*:}
        run_openroad "sdc_${mode}_$corner" netlist "$checks_dir/views_sdc.tcl" \
            VIEWS_DIR="$views_dir" VIEWS_MODE=$mode VIEWS_CORNER=$corner
    done
fi

# ------------------------------------------------------------------------------
# Models against flat timing
# ------------------------------------------------------------------------------
# The flat session leaves its slacks for the model session, which fails
# without them.

if [[ " $steps " == *" compare "* ]]; then
    for corner in $compare_corners; do
        rm -f "$out_dir/compare_flat_$corner.txt"
        run_openroad "compare_flat_$corner" netlist "$checks_dir/views_compare.tcl" \
            VIEWS_DIR="$views_dir" VIEWS_CORNER=$corner VIEWS_SIDE=flat \
            VIEWS_TOP_DIR="$top_dir" VIEWS_COMPARE_DIR="$out_dir"
        run_openroad "compare_$corner" block "$checks_dir/views_compare.tcl" \
            VIEWS_DIR="$views_dir" VIEWS_CORNER=$corner VIEWS_SIDE=model \
            VIEWS_TOP_DIR="$top_dir" VIEWS_COMPARE_DIR="$out_dir"
    done
fi

echo "views read-back: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
