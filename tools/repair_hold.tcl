# ------------------------------------------------------------------------------
# repair_hold.tcl : hold repair without padding of met ends
# ------------------------------------------------------------------------------

# laypnr's repair_timing pads hold ends that already meet the margin, unless
# -hold_missed_only is given. After routing it put 2,289 buffers on 2,277
# nets for 51 ends that missed the 10 ps margin by 4 ps at most. Every call
# of the stage scripts and hooks gets the option here.
if {[llength [info commands ::repair_timing_padded]] == 0} {
    rename ::repair_timing ::repair_timing_padded
    proc ::repair_timing {args} {
        if {"-recover_power" ni $args && "-hold_missed_only" ni $args} {
            lappend args -hold_missed_only
        }
        uplevel 1 [list ::repair_timing_padded {*}$args]
    }
}
