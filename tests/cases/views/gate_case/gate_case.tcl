# ------------------------------------------------------------------------------
# gate_case.tcl : scan shift constraints on one clock gate
# ------------------------------------------------------------------------------

set platform_dir $env(PLATFORM_DIR)
set variant      $env(GATE_VARIANT)
set here         [file dirname [info script]]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_verilog $here/gate_case.v
link_design gate_case

# ------------------------------------------------------------------------------
# Constraints of the variant
# ------------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]
set_load 5.0 [all_outputs]

set reference [list -reference_pin [get_pins u_gated/CLK]]
set budget_ports [get_ports {scan_in data_in enable}]

switch $variant {
    handoff {
        set_case_analysis 1 [get_ports scan_en]
    }
    scan_en_free {
        lappend budget_ports [get_ports scan_en]
    }
    gate_pin_held {
        set_case_analysis 1 [get_pins u_gate/SE]
        lappend budget_ports [get_ports scan_en]
    }
    enable_held {
        set_case_analysis 1 [get_ports enable]
        lappend budget_ports [get_ports scan_en]
    }
    reference_ungated {
        set_case_analysis 1 [get_ports scan_en]
        set reference [list -reference_pin [get_pins u_free/CLK]]
    }
    reference_port {
        set_case_analysis 1 [get_ports scan_en]
        set reference {}
    }
    flop_pin_held {
        set_case_analysis 1 [get_pins u_gated/SE]
        lappend budget_ports [get_ports scan_en]
        set reference [list -reference_pin [get_pins u_free/CLK]]
    }
    default {
        puts "FAIL: unknown variant $variant"
        exit 2
    }
}

set_input_delay  3000 -max -clock scan_clk {*}$reference $budget_ports
set_input_delay  0    -min -clock scan_clk {*}$reference $budget_ports
set_output_delay 3000 -max -clock scan_clk {*}$reference [all_outputs]
set_output_delay 0    -min -clock scan_clk {*}$reference [all_outputs]

# ------------------------------------------------------------------------------
# Arcs of the gate
# ------------------------------------------------------------------------------

report_disabled_edges
report_edges -from [get_pins u_gate/CLK] -to [get_pins u_gate/GCLK]

# ------------------------------------------------------------------------------
# Findings
# ------------------------------------------------------------------------------

proc clock_edges {pin_name} {
    set edges {}
    foreach transition {rise fall} {
        set arrival [get_property [get_pins $pin_name] arrival_max_$transition]
        if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
            lappend edges $transition
        }
    }
    return [expr {[llength $edges] ? [join $edges +] : "none"}]
}

proc path_slack {args} {
    set paths [find_timing_paths {*}$args]
    if {![llength $paths]} {
        return untimed
    }
    return [sta::format_time [[lindex $paths 0] slack] 1]
}

with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set endpoints [lmap line [lrange [split [string trim $unconstrained] "\n"] 1 end] { string trim $line }]

puts "variant $variant"
puts "  gated clock edges   [clock_edges u_gated/CLK]"
puts "  unconstrained       [expr {[llength $endpoints] ? [join [lsort $endpoints] { }] : "none"}]"
puts "  scan_in to u_gated  setup [path_slack -from [get_ports scan_in] -to [get_pins u_gated/SI] -path_delay max] hold [path_slack -from [get_ports scan_in] -to [get_pins u_gated/SI] -path_delay min]"
puts "  u_gated to scan_out setup [path_slack -to [get_ports scan_out] -path_delay max] hold [path_slack -to [get_ports scan_out] -path_delay min]"
