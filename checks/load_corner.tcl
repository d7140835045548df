# ------------------------------------------------------------------------------
# load_corner.tcl : one corner and mode of a layout
# ------------------------------------------------------------------------------
# Sourced by the clock and power checks. Inputs come from the environment:
# CHECK_DEF, CHECK_CORNER (SS, TT or FF), CHECK_SDC, and CHECK_SPEF where
# parasitics have been extracted. Any input that is missing stops the session
# with exit status 2.

proc check_fail {message} {
    puts stderr "FAIL: $message"
    exit 2
}

proc check_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        check_fail "$name is not set"
    }
    return $::env($name)
}

proc check_file {path} {
    if {![file readable $path]} {
        check_fail "cannot read $path"
    }
    return $path
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set corner [check_env CHECK_CORNER]
if {$corner ni {SS TT FF}} {
    check_fail "CHECK_CORNER must be SS, TT or FF, not $corner"
}
set macro_names {fakeram_256x64 fakeregfile_128x64 fakeram7_256x34 fakeram7_128x64}

read_lef [check_file $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour {L SL} {
    read_lef [check_file $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach macro $macro_names {
    read_lef [check_file $platform_dir/lef/$macro.lef]
}

foreach flavour {LVT SLVT} {
    foreach library [list AO_${flavour}_${corner}_nldm_211120.lib.gz \
                         INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                         OA_${flavour}_${corner}_nldm_211120.lib.gz \
                         SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
                         SEQ_${flavour}_${corner}_nldm_220123.lib] {
        read_liberty [check_file $platform_dir/lib/NLDM/asap7sc7p5t_$library]
    }
}

# The macros have typical views only, which serve every corner.
foreach macro $macro_names {
    read_liberty [check_file $platform_dir/lib/NLDM/$macro.lib]
}

# ------------------------------------------------------------------------------
# Layout and constraints
# ------------------------------------------------------------------------------

read_def [check_file [check_env CHECK_DEF]]
if {[llength [get_cells *]] == 0} {
    check_fail "the DEF holds no instances"
}

read_sdc [check_file [check_env CHECK_SDC]]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Extracted SPEF is used where it exists. Otherwise the wires are estimated
# from placement with the platform's layer values.

source [check_file $platform_dir/setRC.tcl]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef [check_file $::env(CHECK_SPEF)]
    set parasitics "spef"
} else {
    # Clock nets are routed on M5 and above, as the flow built them.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "Loaded [llength [get_cells *]] instances, corner $corner, [file tail $::env(CHECK_SDC)], $parasitics"
