# ------------------------------------------------------------------------------
# views_model.tcl : abstract and timing model in an integration top
# ------------------------------------------------------------------------------
# One corner per session. Inputs come from the environment: VIEWS_DIR,
# VIEWS_CORNER (SS, TT or FF) and VIEWS_TOP_DIR, which holds views_top.v and
# views_top.sdc. The caller fails the session on any warning printed after
# the line "views: block", as for the constraints.

source [file join [file dirname [info script]] views_common.tcl]

set views_dir [views_env VIEWS_DIR]
set corner    [views_env VIEWS_CORNER]
set top_dir   [views_env VIEWS_TOP_DIR]
set design    tamarind_dpd
if {$corner ni {SS TT FF}} {
    views_stop "VIEWS_CORNER must be SS, TT or FF, not $corner"
}

# ------------------------------------------------------------------------------
# Expected pins
# ------------------------------------------------------------------------------
# Edge and clock of each port group, from the pin edges of the floorplan and
# the port table of the interface. Pins that the functional model leaves
# without arcs: penable is not read, and the scan pins are held by the mode.

set port_groups {
    {west  tx_clk  {ref_data ref_valid coef_data coef_index coef_set coef_wr}}
    {east  orx_clk {orx_data orx_valid}}
    {south pclk    {presetn paddr psel penable pwrite pwdata prdata pready pslverr irq}}
    {south -       {scan_en test_mode scan_in scan_out}}
    {north -       {core_clk tx_clk orx_clk pclk scan_clk}}
    {north core_clk {core_rst_n}}
    {north tx_clk  {tx_rst_n}}
    {north orx_clk {orx_rst_n}}
}
set clock_pins   {core_clk tx_clk orx_clk pclk}
set untimed_pins {penable scan_clk scan_en test_mode scan_in}

proc port_base {name} {
    regsub {\[\d+\]$} $name {} base
    return $base
}

proc port_group {name} {
    set base [port_base $name]
    foreach group $::port_groups {
        if {$base in [lindex $group 2]} {
            return $group
        }
    }
    return {}
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

read_platform_lefs 0
read_platform_libs $corner 0
puts "views: block"
read_lef [views_file $views_dir/$design.lef]

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || $master eq ""} {
    views_stop "the LEF holds no macro $design"
}
set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts [format "LEF: %s, class %s, %.3f x %.3f um, %d pins" $design [$master getType] $width $height [llength [$master getMTerms]]]
if {[$master getType] ne "BLOCK"} {
    views_fail "LEF class is [$master getType], not BLOCK"
}

set lef_ports {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set sig  [$mterm getSigType]
    set layers {}
    set box_count 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            incr box_count
        }
    }
    if {$box_count == 0} {
        views_fail "LEF pin $name has no shape"
        continue
    }
    if {$sig in {POWER GROUND}} {
        dict set supplies $name [list $sig [lsort -unique $layers] $box_count]
        continue
    }
    dict set lef_ports $name [string tolower [$mterm getIoType]]

    # Edge of the pin
    set bbox [$mterm getBBox]
    set edges {}
    if {[$bbox xMin] == 0} { lappend edges west }
    if {[$bbox xMax] == [$master getWidth]} { lappend edges east }
    if {[$bbox yMin] == 0} { lappend edges south }
    if {[$bbox yMax] == [$master getHeight]} { lappend edges north }
    set group [port_group $name]
    if {$group eq ""} {
        views_fail "LEF pin $name belongs to no port of the interface"
    } elseif {$edges ne [list [lindex $group 0]]} {
        views_fail "LEF pin $name lies on '$edges', not on the [lindex $group 0] edge"
    }
}

foreach {supply sig} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $supply]} {
        views_fail "LEF has no $supply pin"
    } else {
        lassign [dict get $supplies $supply] found_sig layers shapes
        puts "LEF: $supply $found_sig on $layers, $shapes shapes"
        if {$found_sig ne $sig || $layers ne {M9}} {
            views_fail "LEF pin $supply is $found_sig on $layers, not $sig on M9"
        }
    }
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

read_liberty [views_file $views_dir/${design}_$corner.lib]
set cell [get_lib_cells ${design}_$corner/$design]
if {$cell eq ""} {
    views_stop "no cell $design in library ${design}_$corner"
}

