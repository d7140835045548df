# ------------------------------------------------------------------------------
# clock_tree.tcl : skew, insertion and crossing window per clock domain
# ------------------------------------------------------------------------------
# Run in openroad with one corner and one mode per session, because a session
# with several corners mixes their clock latencies. Inputs come from the
# environment, as for load_corner.tcl, with CHECK_MODE (func or shift) and
# CHECK_CSV, the file that receives the rows of this corner and mode.

source [file join [file dirname [info script]] load_corner.tcl]

set mode [check_env CHECK_MODE]
set csv_path [check_env CHECK_CSV]
if {$mode ni {func shift}} {
    check_fail "CHECK_MODE must be func or shift, not $mode"
}

# An ICG whose test enable is held at 1 passes no clock edge in the timer,
# which would leave every gated register of shift mode without an arrival.
# scan_en reaches only the test enables and the scan flops' selects, so its
# case analysis is removed for this measurement.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# Skew and insertion are properties of the tree, so they are read without
# the OCV derates of the constraints.
unset_timing_derate

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

set skew_limit      60.0
set insertion_limit 380.0
# The block's share of the 60 ps tx/core window. The chip's pins take the
# other 40 ps.
set crossing_limit  20.0

# ------------------------------------------------------------------------------
# Crossing registers
# ------------------------------------------------------------------------------
# The tx side of each handoff is on clk_tx and the core side on clk_core. Each
# pattern must match at least one register clock pin, and the tree that
# reaches a register decides its side.
#   u_ref_capture.hand_*         tx handoff register and its toggle
#   u_ref_capture.toggle_seen*, hand_load*, core_active*, word_count*,
#   ref_start*, ref_done*, ref_gap*, mem_en*, mem_we*, mem_addr*, mem_wdata*
#                                core registers that load from the handoff
#   u_coef_out.hand_*            core coefficient hand-over registers
#   u_coef_out.coef_*, tx_toggle*
#                                tx output registers and their toggle
#   u_coef_out.toggle_s1*, wr_s1*
#                                core registers that sample the tx side

set crossing_patterns {
    u_ref_capture.hand_*
    u_ref_capture.toggle_seen*
    u_ref_capture.hand_load*
    u_ref_capture.core_active*
    u_ref_capture.word_count*
    u_ref_capture.ref_start*
    u_ref_capture.ref_done*
    u_ref_capture.ref_gap*
    u_ref_capture.mem_en*
    u_ref_capture.mem_we*
    u_ref_capture.mem_addr*
    u_ref_capture.mem_wdata*
    u_coef_out.hand_*
    u_coef_out.coef_*
    u_coef_out.tx_toggle*
    u_coef_out.toggle_s1*
    u_coef_out.wr_s1*
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# Each domain's tree starts at its root multiplexer. The walk passes through
# buffers, inverters and clock gates, and labels the core branches by the
# root gate that they pass.

set roots {
    u_clock_reset.u_core_mux.u_ao   core
    u_clock_reset.u_tx_mux.u_ao     tx
    u_clock_reset.u_orx_mux.u_ao    orx
    u_clock_reset.u_pclk_mux.u_ao   pclk
}
set root_gates {
    u_clock_reset.u_fe_gate.u_icg      fe
    u_clock_reset.u_lanes_gate.u_icg   lanes
    u_clock_reset.u_solver_gate.u_icg  solver
}
set pass_masters {^(BUF|INV|HB|CKINV|ICG)}

set block [ord::get_db_block]
# Layout names carry escapes that the timer's names do not, so both are
# compared without backslashes.
array set branch_of {}
array set tree_cell {}
array set macro_pin {}

foreach {root_name tree} $roots {
    set root [$block findInst $root_name]
    if {$root eq "NULL"} {
        check_fail "root multiplexer $root_name is not in the layout"
    }
    set stack [list [list [[$root findITerm Y] getNet] $tree]]
    array unset seen
    while {[llength $stack] > 0} {
        lassign [lindex $stack end] net branch
        set stack [lrange $stack 0 end-1]
        if {$net eq "NULL" || [info exists seen([$net getName])]} {
            continue
        }
        set seen([$net getName]) 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set inst_name [string map {\\ {}} [$inst getName]]
            if {[regexp $pass_masters $master]} {
                set next_branch $branch
                if {[dict exists $root_gates $inst_name]} {
                    set next_branch [dict get $root_gates $inst_name]
                }
                set tree_cell($inst_name) 1
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend stack [list [$output getNet] $next_branch]
                    }
                }
            } else {
                set pin_name $inst_name/[[$iterm getMTerm] getName]
                set branch_of($pin_name) $branch
                if {$master in $macro_names} {
                    set macro_pin($pin_name) [$inst getName]/[[$iterm getMTerm] getName]
                }
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Sinks and arrivals
# ------------------------------------------------------------------------------
# Every register and macro clock pin must hang on one of the trees and have a
# clock arrival. The timer lists the register clock pins but not the write
# clocks of the two-clock macros, so the macro pins that the walk reached are
# added.

set problems {}
array set arrival {}
array set tree_of {}
set sinks [all_registers -clock_pins]
foreach pin $sinks {
    set listed([string map {\\ {}} [get_full_name $pin]]) 1
}
foreach name [array names macro_pin] {
    if {[info exists listed($name)]} {
        continue
    }
    set pin [get_pins -quiet $macro_pin($name)]
    if {$pin eq ""} {
        set pin [get_pins -quiet $name]
    }
    if {$pin eq ""} {
        check_fail "the timer does not know macro pin $name"
    }
    lappend sinks $pin
}
foreach pin $sinks {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[info exists tree_cell([string range $name 0 [expr {[string last / $name] - 1}]])]} {
        continue
    }
    if {![info exists branch_of($name)]} {
        lappend problems "$name is on none of the trees"
        continue
    }
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || abs($value) > 1e9} {
        lappend problems "$name has no clock arrival"
        continue
    }
    set arrival($name) $value
    set tree_of($name) $branch_of($name)
}
if {[array size arrival] == 0} {
    check_fail "no register clock pin has an arrival"
}
foreach problem [lrange $problems 0 19] {
    puts stderr "FAIL: $problem"
}
if {[llength $problems] > 0} {
    check_fail "[llength $problems] clock pins could not be measured"
}

