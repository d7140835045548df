# ------------------------------------------------------------------------------
# eqcheck_netlist.tcl : netlist of a layout stage for eqcheck
# ------------------------------------------------------------------------------

read_db $env(EQCHECK_ODB)

# Taps, fillers and decaps carry no logic and have no timing model.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_cells [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_cells $env(EQCHECK_NETLIST)
