# ------------------------------------------------------------------------------
# route.tcl : ECO stage 3, changed nets routed and the rows filled
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_db [eco_file $results_dir/eco_2_place.odb]
set block [eco_block]
set summary [open [eco_file $results_dir/eco_2_place.txt]]
while {[gets $summary line] >= 0} {
    set ::eco_[lindex $line 0] [lrange $line 1 end]
}
close $summary

eco_load_timing [eco_env ECO_BASE_SDC] [eco_env ECO_SPEF]
set_dont_use [eco_env ECO_DONT_USE]

# ------------------------------------------------------------------------------
# Layers as in the layout flow
# ------------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------
# The nets that lost or gained pins give up their wires. Every other net
# keeps its wires, which the detailed router loads as they are and moves
# only to make way.

set rerouted 0
foreach name $::eco_touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "ECO route: wires of $rerouted changed nets taken out, [llength $::eco_touched_nets] nets to route"

global_route -verbose
detailed_route -output_drc $results_dir/eco_3_route_drc.rpt -verbose 1

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# The gaps left beside the new cells take the fill cells of the base layout.

set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller] && [string match FILLER* [$master getName]]} {
            lappend fill_masters [$master getName]
        }
    }
}
filler_placement -prefix ECO_FILLER_ $fill_masters
global_connect
check_placement -verbose

set antennas [check_antennas]
puts "ECO route: $antennas antenna violations"
eco_report_timing "after routing (estimated wires on changed nets)"

write_db $results_dir/eco_3_route.odb
write_verilog $results_dir/eco_3_route.v