# ------------------------------------------------------------------------------
# Domains
# ------------------------------------------------------------------------------
# In func the four core branches form the core_clk domain. In shift scan_clk
# is one domain through every tree, and each tree is also listed alone.

proc tree_domain {tree} {
    if {$tree in {core fe lanes solver}} {
        return core_clk
    }
    return [dict get {tx tx_clk orx orx_clk pclk pclk} $tree]
}

array set groups {}
foreach name [array names arrival] {
    set tree $tree_of($name)
    if {$mode eq "func"} {
        lappend groups([tree_domain $tree]) $arrival($name)
        if {[tree_domain $tree] eq "core_clk"} {
            lappend groups(core_clk:$tree) $arrival($name)
        }
    } else {
        lappend groups(scan_clk) $arrival($name)
        lappend groups(scan_clk:[tree_domain $tree]) $arrival($name)
    }
}

set rows {}
set failed 0
proc add_row {item sinks low high measure value limit} {
    global rows failed
    if {$limit eq ""} {
        set verdict "info"
    } elseif {$value <= $limit} {
        set verdict "pass"
    } else {
        set verdict "FAIL"
        set failed 1
    }
    lappend rows [list $item $sinks $low $high $measure $value $limit $verdict]
}

foreach group [lsort [array names groups]] {
    set values [lsort -real $groups($group)]
    set low [lindex $values 0]
    set high [lindex $values end]
    set judged [expr {[string first : $group] < 0}]
    add_row $group [llength $values] $low $high skew [expr {$high - $low}] [expr {$judged ? $skew_limit : ""}]
    if {$group eq "core_clk"} {
        add_row $group [llength $values] $low $high insertion $high $insertion_limit
    }
}

# ------------------------------------------------------------------------------
# Crossing window
# ------------------------------------------------------------------------------
# Every tx arrival at a crossing register must lie within the limit of every
# core arrival at one, so the window is the larger of the two cross spans.

if {$mode eq "func"} {
    set tx_arrivals {}
    set core_arrivals {}
    foreach pattern $crossing_patterns {
        set matched 0
        foreach name [array names arrival $pattern/*] {
            incr matched
            if {$tree_of($name) eq "tx"} {
                lappend tx_arrivals $arrival($name)
            } elseif {$tree_of($name) eq "core"} {
                lappend core_arrivals $arrival($name)
            } else {
                check_fail "crossing register $name is on the $tree_of($name) tree"
            }
        }
        if {$matched == 0} {
            check_fail "crossing pattern $pattern matches no register"
        }
    }
    if {[llength $tx_arrivals] == 0 || [llength $core_arrivals] == 0} {
        check_fail "the crossing registers lack a tx or a core side"
    }
    set tx_sorted [lsort -real $tx_arrivals]
    set core_sorted [lsort -real $core_arrivals]
    set window [expr {max([lindex $tx_sorted end] - [lindex $core_sorted 0],
                          [lindex $core_sorted end] - [lindex $tx_sorted 0])}]
    add_row tx_clk:crossing [llength $tx_arrivals] [lindex $tx_sorted 0] [lindex $tx_sorted end] arrival "" ""
    add_row core_clk:crossing [llength $core_arrivals] [lindex $core_sorted 0] [lindex $core_sorted end] arrival "" ""
    add_row tx_core_window [expr {[llength $tx_arrivals] + [llength $core_arrivals]}] \
        [lindex [lsort -real [concat $tx_arrivals $core_arrivals]] 0] \
        [lindex [lsort -real [concat $tx_arrivals $core_arrivals]] end] window $window $crossing_limit
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts ""
puts "Clock tree, mode $mode, corner $corner, $parasitics, [array size tree_cell] tree cells (ps)"
puts [format "%-22s %7s %9s %9s %-10s %9s %7s %s" Item Sinks Min Max Measure Value Limit Verdict]
foreach row $rows {
    lassign $row item sinks low high measure value limit verdict
    set value_text [expr {$value eq "" ? "-" : [format %.1f $value]}]
    set limit_text [expr {$limit eq "" ? "-" : [format %.0f $limit]}]
    puts [format "%-22s %7d %9.1f %9.1f %-10s %9s %7s %s" $item $sinks $low $high $measure $value_text $limit_text $verdict]
}

set new_file [expr {![file exists $csv_path]}]
set csv [open $csv_path a]
if {$new_file} {
    puts $csv "mode,corner,parasitics,item,sinks,min_ps,max_ps,measure,value_ps,limit_ps,verdict"
}
foreach row $rows {
    lassign $row item sinks low high measure value limit verdict
    puts $csv [join [list $mode $corner [string map {" " _} $parasitics] $item $sinks \
                        [format %.1f $low] [format %.1f $high] $measure \
                        [expr {$value eq "" ? "" : [format %.1f $value]}] $limit $verdict] ,]
}
close $csv

if {$failed} {
    puts "FAIL: clock tree misses a limit in $mode at $corner"
    exit 1
}
puts "PASS: clock tree within limits in $mode at $corner"
exit 0
