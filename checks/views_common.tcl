# ------------------------------------------------------------------------------
# views_common.tcl : inputs and platform views for the view read-back
# ------------------------------------------------------------------------------
# Any input that is missing or wrong stops the session with exit status 2. A
# finding against a view is counted with views_fail and ends the session with
# exit status 1 in views_finish.

set ::views_failures 0

proc views_stop {message} {
    puts "FAIL: $message"
    exit 2
}

proc views_fail {message} {
    puts "FAIL: $message"
    incr ::views_failures
}

proc views_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        views_stop "$name is not set"
    }
    return $::env($name)
}

proc views_file {path} {
    if {![file readable $path] || [file size $path] == 0} {
        views_stop "cannot read $path"
    }
    return $path
}

proc views_finish {what} {
    if {$::views_failures} {
        puts "FAIL: $what, $::views_failures finding(s)"
        exit 1
    }
    puts "PASS: $what"
}

# ------------------------------------------------------------------------------
# Platform views
# ------------------------------------------------------------------------------

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set macro_names {fakeram_256x64 fakeregfile_128x64 fakeram7_256x34 fakeram7_128x64}

proc read_platform_lefs {{with_macros 1}} {
    set lef_dir $::platform_dir/lef
    read_lef [views_file $lef_dir/asap7_tech_1x_201209.lef]
    foreach flavour {L SL} {
        read_lef [views_file $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef]
    }
    if {$with_macros} {
        foreach macro $::macro_names {
            read_lef [views_file $lef_dir/$macro.lef]
        }
    }
}

proc read_platform_libs {corner {with_macros 1}} {
    set lib_dir $::platform_dir/lib/NLDM
    foreach flavour {LVT SLVT} {
        foreach library [list AO_${flavour}_${corner}_nldm_211120.lib.gz \
                             INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                             OA_${flavour}_${corner}_nldm_211120.lib.gz \
                             SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
                             SEQ_${flavour}_${corner}_nldm_220123.lib] {
            read_liberty [views_file $lib_dir/asap7sc7p5t_$library]
        }
    }
    if {$with_macros} {
        foreach macro $::macro_names {
            read_liberty [views_file $lib_dir/$macro.lib]
        }
    }
}

# Bit-level ports of a Verilog module header, as {name direction}
proc netlist_ports {path module} {
    set channel [open [views_file $path]]
    set text [read $channel 200000]
    close $channel
    set start [string first "module $module " $text]
    if {$start < 0} {
        views_stop "no module $module in $path"
    }
    set header_end [string first ");" $text $start]
    set ports {}
    foreach line [lrange [split [string range $text $header_end end] "\n"] 1 end] {
        if {[regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;\s]+)\s*;} $line -> direction high low name]} {
            if {$high eq ""} {
                dict set ports $name $direction
            } else {
                for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                    dict set ports "$name\[$bit\]" $direction
                }
            }
        } elseif {[string trim $line] ne ""} {
            break
        }
    }
    return $ports
}
