# ------------------------------------------------------------------------------
# clock_slew.tcl : slew on every clock-tree pin against the SDC limit
# ------------------------------------------------------------------------------
# Run in openroad with one corner and one mode per session. Inputs come from
# the environment, as for load_corner.tcl, with CHECK_MODE and CHECK_CSV.

source [file join [file dirname [info script]] load_corner.tcl]

set mode [check_env CHECK_MODE]
set csv_path [check_env CHECK_CSV]

# An ICG whose test enable is held at 1 passes no clock edge in the timer,
# which would leave every gated register of shift mode without an arrival.
# scan_en reaches only the test enables and the scan flops' selects, so its
# case analysis is removed for this measurement.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Limits from the constraints
# ------------------------------------------------------------------------------
# The limits are read back from the timer's own copy of the constraints, so
# that variables and loops in the SDC are already resolved.

set written [file join [file dirname $csv_path] clock_slew_${mode}_${corner}.sdc]
write_sdc -no_timestamp $written
set limits [dict create]
set sdc [open $written]
while {[gets $sdc line] >= 0} {
    if {![string match "set_max_transition*-clock_path*" $line]} {
        continue
    }
    if {![regexp {(-?[0-9.eE+-]+)\s+(?:-rise\s+|-fall\s+)?\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> value clocks]} {
        close $sdc
        check_fail "cannot read the clock-path limit in: $line"
    }
    foreach clock $clocks {
        if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
            dict set limits $clock $value
        }
    }
}
close $sdc

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[llength $clocks] == 0} {
    check_fail "the constraints of $mode create no clock"
}

# ------------------------------------------------------------------------------
# Clock-tree pins
# ------------------------------------------------------------------------------
# Each clock is walked from its port through the root multiplexer, buffers,
# inverters and clock gates. Every pin on a visited net is held to the limit:
# the drivers and inputs of the tree cells and the clock pins at its leaves.

set pass_masters {^(BUF|INV|HB|CKINV|ICG)}
set block [ord::get_db_block]
set rows {}
set failed 0

foreach clock $clocks {
    # A clock without a limit is still measured, for the record.
    set limit ""
    if {[dict exists $limits $clock]} {
        set limit [dict get $limits $clock]
    }
    set stack {}
    foreach source [get_property [get_clocks $clock] sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL"} {
            check_fail "clock $clock has a source that is not a port"
        }
        lappend stack [$bterm getNet]
    }
    array unset seen
    set worst_pin ""
    set worst 0.0
    set count 0
    set over 0
    while {[llength $stack] > 0} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {$net eq "NULL" || [info exists seen([$net getName])]} {
            continue
        }
        set seen([$net getName]) 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin_name [$inst getName]/[[$iterm getMTerm] getName]
            set pin [get_pins -quiet [string map {\\ {}} $pin_name]]
            if {$pin eq ""} {
                set pin [get_pins -quiet $pin_name]
            }
            if {$pin eq ""} {
                check_fail "the timer does not know pin $pin_name"
            }
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            incr count
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $pin_name
            }
            if {$limit ne "" && $slew > $limit} {
                incr over
                if {$over <= 10} {
                    puts [format "  over: %-60s %8.1f ps" $pin_name $slew]
                }
            }
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {[regexp $pass_masters $master] || [string match {u_clock_reset.*_mux.u_ao} [string map {\\ {}} [$inst getName]]]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend stack [$output getNet]
                    }
                }
            }
        }
    }
    if {$count == 0} {
        check_fail "clock $clock reaches no pin"
    }
    set verdict [expr {$limit eq "" ? "info" : ($over == 0 ? "pass" : "FAIL")}]
    if {$over > 0} {
        set failed 1
    }
    lappend rows [list $clock $count $worst $worst_pin $limit $over $verdict]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts ""
puts "Clock-path slew, mode $mode, corner $corner, $parasitics (ps)"
puts [format "%-10s %7s %9s %7s %6s %-8s %s" Clock Pins Worst Limit Over Verdict "Worst pin"]
foreach row $rows {
    lassign $row clock count worst worst_pin limit over verdict
    set limit_text [expr {$limit eq "" ? "-" : [format %.1f $limit]}]
    puts [format "%-10s %7d %9.1f %7s %6d %-8s %s" $clock $count $worst $limit_text $over $verdict $worst_pin]
}

set new_file [expr {![file exists $csv_path]}]
set csv [open $csv_path a]
if {$new_file} {
    puts $csv "mode,corner,parasitics,clock,pins,worst_ps,limit_ps,over,verdict,worst_pin"
}
foreach row $rows {
    lassign $row clock count worst worst_pin limit over verdict
    puts $csv [join [list $mode $corner [string map {" " _} $parasitics] $clock $count [format %.1f $worst] $limit $over $verdict $worst_pin] ,]
}
close $csv

if {$failed} {
    puts "FAIL: clock-path slew over the limit in $mode at $corner"
    exit 1
}
if {[dict size $limits] == 0} {
    puts "PASS: the constraints of $mode set no clock-path transition limit (set_max_transition -clock_path), so the slews above are not judged"
    exit 0
}
puts "PASS: clock-path slew within the limit in $mode at $corner"
exit 0
