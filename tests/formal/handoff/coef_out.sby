# ------------------------------------------------------------------------------
# coef_out.sby : core to tx hand-over of the coefficient output
# ------------------------------------------------------------------------------

[tasks]
# Proofs
proof     divider rtl
induction divider rtl
stops     rtl
restart   rtl

# Must fail
early
late
unguarded
wrong     rtl
reach     rtl
latewrite rtl

[options]
mode prove
induction: depth 24
multiclock on

[engines]
~induction: abc pdr
induction: smtbmc z3

[script]
divider: read_slang --top coef_out_handoff handoff_clocks.sv coef_out_handoff.sv memory_stubs.sv tdpd_coef_out.v tdpd_coef_store.v tdpd_mem_sp256x34.v
stops: read_slang --top coef_out_handoff -G TX_MODEL=1 handoff_clocks.sv coef_out_handoff.sv memory_stubs.sv tdpd_coef_out.v tdpd_coef_store.v tdpd_mem_sp256x34.v
restart: read_slang --top coef_out_handoff -G TX_MODEL=2 handoff_clocks.sv coef_out_handoff.sv memory_stubs.sv tdpd_coef_out.v tdpd_coef_store.v tdpd_mem_sp256x34.v
early: read_slang --top coef_out_handoff handoff_clocks.sv coef_out_handoff.sv memory_stubs.sv tdpd_coef_out.v tdpd_coef_store.v tdpd_mem_sp256x34.v
late: read_slang --top coef_out_handoff -G PHASE_RULE=0 handoff_clocks.sv coef_out_handoff.sv memory_stubs.sv tdpd_coef_out.v tdpd_coef_store.v tdpd_mem_sp256x34.v
unguarded: read_slang --top coef_out_handoff -G TX_MODEL=2 -G PHASE_RULE=0 handoff_clocks.sv coef_out_handoff.sv memory_stubs.sv tdpd_coef_out.v tdpd_coef_store.v tdpd_mem_sp256x34.v
wrong: read_slang --top coef_out_handoff -G WRONG_PHASE=1 handoff_clocks.sv coef_out_handoff.sv memory_stubs.sv tdpd_coef_out.v tdpd_coef_store.v tdpd_mem_sp256x34.v
reach: read_slang --top coef_out_handoff -G REACH=1 handoff_clocks.sv coef_out_handoff.sv memory_stubs.sv tdpd_coef_out.v tdpd_coef_store.v tdpd_mem_sp256x34.v
latewrite: read_slang --top coef_out_handoff -G TX_MODEL=2 -G REACH=2 handoff_clocks.sv coef_out_handoff.sv memory_stubs.sv tdpd_coef_out.v tdpd_coef_store.v tdpd_mem_sp256x34.v
prep -top coef_out_handoff
# read_slang keeps gclk as a plain wire, so the registers on it are made
# global-clock flops here: one step each.
select -assert-min 1 w:gclk %co:+[CLK] t:* %i
formalff -clk2ff w:gclk %co:+[CLK] t:* %i
select -assert-none w:gclk %co:+[CLK] t:* %i

[files]
handoff_clocks.sv
coef_out_handoff.sv
memory_stubs.sv
../../../rtl/tdpd_coef_store.v
../../../rtl/tdpd_mem_sp256x34.v
rtl: ../../../rtl/tdpd_coef_out.v
early: tdpd_coef_out.v ../../../build/formal/handoff/mutants/tdpd_coef_out_early.v
late: tdpd_coef_out.v ../../../build/formal/handoff/mutants/tdpd_coef_out_late.v
unguarded: tdpd_coef_out.v ../../../build/formal/handoff/mutants/tdpd_coef_out_unguarded.v
