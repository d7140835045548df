# ------------------------------------------------------------------------------
# common.tcl : settings and procedures of the ECO stages
# ------------------------------------------------------------------------------

proc eco_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "ECO: $name is not set"
        exit 2
    }
    return $::env($name)
}

proc eco_file {path} {
    if {![file readable $path]} {
        puts stderr "ECO: cannot read $path"
        exit 2
    }
    return $path
}

set platform_dir [eco_env PLATFORM_DIR]
set results_dir  [eco_env ECO_RESULTS]
set macro_names  {fakeram_256x64 fakeregfile_128x64 fakeram7_256x34 fakeram7_128x64}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
# Slow and fast corners as in the layout flow, with the flow's constraints and
# the base layout's extracted parasitics. Nets that the ECO adds or changes
# have none until they are routed, so they are timed as pin loads only.

proc eco_load_timing {sdc spef} {
    global platform_dir macro_names
    define_corners slow fast
    foreach {corner name} {slow SS fast FF} {
        foreach flavour {LVT SLVT} {
            foreach library [list AO_${flavour}_${name}_nldm_211120.lib.gz \
                                 INVBUF_${flavour}_${name}_nldm_220122.lib.gz \
                                 OA_${flavour}_${name}_nldm_211120.lib.gz \
                                 SIMPLE_${flavour}_${name}_nldm_211120.lib.gz \
                                 SEQ_${flavour}_${name}_nldm_220123.lib] {
                read_liberty -corner $corner [eco_file $platform_dir/lib/NLDM/asap7sc7p5t_$library]
            }
        }
        foreach macro $macro_names {
            read_liberty -corner $corner [eco_file $platform_dir/lib/NLDM/$macro.lib]
        }
    }
    read_sdc [eco_file $sdc]
    source [eco_file $platform_dir/setRC.tcl]
    if {$spef ne ""} {
        foreach corner {slow fast} {
            read_spef -corner $corner [eco_file $spef]
        }
    }
}

proc eco_report_timing {label} {
    foreach corner {slow fast} {
        puts [format "ECO %s: %s worst setup %.1f ps, worst hold %.1f ps" $label $corner \
                  [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
    }
}

# ------------------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------------------

proc eco_block {} {
    return [ord::get_db_block]
}

proc eco_inst {name} {
    set inst [[eco_block] findInst $name]
    if {$inst eq "NULL"} {
        puts stderr "ECO: no instance $name in the layout"
        exit 1
    }
    return $inst
}

proc eco_iterm {name pin} {
    set iterm [[eco_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        puts stderr "ECO: $name has no pin $pin"
        exit 1
    }
    return $iterm
}

# A reference names a net of the layout: "net NAME" (made if new),
# "port NAME" or "pin INSTANCE PIN" (the net on that pin, made if it has none).
proc eco_net {kind args} {
    set block [eco_block]
    switch -- $kind {
        net {
            set net [$block findNet [lindex $args 0]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [lindex $args 0]]
                lappend ::eco_new_nets [lindex $args 0]
            }
        }
        port {
            set bterm [$block findBTerm [lindex $args 0]]
            if {$bterm eq "NULL"} {
                puts stderr "ECO: no port [lindex $args 0]"
                exit 1
            }
            set net [$bterm getNet]
        }
        pin {
            set iterm [eco_iterm [lindex $args 0] [lindex $args 1]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[lindex $args 0]_[lindex $args 1]_eco"]
                $iterm connect $net
            }
        }
        default {
            puts stderr "ECO: unknown reference $kind"
            exit 1
        }
    }
    return $net
}

proc eco_add_cell {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        puts stderr "ECO: no cell $master_name"
        exit 1
    }
    odb::dbInst_create [eco_block] $master $name
    lappend ::eco_new_cells $name
}

proc eco_connect {name pin args} {
    set net [eco_net {*}$args]
    [eco_iterm $name $pin] connect $net
    lappend ::eco_touched_nets [$net getName]
}

# The net that a pin reads, followed back through buffers to its driver
proc eco_source_iterm {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]]} {
            return $driver
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Moves a load to another net. With "from", the load is the input of the
# instance that reads that source, even where the layout swapped the pins of
# the gate, and any buffers between stay where they are.
proc eco_reconnect {name pin args} {
    set from_index [lsearch -exact $args from]
    set to [lrange $args 0 [expr {$from_index < 0 ? [llength $args] - 1 : $from_index - 1}]]
    set inst [eco_inst $name]
    set iterm [eco_iterm $name $pin]
    if {$from_index >= 0} {
        set source [lrange $args [expr {$from_index + 1}] end]
        set source_net [eco_net {*}$source]
        set wanted ""
        foreach driver [$source_net getITerms] {
            if {[$driver isOutputSignal]} {
                set wanted $driver
            }
        }
        set candidates [concat [list $iterm] [$inst getITerms]]
        set iterm ""
        foreach candidate $candidates {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" \
                    && [eco_source_iterm $candidate] eq $wanted} {
                set iterm $candidate
                break
            }
        }
        if {$iterm eq ""} {
            puts stderr "ECO: no input of $name reads [lindex $source 1] of [lindex $source 0]"
            exit 1
        }
    }
    set old [$iterm getNet]
    set net [eco_net {*}$to]
    $iterm disconnect
    $iterm connect $net
    lappend ::eco_touched_nets [$net getName]
    if {$old ne "NULL"} {
        lappend ::eco_old_nets [$old getName]
        lappend ::eco_touched_nets [$old getName]
    }
    puts "ECO: $name/[[$iterm getMTerm] getName] from [expr {$old eq "NULL" ? "none" : [$old getName]}] to [$net getName]"
}

