# ------------------------------------------------------------------------------
# scan_swap.tcl : plain flops to their scan twins
# ------------------------------------------------------------------------------
# Every DFFHQN becomes the LVT SDFH of the same drive, with SE on the
# scan_en port. Flops stay LVT, so a flop that floorplan repair moved to SLVT
# goes back. SI stays open until the chains are stitched by location after
# global placement. The synchronizers' DFFASRHQN flops have no scan twin and
# stay as they are.

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive]} {
        continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_L"]
    if {$scan_master eq "NULL" || $scan_master eq ""} {
        utl::error FLW 911 "no scan twin for [[$inst getMaster] getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL" && $net ne ""} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
utl::info FLW 912 "$swapped flops swapped to scan flops"

# Clock gates inferred by synthesis have their test enable tied low. Every
# gate must open in shift, so each one takes scan_en.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr gates
    }
}
utl::info FLW 913 "$gates clock gates given scan_en as test enable"

# Timing-driven placement may buffer scan_en with inverter pairs and hang a
# scan flop between them, which the stitching step refuses. The net is kept
# as it is until the stitching step builds its tree.
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
