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
write_sdc $env(VIEWS_OUT_SDC)
