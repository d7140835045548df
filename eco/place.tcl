# ------------------------------------------------------------------------------
# place.tcl : ECO stage 2, new cells placed and timing repaired
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_db [eco_file $results_dir/eco_1_netlist.odb]
set block [eco_block]
set summary [open [eco_file $results_dir/eco_1_netlist.txt]]
while {[gets $summary line] >= 0} {
    set ::eco_[lindex $line 0] [lrange $line 1 end]
}
close $summary

eco_load_timing [eco_env ECO_BASE_SDC] [eco_env ECO_BASE_SPEF]
set_dont_use [eco_env ECO_DONT_USE]
eco_report_timing "before placement"

# ------------------------------------------------------------------------------
# Starting points
# ------------------------------------------------------------------------------
# Each new cell starts at the mean of the placed cells that share its nets.
# Cells that see only other new cells take their mean in a later pass.

proc eco_neighbour_centre {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
                continue
            }
            set box [$other_inst getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set new_insts {}
foreach name $::eco_new_cells {
    lappend new_insts [eco_inst $name]
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_insts {
        if {[$inst getPlacementStatus] ne "NONE"} {
            continue
        }
        set centre [eco_neighbour_centre $inst]
        if {$centre ne {}} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_insts {
    if {[$inst getPlacementStatus] eq "NONE"} {
        puts stderr "ECO: [$inst getName] has no placed neighbour"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Legal placement of the new cells only
# ------------------------------------------------------------------------------
# Fill cells are taken out, every other cell is locked while the placer
# runs and gets its own status back afterwards, and the fill cells that the
# new cells do not cover are put back as they were. The gaps beside the new
# cells are filled after routing.

set fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers

proc eco_detailed_placement {new_names} {
    set block [eco_block]
    set status {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $new_names [$inst getName]] < 0} {
            dict set status [$inst getName] [$inst getPlacementStatus]
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $status [$inst getName]]} {
            $inst setPlacementStatus [dict get $status [$inst getName]]
        }
    }
}

eco_detailed_placement $::eco_new_cells
foreach inst $new_insts {
    puts "ECO place: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}

proc eco_restore_fill {fill new_insts} {
    set block [eco_block]
    set boxes {}
    foreach inst $new_insts {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set removed {}
    foreach item $fill {
        lassign $item name master_name x y orient
        set master [[ord::get_db] findMaster $master_name]
        set x1 [expr {$x + [$master getWidth]}]
        set y1 [expr {$y + [$master getHeight]}]
        set covered 0
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$x1 > $bx0 && $x < $bx1 && $y1 > $by0 && $y < $by1} {
                set covered 1
                break
            }
        }
        if {$covered} {
            lappend removed $name
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    return $removed
}

set removed_fill [eco_restore_fill $fill $new_insts]
puts "ECO place: [llength $fill] fill cells, [llength $removed_fill] under new cells left out"
eco_report_timing "after placement"

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Only where an end misses, and without moving, cloning or rebuilding the
# cells of the base layout. Cells that the repair adds are placed like the
# new cells.

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set repaired 0
if {[worst_slack -corner slow -max] < 0 || [worst_slack -corner fast -max] < 0} {
    repair_timing -setup -skip_cell_moves -skip_gate_cloning -skip_pin_swap -skip_remap \
        -skip_last_gasp -skip_buffer_removal
    set repaired 1
}
if {[worst_slack -corner slow -min] < 0 || [worst_slack -corner fast -min] < 0} {
    repair_timing -hold -hold_missed_only -skip_cell_moves
    set repaired 1
}
if {$repaired} {
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend added [$inst getName]
        }
    }
    puts "ECO place: repair added [llength $added] cells"
    set ::eco_new_cells [concat $::eco_new_cells $added]
    set new_insts {}
    foreach name $::eco_new_cells {
        lappend new_insts [eco_inst $name]
    }
    remove_fillers
    eco_detailed_placement $::eco_new_cells
    set removed_fill [lsort -unique [concat $removed_fill [eco_restore_fill $fill $new_insts]]]
    eco_report_timing "after repair"
}

# ------------------------------------------------------------------------------
# Timing of the changed paths
# ------------------------------------------------------------------------------

foreach corner {slow fast} {
    foreach path {max min} {
        foreach name $::eco_new_cells {
            foreach iterm [[eco_inst $name] getITerms] {
                if {[$iterm isOutputSignal]} {
                    report_checks -corner $corner -path_delay $path \
                        -through [get_pins $name/[[$iterm getMTerm] getName]] -digits 1 \
                        -fields {slew cap fanout} -group_path_count 1
                }
            }
        }
    }
}

foreach name $::eco_new_cells {
    foreach iterm [[eco_inst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend ::eco_touched_nets [$net getName]
        }
    }
}

set summary [open $results_dir/eco_2_place.txt w]
puts $summary "new_cells [lsort $::eco_new_cells]"
puts $summary "removed_fill [lsort $removed_fill]"
puts $summary "touched_nets [lsort -unique $::eco_touched_nets]"
close $summary
write_db $results_dir/eco_2_place.odb
