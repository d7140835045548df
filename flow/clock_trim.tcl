# ------------------------------------------------------------------------------
# clock_trim.tcl : transitions, balance and trim of the routed trees
# ------------------------------------------------------------------------------
# The routed trees are finished here on extracted wires at SS, without
# derates: clock-path transitions are repaired, the tools balance the trees,
# and the register clusters and macro clock buffers at either end of core_clk
# are trimmed. Hold is repaired last. The touched nets are routed again after
# each round.
#
# An early cluster gets its own leaf (buffer or unit clock gate) stepped down.
# A late cluster that hangs on a leaf buffer below a unit gate is one level
# deeper than the gates around it, and its gate takes over the registers of
# its leaf buffers. Leaves are not stepped up, because a larger leaf loads the
# cell above it, which drives its siblings too.

# Timing repair settings of the tools
if {[info exists ::env(TIMING_REPAIR_TCL)] && $::env(TIMING_REPAIR_TCL) ne ""} {
    source $::env(TIMING_REPAIR_TCL)
}

set trim_rounds 4

# The flow's HOLD_SLACK_MARGIN, which the routing stage does not keep
set hold_margin 10.0

set block [ord::get_db_block]
set db    [ord::get_db]

set buffer_sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}

# Trim settings
set leaf_band 3.0
set leaf_slew_limit 60.0
set gate_fanout 40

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
# The driver of every tree cell goes to the array parent_of.
proc core_leaves {} {
    array unset ::parent_of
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
                set ::parent_of([$inst getName]) [net_driver $net]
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

# ==============================================================================
# Clock transition repair
# ==============================================================================
# The tree builder bounds the slew at the register pins only, so a trunk net
# can come out of routing over the constraints' clock-path limit. Each driver
# of a tree net whose slowest load pin misses the aim at SS is stepped up one
# size, and the touched nets are routed again. The aim leaves a margin under
# the limit for the final extraction.
set slew_aim 60.0
set slew_rounds 3
set split_count 0
set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
                ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}

