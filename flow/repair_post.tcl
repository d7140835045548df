# ------------------------------------------------------------------------------
# repair_post.tcl : flops back to LVT after timing repair
# ------------------------------------------------------------------------------
# Timing repair swaps thresholds on flops too, but flops stay LVT. The SLVT
# and LVT twins share their footprint, so the placement stays legal.

set db    [ord::get_db]
set block [ord::get_db_block]

set restored 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^((?:SDF|DFF|DHL|DLL|ICG)\w+)_ASAP7_75t_SL$} $name -> base]} {
        continue
    }
    $inst swapMaster [$db findMaster "${base}_ASAP7_75t_L"]
    incr restored
}
utl::info FLW 921 "$restored flops, latches and clock gates returned to LVT"
