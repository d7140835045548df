# ------------------------------------------------------------------------------
# views_block.tcl : abstract and scan-inserted netlist of the block
# ------------------------------------------------------------------------------

set design $env(VIEWS_DESIGN)
set out    $env(VIEWS_OUT)

read_db $env(VIEWS_ODB)

write_abstract_lef -bloat_occupied_layers $out/$design.lef

# Taps, fillers and decaps carry no logic and have no timing model.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $out/$design.v