set lib_ports {}
foreach port [get_lib_pins -of_objects $cell] {
    if {[$port is_bus]} continue
    dict set lib_ports [get_name $port] [get_property $port direction]
}

# Arcs by pin: role and related pin
set arcs {}
set edge_count 0
foreach edge [join [get_timing_edges -of_objects $cell]] {
    # Clock tree latency arcs have no related pin.
    set from [$edge from]
    set related [expr {$from eq "NULL" ? "" : [$from name]}]
    dict lappend arcs [[$edge to] name] [list [$edge role] $related]
    incr edge_count
}
puts "Liberty: ${design}_$corner, [dict size $lib_ports] pins, $edge_count arcs"

proc has_arc {arcs pin roles {from ""}} {
    if {![dict exists $arcs $pin]} {
        return 0
    }
    foreach arc [dict get $arcs $pin] {
        lassign $arc role related
        if {$role in $roles && ($from eq "" || $related eq $from)} {
            return 1
        }
    }
    return 0
}

set untimed {}
dict for {name direction} $lib_ports {
    set base  [port_base $name]
    set group [port_group $name]
    set clock [lindex $group 1]
    if {$base in $::untimed_pins} {
        if {![dict exists $arcs $name]} {
            lappend untimed $name
        }
        continue
    }
    if {$base in $::clock_pins} {
        if {![has_arc $arcs $name {period width}]} {
            views_fail "clock pin $name has no period or pulse-width check"
        }
    } elseif {$direction eq "output"} {
        set from [expr {$clock eq "-" ? "" : $clock}]
        if {![has_arc $arcs $name {{Reg Clk to Q}} $from]} {
            views_fail "output $name has no clock-to-output arc[expr {$from eq "" ? "" : " from $from"}]"
        }
    } elseif {$direction eq "input"} {
        if {![has_arc $arcs $name {setup} $clock]} {
            views_fail "input $name has no setup check against $clock"
        }
        if {[string match *_rst_n $name] || $name eq "presetn"} continue
        if {![has_arc $arcs $name {hold} $clock]} {
            views_fail "input $name has no hold check against $clock"
        }
    }
}
puts "Liberty: pins without arcs, as expected: [llength $untimed] ([join [lsort -unique [lmap name $untimed { port_base $name }]] {, }])"

# ------------------------------------------------------------------------------
# Pins against the netlist
# ------------------------------------------------------------------------------

set netlist_ports [netlist_ports $views_dir/$design.v $design]
puts "Netlist: [dict size $netlist_ports] ports"
foreach {view_name view_ports} [list LEF $lef_ports Liberty $lib_ports] {
    dict for {name direction} $netlist_ports {
        if {![dict exists $view_ports $name]} {
            views_fail "$view_name has no pin $name"
        } elseif {[dict get $view_ports $name] ne $direction} {
            views_fail "$view_name pin $name is [dict get $view_ports $name], the netlist port $direction"
        }
    }
    dict for {name direction} $view_ports {
        if {![dict exists $netlist_ports $name]} {
            views_fail "$view_name pin $name is no port of the netlist"
        }
    }
}

# ------------------------------------------------------------------------------
# Integration top
# ------------------------------------------------------------------------------

read_verilog [views_file $top_dir/views_top.v]
link_design views_top
read_sdc [views_file $top_dir/views_top.sdc]

set checked {
    {ref_valid "input, tx_clk"}
    {orx_valid "input, orx_clk"}
    {coef_wr   "output, tx_clk"}
    {pready    "output, pclk"}
}
foreach item $checked {
    lassign $item pin label
    set block_pin [get_pins u_block/$pin]
    foreach delay {max min} {
        set ends [find_timing_paths -through $block_pin -path_delay $delay]
        if {[llength $ends] == 0} {
            views_fail "no $delay path through u_block/$pin"
            continue
        }
        set slack [[lindex $ends 0] slack]
        if {![string is double -strict $slack] || abs($slack) > 1e-6} {
            views_fail "the $delay path through u_block/$pin has no finite slack ($slack)"
            continue
        }
        puts [format "Top: %-9s (%s) %s slack %s ps" $pin $label $delay [sta::format_time $slack 2]]
    }
}
report_checks -through [get_pins u_block/coef_wr] -path_delay max

views_finish "abstract and model at $corner"
