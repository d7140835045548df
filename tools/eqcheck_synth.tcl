# ------------------------------------------------------------------------------
# eqcheck_synth.tcl : synthesis with stages and hints for eqcheck
# ------------------------------------------------------------------------------
# Runs tools/synth.tcl unchanged, so the settings stay those of the flow. Only
# synthesize is wrapped, to keep the stages that guide the equivalence search.

set stages_dir $env(EQCHECK_STAGES)
set hints_dir  $env(EQCHECK_HINTS)
file delete -force $stages_dir $hints_dir

rename synthesize flow_synthesize
proc synthesize {args} {
    flow_synthesize {*}$args -stages $::stages_dir
}

source $env(SYNTH_SCRIPT)

# ------------------------------------------------------------------------------
# Hints
# ------------------------------------------------------------------------------

write_hints $hints_dir
