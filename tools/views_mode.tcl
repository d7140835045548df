# ------------------------------------------------------------------------------
# views_mode.tcl : constraints of one mode as read on the layout
# ------------------------------------------------------------------------------
# The mode's SDC is read on the final layout at the slow corner and written
# back with every helper resolved, so that the hand-off needs no sign-off
# installation.

foreach lib $env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $env(VIEWS_ODB)
if {$env(VIEWS_ESTIMATE)} {
    source $env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $env(VIEWS_SPEF)
}

# The port budgets' helper measures the built tree only when told it exists.
set ::clock_tree_built 1
read_sdc $env(VIEWS_SDC)

if {$env(VIEWS_MODE) ne "shift"} {
    write_sdc $env(VIEWS_OUT_SDC)
    exit
}

# ------------------------------------------------------------------------------
# Shift mode for the chip's timer
# ------------------------------------------------------------------------------

proc constant_pins {} {
    set constants {}
    foreach pin [get_pins -hierarchical *] {
        set value [sta::pin_sim_logic_value $pin]
        if {$value eq "0" || $value eq "1"} {
            dict set constants [get_full_name $pin] $value
        }
    }
    return $constants
}

proc rising_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        return ""
    }
    return $arrival
}

proc stop {message} {
    puts "views_mode: $message"
    exit 1
}

# Gated registers
# The layout tool passes the clock through a held gate where the chip's timer
# does not, so the branches are found in the netlist and not by arrival.
set gated {}
set front [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "direction == output"]
while {[llength $front]} {
    set next {}
    foreach driver $front {
        foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]} {
                lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
            } else {
                dict set gated [get_full_name $load] 1
            }
        }
    }
    set front $next
}
set registers [all_registers -edge_triggered -clock_pins]
set ungated {}
foreach pin $registers {
    if {![dict exists $gated [get_full_name $pin]]} {
        lappend ungated $pin
    }
}
puts "views_mode: [llength $ungated] of [llength $registers] register clock pins on ungated branches"
if {![llength $ungated]} {
    stop "every register clock pin lies behind a clock gate"
}

# Scan enable at its loads
# OpenSTA, the chip's timer, passes no rising edge through an ICG whose SE pin
# is held at 1. The constant meets the when condition of the cell's
# falling-only CLK to GCLK arc, and the unconditional arc that carries the
# rising edge is then disabled. The constant is therefore moved from the
# scan_en port to every load that is neither a clock gate nor a buffer of the
# scan_en tree. The scan flops stay on SI and the gates pass the clock.
set held [constant_pins]
unset_case_analysis [get_ports scan_en]
set released [constant_pins]

set gate_pins {}
set tree_pins {}
set moved 0
dict for {name value} $held {
    if {[dict exists $released $name]} {
        continue
    }
    set pin  [get_pins $name]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[get_property $pin direction] ne "input"} {
        lappend tree_pins $name
    } elseif {[string match ICG* $cell]} {
        lappend gate_pins $name
    } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
        lappend tree_pins $name
    } else {
        set_case_analysis $value $pin
        incr moved
    }
}
puts "views_mode: scan_en held at $moved load pins, released at [llength $gate_pins] clock gate pins and [llength $tree_pins] tree pins"
if {$moved == 0 || [llength $gate_pins] == 0} {
    stop "scan_en reaches no scan flop or no clock gate"
}

set moved_constants [constant_pins]
set lost {}
foreach name [concat $gate_pins $tree_pins] {
    dict set lost $name 1
}
dict for {name value} $held {
    set kept [expr {[dict exists $moved_constants $name] && [dict get $moved_constants $name] eq $value}]
    if {$kept == [dict exists $lost $name]} {
        stop "pin $name differs from scan_en held at the port"
    }
}
if {[dict size $moved_constants] != [dict size $held] - [dict size $lost]} {
    stop "[dict size $moved_constants] constant pins, not [expr {[dict size $held] - [dict size $lost]}]"
}

# Tester budgets
# The budgets are referenced to the ungated register nearest the mean scan_clk
# arrival, not to sign-off's pick, which may lie behind a gate. A chip that
# holds scan_en at the block's port stops the clock at every gate again, and
# a reference behind a gate then times no scan port at all.
set arrivals {}
foreach pin $registers {
    set arrival [rising_arrival $pin]
    if {$arrival eq ""} {
        stop "register clock pin [get_full_name $pin] takes no rising scan_clk edge"
    }
    lappend arrivals $arrival
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set reference ""
foreach pin $ungated {
    set offset [expr {abs([rising_arrival $pin] - $mean)}]
    if {$reference eq "" || $offset < $best} {
        set reference [get_full_name $pin]
        set best $offset
    }
}
puts [format "views_mode: tester reference %s, %.1f ps from the mean arrival of %.1f ps" $reference $best $mean]

# Written constraints
# Only the tester budgets carry a reference pin in this mode. scan_en is no
# longer a constant at the gates, so it takes the input budget of scan_in[0],
# which the tester also drives.
set draft $env(VIEWS_OUT_SDC).draft
write_sdc $draft
set channel [open $draft]
set lines [split [read $channel] "\n"]
close $channel

set output {}
set references 0
set scan_en_delays 0
foreach line $lines {
    if {[regsub -all {\-reference_pin \[get_pins \{[^\}]*\}\]} $line "-reference_pin \[get_pins {$reference}\]" line]} {
        incr references
    }
    lappend output $line
    if {[regexp {^set_input_delay .*\[get_ports \{scan_in\[0\]\}\]$} $line]} {
        lappend output [string map [list {[get_ports {scan_in[0]}]} {[get_ports {scan_en}]}] $line]
        incr scan_en_delays
    }
}
puts "views_mode: $references delays referenced to $reference, $scan_en_delays delays on scan_en"
if {$references == 0 || $scan_en_delays != 2} {
    stop "expected tester budgets referenced to a pin and a max and min delay on scan_in\[0\]"
}

set channel [open $env(VIEWS_OUT_SDC) w]
puts -nonewline $channel [join $output "\n"]
close $channel
file delete $draft
