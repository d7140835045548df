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
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [[$iterm getNet] getName]
                }
            }
            puts "ECO: removed [$inst getName] ($master)"
            lappend ::eco_removed_cells [$inst getName]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
        set nets [lsort -unique $next]
    }
    return $removed
}
