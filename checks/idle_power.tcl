# ------------------------------------------------------------------------------
# idle_power.tcl : standard-cell power of one activity window
# ------------------------------------------------------------------------------
# Run in openroad by checks/idle_power.py, once for each window. Inputs come
# from the environment, as for load_corner.tcl, with CHECK_VCD (the window's
# activity) and CHECK_SCOPE (the instance path of the block in the VCD, with
# / between levels). Prints one line "POWER window_mw <standard cells>".

source [file join [file dirname [info script]] load_corner.tcl]

set vcd [check_file [check_env CHECK_VCD]]
set scope [check_env CHECK_SCOPE]

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------
# Pins that the VCD does not cover would take the default activity, so the
# run fails unless the VCD annotates nearly every pin.

set minimum_annotated_pct 95.0

read_vcd -scope $scope $vcd
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation

set annotated 0
set total 0
foreach line [split $annotation "\n"] {
    if {[regexp {^\s*(\S.*?)\s+(\d+)\s*$} $line -> source count]} {
        if {$source eq "unannotated"} {
            incr total $count
        } elseif {$source ne "Total" && $source ne "total"} {
            incr annotated $count
            incr total $count
        }
    }
}
if {$total == 0} {
    check_fail "cannot read the activity annotation report"
}
set annotated_pct [expr {100.0 * $annotated / $total}]
puts [format "Annotated %d of %d pins (%.1f%%)" $annotated $total $annotated_pct]
if {$annotated_pct < $minimum_annotated_pct} {
    check_fail [format "the VCD annotates %.1f%% of the pins, below %.0f%%, so its names do not match the layout under scope %s" \
                    $annotated_pct $minimum_annotated_pct $scope]
}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# design_power gives internal, switching, leakage and total power for the
# design, then for the sequential, combinational, clock, macro and pad
# groups. Standard-cell power is the total without macros and pads.

set groups [sta::design_power [sta::cmd_scene]]
if {[llength $groups] != 24} {
    check_fail "unexpected power report of [llength $groups] values"
}
set design_w [lindex $groups 3]
set parts_w [expr {[lindex $groups 7] + [lindex $groups 11] + [lindex $groups 15] + [lindex $groups 19] + [lindex $groups 23]}]
if {abs($design_w - $parts_w) > 1e-3 * abs($design_w) + 1e-12} {
    check_fail "the power groups do not add up to the design total"
}
set macro_w [lindex $groups 19]
set pad_w [lindex $groups 23]
set standard_w [expr {$design_w - $macro_w - $pad_w}]

report_power
puts [format "POWER window_mw %.6f" [expr {1000.0 * $standard_w}]]
puts [format "POWER macro_mw %.6f" [expr {1000.0 * $macro_w}]]
exit 0
