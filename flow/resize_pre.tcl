# ------------------------------------------------------------------------------
# resize_pre.tcl : scan enable tree before placement repair
# ------------------------------------------------------------------------------
# scan_en reaches every scan flop and clock gate. Both modes hold it by case
# analysis, and repair passes over a constant net, so the case analysis is
# lifted for this step and repair_design builds its buffer tree. Later steps
# read the constraints again.

unset_case_analysis [get_ports scan_en]
