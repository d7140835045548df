#!/bin/bash
# ------------------------------------------------------------------------------
# eqcheck_unit.sh : eqcheck of two versions of one module
# ------------------------------------------------------------------------------
# Usage: tools/eqcheck_unit.sh -t TOP -o DIR [-c CLOCK].. [-r RESET=LEVEL]..
#            [-n CYCLES] [-b MODULE].. -g 'GOLDEN FILES' -k 'CANDIDATE FILES'
#
# Exit 0 only when eqcheck exits 0 in both directions.

set -u
top=
out=
clocks=()
resets=()
cycles=
boxes=()
golden=
candidate=
while getopts "t:o:c:r:n:b:g:k:" option; do
    case $option in
        t) top=$OPTARG ;;
        o) out=$OPTARG ;;
        c) clocks+=("$OPTARG") ;;
        r) resets+=("$OPTARG") ;;
        n) cycles=$OPTARG ;;
        b) boxes+=("$OPTARG") ;;
        g) golden=$OPTARG ;;
        k) candidate=$OPTARG ;;
        *) exit 4 ;;
    esac
done
if [ -z "$top" ] || [ -z "$out" ] || [ -z "$golden" ] || [ -z "$candidate" ] || [ ${#clocks[@]} -eq 0 ]; then
    echo "eqcheck_unit: -t, -o, -c, -g and -k are required" >&2
    exit 4
fi

pinned="taskset -c ${EQCHECK_CPUS:-11,12}"
threads=${EQCHECK_THREADS:-2}
wall=${EQCHECK_WALL:-900}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=($lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
      $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
      $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
      $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
      $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib)
for lib in "${libs[@]}"; do
    [ -r "$lib" ] || { echo "eqcheck_unit: no library $lib" >&2; exit 5; }
done

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with the inputs one level below.
mkdir -p "$out"
out=$(readlink -f "$out")
rm -rf "$out"/golden "$out"/candidate "$out"/*.log
for side in golden candidate; do
    mkdir -p "$out/$side/in"
done

# ------------------------------------------------------------------------------
# Reference and netlist of each version
# ------------------------------------------------------------------------------
# The netlist keeps every register under its own name and polarity, so that
# the hints stay close to the text.

build_side() {
    local side=$1 files=$2 box_flags=()
    for box in "${boxes[@]}"; do
        box_flags+=(--blackbox "$box")
    done
    $pinned gatesyn ref --top "$top" "${box_flags[@]}" --ignore-assertions \
        --findings "$out/$side/findings.txt" -o "$out/$side/in/ref.v" $files \
        > "$out/$side/ref.log" 2>&1 || return 1
    $pinned gatesyn --top "$top" $(printf -- "--lib %s " "${libs[@]}") "${box_flags[@]}" \
        --ignore-assertions --period 1000 --registers keep --same-polarity --provable \
        --tie-cells TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H \
        --threads "$threads" --hints "$out/$side/in/hints" -o "$out/$side/in/net.v" $files \
        > "$out/$side/synth.log" 2>&1
}

for side in golden candidate; do
    [ "$side" = golden ] && files=$golden || files=$candidate
    if ! build_side "$side" "$files"; then
        echo "eqcheck_unit: $side side did not build ($out/$side)" >&2
        exit 5
    fi
done

# ------------------------------------------------------------------------------
# Proof in both directions
# ------------------------------------------------------------------------------
# Mode replace claims that every power-up of the netlist acts as one of the
# reference. Run both ways, it gives each version's behaviour to the other.

join() { local IFS=,; echo "$*" | sed 's/,/, /g'; }

prove() {
    local name=$1 reference=$2 netlist=$3 dir=$out/$1
    rm -rf "$dir"
    mkdir -p "$dir/in"
    cp "$out/$reference/in/ref.v" "$dir/in/ref.v"
    cp "$out/$reference/in/ref.v.boxes" "$dir/in/ref.v.boxes"
    cp "$out/$netlist/in/net.v" "$dir/in/net.v"
    cp -r "$out/$netlist/in/hints" "$dir/in/hints"
    {
        echo "input_paths:"
        echo "  - ['in/ref.v', 'in/ref.v.boxes']"
        echo "  - ['in/net.v', 'in/ref.v.boxes']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: [$(join "${libs[@]}")]"
        echo "mode: replace"
        echo "coarse_cells: true"
        echo "clock: [$(join "${clocks[@]}")]"
        if [ ${#resets[@]} -gt 0 ]; then
            echo "reset: {$(join "${resets[@]}" | sed 's/=/: /g')}"
            echo "reset_cycles: ${cycles:-4}"
        fi
        echo "hints: ['in/hints']"
        echo "threads: $threads"
        echo "budget_wall_s: $wall"
        echo "report_json: report.json"
        echo "trace_vcd: difference.vcd"
        sed -n 's/^# the job needs //p' "$dir/in/hints/hints.lec"
    } > "$dir/job.yaml"
    (cd "$dir" && $pinned eqcheck --config job.yaml > eqcheck.log 2>&1)
    local status=$?
    echo "$name: exit $status, $(grep -m1 'Verdict:' "$dir/eqcheck.log" | sed 's/.*Verdict: //')"
    return $status
}

status=0
prove golden_over_candidate golden candidate || status=$?
prove candidate_over_golden candidate golden || status=$?
exit $status
