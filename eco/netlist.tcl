# ------------------------------------------------------------------------------
# netlist.tcl : ECO stage 1, new logic into the routed database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set ::eco_new_cells     {}
set ::eco_new_nets      {}
set ::eco_touched_nets  {}
set ::eco_old_nets      {}
set ::eco_removed_cells {}

read_db [eco_file [eco_env ECO_BASE_ODB]]

# Edits written by cones.py
source [eco_file [eco_env ECO_EDITS]]

# Dead logic
eco_sweep

# Summary for the later stages
set summary [open $results_dir/eco_1_netlist.txt w]
puts $summary "new_cells [lsort $::eco_new_cells]"
puts $summary "removed_cells [lsort $::eco_removed_cells]"
puts $summary "touched_nets [lsort -unique $::eco_touched_nets]"
close $summary

puts "ECO netlist: [llength $::eco_new_cells] cells added, [llength $::eco_removed_cells] removed, [llength [lsort -unique $::eco_touched_nets]] nets touched"
write_db $results_dir/eco_1_netlist.odb
write_verilog $results_dir/eco_1_netlist.v
