# ------------------------------------------------------------------------------
# cts_pre.tcl : clock wire model and macro clock pins off
# ------------------------------------------------------------------------------

# Timing repair settings of the tools
if {[info exists ::env(TIMING_REPAIR_TCL)] && $::env(TIMING_REPAIR_TCL) ne ""} {
    source $::env(TIMING_REPAIR_TCL)
}

# Clock wire model
# The tree is routed on M5 to M7, so it is built with M5's resistance rather
# than the platform's mean of every layer, and its trunks are priced on the
# layers that will carry them.
set_wire_rc -clock -layer M5
set_routing_layers -clock M5-M7

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]

# ==============================================================================
# Unit clock gates beside their registers
# ==============================================================================
# Placement leaves some gates of the units far from their registers, at the
# edge of a lane fence that they are not in. Each such gate joins the fence
# of its registers and moves to their middle, so that the tree builder sees
# where it will stand.

set moved_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clock_reset.* [$inst getName]]} {
        continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    set fences {}
    foreach load [$output getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        lassign [inst_center [$load getInst]] x y
        lappend xs $x
        lappend ys $y
        dict set fences [[$load getInst] getGroup] 1
    }
    if {[llength $xs] < 2} {
        continue
    }
    # A gate outside the fence of all its registers could not be legalized
    # beside them, so it joins that fence.
    set fence [dict keys $fences]
    if {[llength $fence] == 1 && $fence ne "NULL" && [$inst getGroup] eq "NULL"} {
        $fence addInst $inst
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
    set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
    lassign [inst_center $inst] x y
    if {abs($x - $middle_x) + abs($y - $middle_y) > 10 * [$block getDbUnitsPerMicron]} {
        $inst setLocation $middle_x $middle_y
        incr moved_gates
    }
}
utl::info FLW 947 "$moved_gates unit clock gates moved beside their registers"
detailed_placement

# Macro clock pins
# The tree builder would give the macros a tree of their own, clocked well
# apart from the registers around them. Their clock pins are taken off here
# and hung on their branch's register tree after the tree is built.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend ::macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
utl::info FLW 940 "[llength $::macro_clock_pins] macro clock pins taken off the tree"
