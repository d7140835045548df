# ------------------------------------------------------------------------------
# macros.tcl : macro places, lane fences and keep-outs
# ------------------------------------------------------------------------------
# Every macro has its pins on the west edge in R0, so it is placed R0 (pins
# west) or MY (pins east), with the pins facing the logic that uses them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]

set halo    2.0
set channel 10.0
set min_row_height 14.0

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

proc macro_instances {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            dict set found [$inst getName] $inst
        }
    }
    return [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Places a macro by its lower-left corner in core coordinates. place_macro
# puts the pins on tracks, which can move a macro past the core's top or
# right edge, so such a macro is stepped back inside.
proc place_in_core {inst x y orientation} {
    global core_x core_y core_w core_h dbu
    for {set try 0} {$try < 8} {incr try} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] \
            -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
            -orientation $orientation
        set box [$inst getBBox]
        set over_x [expr {[$box xMax] / double($dbu) - $core_x - $core_w}]
        set over_y [expr {[$box yMax] / double($dbu) - $core_y - $core_h}]
        if {$over_x <= 0 && $over_y <= 0} {
            break
        }
        set x [expr {$x - max($over_x, 0) - ($over_x > 0 ? 0.048 : 0)}]
        set y [expr {$y - max($over_y, 0) - ($over_y > 0 ? 0.048 : 0)}]
    }
    $inst setPlacementStatus FIRM
}

set reference   [macro_instances {u_ref_mem[0-3]\M}]
set observation [macro_instances {u_obs_mem[0-3]\M}]
set coefficient [macro_instances {u_coef_mem[01]\M}]
set banks       [macro_instances {gen_lane\\?\[[0-9]+\\?\]\.u_lane\.u_bank\M}]
set vector      [macro_instances {u_vec_mem\M}]
set mask        [macro_instances {u_mask_mem\M}]

foreach {name list count} [list REF $reference 4 OBS $observation 4 COEF $coefficient 2 VEC $vector 1 MASK $mask 1] {
    if {[llength $list] != $count} {
        utl::error FLW 901 "found [llength $list] $name macros, expected $count"
    }
}
set lanes [llength $banks]
if {$lanes < 3 || $lanes > 8} {
    utl::error FLW 902 "found $lanes lane banks, expected 3 to 8"
}

lassign [macro_size [lindex $reference 0]]   ref_w  ref_h
lassign [macro_size [lindex $observation 0]] obs_w  obs_h
lassign [macro_size [lindex $coefficient 0]] coef_w coef_h
lassign [macro_size [lindex $banks 0]]       bank_w bank_h
lassign [macro_size $vector]                 vec_w  vec_h
lassign [macro_size $mask]                   mask_w mask_h

# ------------------------------------------------------------------------------
# North-west: reference capture
# ------------------------------------------------------------------------------
# Two back-to-back pairs along the north edge. REF0 faces the west channel,
# REF1 and REF2 share the middle channel, and REF3 faces the lanes.

set ref_y [expr {$core_h - $ref_h}]
set x $channel
foreach {west east} $reference {
    place_in_core $west $x $ref_y R0
    place_in_core $east [expr {$x + $ref_w}] $ref_y MY
    set x [expr {$x + 2 * $ref_w + $channel}]
}
set lanes_west $x

# ------------------------------------------------------------------------------
# East: observation capture
# ------------------------------------------------------------------------------
# Two back-to-back pairs stacked and centred on the east edge. The west pins
# face the error unit, the east pins the observation input channel.

set obs_x [expr {$core_w - $channel - 2 * $obs_w}]
set obs_block_h [expr {2 * $obs_h + 2 * $halo}]
set y [expr {($core_h - $obs_block_h) / 2}]
foreach {west east} $observation {
    place_in_core $west $obs_x $y R0
    place_in_core $east [expr {$obs_x + $obs_w}] $y MY
    set y [expr {$y + $obs_h + 2 * $halo}]
}
set lanes_east [expr {$obs_x - $channel}]

# ------------------------------------------------------------------------------
# South-west: coefficient sets
# ------------------------------------------------------------------------------

place_in_core [lindex $coefficient 0] $channel 0 R0
place_in_core [lindex $coefficient 1] [expr {$channel + $coef_w}] 0 MY
set coef_east [expr {$channel + 2 * $coef_w + $channel}]

# ------------------------------------------------------------------------------
# Centre-west and south: mask taps and solver vectors
# ------------------------------------------------------------------------------
# The mask memory faces the front end to its east. The vector memory sits on
# the south edge beside the coefficient pair and faces the solver.

