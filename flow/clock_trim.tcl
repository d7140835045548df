# ------------------------------------------------------------------------------
# clock_trim.tcl : macro clock buffers retuned on the routed tree
# ------------------------------------------------------------------------------
# The macro clock buffers of the tree hook are chosen on placement estimates,
# and one of them can end its macro's clock ahead of every register of
# core_clk, so that it alone sets the domain's skew. This ECO reads the
# extracted arrivals at the slow corner, without derates, and steps the size
# of each macro clock buffer whose pin arrives ahead of the registers down
# (or behind them up) until it lies inside, routes the touched nets again and
# repairs hold. It runs after detailed routing.

# Timing repair settings of the tools
if {[info exists ::env(TIMING_REPAIR_TCL)] && $::env(TIMING_REPAIR_TCL) ne ""} {
    source $::env(TIMING_REPAIR_TCL)
}

set trim_rounds 3

# The flow's HOLD_SLACK_MARGIN, which the routing stage does not keep
set hold_margin 10.0

set block [ord::get_db_block]
set db    [ord::get_db]

set buffer_sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# Register and macro clock pins of the core tree, each with the tree cell that
# drives it. Names are compared without escapes, as the timer gives them.
proc core_leaves {} {
    set leaves [dict create]
    set root [[ord::get_db_block] findInst u_clock_reset.u_core_mux.u_ao]
    set pending [list [[$root findITerm Y] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                set name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
                dict set leaves $name [net_driver $net]
            }
        }
    }
    return $leaves
}

set_case_analysis 0 [get_ports test_mode]
unset_timing_derate
define_process_corner -ext_model_index 0 X

for {set round 1} {$round <= $trim_rounds} {incr round} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
    set leaves [core_leaves]
    set registers {}
    set macros {}
    foreach pin [all_registers -clock_pins] {
        set name [string map {\\ {}} [get_full_name $pin]]
        if {![dict exists $leaves $name]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e9} {
            continue
        }
        set driver [dict get $leaves $name]
        if {[string match macro_clock_buffer_* [$driver getName]]} {
            lappend macros [list $arrival $driver]
        } else {
            lappend registers $arrival
        }
    }
    set registers [lsort -real $registers]
    set early [lindex $registers 0]
    set late  [lindex $registers end]
    set all [lsort -real [concat $registers [lmap entry $macros { lindex $entry 0 }]]]
    utl::info FLW 960 [format "trim round %d: core_clk registers %.1f to %.1f ps, with the macros %.1f to %.1f ps" \
        $round $early $late [lindex $all 0] [lindex $all end]]

    set resize [dict create]
    foreach entry $macros {
        lassign $entry arrival buffer
        set index [lsearch -exact $buffer_sizes [[$buffer getMaster] getName]]
        if {$arrival < $early && $index > 0} {
            dict set resize [$buffer getName] [lindex $buffer_sizes [expr {$index - 1}]]
        } elseif {$arrival > $late && $index >= 0 && $index < [llength $buffer_sizes] - 1} {
            dict set resize [$buffer getName] [lindex $buffer_sizes [expr {$index + 1}]]
        }
    }
    if {[dict size $resize] == 0} {
        break
    }

    # Only the resized buffers may move while they are legalized.
    global_route -start_incremental
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $resize [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend fixed $inst
        }
    }
    dict for {name master_name} $resize {
        [$block findInst $name] swapMaster [$db findMaster $master_name]
        utl::info FLW 962 "$name resized to $master_name"
    }
    detailed_placement
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }
    dict for {name master_name} $resize {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -verbose 0
}

# Hold repair
# A macro clock that now arrives later takes hold margin from the paths into
# its pins, so hold is repaired again on the extracted layout at both corners,
# with the derates of the constraints, and the new buffers are routed.
unset_case_analysis [get_ports test_mode]
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_worst_slack -min
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -verbose 0

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_worst_slack -max
report_worst_slack -min
