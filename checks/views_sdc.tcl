# ------------------------------------------------------------------------------
# views_sdc.tcl : mode constraints and parasitics on the hand-off netlist
# ------------------------------------------------------------------------------
# One mode and corner per session. Inputs come from the environment:
# VIEWS_DIR, VIEWS_MODE (func or shift) and VIEWS_CORNER (SS, TT or FF). An
# object that the SDC or the SPEF names and the netlist lacks is only a
# warning of the timer, so the caller fails the session on any warning
# printed after the line "views: netlist".

source [file join [file dirname [info script]] views_common.tcl]

set views_dir [views_env VIEWS_DIR]
set mode      [views_env VIEWS_MODE]
set corner    [views_env VIEWS_CORNER]
set design    tamarind_dpd
if {$mode ni {func shift}} {
    views_stop "VIEWS_MODE must be func or shift, not $mode"
}
if {$corner ni {SS TT FF}} {
    views_stop "VIEWS_CORNER must be SS, TT or FF, not $corner"
}

read_platform_lefs
read_platform_libs $corner

puts "views: netlist"
read_verilog [views_file $views_dir/$design.v]
link_design $design

puts "views: constraints"
read_sdc [views_file $views_dir/${design}_$mode.sdc]

puts "views: parasitics"
read_spef [views_file $views_dir/${design}_$corner.spef]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set expected [dict get {func {core_clk orx_clk pclk tx_clk} shift {scan_clk}} $mode]
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
puts "SDC: $mode, clocks $clocks"
if {$clocks ne $expected} {
    views_fail "the $mode SDC defines clocks '$clocks', not '$expected'"
}

# ------------------------------------------------------------------------------
# Endpoints and slack
# ------------------------------------------------------------------------------

# Every endpoint must be clocked and constrained in both modes.
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set endpoints [lrange [split [string trim $unconstrained] "\n"] 1 end]
set by_pin {}
foreach endpoint $endpoints {
    set pin [lindex [split [string trim $endpoint] /] end]
    regsub {\[\d+\]$} $pin {} pin
    dict incr by_pin $pin
}
set counts [lsort -integer -decreasing -index 1 [lmap {pin count} $by_pin { list $pin $count }]]
puts "Endpoints: $mode, [llength $endpoints] unconstrained[expr {[llength $endpoints] ? ", by pin: [join [lmap item [lrange $counts 0 7] { join $item { } }] {, }]" : ""}]"
if {[llength $endpoints]} {
    views_fail "the $mode SDC leaves [llength $endpoints] endpoints unconstrained"
}

foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -sort_by_slack]
    if {[llength $ends] == 0} {
        views_fail "no $delay path is timed in $mode"
        continue
    }
    puts [format "Timing: %s at %s, worst %s slack %s ps" $mode $corner \
              [dict get {max setup min hold} $delay] [sta::format_time [[lindex $ends 0] slack] 2]]
}

# ------------------------------------------------------------------------------
# tx_clk and core_clk pin skew
# ------------------------------------------------------------------------------
# The chip may skew the tx_clk pin against the core_clk pin by the allowance
# of the specification, either way. The SDC adds it to the crossings'
# uncertainty. With that addition taken out again, the worst crossing slack
# is the skew that the chip may really leave. tx_clk early costs hold from
# tx_clk and setup into tx_clk, tx_clk late the other two.

set pin_skew_allowance [expr {[info exists ::env(VIEWS_PIN_SKEW)] ? $::env(VIEWS_PIN_SKEW) : 40.0}]

proc crossing_slack {from to delay} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -sort_by_slack]
    if {[llength $ends] == 0} {
        views_fail "no [dict get {max setup min hold} $delay] path from $from to $to"
        return ""
    }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