place_in_core $vector [expr {$coef_east + $halo}] 0 MY

proc core_y_of {inst edge} {
    global core_y dbu
    set box [$inst getBBox]
    return [expr {[$box $edge] / double($dbu) - $core_y}]
}

# The mask memory is centred on the edge's height as far as that leaves rows
# of at least min_row_height, with room for track snapping, to the REF pair
# above and the vector memory below.
set snap 0.3
set mask_x [expr {$coef_east + $halo}]
set mask_high [expr {[core_y_of [lindex $reference 1] yMin] - $min_row_height - $snap - $mask_h}]
set mask_low  [expr {[core_y_of $vector yMax] + $min_row_height + $snap}]
set mask_y [expr {min(max(($core_h - $mask_h) / 2, $mask_low), $mask_high)}]
place_in_core $mask $mask_x $mask_y MY

# ------------------------------------------------------------------------------
# North and south edges: lane banks and fences
# ------------------------------------------------------------------------------
# Lanes 0 to 3 are on the north edge and the rest on the south edge. Each bank
# faces west, and its lane's registers are fenced into the channel at its pins
# and the space below (north) or above (south) the bank, up to a band in the
# middle that holds the term file.

set bank_of_lane {}
foreach inst $banks {
    regexp {gen_lane\\?\[([0-9]+)} [$inst getName] -> lane
    dict set bank_of_lane $lane $inst
}

set north_lanes [expr {($lanes + 1) / 2}]
set slot_w [expr {($lanes_east - $lanes_west) / double($north_lanes)}]
set band [expr {0.06 * $core_h}]
set middle [expr {$core_h / 2}]

# Lane membership. The netlist is flat, so only registers carry their lane's
# name. A gate joins a lane when it lies in the fan-in or fan-out cone of that
# lane's registers and of no other lane's, up to the next register or macro.
# Supply, clock and other nets of more than 64 pins are not followed.

proc is_boundary {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}]
}

# The cells that the seeds reach through gates alone, forward (from outputs to
# the inputs that they drive) or backward (from inputs to their drivers).
proc lane_cone {seeds skip_nets forward} {
    set seen {}
    set queue $seeds
    while {[llength $queue]} {
        set next {}
        foreach inst $queue {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || $net eq "" || [dict exists $skip_nets [$net getName]]} {
                    continue
                }
                if {($forward && ![$iterm isOutputSignal]) || (!$forward && ![$iterm isInputSignal])} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {($forward && ![$other isInputSignal]) || (!$forward && ![$other isOutputSignal])} {
                        continue
                    }
                    set cell [$other getInst]
                    if {[dict exists $seen [$cell getName]] || [is_boundary $cell]} {
                        continue
                    }
                    dict set seen [$cell getName] $cell
                    lappend next $cell
                }
            }
        }
        set queue $next
    }
    return $seen
}

set skip_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
        dict set skip_nets [$net getName] 1
    }
}
dict set skip_nets [[[$block findBTerm scan_en] getNet] getName] 1

set owner {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set bank [dict get $bank_of_lane $lane]
    set prefix [string range [$bank getName] 0 [string first ".u_bank" [$bank getName]]]
    set seeds {}
    foreach cell [$block getInsts] {
        if {![[$cell getMaster] isBlock] && [string first $prefix [$cell getName]] == 0} {
            lappend seeds $cell
        }
    }
    set cone [dict merge [lane_cone $seeds $skip_nets 1] [lane_cone $seeds $skip_nets 0]]
    foreach cell $seeds {
        dict set cone [$cell getName] $cell
    }
    dict for {name cell} $cone {
        dict lappend owner $name $lane
    }
}

