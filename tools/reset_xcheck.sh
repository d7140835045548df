#!/bin/sh
# ----------------------------------------------------------------------------
# reset_xcheck.sh : four-state reset check of the RTL or a netlist
# ----------------------------------------------------------------------------
# Usage, from the repository root:
#   tools/reset_xcheck.sh rtl [RTL_DIR]
#   tools/reset_xcheck.sh netlist NETLIST.v
# Runs tests/unit/xcheck/tb_xcheck.sv in Poppy from an all-X start and exits 0
# only when the testbench reports no unknown output.

set -eu
kind=${1:?"rtl or netlist"}
root=$(pwd)
build=$root/build/xcheck/$kind-$(basename "${2:-rtl}" .v)
cells=$build/cells
rm -rf "$build"
mkdir -p "$cells"

# Kit cell models
"$root/checks/netlist_cells.sh" "$cells"
cat "$cells/cells.f" > "$build/files.f"

# Design
ls "$root"/sim/*.v >> "$build/files.f"
case $kind in
    rtl)
        ls "$root/${2:-rtl}"/*.v >> "$build/files.f"
        ;;
    netlist)
        netlist=${2:?"netlist file"}
        [ -r "$netlist" ] || { echo "XCHECK FAIL: cannot read $netlist"; exit 2; }
        echo "$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")" >> "$build/files.f"
        ;;
    *)
        echo "XCHECK FAIL: unknown kind $kind"
        exit 2
        ;;
esac
echo "$root/tests/unit/xcheck/tb_xcheck.sv" >> "$build/files.f"

# Four-state run
status=0
poppy sim -nospecify -f "$build/files.f" --top tb_xcheck --seed "${SEED:-1}" --threads 2 \
    > "$build/sim.log" 2>&1 || status=$?
if [ $status -eq 0 ] && grep -q "^XCHECK PASS" "$build/sim.log" && ! grep -q "XCHECK FAIL" "$build/sim.log"; then
    grep "^XCHECK PASS" "$build/sim.log"
    exit 0
fi
grep "XCHECK FAIL" "$build/sim.log" | head -n 10 || true
echo "XCHECK FAIL: $kind run failed with status $status (see $build/sim.log)"
exit 1
