# ------------------------------------------------------------------------------
# report_place.tcl : placed timing at the slow corner, and a picture
# ------------------------------------------------------------------------------
# Run by openroad on the placed DEF, with the slow libraries, the functional
# constraints with their derates and uncertainty, and placement parasitics.

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x64 fakeregfile_128x64 fakeram7_256x34 fakeram7_128x64} {
    read_lef $platform/lef/$lef.lef
}
foreach vt {LVT SLVT} {
    foreach lib [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                      SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$lib
    }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x34 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
}

read_def $::env(PLACED_DEF)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -format end

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set counts {}
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    regexp {_ASAP7_75t_(\w+)$} $cell -> flavour
    if {[info exists flavour]} {
        dict incr counts $flavour
        unset flavour
    }
}
puts "cells by flavour: $counts"

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

if {[info exists ::env(PICTURE_PNG)]} {
    save_image -width 1200 $::env(PICTURE_PNG)
}