# Lane fences
for {set lane 0} {$lane < $lanes} {incr lane} {
    set inst [dict get $bank_of_lane $lane]
    set north [expr {$lane < $north_lanes}]
    set slot [expr {$north ? $lane : $lane - $north_lanes}]
    set slot_x [expr {$lanes_west + $slot * $slot_w}]
    set bank_x [expr {$slot_x + $slot_w - $halo - $bank_w}]
    # The bank's pins are 24 nm squares at its west edge on M4. At some
    # offsets from the M3 and M5 tracks the router ran the pin wires into the
    # macro's M4 supply rails, so every bank takes one offset, 45 nm past a
    # 144 nm step of the die, at which the banks routed clean.
    set bank_die_nm [expr {round(($core_x + $bank_x) * 1000)}]
    set bank_die_nm [expr {($bank_die_nm - 45) / 144 * 144 + 45}]
    set bank_x [expr {$bank_die_nm / 1000.0 - $core_x}]
    if {$north} {
        set bank_y [expr {$core_h - $bank_h}]
        set pins_box  [list $slot_x [expr {$middle + $band}] [expr {$bank_x - $halo}] $core_h]
        set under_box [list [expr {$bank_x - $halo}] [expr {$middle + $band}] [expr {$slot_x + $slot_w}] [expr {$bank_y - $halo}]]
    } else {
        set bank_y 0.0
        set pins_box  [list $slot_x 0.0 [expr {$bank_x - $halo}] [expr {$middle - $band}]]
        set under_box [list [expr {$bank_x - $halo}] [expr {$bank_h + $halo}] [expr {$slot_x + $slot_w}] [expr {$middle - $band}]]
    }
    place_in_core $inst $bank_x $bank_y R0

    set region [odb::dbRegion_create $block "lane$lane"]
    foreach box [list $pins_box $under_box] {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region \
            [expr {round(($core_x + $x1) * $dbu)}] [expr {round(($core_y + $y1) * $dbu)}] \
            [expr {round(($core_x + $x2) * $dbu)}] [expr {round(($core_y + $y2) * $dbu)}]
    }
    set group [odb::dbGroup_create $region "lane$lane"]
    set area 0.0
    dict for {name lanes_reached} $owner {
        if {$lanes_reached eq $lane} {
            set cell [$block findInst $name]
            $group addInst $cell
            set area [expr {$area + [[$cell getMaster] getWidth] * [[$cell getMaster] getHeight] / double($dbu * $dbu)}]
        }
    }
    utl::info FLW 903 [format "lane %d: %d cells of %.0f um2 fenced beside [$inst getName]" \
        $lane [llength [$group getInsts]] $area]
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
# A hard halo round every macro. A row beside a macro that is lower than
# min_row_height gets no tap, so such a gap is blocked too. The channel that
# two REF pairs share carries the pin wiring of both, so it gets a soft
# blockage: global placement leaves it to routing, and repair may still use it.

proc add_blockage {x1 y1 x2 y2 soft} {
    global block core_x core_y core_w core_h dbu
    set x1 [expr {max($x1, 0.0)}]
    set y1 [expr {max($y1, 0.0)}]
    set x2 [expr {min($x2, $core_w)}]
    set y2 [expr {min($y2, $core_h)}]
    if {$x2 <= $x1 || $y2 <= $y1} {
        return
    }
    set blockage [odb::dbBlockage_create $block \
        [expr {round(($core_x + $x1) * $dbu)}] [expr {round(($core_y + $y1) * $dbu)}] \
        [expr {round(($core_x + $x2) * $dbu)}] [expr {round(($core_y + $y2) * $dbu)}]]
    if {$soft} {
        $blockage setSoft
    }
}

set boxes {}
foreach inst [macro_instances {.}] {
    set box [$inst getBBox]
    lappend boxes [list \
        [expr {[$box xMin] / double($dbu) - $core_x}] [expr {[$box yMin] / double($dbu) - $core_y}] \
        [expr {[$box xMax] / double($dbu) - $core_x}] [expr {[$box yMax] / double($dbu) - $core_y}]]
}

foreach box $boxes {
    lassign $box x1 y1 x2 y2
    add_blockage [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}] 0

    set above $core_h
    set below 0.0
    foreach other $boxes {
        lassign $other ox1 oy1 ox2 oy2
        if {$other eq $box || $ox2 <= $x1 || $ox1 >= $x2} {
            continue
        }
        if {$oy1 >= $y2} { set above [expr {min($above, $oy1)}] }
        if {$oy2 <= $y1} { set below [expr {max($below, $oy2)}] }
    }
    if {$above - $y2 > 0 && $above - $y2 < $min_row_height} {
        add_blockage [expr {$x1 - $halo}] $y2 [expr {$x2 + $halo}] $above 0
    }
    if {$y1 - $below > 0 && $y1 - $below < $min_row_height} {
        add_blockage [expr {$x1 - $halo}] $below [expr {$x2 + $halo}] $y1 0
    }
}

add_blockage [expr {$channel + 2 * $ref_w}] [expr {$core_h - $ref_h}] [expr {2 * $channel + 2 * $ref_w}] $core_h 1
