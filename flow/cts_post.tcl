# ------------------------------------------------------------------------------
# cts_post.tcl : macro clock pins, constraints again, repair
# ------------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

# ==============================================================================
# Macro clock pins
# ==============================================================================
# Each macro clock pin gets a buffer of its own, fed from a net of its
# branch's register tree. The two clock pins of a register file take 50 fF,
# so the buffer is a strong one. The macro
# clock then arrives with the registers around it, and the pin's load stays
# off the leaf nets. The walk passes buffers and inverters only, so a pin
# never lands behind a clock gate of a unit.

proc tree_cell {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of the tree below a branch net, through buffers and inverters, with
# the register clock pins that hang on them.
proc branch_tree {root} {
    set nets [list $root]
    set sinks {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[tree_cell $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                    lappend pending $output
                }
            } elseif {![string match ICG* $master] && [[$inst getMaster] getType] ne "BLOCK"} {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return [list $nets $sinks]
}

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc arrival_of {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return ""
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e9} {
        return ""
    }
    return $arrival
}

# The fence that holds most of the cells on a macro's signal pins, where the
# macro's clock buffer can be legalized beside its pins.
proc macro_fence {macro} {
    set counts {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set group [[$other getInst] getGroup]
            if {$group ne "NULL"} {
                dict incr counts $group
            }
        }
    }
    set best ""
    dict for {group count} $counts {
        if {$best eq "" || $count > [dict get $counts $best]} {
            set best $group
        }
    }
    return $best
}

# Delay of the macro buffer into 50 fF and of the wire to it, at SS, as the
# placement estimate gives them.
set macro_buffer_delay 30.0
set wire_delay_per_um 0.4
set macro_reach_um 40.0
set macro_feed_reach_um 100.0

