# ------------------------------------------------------------------------------
# views_corner.tcl : parasitics and timing model at one corner
# ------------------------------------------------------------------------------
# One corner per session: with several corners loaded, the fast model takes
# the slow corner's clock-to-output.

set corner $env(VIEWS_CORNER)
set design $env(VIEWS_DESIGN)
set out    $env(VIEWS_OUT)

foreach lib $env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $env(VIEWS_ODB)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The platform's extraction rules hold a single model, so each corner's SPEF
# comes from the same model. A trial on a stage before routing takes the
# placement estimate and writes no SPEF, so the views target still fails.

if {$env(VIEWS_ESTIMATE)} {
    source $env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $env(VIEWS_RULES)
    write_spef $out/${design}_$corner.spef
    read_spef $out/${design}_$corner.spef
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# The port budgets' helper measures the built tree only when told it exists.
set ::clock_tree_built 1
read_sdc $env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
