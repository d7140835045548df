#!/bin/sh
# ----------------------------------------------------------------------------
# netlist_cells.sh : kit cell models for a netlist simulation
# ----------------------------------------------------------------------------
# Usage: checks/netlist_cells.sh FOLDER
# Writes run-time copies of the kit's cell models into FOLDER and their list
# into FOLDER/cells.f.

set -eu
folder=${1:?"folder"}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
stdcell=$platform/verilog/stdcell
mkdir -p "$folder"
: > "$folder/cells.f"

# The kit's models carry only the RVT names. The copies are renamed to the
# LVT and SLVT names, and the primitives that every file repeats are kept in
# one copy only. Tap, fill and decap cells of a layout netlist get the kit's
# empty modules.
first=1
for file in asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_AO_RVT_TT_201020 \
            asap7sc7p5t_OA_RVT_TT_201020 asap7sc7p5t_SIMPLE_RVT_TT_201020 empty; do
    [ -r "$stdcell/$file.v" ] || { echo "netlist_cells: cannot read $stdcell/$file.v" >&2; exit 2; }
    for flavour in L SL; do
        copy=$(cd "$folder" && pwd)/${file}_$flavour.v
        if [ $first = 1 ]; then
            sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$stdcell/$file.v" > "$copy"
            first=0
        else
            sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" -e '/^\s*primitive/,/^\s*endprimitive/d' \
                "$stdcell/$file.v" > "$copy"
        fi
        echo "$copy" >> "$folder/cells.f"
    done
done
