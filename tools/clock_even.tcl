# ------------------------------------------------------------------------------
# clock_even.tcl : layout tool's tree balancing after the hooks' edits
# ------------------------------------------------------------------------------

repair_clock_tree -max_skew 60 -judge_by skew -rounds 3
detailed_placement
estimate_parasitics -placement
