# ------------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location, lockups and scan_en tree
# ------------------------------------------------------------------------------
# Runs on the first global placement. The chain order and inversion of every
# chain are written beside the results as scan_chains.json for the shift check.

# The script runs inside the flow's own procedure, so its state lives in a
# namespace where the procedures below can reach it.
namespace eval scan_stitch {

    set db               [ord::get_db]
    variable block       [ord::get_db_block]
    variable dbu         [$block getDbUnitsPerMicron]

    set chain_count      24
    set enable_fanout    24
    set lockup_master    [$db findMaster DLLx1_ASAP7_75t_L]
    variable port_buffer [$db findMaster BUFx4_ASAP7_75t_L]
    set leaf_buffer      [$db findMaster BUFx4_ASAP7_75t_L]
    set trunk_buffer     [$db findMaster BUFx8_ASAP7_75t_L]
    set chains_file      [file join $::env(RESULTS_DIR) scan_chains.json]

    # ==========================================================================
    # Netlist queries
    # ==========================================================================

    # Cell kinds: pass (one input, one output), gate (clock gate), register (any
    # other cell with a clock pin), macro, tie (no input) and logic.
    proc cell_kind {master} {
        variable kind_of
        set name [$master getName]
        if {[info exists kind_of($name)]} {
            return $kind_of($name)
        }
        set inputs 0
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            if {[$mterm getIoType] eq "INPUT"} {
                incr inputs
            } elseif {[$mterm getIoType] eq "OUTPUT"} {
                incr outputs
            }
        }
        if {[$master getType] eq "BLOCK"} {
            set kind macro
        } elseif {[$master findMTerm GCLK] ne "NULL"} {
            set kind gate
        } elseif {[$master findMTerm CLK] ne "NULL"} {
            set kind register
        } elseif {$inputs == 0} {
            set kind tie
        } elseif {$inputs == 1 && $outputs == 1} {
            set kind pass
        } else {
            set kind logic
        }
        set kind_of($name) $kind
        return $kind
    }

    # Driver of a net: {port NAME}, {inst INST} or {none {}}.
    proc net_driver {net} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return [list inst [$iterm getInst]]
            }
        }
        return [list none {}]
    }

    proc input_nets {inst} {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        return $nets
    }

    proc input_terms {inst} {
        set iterms {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend iterms $iterm
            }
        }
        return $iterms
    }

    proc output_term {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        return NULL
    }

    proc output_net {inst pin} {
        variable block
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_$pin"]
            $iterm connect $net
        }
        return $net
    }

    proc center {inst} {
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    proc place_at {inst x y} {
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }

    # ==========================================================================
    # Clock trees
    # ==========================================================================
    # A clock pin is traced up through buffers and clock gates to the first cell
    # with several inputs (the scan multiplexer) or to a port. The result is the
    # root and the clock gates passed, nearest the register first.

    proc trace_clock {net} {
        variable clock_trace
        set key [$net getId]
        if {[info exists clock_trace($key)]} {
            return $clock_trace($key)
        }
        lassign [net_driver $net] type driver
        set result [list "" {}]
        if {$type eq "port"} {
            set result [list $driver {}]
        } elseif {$type eq "inst"} {
            switch [cell_kind [$driver getMaster]] {
                pass {
                    set result [trace_clock [lindex [input_nets $driver] 0]]
                }
                gate {
                    lassign [trace_clock [[$driver findITerm CLK] getNet]] root gates
                    set result [list $root [linsert $gates 0 [$driver getName]]]
                }
                default {
                    set result [list [$driver getName] {}]
                }
            }
        }
        set clock_trace($key) $result
        return $result
    }

    # The port behind a net, through buffers and inverters only, or nothing.
    proc port_behind {net} {
        while {1} {
            lassign [net_driver $net] type driver
            if {$type eq "port"} {
                return $driver
            }
            if {$type ne "inst" || [cell_kind [$driver getMaster]] ne "pass"} {
                return ""
            }
            set net [lindex [input_nets $driver] 0]
        }
    }

    proc ports_behind {inst} {
        set ports {}
        foreach net [input_nets $inst] {
            set port [port_behind $net]
            if {$port ne ""} {
                lappend ports $port
            }
        }
        return [lsort -unique $ports]
    }

    set scan_flops {}
    set clock_gates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master findMTerm SI] ne "NULL" && [$master findMTerm QN] ne "NULL"} {
            lappend scan_flops $inst
        } elseif {[cell_kind $master] eq "gate"} {
            lappend clock_gates $inst
        }
    }

    # A gate whose output clocks further gates heads a branch of its own (the
    # root gates). Gates that synthesis inferred in the units clock registers only
    # and stay in their branch's tree.
    variable branch_gates {}
    foreach gate $clock_gates {
        set inner [lindex [trace_clock [[$gate findITerm CLK] getNet]] 1]
        if {[llength $inner] > 0} {
            dict set branch_gates [lindex $inner 0] 1
        }
    }

    # Each root multiplexer selects between its domain's clock and the scan clock
    # under test_mode. The ports shared by every multiplexer are dropped, which
    # leaves the domain's own clock port.
    set roots {}
    foreach flop $scan_flops {
        dict set roots [lindex [trace_clock [[$flop findITerm CLK] getNet]] 0] 1
    }
    set root_ports {}
    set port_uses {}
    set multiplexers 0
    dict for {root unused} $roots {
        set inst [$block findInst $root]
        if {$inst eq "NULL"} {
            dict set root_ports $root [list $root]
            continue
        }
        incr multiplexers
        set ports [ports_behind $inst]
        dict set root_ports $root $ports
        foreach port $ports {
            dict incr port_uses $port
        }
    }
    variable root_clock {}
    dict for {root ports} $root_ports {
        set own {}
        foreach port $ports {
            if {![dict exists $port_uses $port] || [dict get $port_uses $port] < $multiplexers} {
                lappend own $port
            }
        }
        if {[llength $own] != 1} {
            utl::error FLW 921 "clock root $root has no single domain port: $ports"
        }
        dict set root_clock $root [lindex $own 0]
    }

    proc flop_clock {flop} {
        variable root_clock
        set root [lindex [trace_clock [[$flop findITerm CLK] getNet]] 0]
        if {![dict exists $root_clock $root]} {
            return $root
        }
        return [dict get $root_clock $root]
    }

    proc flop_tree {flop} {
        variable branch_gates
        lassign [trace_clock [[$flop findITerm CLK] getNet]] root gates
        set tree [flop_clock $flop]
        foreach gate $gates {
            if {[dict exists $branch_gates $gate]} {
                return "$tree/$gate"
            }
        }
        return $tree
    }

    variable tree_of {}
    set clock_of {}
    foreach flop $scan_flops {
        dict set tree_of [$flop getName] [flop_tree $flop]
        dict set clock_of [$flop getName] [flop_clock $flop]
    }

    # ==========================================================================
    # Synchronizer first stages
    # ==========================================================================
    # A first stage takes its D from a register of another clock, or from an
    # asynchronous input (a port that reaches an asynchronous clear), within a
    # few levels of logic that cover a synchronous reset or an enable. Such a flop
    # never ends a chain and never launches into a lockup, because the extra load
    # would count as a second destination of the synchronizer's first stage.

    variable asynchronous_ports {}
    foreach inst [$block getInsts] {
        foreach pin {RESETN SETN} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set port [port_behind [$iterm getNet]]
            if {$port ne ""} {
                dict set asynchronous_ports $port 1
            }
        }
    }

    proc source_clocks {net depth} {
        variable asynchronous_ports
        lassign [net_driver $net] type driver
        if {$type eq "port"} {
            return [expr {[dict exists $asynchronous_ports $driver] ? [list asynchronous] : {}}]
        }
        if {$type ne "inst"} {
            return {}
        }
        switch [cell_kind [$driver getMaster]] {
            register -
            gate {
                return [list [flop_clock $driver]]
            }
            pass {
                return [source_clocks [lindex [input_nets $driver] 0] $depth]
            }
            logic {
                if {$depth == 0} {
                    return {}
                }
                set clocks {}
                foreach input [input_nets $driver] {
                    lappend clocks {*}[source_clocks $input [expr {$depth - 1}]]
                }
                return [lsort -unique $clocks]
            }
        }
        return {}
    }

    variable first_stage {}
    foreach flop $scan_flops {
        set own [dict get $clock_of [$flop getName]]
        foreach clock [source_clocks [[$flop findITerm D] getNet] 3] {
            if {$clock ne $own} {
                dict set first_stage [$flop getName] 1
            }
        }
    }

    # Crossing sources: a scan flop that launches into a register of another
    # clock. Its only destination must be the synchronizer, so it never ends a
    # chain (the scan output port) and never launches into a lockup either, and
    # it is handled like a first stage below.
    proc source_registers {net depth} {
        lassign [net_driver $net] type driver
        if {$type ne "inst"} {
            return {}
        }
        switch [cell_kind [$driver getMaster]] {
            register {
                return [list $driver]
            }
            pass {
                return [source_registers [lindex [input_nets $driver] 0] $depth]
            }
            logic {
                if {$depth == 0} {
                    return {}
                }
                set sources {}
                foreach input [input_nets $driver] {
                    lappend sources {*}[source_registers $input [expr {$depth - 1}]]
                }
                return $sources
            }
        }
        return {}
    }

    set scan_names {}
    foreach flop $scan_flops {
        dict set scan_names [$flop getName] 1
    }
    set crossing_sources 0
    foreach inst [$block getInsts] {
        if {[cell_kind [$inst getMaster]] ne "register" || [$inst findITerm D] eq "NULL"
            || [[$inst findITerm D] getNet] eq "NULL"} {
            continue
        }
        set own [flop_clock $inst]
        foreach source [source_registers [[$inst findITerm D] getNet] 3] {
            set name [$source getName]
            if {[dict exists $scan_names $name] && ![dict exists $first_stage $name]
                && [flop_clock $source] ne $own} {
                dict set first_stage $name 1
                incr crossing_sources
            }
        }
    }
    utl::info FLW 933 "$crossing_sources crossing sources kept off chain ends and lockups"

    utl::info FLW 922 "[llength $scan_flops] scan flops, [dict size $first_stage] synchronizer first stages, [dict size $branch_gates] branch gates"
    utl::info FLW 930 "asynchronous inputs: [dict keys $asynchronous_ports]"

    # ==========================================================================
    # Order by location
    # ==========================================================================
    # Flops are ordered along a Hilbert curve over the die, one domain after the
    # other, so that consecutive flops lie close together and every cut of the
    # order gives a compact chain.

    set die [$block getDieArea]
    variable die_x [$die xMin]
    variable die_y [$die yMin]
    variable die_span [expr {max([$die dx], [$die dy])}]
    variable hilbert_size 1024

    proc hilbert_index {x y} {
        variable die_x
        variable die_y
        variable die_span
        variable hilbert_size
        set n $hilbert_size
        set hx [expr {min($n - 1, max(0, int(double($x - $die_x) / $die_span * $n)))}]
        set hy [expr {min($n - 1, max(0, int(double($y - $die_y) / $die_span * $n)))}]
        set index 0
        for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
            set rx [expr {($hx & $s) > 0}]
            set ry [expr {($hy & $s) > 0}]
            incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
            if {$ry == 0} {
                if {$rx == 1} {
                    set hx [expr {$n - 1 - $hx}]
                    set hy [expr {$n - 1 - $hy}]
                }
                lassign [list $hy $hx] hx hy
            }
        }
        return $index
    }

    proc distance {a b} {
        return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }

    variable location {}
    set members {}
    foreach flop $scan_flops {
        set name [$flop getName]
        dict set location $name [center $flop]
        dict lappend members [dict get $tree_of $name] [list [hilbert_index {*}[center $flop]] $name]
    }

    set centroid {}
    dict for {tree list} $members {
        set sx 0
        set sy 0
        foreach item $list {
            lassign [dict get $location [lindex $item 1]] x y
            incr sx $x
            incr sy $y
        }
        dict set centroid $tree [list [expr {$sx / [llength $list]}] [expr {$sy / [llength $list]}]]
    }

    # Domains follow one another from the west, each to the nearest centroid left,
    # and each domain's run starts at its end nearer the previous domain's last flop.
    set west ""
    dict for {tree point} $centroid {
        if {$west eq "" || [lindex $point 0] < [lindex [dict get $centroid $west] 0]} {
            set west $tree
        }
    }
    set tree_order [list $west]
    while {[llength $tree_order] < [dict size $centroid]} {
        set here [dict get $centroid [lindex $tree_order end]]
        set next ""
        dict for {tree point} $centroid {
            if {$tree in $tree_order} {
                continue
            }
            if {$next eq "" || [distance $point $here] < [distance [dict get $centroid $next] $here]} {
                set next $tree
            }
        }
        lappend tree_order $next
    }

    # A chain never passes from one clock to another. In functional mode such
    # a link would be timed between the two clocks, from a lockup on one edge
    # of the first to the next edge of the second, though it never carries
    # data there. Each clock therefore gets chains of its own.
    proc tree_family {tree} {
        return [lindex [split $tree /] 0]
    }

    set family_order {}
    foreach tree $tree_order {
        set family [tree_family $tree]
        set run [lmap item [lsort -integer -index 0 [dict get $members $tree]] { lindex $item 1 }]
        if {[dict exists $family_order $family]} {
            set last [dict get $location [lindex [dict get $family_order $family] end]]
            if {[distance [dict get $location [lindex $run end]] $last] < [distance [dict get $location [lindex $run 0]] $last]} {
                set run [lreverse $run]
            }
        }
        dict lappend family_order $family {*}$run
    }

    # ==========================================================================
    # Chains
    # ==========================================================================
    # Each chain runs from its end nearer the scan inputs to its end nearer the scan
    # outputs, and chains take the scan ports in the order of their first flop.

    proc port_center {name} {
        variable block
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    proc mean_point {points} {
        set sx 0
        set sy 0
        foreach point $points {
            incr sx [lindex $point 0]
            incr sy [lindex $point 1]
        }
        return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
    }

    set scan_inputs {}
    set scan_outputs {}
    for {set i 0} {[$block findBTerm "scan_in\[$i\]"] ne "NULL"} {incr i} {
        lappend scan_inputs "scan_in\[$i\]"
        lappend scan_outputs "scan_out\[$i\]"
    }
    if {[llength $scan_inputs] != $chain_count} {
        utl::error FLW 923 "expected $chain_count scan inputs, found [llength $scan_inputs]"
    }
    set inputs_center  [mean_point [lmap name $scan_inputs { port_center $name }]]
    set outputs_center [mean_point [lmap name $scan_outputs { port_center $name }]]

    # Each small family takes chains in proportion to its flops, one at least,
    # and the largest family takes the rest. Within a family the chain lengths
    # differ by one flop at most.
    set total 0
    dict for {family list} $family_order {
        incr total [llength $list]
    }
    set sizes [lmap family [dict keys $family_order] { list $family [llength [dict get $family_order $family]] }]
    set families [lmap item [lsort -integer -index 1 $sizes] { lindex $item 0 }]
    set chain_share {}
    set left $chain_count
    foreach family [lrange $families 0 end-1] {
        set share [expr {max(1, int(round(double([llength [dict get $family_order $family]]) / $total * $chain_count)))}]
        dict set chain_share $family $share
        incr left -$share
    }
    dict set chain_share [lindex $families end] $left

    set chains {}
    foreach family $families {
        set order [dict get $family_order $family]
        set count [dict get $chain_share $family]
        set short_length [expr {[llength $order] / $count}]
        set long_chains  [expr {[llength $order] % $count}]
        set start 0
        for {set k 0} {$k < $count} {incr k} {
            set length [expr {$short_length + ($k < $long_chains)}]
            set chain [lrange $order $start [expr {$start + $length - 1}]]
            incr start $length
            set head [dict get $location [lindex $chain 0]]
            set tail [dict get $location [lindex $chain end]]
            if {[distance $tail $inputs_center] + [distance $head $outputs_center] <
                [distance $head $inputs_center] + [distance $tail $outputs_center]} {
                set chain [lreverse $chain]
            }
            lappend chains $chain
        }
        utl::info FLW 932 "[llength $order] flops of $family on $count chains"
    }

    # Wire length within a chain: a pass of 2-opt over short windows reverses any
    # stretch whose ends join more cheaply the other way round. Reversals stay
    # inside one domain's run, so lockups do not multiply.
    proc tighten {chain window} {
        variable location
        variable tree_of
        set points [lmap name $chain { dict get $location $name }]
        set trees  [lmap name $chain { dict get $tree_of $name }]
        set count [llength $chain]
        for {set i 0} {$i < $count - 2} {incr i} {
            set a [lindex $points $i]
            set b [lindex $points [expr {$i + 1}]]
            set last [expr {min($count - 1, $i + $window)}]
            for {set j [expr {$i + 2}]} {$j < $last} {incr j} {
                if {[lindex $trees $j] ne [lindex $trees [expr {$i + 1}]]} {
                    break
                }
                set c [lindex $points $j]
                set d [lindex $points [expr {$j + 1}]]
                if {[distance $a $c] + [distance $b $d] < [distance $a $b] + [distance $c $d]} {
                    set first [expr {$i + 1}]
                    set chain  [lreplace $chain  $first $j {*}[lreverse [lrange $chain  $first $j]]]
                    set points [lreplace $points $first $j {*}[lreverse [lrange $points $first $j]]]
                    set b [lindex $points $first]
                }
            }
        }
        return $chain
    }

    proc chain_length_um {chain} {
        variable location
        variable dbu
        set sum 0
        for {set i 1} {$i < [llength $chain]} {incr i} {
            incr sum [distance [dict get $location [lindex $chain [expr {$i - 1}]]] [dict get $location [lindex $chain $i]]]
        }
        return [expr {$sum / double($dbu)}]
    }

    set length_before 0.0
    set length_after 0.0
    set chains [lmap chain $chains {
        set length_before [expr {$length_before + [chain_length_um $chain]}]
        set chain [tighten [tighten $chain 40] 40]
        set length_after [expr {$length_after + [chain_length_um $chain]}]
        set chain
    }]
    utl::info FLW 924 [format "chain wire estimate %.0f um along the curve, %.0f um after 2-opt" $length_before $length_after]

    # A first stage at a chain's end, or ahead of a change of tree, trades places
    # with the nearest flop before it that is neither.
    proc safe_position {chain position} {
        variable first_stage
        variable tree_of
        set tree [dict get $tree_of [lindex $chain $position]]
        for {set k [expr {$position - 1}]} {$k >= 0} {incr k -1} {
            set name [lindex $chain $k]
            if {[dict get $tree_of $name] ne $tree} {
                break
            }
            if {![dict exists $first_stage $name]} {
                set moved [lindex $chain $position]
                return [lreplace [lreplace $chain $k $k $moved] $position $position $name]
            }
        }
        utl::error FLW 925 "no flop can take the place of first stage [lindex $chain $position]"
    }

    set moved_stages 0
    set chains [lmap chain $chains {
        for {set i 0} {$i < [llength $chain]} {incr i} {
            set name [lindex $chain $i]
            set ends [expr {$i == [llength $chain] - 1}]
            if {!$ends && [dict get $tree_of $name] ne [dict get $tree_of [lindex $chain [expr {$i + 1}]]]} {
                set ends 1
            }
            if {$ends && [dict exists $first_stage $name]} {
                set chain [safe_position $chain $i]
                incr moved_stages
            }
        }
        set chain
    }]

    utl::info FLW 931 "$moved_stages first stages moved off a chain end or a lockup"

    # Chains take the scan ports from west to east by their first flop.
    set by_start [lsort -integer -index 1 [lmap chain $chains { list $chain [lindex [dict get $location [lindex $chain 0]] 0] }]]
    set by_port  [lsort -integer -index 1 [lmap name $scan_inputs { list $name [lindex [port_center $name] 0] }]]

    # ==========================================================================
    # Stitching
    # ==========================================================================

    # Port nets: the scan input as the port gives it, or after its buffer.
    proc port_load_net {name} {
        variable block
        set net [[$block findBTerm $name] getNet]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [cell_kind [$inst getMaster]] eq "pass"} {
                return [[output_term $inst] getNet]
            }
        }
        return $net
    }

    # The RTL ties each scan output low. The tie goes, and the last flop drives the
    # port, through the port's buffer where there is one, or else a new one.
    proc drive_scan_output {name net} {
        variable block
        variable port_buffer
        set port_net [[$block findBTerm $name] getNet]
        lassign [net_driver $port_net] type driver
        set tied_net $port_net
        if {$type eq "inst" && [cell_kind [$driver getMaster]] eq "pass"} {
            set tied_net [lindex [input_nets $driver] 0]
            set buffer_input [lindex [input_terms $driver] 0]
            lassign [net_driver $tied_net] type tie
            if {$type eq "inst" && [cell_kind [$tie getMaster]] eq "tie"} {
                odb::dbInst_destroy $tie
            }
            $buffer_input disconnect
            $buffer_input connect $net
            if {[llength [$tied_net getITerms]] == 0 && [llength [$tied_net getBTerms]] == 0} {
                odb::dbNet_destroy $tied_net
            }
            return
        }
        if {$type eq "inst" && [cell_kind [$driver getMaster]] eq "tie"} {
            odb::dbInst_destroy $driver
        }
        set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_[string range $name 9 end-1]"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        lassign [port_center $name] px py
        lassign [center [lindex [net_driver $net] 1]] sx sy
        place_at $buffer [expr {($sx + $px) / 2}] [expr {($sy + $py) / 2}]
    }

    set records {}
    set lockup_count 0
    foreach entry $by_start port_entry $by_port {
        set chain [lindex $entry 0]
        set scan_input [lindex $port_entry 0]
        set scan_output [string map {scan_in scan_out} $scan_input]
        set net [port_load_net $scan_input]
        set cells {}
        set previous ""
        foreach name $chain {
            set flop [$block findInst $name]
            if {$previous ne "" && [dict get $tree_of $previous] ne [dict get $tree_of $name]} {
                # Lockup: a latch open while the launching clock is low holds the
                # bit through that clock's high phase, so the next tree may clock
                # later without a shift hold race.
                set launch [$block findInst $previous]
                set latch [odb::dbInst_create $block $lockup_master "scan_lockup_[incr lockup_count]"]
                [$latch findITerm D] connect $net
                [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
                set net [odb::dbNet_create $block "[$latch getName]_q"]
                [$latch findITerm Q] connect $net
                place_at $latch {*}[center $launch]
                lappend cells [list [$latch getName] lockup [dict get $tree_of $previous]]
            }
            set scan_pin [$flop findITerm SI]
            $scan_pin disconnect
            $scan_pin connect $net
            set net [output_net $flop QN]
            lappend cells [list $name flop [dict get $tree_of $name]]
            set previous $name
        }
        drive_scan_output $scan_output $net
        lappend records [list $scan_input $scan_output [llength $chain] $cells]
    }

    # ==========================================================================
    # scan_en tree
    # ==========================================================================
    # Every load of scan_en (scan flops and clock gates) hangs on a tree of
    # buffers built bottom up: loads in curve order are grouped by the fanout, and
    # each buffer is placed at the centroid of its group.

    # Buffers and inverter pairs that earlier repair put on scan_en are taken
    # out first, so that the tree starts from the port. Every load must see
    # scan_en itself, not its complement.
    set enable_net [[$block findBTerm scan_en] getNet]
    unset_dont_touch [get_nets -of_objects [get_ports scan_en]]
    set loads {}
    set old_buffers {}
    set pending [list [list $enable_net 0]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending end] net inverted
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[cell_kind [$inst getMaster]] ne "pass"} {
                if {$inverted} {
                    utl::error FLW 929 "[$inst getName] takes scan_en inverted"
                }
                lappend loads $iterm
                continue
            }
            set next [expr {$inverted ^ [string match INV* [[$inst getMaster] getName]]}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] $next]
                }
            }
            lappend old_buffers $inst
        }
    }
    foreach iterm $loads {
        $iterm disconnect
    }
    set removed 0
    foreach inst [lsort -unique $old_buffers] {
        set nets [lmap iterm [$inst getITerms] { $iterm getNet }]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {$net ne "NULL" && $net ne $enable_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        incr removed
    }

    set level 0
    set buffer_count 0
    while {[llength $loads] > $enable_fanout} {
        incr level
        set master [expr {$level == 1 ? $leaf_buffer : $trunk_buffer}]
        set sorted [lsort -integer -index 0 [lmap iterm $loads { list [hilbert_index {*}[center [$iterm getInst]]] $iterm }]]
        set next {}
        for {set i 0} {$i < [llength $sorted]} {incr i $enable_fanout} {
            set group [lmap item [lrange $sorted $i [expr {$i + $enable_fanout - 1}]] { lindex $item 1 }]
            set buffer [odb::dbInst_create $block $master "scan_enable_buffer_[incr buffer_count]"]
            set net [odb::dbNet_create $block "[$buffer getName]_y"]
            [$buffer findITerm Y] connect $net
            foreach iterm $group {
                $iterm connect $net
            }
            place_at $buffer {*}[mean_point [lmap iterm $group { center [$iterm getInst] }]]
            lappend next [$buffer findITerm A]
        }
        set loads $next
    }
    foreach iterm $loads {
        $iterm connect $enable_net
    }
    utl::info FLW 926 "scan_en tree: $removed old buffers removed, $buffer_count buffers on $level levels, [llength $loads] at the root"

    # ==========================================================================
    # Record
    # ==========================================================================
    # Every scan flop drives QN, so a chain inverts when its flop count is odd.

    proc json_string {text} {
        return "\"[string map {\\ \\\\ \" \\\"} $text]\""
    }

    set trees_used {}
    set file [open $chains_file w]
    puts $file "\{"
    puts $file "  \"design\": [json_string [$block getName]],"
    puts $file "  \"chains\": \["
    set separator ""
    foreach record $records {
        lassign $record scan_input scan_output length cells
        set trees [lsort -unique [lmap cell $cells { lindex $cell 2 }]]
        set lockups [llength [lsearch -all -index 1 $cells lockup]]
        lappend trees_used [list $scan_input $length $lockups $trees]
        puts -nonewline $file $separator
        puts $file "    \{"
        puts $file "      \"scan_in\": [json_string $scan_input],"
        puts $file "      \"scan_out\": [json_string $scan_output],"
        puts $file "      \"length\": $length,"
        puts $file "      \"inverting\": [expr {$length % 2 ? "true" : "false"}],"
        puts $file "      \"lockups\": $lockups,"
        puts $file "      \"trees\": \[[join [lmap tree $trees { json_string $tree }] ", "]\],"
        puts $file "      \"cells\": \["
        puts $file [join [lmap cell $cells { format "        \[%s, %s, %s\]" [json_string [lindex $cell 0]] [json_string [lindex $cell 1]] [json_string [lindex $cell 2]] }] ",\n"]
        puts $file "      \]"
        puts -nonewline $file "    \}"
        set separator ",\n"
    }
    puts $file "\n  \]"
    puts $file "\}"
    close $file

    foreach item $trees_used {
        lassign $item scan_input length lockups trees
        utl::info FLW 927 [format "%-12s %4d flops %d lockups  %s" $scan_input $length $lockups [join $trees " "]]
    }
    utl::info FLW 928 "[llength $records] chains, $lockup_count lockups, written to $chains_file"
}
