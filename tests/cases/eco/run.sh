#!/bin/bash
# ------------------------------------------------------------------------------
# run.sh : ECO edit of a register patch on the released layout
# ------------------------------------------------------------------------------
# Run from the repository root. BASE_RESULTS and BASE_SYNTH may point to the
# released layout and netlist of another checkout, which are only read.

set -euf -o pipefail

CPUS=${CPUS:-0-7}
THREADS=${THREADS:-8}
BASE_RESULTS=${BASE_RESULTS:-build/flow/results/asap7/tamarind_dpd/base}
BASE_SYNTH=${BASE_SYNTH:-build/flow/synth/tamarind_dpd.v}
WORK=build/eco_registers
CASE=tests/cases/eco

make_value() {
    make --no-print-directory --eval 'print-%: ; @echo $($*)' "print-$1" CPUS="$CPUS" THREADS="$THREADS"
}
LIBERTY=""
for file in $(make_value ECO_LIBERTY); do
    LIBERTY="$LIBERTY --liberty $file"
done
COMPARE=$(make_value ECO_COMPARE)
LAYOUT=$(make_value ECO_PNR)
PINNED="taskset -c $CPUS"

# Patched copy and its synthesis
rm -rf "$WORK"
mkdir -p "$WORK/src" "$WORK/results"
cp -r rtl "$WORK/src/"
patch -s -p1 -F0 -d "$WORK/src" < "$CASE/registers.patch"
make --no-print-directory synth RTL_FILES="$(find "$WORK/src/rtl" -name '*.v' | sort | tr '\n' ' ')" SYNTH_DIR="$WORK/synth" \
    SYNTH_NETLIST="$WORK/synth/tamarind_dpd.v" CPUS="$CPUS" THREADS="$THREADS"

# Edit and the released layout's netlist with it
$PINNED python3 eco/cones.py --base "$BASE_SYNTH" --eco "$WORK/synth/tamarind_dpd.v" $LIBERTY $COMPARE \
    --layout-netlist "$BASE_RESULTS/6_final.v" --tcl "$WORK/results/eco_edits.tcl" \
    --report "$WORK/results/eco_cones.json" | tee "$WORK/results/eco_cones.log"
PLATFORM_DIR=$(make_value PLATFORM_DIR) ECO_RESULTS=$(realpath "$WORK/results") \
    ECO_BASE_ODB=$(realpath "$BASE_RESULTS/6_final.odb") ECO_EDITS=$(realpath "$WORK/results/eco_edits.tcl") \
    $LAYOUT eco/netlist.tcl > "$WORK/results/eco_1_netlist.log" 2>&1
grep "^ECO" "$WORK/results/eco_1_netlist.log"

# Checks that must pass
$PINNED python3 eco/cones.py --base "$WORK/results/eco_1_netlist.v" --eco "$WORK/synth/tamarind_dpd.v" \
    $LIBERTY $COMPARE --expect-equal --report "$WORK/results/eco_compare.json"
python3 eco/chains.py --chains "$BASE_RESULTS/scan_chains.json" --netlist "$WORK/results/eco_1_netlist.v" \
    --out "$WORK/results/scan_chains.json"
for level in high low; do
    $PINNED python3 checks/scan_shift.py --netlist "$WORK/results/eco_1_netlist.v" \
        --chains "$WORK/results/scan_chains.json" --jobs 2 --resets $level --build "$WORK/shift_resets_$level"
done

# Checks that must fail on faulty edits
python3 "$CASE/faults.py" --netlist "$WORK/results/eco_1_netlist.v" --chains "$WORK/results/scan_chains.json" \
    --base-chains "$BASE_RESULTS/scan_chains.json" --base-netlist "$BASE_RESULTS/6_final.v" --out "$WORK/faults"
misses=0
for fault in unstitched other_tree after_lockup long_chain; do
    if python3 eco/chains.py --chains "$BASE_RESULTS/scan_chains.json" --netlist "$WORK/faults/$fault.v" \
        --out "$WORK/faults/$fault.json"; then
        echo "run: chains.py passed the $fault fault"
        misses=$((misses + 1))
    fi
done
if $PINNED python3 eco/cones.py --base "$WORK/faults/other_tree.v" --eco "$WORK/synth/tamarind_dpd.v" \
    $LIBERTY $COMPARE --expect-equal --report "$WORK/faults/other_tree_compare.json"; then
    echo "run: cones.py passed the other_tree fault"
    misses=$((misses + 1))
fi
if [ $misses -ne 0 ]; then
    echo "ECO REGISTERS FAIL: $misses faults passed"
    exit 1
fi
echo "ECO REGISTERS PASS"
