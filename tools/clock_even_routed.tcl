# ------------------------------------------------------------------------------
# clock_even_routed.tcl : layout tool's balancing of the routed trees
# ------------------------------------------------------------------------------

# The tree builder balances on placement estimates, and the long trunks of the
# lanes branch come out of routing later than it counted. The routed trees
# are evened out again on extracted wires, aimed well inside the 60 ps limit.
# A round that makes a clock worse is undone by the tool itself.
repair_clock_tree -max_skew 40 -judge_by skew -no_timing -rounds 3 \
    -extract_args "-ext_model_file $::env(RCX_RULES)"