if {$mode eq "func"} {
    set with_sdc {}
    foreach {from to} {tx_clk core_clk core_clk tx_clk} {
        foreach delay {max min} {
            dict set with_sdc $from $delay [crossing_slack $from $to $delay]
        }
    }
    foreach {from to} {tx_clk core_clk core_clk tx_clk} {
        unset_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup -hold
    }
    set without {}
    foreach {from to} {tx_clk core_clk core_clk tx_clk} {
        foreach delay {max min} {
            set slack [crossing_slack $from $to $delay]
            dict set without $from $delay $slack
            set sdc_slack [dict get $with_sdc $from $delay]
            if {$slack eq "" || $sdc_slack eq ""} continue
            puts [format "Crossing: %s to %s at %s, %s slack %.2f ps with the SDC, %.2f ps without the allowance"                       $from $to $corner [dict get {max setup min hold} $delay] $sdc_slack $slack]
            if {$slack - $sdc_slack < $pin_skew_allowance - 0.01} {
                views_fail [format "the SDC adds %.2f ps to the %s to %s crossing, under the allowance of %.1f ps"                                 [expr {$slack - $sdc_slack}] $from $to $pin_skew_allowance]
            }
        }
    }
    set slacks [concat {*}[lmap {from checks} $without { dict values $checks }]]
    if {"" ni $slacks} {
        set early [expr {min([dict get $without tx_clk min], [dict get $without core_clk max])}]
        set late  [expr {min([dict get $without core_clk min], [dict get $without tx_clk max])}]
        puts [format "Pin skew: tx_clk may arrive %.2f ps early and %.2f ps late against core_clk at %s, allowance %.1f ps" \
                  $early $late $corner $pin_skew_allowance]
        foreach {side skew} [list early $early late $late] {
            if {$skew < $pin_skew_allowance} {
                views_fail [format "tx_clk may arrive only %.2f ps %s at %s, under the allowance of %.1f ps" \
                                $skew $side $corner $pin_skew_allowance]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# Each chain must be timed from its scan_in to its first cell and from its
# last cell to its scan_out, at setup and at hold, against the tester budgets.
# The paths are looked up one by one, because check_setup counts a flop that
# sees only the falling edge of its clock as constrained.

if {$mode eq "shift"} {
    package require json
    set channel [open [views_file $views_dir/${design}_scan_chains.json]]
    set chains [dict get [json::json2dict [read $channel]] chains]
    close $channel

    set scan_in_count  [llength [get_ports -quiet {scan_in[*]}]]
    set scan_out_count [llength [get_ports -quiet {scan_out[*]}]]
    if {$scan_in_count != [llength $chains] || $scan_out_count != [llength $chains]} {
        views_fail "the netlist has $scan_in_count scan_in and $scan_out_count scan_out ports for [llength $chains] chains"
    }

    set worst {max {} min {}}
    set timed {scan_in 0 scan_out 0}
    foreach chain $chains {
        set first [string map {\\ {}} [lindex [dict get $chain cells] 0 0]]
        set last  [string map {\\ {}} [lindex [dict get $chain cells] end 0]]
        foreach side {scan_in scan_out} {
            set port [dict get $chain $side]
            if {[llength [get_ports -quiet $port]] != 1} {
                views_fail "$port of the chains file is no port of the netlist"
                continue
            }
            if {$side eq "scan_in"} {
                set span [list -from [get_ports $port] -to [get_cells $first]]
                set cell $first
            } else {
                set span [list -from [get_cells $last] -to [get_ports $port]]
                set cell $last
            }
            set both 1
            foreach delay {max min} {
                set paths [find_timing_paths {*}$span -path_delay $delay]
                if {[llength $paths] == 0} {
                    views_fail "$port has no timed [dict get {max setup min hold} $delay] path to or from $cell"
                    set both 0
                    continue
                }
                set slack [[lindex $paths 0] slack]
                if {[dict get $worst $delay] eq "" || $slack < [dict get $worst $delay]} {
                    dict set worst $delay $slack
                }
            }
            if {$both} {
                dict incr timed $side
            }
        }
    }
    set slacks [lmap delay {max min} { expr {[dict get $worst $delay] eq "" ? "none" : "[sta::format_time [dict get $worst $delay] 2] ps"} }]
    puts "Scan ports: [dict get $timed scan_in] scan_in and [dict get $timed scan_out] scan_out of [llength $chains] chains timed at $corner, worst setup and hold slack [join $slacks { and }]"
}

report_checks -path_delay max -format end -group_path_count 1

views_finish "$mode constraints at $corner"
