# ------------------------------------------------------------------------------
# clock_even.tcl : layout tool's tree balancing after the hooks' edits
# ------------------------------------------------------------------------------

repair_clock_tree -max_skew $::env(CTS_MAX_SKEW) -judge_by skew -rounds 3
detailed_placement
estimate_parasitics -placement
