# ------------------------------------------------------------------------------
# clock_slew.tcl : clock-path transition repair on the routed tree
# ------------------------------------------------------------------------------
# Sourced by clock_trim.tcl, which sets slew_aim, slew_rounds, the cell sizes
# and the procs that this loop uses.

for {set round 1} {$round <= $slew_rounds} {incr round} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
    set resize [dict create]
    set split {}
    set worst 0.0
    set stuck 0
    foreach net [tree_nets] {
        set slew [worst_load_slew $net]
        set worst [expr {max($worst, $slew)}]
        if {$slew <= $slew_aim} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set master [[$driver getMaster] getName]
        set bigger [next_size $master [concat $buffer_sizes]]
        if {$bigger eq ""} {
            set bigger [next_size $master $gate_sizes]
        }
        if {$bigger eq "" && $master eq [lindex $buffer_sizes end]} {
            lappend split $net
            continue
        }
        if {$bigger eq ""} {
            utl::warn FLW 966 [format "%s (%s) drives %s at %.1f ps and has no larger size" [$driver getName] $master [$net getName] $slew]
            incr stuck
            continue
        }
        dict set resize [$driver getName] $bigger
    }
    utl::info FLW 965 [format "slew round %d: worst clock-path slew %.1f ps, %d drivers stepped up, %d nets split, %d left" \
        $round $worst [dict size $resize] [llength $split] $stuck]
    if {[dict size $resize] == 0 && [llength $split] == 0} {
        break
    }

    # Split nets
    # A net whose driver is already the largest buffer gets a copy of it
    # beside the driver, which takes the loads on the far side of the median
    # along the net's longer side.
    set touched {}
    foreach net $split {
        set driver [net_driver $net]
        set loads {}
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set box [[$iterm getInst] getBBox]
            lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $loads] < 2} {
            utl::warn FLW 966 "[$net getName] has one load and cannot be split"
            continue
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
        set loads [lsort -integer -index $axis $loads]
        set far [lrange $loads [expr {[llength $loads] / 2}] end]
        set name "clock_split_[incr split_count]"
        set copy [odb::dbInst_create $block [$driver getMaster] $name]
        if {[$driver getGroup] ne "NULL"} {
            [$driver getGroup] addInst $copy
        }
        set output [odb::dbNet_create $block "${name}_y"]
        $output setSigType CLOCK
        set input [[$driver findITerm A] getNet]
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $output
        foreach entry $far {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $output
        }
        set box [$driver getBBox]
        $copy setLocation [$box xMin] [$box yMin]
        $copy setPlacementStatus PLACED
        dict set resize $name [[$driver getMaster] getName]
        lappend touched $input $net $output
        utl::info FLW 967 "[$net getName] split: $name takes [llength $far] of [llength $loads] loads"
    }

    global_route -start_incremental
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $resize [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend fixed $inst
        }
    }
    dict for {name master_name} $resize {
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] ne $master_name} {
            $inst swapMaster [$db findMaster $master_name]
            utl::info FLW 962 "$name resized to $master_name"
        }
    }
    detailed_placement
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }
    dict for {name master_name} $resize {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend touched $net
            }
        }
    }
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -verbose 0
}

