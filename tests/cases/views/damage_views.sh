#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# damage_views.sh : damaged copies of the views, each must fail the read-back
# ------------------------------------------------------------------------------
# Usage: tests/cases/views/damage_views.sh VIEWS_DIR OUT_DIR
# Each case links the good views, replaces one of them with a damaged copy and
# runs the read-back steps that read it. A case passes when the read-back
# fails. Large damaged copies are deleted after their case.
set -u

views_dir=$(cd "${1:?views folder}" && pwd)
out_dir=${2:?output folder}
root=$(cd "$(dirname "$0")/../../.." && pwd)
design=tamarind_dpd
python=${PYTHON_EXE:-python3}

caught=0
missed=0

# Prepares OUT_DIR/CASE with links to every good view.
prepare() {
    local case_dir=$out_dir/$1
    rm -rf "$case_dir"
    mkdir -p "$case_dir/views"
    for view in "$views_dir"/$design*; do
        ln -s "$view" "$case_dir/views/$(basename "$view")"
    done
    echo "$case_dir/views"
}

# Runs the read-back on a damaged copy. It must fail, and for the reason
# that the case names, so that a failure of another kind is no catch.
expect_failure() {
    local name=$1 steps=$2 reason=$3 case_dir=$out_dir/$1
    if VIEWS_SDC_RUNS=${VIEWS_SDC_RUNS:-func:SS} \
       "$root/checks/views_readback.sh" "$case_dir/views" "$case_dir/logs" $steps > "$case_dir/readback.log" 2>&1; then
        echo "damaged $name: MISSED, the read-back passed ($case_dir/readback.log)"
        missed=$((missed + 1))
    elif ! grep -q -E "$reason" "$case_dir/readback.log"; then
        echo "damaged $name: MISSED, the read-back failed without '$reason' ($case_dir/readback.log)"
        missed=$((missed + 1))
    else
        echo "damaged $name: caught"
        grep -E "$reason" "$case_dir/readback.log" | head -1 | sed 's/^/    /'
        caught=$((caught + 1))
    fi
    find "$case_dir/views" -type f -size +1M -delete
}

# Replaces a linked view with an edited copy and checks that the edit took.
damage() {
    local dir=$1 view=$2 expression=$3
    sed -e "$expression" "$views_dir/$view" > "$dir/$view.new"
    rm -f "$dir/$view"
    mv "$dir/$view.new" "$dir/$view"
    if cmp -s "$dir/$view" "$views_dir/$view"; then
        echo "damage_views.sh: the edit '$expression' left $view unchanged" >&2
        exit 2
    fi
}

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

# LEF pin removed
dir=$(prepare lef_pin_removed)
damage "$dir" $design.lef '/^  PIN ref_valid$/,/^  END ref_valid$/d'
expect_failure lef_pin_removed "model gds" "LEF has no pin ref_valid"

# LEF outline one track too wide
dir=$(prepare lef_size)
damage "$dir" $design.lef 's/^  SIZE 227.718 BY/  SIZE 227.772 BY/'
expect_failure lef_size "gds" "right edge lies at 227.7180 um, the LEF outline at 227.7720"

# Liberty clock-to-output arcs of coef_wr removed
dir=$(prepare lib_arc_removed)
damage "$dir" ${design}_SS.lib '/^    pin("coef_wr") {$/,/^    }$/{/^      timing() {$/,/^      }$/d}'
expect_failure lib_arc_removed "model" "output coef_wr has no clock-to-output arc"

# Liberty at FF without its estimate note
dir=$(prepare lib_no_estimate)
damage "$dir" ${design}_FF.lib 's/^  comment : "Estimate: /  comment : "/'
expect_failure lib_no_estimate "headers" "FF.lib does not say that it is an estimate"

# Netlist port removed
dir=$(prepare netlist_port_removed)
damage "$dir" $design.v '0,/^ input ref_valid;$/{/^ input ref_valid;$/d}'
expect_failure netlist_port_removed "model" "LEF pin ref_valid is no port of the netlist"

# Scan chain naming a flop that the netlist lacks
dir=$(prepare scan_flop_renamed)
damage "$dir" ${design}_scan_chains.json '0,/s3_product/s/s3_product/s3_produkt/'
expect_failure scan_flop_renamed "scan" "s3_produkt.* is not in the netlist"

