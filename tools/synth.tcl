# ------------------------------------------------------------------------------
# synth.tcl : flat gatesyn synthesis of the block
# ------------------------------------------------------------------------------
# Settings come from the environment, as tools.mk exports them.

set top       $env(SYNTH_TOP)
set sources   $env(SYNTH_SOURCES)
set sdc       $env(SYNTH_SDC)
set netlist   $env(SYNTH_NETLIST)
set reports   $env(SYNTH_REPORTS)
set platform  $env(PLATFORM_DIR)
file mkdir $reports

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# Slow corner only. LVT comes first, so it sets the units and is the base
# flavour; SLVT cells are chosen where a path needs them.

set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach macro {fakeram_256x64 fakeram7_256x34 fakeram7_128x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
               $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# The list from the Makefile bars DFFHQx4, which has no scan twin, and the
# SLVT flops and latches. The LVT clock gate is freed for inference.

set_dont_use $env(DONT_USE_CELLS)
unset_dont_use ICGx1_ASAP7_75t_L
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_rtl -top $top -ignore_assertions {*}$sources
if {[info exists env(SYNTH_PARAMETERS)]} {
    foreach parameter $env(SYNTH_PARAMETERS) { read_rtl -parameter $parameter }
}

# Registers keep their names and stay even where equal or constant, so that
# the RTL check and the scan chains see every register of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4 -max_bits 32

read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

set_thread_count $env(SYNTH_THREADS)
synthesize -effort medium

report_results
write_netlist -flat $netlist
write_cell_counts -netlist $netlist -top $top $reports/cell_counts.txt