set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
set macro_buffers 0
set macro_feeds 0
set macro_buffer_master [$db findMaster BUFx12_ASAP7_75t_SL]
set groups {}
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin net_name
    dict lappend groups [list $inst_name $net_name] $pin
}
dict for {key pins} $groups {
    lassign $key inst_name net_name
    set macro [$block findInst $inst_name]
    set net [$block findNet $net_name]
    set pin_box [[$macro findITerm [lindex $pins 0]] getBBox]
    set pin_point [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

    # The macro should be clocked with the registers of its branch: the
    # target is their median arrival. The feeding net is the one whose own
    # arrival, with the new buffer and the wire to the pin, comes nearest.
    lassign [branch_tree $net] tree_nets sinks
    set arrivals {}
    foreach sink [lrange $sinks 0 399] {
        set arrival [arrival_of $sink]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    # A far feeding net would carry a long stub to the buffer at the pin, and
    # its slew would break the clock transition limit there and on the net's
    # other loads. Such a net gets a feed buffer beside its driver, which
    # drives the long wire, and the estimate counts the second buffer. Nets
    # beyond macro_feed_reach_um are not taken, as even the feed's wire would
    # be too slow.
    set best_net $net
    set best_driver ""
    set best_distance_um 0.0
    if {[llength $arrivals] > 0} {
        set arrivals [lsort -real $arrivals]
        set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
        set best_score -1
        foreach candidate $tree_nets {
            set driver [driver_pin $candidate]
            if {$driver eq ""} {
                continue
            }
            set arrival [arrival_of "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
            if {$arrival eq ""} {
                continue
            }
            lassign [inst_center [$driver getInst]] x y
            set distance_um [expr {(abs($x - [lindex $pin_point 0]) + abs($y - [lindex $pin_point 1])) / double([$block getDbUnitsPerMicron])}]
            if {$distance_um > $macro_feed_reach_um} {
                continue
            }
            set estimate [expr {$arrival + $macro_buffer_delay + $wire_delay_per_um * $distance_um}]
            if {$distance_um > $macro_reach_um} {
                set estimate [expr {$estimate + $macro_buffer_delay}]
            }
            set score [expr {abs($estimate - $target)}]
            if {$best_score < 0 || $score < $best_score} {
                set best_score $score
                set best_net $candidate
                set best_driver [$driver getInst]
                set best_distance_um $distance_um
            }
        }
    }

    if {$best_driver ne "" && $best_distance_um > $macro_reach_um} {
        set feed_name "macro_clock_feed_[expr {$macro_buffers + 1}]"
        set feed [odb::dbInst_create $block $macro_buffer_master $feed_name]
        if {[$best_driver getGroup] ne "NULL"} {
            [$best_driver getGroup] addInst $feed
        }
        set feed_net [odb::dbNet_create $block "${feed_name}_y"]
        $feed_net setSigType CLOCK
        [$feed findITerm A] connect $best_net
        [$feed findITerm Y] connect $feed_net
        lassign [inst_center $best_driver] x y
        $feed setLocation $x $y
        $feed setPlacementStatus PLACED
        set best_net $feed_net
        incr macro_feeds
    }

    set name "macro_clock_buffer_[incr macro_buffers]"
    set buffer [odb::dbInst_create $block $macro_buffer_master $name]
    set fence [macro_fence $macro]
    if {$fence ne ""} {
        $fence addInst $buffer
    }
    set output [odb::dbNet_create $block "${name}_y"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $best_net
    [$buffer findITerm Y] connect $output
    foreach pin $pins {
        [$macro findITerm $pin] connect $output
    }
    $buffer setLocation [lindex $pin_point 0] [lindex $pin_point 1]
    $buffer setPlacementStatus PLACED
}
unset_case_analysis [get_ports test_mode]
utl::info FLW 941 "$macro_buffers macro clock buffers on the register trees, $macro_feeds with a feed buffer"

# The trees are evened out again around the moved leaves and the macro
# buffers, by the tools' own step where there is one.
detailed_placement
estimate_parasitics -placement
if {[info exists ::env(CLOCK_TREE_EVEN_TCL)] && $::env(CLOCK_TREE_EVEN_TCL) ne ""} {
    source $::env(CLOCK_TREE_EVEN_TCL)
}

# ==============================================================================
# Constraints on the built tree
# ==============================================================================
# Port budgets count from the mean register arrival, which exists only now,
# and the exceptions on swapped flops come back with the full constraints.

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ==============================================================================
# Root delays and the scan clock entry
# ==============================================================================
# The shallow trees of tx_clk, orx_clk and pclk are brought level with the
# gated core tree by buffers behind their root multiplexers, so that the same
# delay serves the functional clock and scan_clk. scan_clk then enters every
# multiplexer from one net, and the trees keep in shift mode the relation that
# they have in func mode. tx_clk is matched to core_clk at the handoff
# registers, orx_clk and pclk to the mean arrival of the core tree in shift
# mode, where the four trees must lie within one skew limit.

proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e9} {
            continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} {
        utl::error FLW 942 "no clock arrival at the registers of a tree"
    }
    return [expr {$sum / $count}]
}

proc handoff_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match {u_ref_capture.*} [get_full_name $pin]] || [string match {u_coef_out.*} [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# The port behind a net, through buffers.
proc port_behind {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![tree_cell $driver]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# One more buffer between a root multiplexer and its tree.
proc delay_root {mux name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set net [odb::dbNet_create $block "${name}_y"]
    $net setSigType CLOCK
    set root [[$mux findITerm Y] getNet]
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    set box [$mux getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}

# Multiplexer input that a port reaches
proc mux_input {mux port} {
    foreach iterm [$mux getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [port_behind [$iterm getNet]] eq $port} {
            return $iterm
        }
    }
    utl::error FLW 943 "$port does not reach [$mux getName]"
}

set roots {core core_clk tx tx_clk orx orx_clk pclk pclk}
set muxes [dict create]
dict for {root clock} $roots {
    dict set muxes $root [$block findInst u_clock_reset.u_${root}_mux.u_ao]
}

# Scan clock entry
# The tree builder balanced scan_clk against the trees behind the
# multiplexers with a chain of buffers. The chain is removed, and every
# multiplexer takes scan_clk from the port buffer, which stands beside them.
set scan_inputs [dict values [dict map {root mux} $muxes { mux_input $mux scan_clk }]]
set entry_net ""
foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
    if {[$iterm isInputSignal] && [tree_cell [$iterm getInst]]} {
        set entry_net [[[$iterm getInst] findITerm Y] getNet]
    }
}
if {$entry_net eq ""} {
    utl::error FLW 948 "scan_clk has no port buffer"
}
set chain {}
foreach iterm $scan_inputs {
    set net [$iterm getNet]
    while {$net ne $entry_net} {
        set driver [driver_pin $net]
        lappend chain [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    $iterm disconnect
    $iterm connect $entry_net
}
set chain [lsort -unique [lmap inst $chain { $inst getName }]]
set removed 0
set pending 1
while {$pending} {
    set pending 0
    foreach name $chain {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set pending 1
        }
    }
}
utl::info FLW 946 "scan_clk enters the root multiplexers from one net, $removed chain buffers removed"

# Registers of each tree
set_case_analysis 0 [get_ports test_mode]
set tree_pins [dict create]
dict for {root clock} $roots {
    dict set tree_pins $root [all_registers -clock $clock -clock_pins]
}

# tx_clk against core_clk at the handoff registers
estimate_parasitics -placement
set gap [expr {[mean_arrival [handoff_pins core_clk]] - [mean_arrival [handoff_pins tx_clk]]}]
utl::info FLW 944 [format "handoff arrivals: core_clk %.1f ps after tx_clk" $gap]
set delay_count 0
while {$gap > 10.0 && $delay_count < 40} {
    delay_root [dict get $muxes tx] "tx_clock_delay_[incr delay_count]"
    estimate_parasitics -placement
    set gap [expr {[mean_arrival [handoff_pins core_clk]] - [mean_arrival [handoff_pins tx_clk]]}]
}
utl::info FLW 945 [format "%d buffers behind the tx_clk multiplexer, core_clk now %.1f ps after tx_clk" $delay_count $gap]

# orx_clk and pclk against the core tree in shift mode
set_case_analysis 1 [get_ports test_mode]
foreach root {orx pclk} {
    estimate_parasitics -placement
    set gap [expr {[mean_arrival [dict get $tree_pins core]] - [mean_arrival [dict get $tree_pins $root]]}]
    utl::info FLW 950 [format "shift mode: core tree %.1f ps after the %s tree" $gap $root]
    set delay_count 0
    while {$gap > 10.0 && $delay_count < 40} {
        delay_root [dict get $muxes $root] "${root}_clock_delay_[incr delay_count]"
        estimate_parasitics -placement
        set gap [expr {[mean_arrival [dict get $tree_pins core]] - [mean_arrival [dict get $tree_pins $root]]}]
    }
    utl::info FLW 951 [format "%d buffers behind the %s multiplexer, core tree now %.1f ps after it" $delay_count $root $gap]
}
foreach root {core tx orx pclk} {
    set arrivals {}
    foreach pin [dict get $tree_pins $root] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && abs($arrival) < 1e9} {
            lappend arrivals $arrival
        }
    }
    set arrivals [lsort -real $arrivals]
    utl::info FLW 952 [format "shift mode: %s tree %.1f to %.1f ps" $root [lindex $arrivals 0] [lindex $arrivals end]]
}
unset_case_analysis [get_ports test_mode]

# ==============================================================================
# Input port buffers
# ==============================================================================
# Every input port that switches must meet a buffer first. The flow's port
# buffering left presetn, which reaches both synchronizer clears and logic,
# without one, so any such port gets a buffer beside its pin here.

set clock_ports {core_clk tx_clk orx_clk pclk scan_clk}
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set bare 0
    foreach iterm $loads {
        if {![tree_cell [$iterm getInst]]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    set name "input_buffer_[string map {[ _ ] _} [$bterm getName]]"
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $block "${name}_y"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr port_buffers
}
utl::info FLW 949 "$port_buffers input ports given a buffer"

# ==============================================================================
# Repair
# ==============================================================================

detailed_placement
estimate_parasitics -placement
repair_timing_helper
source [file join [file dirname [info script]] repair_post.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