# SDC naming a register that the netlist lacks
dir=$(prepare sdc_unmatched)
damage "$dir" ${design}_func.sdc '0,/u_coef_out\.hand_data\[0\]/s/u_coef_out\.hand_data\[0\]/u_coef_out.hand_date[0]/'
expect_failure sdc_unmatched "sdc" "instance .u_coef_out.hand_date.0.* not found"

# SPEF naming a net that the netlist lacks
dir=$(prepare spef_unmatched)
damage "$dir" ${design}_SS.spef 's/^\*1 _000001_$/*1 _000001_lost/'
expect_failure spef_unmatched "sdc" "_000001_lost"

# GDS with an empty cell under the top
dir=$(prepare gds_empty_cell)
rm -f "$dir/$design.gds"
"$python" - "$views_dir/$design.gds" "$dir/$design.gds" <<'PYTHON'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
stray = layout.create_cell("stray_cell")
layout.cell("tamarind_dpd").insert(db.CellInstArray(stray.cell_index(), db.Trans()))
layout.write(sys.argv[2])
PYTHON
[ -s "$dir/$design.gds" ] || { echo "damage_views.sh: no damaged GDS" >&2; exit 2; }
expect_failure gds_empty_cell "gds" "cell stray_cell is empty"

# Shift SDC with scan_en held at the port, which stops the clock at every gate
dir=$(prepare shift_scan_en_at_port)
damage "$dir" ${design}_shift.sdc '$a set_case_analysis 1 [get_ports {scan_en}]'
VIEWS_SDC_RUNS=shift:SS expect_failure shift_scan_en_at_port "sdc" "scan_in\[[0-9]+\] has no timed setup path"

# Shift SDC without the tester budget of one scan_out
dir=$(prepare shift_scan_out_unbudgeted)
damage "$dir" ${design}_shift.sdc '/^set_output_delay .*\[get_ports {scan_out\[5\]}\]$/d'
VIEWS_SDC_RUNS=shift:SS expect_failure shift_scan_out_unbudgeted "sdc" "scan_out\[5\] has no timed setup path"

# Liberty at SS with the clock-to-output arcs of coef_wr 30 ps late
dir=$(prepare lib_arc_shifted)
rm -f "$dir/${design}_SS.lib"
python3 - "$views_dir/${design}_SS.lib" "$dir/${design}_SS.lib" <<'PYTHON'
import re
import sys

def shift(match):
    return ",".join("%g" % (float(value) + 30.0) for value in match.group(0).split(","))

lines = open(sys.argv[1]).read().split("\n")
in_pin = False
in_delay = False
for index, line in enumerate(lines):
    if line == '    pin("coef_wr") {':
        in_pin = True
    elif in_pin and line == "    }":
        in_pin = False
    if not in_pin:
        continue
    if re.match(r"\s*cell_(rise|fall)\(", line):
        in_delay = True
    elif re.match(r"\s*\}", line):
        in_delay = False
    elif in_delay and line.lstrip().startswith(("values(", '"')):
        lines[index] = re.sub(r"-?[0-9.]+(,-?[0-9.]+)*", shift, line, count=1)
open(sys.argv[2], "w").write("\n".join(lines))
PYTHON
cmp -s "$dir/${design}_SS.lib" "$views_dir/${design}_SS.lib" && { echo "damage_views.sh: coef_wr arcs unchanged" >&2; exit 2; }
VIEWS_COMPARE_CORNERS=SS expect_failure lib_arc_shifted "compare" "SS coef_wr setup model .* apart, over"

# func SDC without the chip's pin-skew allowance on the tx_clk and core_clk crossings
dir=$(prepare func_no_pin_skew)
damage "$dir" ${design}_func.sdc '/^set_clock_uncertainty -\(rise\|fall\)_from /d'
expect_failure func_no_pin_skew "sdc" "the SDC adds 0.00 ps to the"

# func SDC whose tx_clk tree arrives 50 ps later, as a block tree out of
# balance would, read at FF where hold binds
dir=$(prepare func_tx_tree_late)
damage "$dir" ${design}_func.sdc '$a set_clock_latency -source 50.0 [get_clocks {tx_clk}]'
VIEWS_SDC_RUNS=func:FF expect_failure func_tx_tree_late "sdc" "tx_clk may arrive only .* late"

echo "damaged views: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
