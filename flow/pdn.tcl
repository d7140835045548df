# ------------------------------------------------------------------------------
# pdn.tcl : power grid from M1 rails to the M9 block pins
# ------------------------------------------------------------------------------
# M1 and M2 rails under the rows, M5 straps over the core and the macros, and
# an M8 and M9 mesh fed from M9 block pins. M6 and M7 carry no straps, so they
# stay free for signals; the M5 to M8 connection is a via stack.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE -pins M9

add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4  -offset 0.3

# The mesh pitch puts three M8 straps of each supply over every regfile. At
# twice the pitch an observation regfile hung on a single via stack, and its
# static drop was 9% of the supply.
add_pdn_stripe -grid core_grid -layer M8 -width 1.6  -spacing 1.6   -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core_grid -layer M9 -width 1.6  -spacing 1.6   -pitch 10.8 -offset 5.4

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}

# Cut pitches set wider than pdngen's own, whose V6 and V8 arrays break the
# kit's cut spacing.
# Eight rows of cuts keep the M6 landing of each M5-to-M8 stack under the
# kit's 0.64 um height limit, and give V7 the same rows as V6, so that M7
# encloses the end cuts.
add_pdn_connect -grid core_grid -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------
# The macros' supply pins are M4 bars across their width. M5 straps at half
# the core grid's pitch run over them and land on every bar, so that the
# 8.36 um regfiles get two strap pairs.

set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary

add_pdn_stripe -grid macro_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