# Gates, buffers and ties left without loads by the moves, and their nets
proc eco_sweep {} {
    set block [eco_block]
    set removed 0
    set nets [lsort -unique $::eco_old_nets]
    while {[llength $nets] > 0} {
        set next {}
        foreach name $nets {
            set net [$block findNet $name]
            if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
                continue
            }
            set driver ""
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                } else {
                    incr loads
                }
            }
            if {[llength [$net getITerms]] == 0} {
                lappend ::eco_touched_nets [$net getName]
                odb::dbNet_destroy $net
                continue
            }
            if {$loads > 0 || $driver eq ""} {
                continue
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(INV|BUF|AND|OR|NAND|NOR|XOR|XNOR|AO|OA|AOI|OAI|MAJ|TIE|HB)} $master]} {
                continue
            }
            set busy 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                    foreach other [[$iterm getNet] getITerms] {
                        if {![$other isOutputSignal]} {
                            set busy 1
                        }
                    }
                }
            }
            if {$busy} {
                continue
            }
            # Nets that lose a pin are routed again, so that no wire is left
            # hanging where the cell was.
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [[$iterm getNet] getName]
                    lappend ::eco_touched_nets [[$iterm getNet] getName]
                }
            }
            puts "ECO: removed [$inst getName] ($master)"
            lappend ::eco_removed_cells [$inst getName]
            lappend ::eco_touched_nets [$net getName]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
        set nets [lsort -unique $next]
    }
    return $removed
}

# ------------------------------------------------------------------------------
# Registers and scan chains
# ------------------------------------------------------------------------------
# Chain order and clock trees come from the base layout's chains file, beside
# its database unless ECO_BASE_CHAINS names another. The layout tool has no
# JSON reader, so the cells are found by pattern in the file.