proc tree_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach root {core tx orx pclk} {
        set pending [list [[[$block findInst u_clock_reset.u_${root}_mux.u_ao] findITerm Y] getNet]]
        while {[llength $pending] > 0} {
            set net [lindex $pending end]
            set pending [lrange $pending 0 end-1]
            lappend nets $net
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                if {![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

proc worst_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set pin [get_pins -quiet [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        if {$pin eq ""} {
            continue
        }
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc feeds_tree_cell {inst} {
    set net [output_net $inst]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|INV|ICG|HB)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc next_size {master sizes} {
    set index [lsearch -exact $sizes $master]
    if {$index < 0 || $index == [llength $sizes] - 1} {
        return ""
    }
    return [lindex $sizes [expr {$index + 1}]]
}

source [file join [file dirname [info script]] clock_slew.tcl]

# ==============================================================================
# Routed tree balance
# ==============================================================================
# The tools' own balancing of the routed trees runs where there is one, and
# the leaf trim works on the ends that it leaves. The balance moves and
# resizes tree cells and may take a trunk pin back above the slew aim, but it
# stayed under 66 ps at SS. A second transition repair would step up trunk
# buffers there, move whole branches earlier and undo the balance (trial L of
# run R15), so none follows.
if {[info exists ::env(ROUTED_CLOCK_EVEN_TCL)] && $::env(ROUTED_CLOCK_EVEN_TCL) ne ""} {
    source $::env(ROUTED_CLOCK_EVEN_TCL)
}

# ==============================================================================
# Register leaf trim
# ==============================================================================
# Clusters whose arrivals come within the band of either end are trimmed. A
# leaf is only moved toward the middle of the window if every register below
# it lies on that side of the middle, so that no cluster crosses over. A
# downsized leaf must keep the slew aim at SS.

set last_span ""
set last_leaves [dict create]
for {set round 1} {$round <= $trim_rounds + 1} {incr round} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
    set leaves [core_leaves]
    set registers {}
    set macros {}
    set clusters [dict create]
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
            dict lappend clusters [$driver getName] [list $arrival $pin]
        }
    }
    set registers [lsort -real $registers]
    set early [lindex $registers 0]
    set late  [lindex $registers end]
    set all [lsort -real [concat $registers [lmap entry $macros { lindex $entry 0 }]]]
    utl::info FLW 960 [format "trim round %d: core_clk registers %.1f to %.1f ps, with the macros %.1f to %.1f ps" \
        $round $early $late [lindex $all 0] [lindex $all end]]

    set resize [dict create]
    set delayed [dict create]
    set collapse [dict create]
    set downsized {}
    foreach entry $macros {
        lassign $entry arrival buffer
        set index [lsearch -exact $buffer_sizes [[$buffer getMaster] getName]]
        if {$arrival < $early && $index > 0} {
            # A macro buffer that also feeds another macro's buffer keeps its
            # size, since a smaller one would delay that macro and slow its
            # buffer's input edge. Its own macro gets a buffer of its own.
            if {![feeds_tree_cell $buffer]} {
                dict set resize [$buffer getName] [lindex $buffer_sizes [expr {$index - 1}]]
                lappend downsized [list [$buffer getName] [lindex $buffer_sizes $index]]
            } elseif {$round <= $trim_rounds} {
                dict set delayed [$buffer getName] 1
            }
        } elseif {$arrival > $late && $index >= 0 && $index < [llength $buffer_sizes] - 1} {
            dict set resize [$buffer getName] [lindex $buffer_sizes [expr {$index + 1}]]
        }
    }

    # Register leaves
    # A round of leaf resizes that widened the register span is taken back,
    # because a larger leaf also loads the buffer that feeds its late siblings.
    # The pass after the last round only measures.
    set span [expr {$late - $early}]
    if {$last_span ne "" && $span > $last_span + 0.1 && [dict size $last_leaves] > 0} {
        set resize [dict merge $resize $last_leaves]
        set round [expr {$trim_rounds + 1}]
        utl::info FLW 964 [format "register span %.1f ps against %.1f ps before, round taken back" $span $last_span]
    } elseif {$round <= $trim_rounds} {
        set last_span $span

        # Register clusters at the ends
        # The earliest and latest arrival below every tree cell bound the side of
        # the window that it may move.
        set middle [expr {($early + $late) / 2.0}]
        array unset below_min
        array unset below_max
        dict for {leaf entries} $clusters {
            set arrivals [lsort -real [lmap entry $entries { lindex $entry 0 }]]
            set inst [$block findInst $leaf]
            while {$inst ne "NULL"} {
                set name [$inst getName]
                if {![info exists below_min($name)] || [lindex $arrivals 0] < $below_min($name)} {
                    set below_min($name) [lindex $arrivals 0]
                }
                if {![info exists below_max($name)] || [lindex $arrivals end] > $below_max($name)} {
                    set below_max($name) [lindex $arrivals end]
                }
                if {![info exists ::parent_of($name)]} {
                    break
                }
                set inst $::parent_of($name)
            }
        }

        dict for {leaf entries} $clusters {
            set arrivals [lsort -real [lmap entry $entries { lindex $entry 0 }]]
            set inst [$block findInst $leaf]

            # Late cluster: the buffer level below its unit gate
            # A late leaf buffer that hangs on a unit gate is one level deeper
            # than the gates around it. Stepping it up would only load the
            # gate, which drives its siblings too, so the gate takes over the
            # registers of all its leaf buffers instead.
            set sizes [expr {[string match ICG* [[$inst getMaster] getName]] ? $gate_sizes : $buffer_sizes}]
            set index [lsearch -exact $sizes [[$inst getMaster] getName]]
            if {[lindex $arrivals end] > $late - $leaf_band && $round == 1 && [string match BUF* [[$inst getMaster] getName]]} {
                set gate $::parent_of($leaf)
                if {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]] && ![string match u_clock_reset.* [$gate getName]]} {
                    dict set collapse [$gate getName] 1
                }
            }

            # Early cluster: its own leaf stepped down
            if {[lindex $arrivals 0] < $early + $leaf_band} {
                if {$index > 0 && $below_max($leaf) < $middle} {
                    dict set resize $leaf [lindex $sizes [expr {$index - 1}]]
                    lappend downsized [list $leaf [lindex $sizes $index]]
                }
            }
        }
    }

    # Gates that take over their leaf registers, if every load of the gate
    # is such a leaf and the registers stay within a leaf's usual fan-out
    set merged [dict create]
    dict for {name unused} $collapse {
        set gate [$block findInst $name]
        set output [[$gate findITerm GCLK] getNet]
        set buffers {}
        set sinks {}
        foreach iterm [$output getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set buffer [$iterm getInst]
            if {![string match BUF* [[$buffer getMaster] getName]]} {
                set buffers {}
                break
            }
            lappend buffers $buffer
            foreach load [[[$buffer findITerm Y] getNet] getITerms] {
                if {[$load getIoType] ne "INPUT"} {
                    continue
                }
                if {[regexp {^(BUF|INV|ICG|HB)} [[[$load getInst] getMaster] getName]]} {
                    set buffers {}
                    break
                }
                lappend sinks $load
            }
        }
        if {[llength $buffers] > 0 && [llength $sinks] <= $gate_fanout} {
            dict set merged $name [list $buffers $sinks]
            dict set resize $name [lindex $gate_sizes end]
        }
    }

    set last_leaves [dict create]
    dict for {name master_name} $resize {
        if {$round <= $trim_rounds && ![string match macro_clock_buffer_* $name] && ![dict exists $merged $name]} {
            dict set last_leaves $name [[[$block findInst $name] getMaster] getName]
        }
    }

    if {[dict size $resize] == 0 && [dict size $delayed] == 0} {
        break
    }

    # Only the resized buffers may move while they are legalized.
    global_route -start_incremental
    set removed [dict create]
    dict for {name entry} $merged {
        foreach buffer [lindex $entry 0] {
            dict set removed [$buffer getName] 1
        }
    }
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $resize [$inst getName]] && ![dict exists $removed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend fixed $inst
        }
    }
    dict for {name master_name} $resize {
        [$block findInst $name] swapMaster [$db findMaster $master_name]
    }
    set touched_nets {}
    dict for {name unused} $delayed {
        set buffer [$block findInst $name]
        set feed_net [output_net $buffer]
        set delay [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_SL] "${name}_delay"]
        if {[$buffer getGroup] ne "NULL"} {
            [$buffer getGroup] addInst $delay
        }
        set delay_net [odb::dbNet_create $block "${name}_delay_y"]
        $delay_net setSigType CLOCK
        foreach iterm [$feed_net getITerms] {
            if {[$iterm getIoType] eq "INPUT" && ![regexp {^(BUF|INV|ICG|HB)} [[[$iterm getInst] getMaster] getName]]} {
                $iterm disconnect
                $iterm connect $delay_net
            }
        }
        [$delay findITerm A] connect $feed_net
        [$delay findITerm Y] connect $delay_net
        lassign [$buffer getLocation] x y
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        lappend touched_nets $feed_net
        utl::info FLW 969 "$name feeds another macro buffer, so its macro gets ${name}_delay"
    }
    dict for {name entry} $merged {
        lassign $entry buffers sinks
        set output [[[$block findInst $name] findITerm GCLK] getNet]
        foreach sink $sinks {
            $sink disconnect
            $sink connect $output
        }
        foreach buffer $buffers {
            set leaf_net [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $leaf_net
        }
        utl::info FLW 968 "$name drives its [llength $sinks] registers directly, [llength $buffers] leaf buffers removed"
    }

    # A downsized leaf that misses the slew aim at any load on the old wires
    # keeps its size.
    foreach entry $downsized {
        lassign $entry leaf old_master
        set slew [worst_load_slew [output_net [$block findInst $leaf]]]
        if {$slew > $leaf_slew_limit} {
            [$block findInst $leaf] swapMaster [$db findMaster $old_master]
            dict unset resize $leaf
            utl::info FLW 963 [format "%s kept at %s, slew %.1f ps" $leaf $old_master $slew]
        }
    }
    dict for {name master_name} $resize {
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
    foreach net $touched_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -verbose 0
}

# Setup and hold repair
# A macro clock that now arrives later takes hold margin from the paths into
# its pins, so hold is repaired again on the extracted layout at both corners,
# with the derates of the constraints, and the new buffers are routed. Setup
# is repaired first, with a few picoseconds to spare, because a leaf moved
# late can leave a path from it that also carries a hold buffer short.
set setup_margin 5.0
unset_case_analysis [get_ports test_mode]
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -verbose 0

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_worst_slack -max
report_worst_slack -min
