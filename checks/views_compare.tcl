# ------------------------------------------------------------------------------
# views_compare.tcl : timing model against flat timing of the netlist
# ------------------------------------------------------------------------------
# One corner and one side per session. Inputs come from the environment:
# VIEWS_DIR, VIEWS_CORNER, VIEWS_SIDE (flat or model), VIEWS_TOP_DIR and
# VIEWS_COMPARE_DIR. The flat session writes its slacks to VIEWS_COMPARE_DIR,
# and the model session reads them and judges each port.

source [file join [file dirname [info script]] views_common.tcl]

set views_dir   [views_env VIEWS_DIR]
set corner      [views_env VIEWS_CORNER]
set side        [views_env VIEWS_SIDE]
set top_dir     [views_env VIEWS_TOP_DIR]
set compare_dir [views_env VIEWS_COMPARE_DIR]
set design      tamarind_dpd
if {$corner ni {SS TT FF}} {
    views_stop "VIEWS_CORNER must be SS, TT or FF, not $corner"
}
if {$side ni {flat model}} {
    views_stop "VIEWS_SIDE must be flat or model, not $side"
}

# ------------------------------------------------------------------------------
# Compared ports
# ------------------------------------------------------------------------------
# Two ports of each interface, a control bit and a data bit.

set compared_ports {
    ref_valid ref_data[0]
    orx_valid orx_data[0]
    coef_wr   coef_data[0]
    psel      paddr[0]
    pready    prdata[0]
}

# Model and netlist must agree within 2 ps. The check arcs are read at their
# first index point, an ideal slew, as the ports are driven, so they carry no
# interpolation error. The clock-to-output arcs are interpolated in load
# between 5.2 and 11.5 fF. The model writer folds the clock insertion delay
# into each arc and reduces every register behind a port to one table. These
# leave under a picosecond, while a derate of a few percent moves these ports
# by 10 to 25 ps.
set tolerance 2.0

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Both sides take the handed-over func constraints less the driving cell and
# the OCV derates, as the model was written. The port budgets of the
# compared ports lose their reference pin, which lies inside the block and
# has no counterpart at the model, so both sides time them from the ideal
# clock edge at the port.

set constraint_lines {}
set port_lines {}
set channel [open [views_file $views_dir/${design}_func.sdc]]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^set_(driving_cell|timing_derate) } $line]} {
        continue
    }
    if {[regexp {^set_(input|output)_delay .*\[get_ports \{(\S+)\}\]$} $line -> direction port]
        && $port in $compared_ports} {
        if {![regsub { -reference_pin \[get_pins \{[^\}]+\}\]} $line {} plain]} {
            views_stop "the budget of $port has no reference pin to drop: $line"
        }
        lappend port_lines $plain
        continue
    }
    lappend constraint_lines $line
}
close $channel
if {[llength $port_lines] != 2 * [llength $compared_ports]} {
    views_stop "found [llength $port_lines] budgets for [llength $compared_ports] compared ports, not two each"
}

# The model keeps only the clocks, the mode and the loads of the ports.
if {$side eq "model"} {
    set constraint_lines [lsearch -all -inline -regexp $constraint_lines \
        {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_load) |^set_case_analysis .*\[get_ports }]
}

set sdc_path  $compare_dir/compare_${side}_$corner.sdc
set flat_path $compare_dir/compare_flat_$corner.txt
if {$side eq "flat"} {
    file delete $flat_path
}

set channel [open $sdc_path w]
puts $channel [join [concat $constraint_lines $port_lines] "\n"]
close $channel

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {$side eq "flat"} {
    read_platform_lefs
    read_platform_libs $corner
    puts "views: netlist"
    read_verilog [views_file $views_dir/$design.v]
    link_design $design
    read_sdc $sdc_path
    read_spef [views_file $views_dir/${design}_$corner.spef]
} else {
    read_platform_lefs 0
    puts "views: block"
    read_lef [views_file $views_dir/$design.lef]
    read_liberty [views_file $views_dir/${design}_$corner.lib]
    read_verilog [views_file $top_dir/compare_top.v]
    link_design compare_top
    read_sdc $sdc_path
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Slack at each port
# ------------------------------------------------------------------------------

set slacks {}
foreach port $compared_ports {
    set port_object [get_ports $port]
    if {$port_object eq ""} {
        views_fail "$side design has no port $port"
        continue
    }
    set from_or_to [expr {[get_property $port_object direction] eq "input" ? "-from" : "-to"}]
    foreach {delay check} {max setup min hold} {
        set ends [find_timing_paths $from_or_to $port_object -path_delay $delay]
        if {[llength $ends] == 0} {
            views_fail "$side: no $delay path $from_or_to $port"
            continue
        }
        set slack [[lindex $ends 0] slack]
        if {![string is double -strict $slack] || abs($slack) > 1e-6} {
            views_fail "$side: the $delay path $from_or_to $port has no finite slack ($slack)"
            continue
        }
        dict set slacks "$port $check" [sta::format_time $slack 2]
    }
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# Flat slacks, kept only when every port was timed
if {$side eq "flat"} {
    if {$::views_failures == 0} {
        set channel [open $flat_path w]
        dict for {key slack} $slacks {
            puts $channel "$key $slack"
        }
        close $channel
    }
    dict for {key slack} $slacks {
        lassign $key port check
        puts [format "Flat: %s %-12s %-5s slack %8s ps" $corner $port $check $slack]
    }
    views_finish "flat timing of the netlist at $corner"
} else {
    # Model against flat
    set flat_slacks {}
    set channel [open [views_file $flat_path]]
    foreach line [split [string trim [read $channel]] "\n"] {
        if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
            views_stop "cannot parse '$line' in $flat_path"
        }
        dict set flat_slacks "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
    }
    close $channel

    foreach port $compared_ports {
        foreach check {setup hold} {
            set key "$port $check"
            if {![dict exists $slacks $key] || ![dict exists $flat_slacks $key]} {
                views_fail "$corner $port $check has no slack on both sides"
                continue
            }
            set model_slack [dict get $slacks $key]
            set flat_slack  [dict get $flat_slacks $key]
            set difference  [expr {abs($model_slack - $flat_slack)}]
            set line [format "%s %s %s model %.2f flat %.2f ps" $corner $port $check $model_slack $flat_slack]
            if {$difference > $tolerance} {
                views_fail [format "%s, %.2f apart, over %.1f" $line $difference $tolerance]
            } else {
                puts [format "Compare: %s, within %.1f" $line $tolerance]
            }
        }
    }

    views_finish "model against flat timing at $corner"
}