proc eco_json_string {text} {
    return [string map {\\\\ \\ \\\" \"} $text]
}

proc eco_chains {} {
    if {[info exists ::eco_chains]} {
        return $::eco_chains
    }
    set path [file join [file dirname [eco_env ECO_BASE_ODB]] scan_chains.json]
    if {[info exists ::env(ECO_BASE_CHAINS)] && $::env(ECO_BASE_CHAINS) ne ""} {
        set path $::env(ECO_BASE_CHAINS)
    }
    set handle [open [eco_file $path]]
    set text [read $handle]
    close $handle
    set string {"((?:[^"\\]|\\.)*)"}
    set ::eco_chains {}
    set ::eco_tree_of {}
    foreach part [lrange [split [string map [list {"scan_in"} \x01] $text] \x01] 1 end] {
        if {![regexp "^\\s*:\\s*$string" $part -> scan_input] || ![regexp {"length":\s*(\d+)} $part -> length]} {
            puts stderr "ECO: unread chain in $path"
            exit 1
        }
        set cells {}
        foreach {-> name kind tree} [regexp -all -inline "\\\[\\s*$string,\\s*$string,\\s*$string\\s*\\\]" $part] {
            lappend cells [list [eco_json_string $name] $kind [eco_json_string $tree]]
            if {$kind eq "flop"} {
                dict set ::eco_tree_of [eco_json_string $name] [eco_json_string $tree]
            }
        }
        if {[llength [lsearch -all -exact -index 1 $cells flop]] != $length} {
            puts stderr "ECO: $scan_input in $path lists $length flops, [llength $cells] cells read"
            exit 1
        }
        dict set ::eco_chains [eco_json_string $scan_input] $cells
    }
    puts "ECO: [dict size $::eco_chains] chains, [dict size $::eco_tree_of] flops read from $path"
    return $::eco_chains
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A new cell is not placed yet. Its place is taken as the mean of the placed
# cells within three nets of it, reached through other new cells. Nets of
# more than 50 pins (resets, enables) are left out, so they do not pull it.
proc eco_estimate_location {inst} {
    set seen [dict create [$inst getName] 1]
    set front [list $inst]
    set x 0
    set y 0
    set count 0
    for {set depth 0} {$depth < 3 && [llength $front] > 0} {incr depth} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 50} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {[dict exists $seen [$other_inst getName]]} {
                        continue
                    }
                    dict set seen [$other_inst getName] 1
                    if {[$other_inst getPlacementStatus] eq "NONE"} {
                        lappend next $other_inst
                        continue
                    }
                    lassign [eco_centre $other_inst] cx cy
                    incr x $cx
                    incr y $cy
                    incr count
                }
            }
        }
        set front $next
    }
    if {$count == 0} {
        puts stderr "ECO: [$inst getName] has no placed cell near it"
        exit 1
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# The clock pin joins the leaf net of the nearest register below the same
# source (a clock gate's or multiplexer's output, or a port), found by
# walking down the tree's buffers.
proc eco_clock_register {name args} {
    set inst [eco_inst $name]
    set location [eco_estimate_location $inst]
    set ::eco_location($name) $location
    set best ""
    set pending [list [eco_net {*}$args]]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set other [$iterm getInst]
            set master [$other getMaster]
            if {[regexp {^(BUF|HB)} [$master getName]]} {
                set output [[$other findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm QN] ne "NULL" && $other ne $inst} {
                set distance [eco_distance $location [eco_centre $other]]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $other $net]
                }
            }
        }
    }
    if {$best eq ""} {
        puts stderr "ECO: no register below the clock source of $name"
        exit 1
    }
    lassign $best distance neighbour leaf
    [$inst findITerm CLK] connect $leaf
    lappend ::eco_touched_nets [$leaf getName]
    set ::eco_clock_neighbour($name) [$neighbour getName]
    puts [format "ECO: %s/CLK on %s beside %s, %.1f um from its estimated place" $name [$leaf getName] \
              [$neighbour getName] [expr {double($distance) / [[eco_block] getDbUnitsPerMicron]}]]
}

proc eco_scan_pin {cell} {
    lassign $cell name kind
    return [eco_iterm $name [expr {$kind eq "flop" ? "SI" : "D"}]]
}

