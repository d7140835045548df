# ------------------------------------------------------------------------------
# pins.tcl : block pins by edge, following the data flow
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc port_names {patterns} {
    return [lmap port [get_ports $patterns] { get_name $port }]
}

# ------------------------------------------------------------------------------
# West: reference in and coefficient out
# ------------------------------------------------------------------------------
# Middle of the edge, between the REF pairs in the north-west and the COEF pair
# in the south-west, where the tx_clk input and output registers sit.

set west_low  [expr {0.36 * $die_height}]
set west_high [expr {0.64 * $die_height}]
set_io_pin_constraint -region left:$west_low-$west_high \
    -pin_names [port_names {ref_data[*] ref_valid coef_data[*] coef_index[*] coef_set[*] coef_wr}]

# ------------------------------------------------------------------------------
# East: observation in
# ------------------------------------------------------------------------------
# Centred on the OBS block, whose east channel holds the input and write logic.

set east_low  [expr {0.38 * $die_height}]
set east_high [expr {0.62 * $die_height}]
set_io_pin_constraint -region right:$east_low-$east_high \
    -pin_names [port_names {orx_data[*] orx_valid}]

# ------------------------------------------------------------------------------
# South: APB, interrupt and scan
# ------------------------------------------------------------------------------
# APB beside the register file in the south-centre, scan inputs west of it
# and scan outputs east of it.

set apb_low  [expr {0.25 * $die_width}]
set apb_high [expr {0.45 * $die_width}]
set_io_pin_constraint -region bottom:$apb_low-$apb_high \
    -pin_names [port_names {presetn paddr[*] psel penable pwrite pwdata[*] prdata[*] pready pslverr irq}]

set scan_in_low   [expr {0.05 * $die_width}]
set scan_in_high  [expr {0.24 * $die_width}]
set_io_pin_constraint -region bottom:$scan_in_low-$scan_in_high \
    -pin_names [port_names {scan_en test_mode scan_in[*]}]

set scan_out_low  [expr {0.46 * $die_width}]
set scan_out_high [expr {0.95 * $die_width}]
set_io_pin_constraint -region bottom:$scan_out_low-$scan_out_high \
    -pin_names [port_names {scan_out[*]}]

# ------------------------------------------------------------------------------
# North: clocks and resets
# ------------------------------------------------------------------------------
# Centred, so that every domain root has a short way to its multiplexer.

set north_low  [expr {0.40 * $die_width}]
set north_high [expr {0.60 * $die_width}]
set_io_pin_constraint -region top:$north_low-$north_high \
    -pin_names [port_names {core_clk tx_clk orx_clk pclk scan_clk core_rst_n tx_rst_n orx_rst_n}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192 -corner_avoidance 5