proc eco_scan_point {scan_input cells index} {
    if {$index >= 0 && $index < [llength $cells]} {
        return [eco_centre [eco_inst [lindex $cells $index 0]]]
    }
    set port [expr {$index < 0 ? $scan_input : [string map {scan_in scan_out} $scan_input]}]
    set box [[lindex [[[eco_block] findBTerm $port] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The scan pin that reads a net, followed back from a later scan pin through
# buffers and inverters that timing repair put on the path
proc eco_scan_load {iterm net} {
    set start $iterm
    while {[$iterm getNet] ne $net} {
        set driver ""
        if {[$iterm getNet] ne "NULL"} {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
            puts stderr "ECO: [[$start getInst] getName] does not read [$net getName] on its scan path"
            exit 1
        }
        set iterm [$driver findITerm A]
    }
    return $iterm
}

# A new scan flop goes into the shortest chain of its clock tree, beside the
# nearest flop of that tree there. It goes after that flop only where the
# next cell is a flop of the same tree, so that every lockup keeps its
# launching flop.
proc eco_scan_insert {name} {
    set chains [eco_chains]
    set inst [eco_inst $name]
    set location $::eco_location($name)
    set neighbour $::eco_clock_neighbour($name)
    set tree ""
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        set other [[$iterm getInst] getName]
        if {[dict exists $::eco_tree_of $other]} {
            set tree [dict get $::eco_tree_of $other]
            break
        }
    }
    if {$tree eq ""} {
        puts stderr "ECO: no chain flop shares the clock leaf of $name"
        exit 1
    }

    set best ""
    dict for {scan_input cells} $chains {
        set length [llength [lsearch -all -exact -index 1 $cells flop]]
        set nearest ""
        for {set i 0} {$i < [llength $cells]} {incr i} {
            lassign [lindex $cells $i] cell kind cell_tree
            if {$kind ne "flop" || $cell_tree ne $tree} {
                continue
            }
            set distance [eco_distance $location [eco_centre [eco_inst $cell]]]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $i]
            }
        }
        if {$nearest ne "" && ($best eq "" || $length < [lindex $best 0]
                               || ($length == [lindex $best 0] && [lindex $nearest 0] < [lindex $best 1]))} {
            set best [list $length {*}$nearest $scan_input]
        }
    }
    lassign $best length distance index scan_input
    set cells [dict get $chains $scan_input]

    # Before or after the nearest flop, whichever adds less wire
    set here [eco_scan_point $scan_input $cells $index]
    set before [eco_scan_point $scan_input $cells [expr {$index - 1}]]
    set position $index
    set cost [expr {[eco_distance $before $location] + [eco_distance $location $here] - [eco_distance $before $here]}]
    set next [lindex $cells [expr {$index + 1}]]
    if {$next ne "" && [lindex $next 1] eq "flop" && [lindex $next 2] eq $tree} {
        set after [eco_scan_point $scan_input $cells [expr {$index + 1}]]
        if {[eco_distance $here $location] + [eco_distance $location $after] - [eco_distance $here $after] < $cost} {
            set position [expr {$index + 1}]
        }
    }

    set load [eco_scan_pin [lindex $cells $position]]
    set net [$load getNet]
    $load disconnect
    [$inst findITerm SI] connect $net
    set output [eco_net pin $name QN]
    $load connect $output
    set enable [[eco_iterm [lindex $cells $index 0] SE] getNet]
    [$inst findITerm SE] connect $enable
    lappend ::eco_touched_nets [$net getName] [$output getName] [$enable getName]

    dict set ::eco_chains $scan_input [linsert $cells $position [list $name flop $tree]]
    dict set ::eco_tree_of $name $tree
    puts "ECO: $name into $scan_input ($length flops, tree $tree) at $position, before [lindex $cells $position 0]"
}

# A removed register leaves its chain first: the next scan pin takes the net
# on its SI. Its data cone goes with the sweep.
proc eco_remove_register {name} {
    set inst [eco_inst $name]
    set found ""
    dict for {scan_input cells} [eco_chains] {
        set index [lsearch -exact -index 0 $cells $name]
        if {$index >= 0} {
            set found [list $scan_input $index]
            break
        }
    }
    if {$found ne ""} {
        lassign $found scan_input index
        set cells [dict get $::eco_chains $scan_input]
        if {$index + 1 < [llength $cells]} {
            set next [eco_scan_pin [lindex $cells [expr {$index + 1}]]]
        } else {
            set port_net [[[eco_block] findBTerm [string map {scan_in scan_out} $scan_input]] getNet]
            set next ""
            foreach iterm [$port_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set next [[$iterm getInst] findITerm A]
                }
            }
            if {$next eq ""} {
                puts stderr "ECO: no buffer drives the scan output of $scan_input"
                exit 1
            }
        }
        set load [eco_scan_load $next [[$inst findITerm QN] getNet]]
        set scan_net [[$inst findITerm SI] getNet]
        $load disconnect
        $load connect $scan_net
        lappend ::eco_touched_nets [$scan_net getName]
        dict set ::eco_chains $scan_input [lreplace $cells $index $index]
        puts "ECO: $name out of $scan_input, [[$load getInst] getName]/[[$load getMTerm] getName] on [$scan_net getName]"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lappend ::eco_touched_nets [$net getName]
        if {[[$iterm getMTerm] getName] in {D QN}} {
            lappend ::eco_old_nets [$net getName]
        }
    }
    odb::dbInst_destroy $inst
    lappend ::eco_removed_cells $name
    puts "ECO: removed $name"
}
