# ------------------------------------------------------------------------------
# ref_capture.sby : tx to core handoff of the reference capture
# ------------------------------------------------------------------------------

[tasks]
# Proofs
proof     divider rtl
induction divider rtl
stops     rtl
restart   rtl

# Must fail
early     early_rtl
settled   early_rtl
late
wrong     rtl
reach     rtl

[options]
mode prove
induction: depth 24
multiclock on

[engines]
~induction: abc pdr
induction: smtbmc z3

[script]
divider: read_slang --top ref_capture_handoff handoff_clocks.sv ref_capture_handoff.sv memory_stubs.sv tdpd_ref_capture.v tdpd_sync_bit.v tdpd_mem_sp256x64.v
stops: read_slang --top ref_capture_handoff -G TX_MODEL=1 handoff_clocks.sv ref_capture_handoff.sv memory_stubs.sv tdpd_ref_capture.v tdpd_sync_bit.v tdpd_mem_sp256x64.v
restart: read_slang --top ref_capture_handoff -G TX_MODEL=2 handoff_clocks.sv ref_capture_handoff.sv memory_stubs.sv tdpd_ref_capture.v tdpd_sync_bit.v tdpd_mem_sp256x64.v
early: read_slang --top ref_capture_handoff -G CHECKS=1 handoff_clocks.sv ref_capture_handoff.sv memory_stubs.sv tdpd_ref_capture.v tdpd_sync_bit.v tdpd_mem_sp256x64.v
settled: read_slang --top ref_capture_handoff -G CHECKS=4 handoff_clocks.sv ref_capture_handoff.sv memory_stubs.sv tdpd_ref_capture.v tdpd_sync_bit.v tdpd_mem_sp256x64.v
late: read_slang --top ref_capture_handoff -G CHECKS=2 handoff_clocks.sv ref_capture_handoff.sv memory_stubs.sv tdpd_ref_capture.v tdpd_sync_bit.v tdpd_mem_sp256x64.v
wrong: read_slang --top ref_capture_handoff -G WRONG_PHASE=1 handoff_clocks.sv ref_capture_handoff.sv memory_stubs.sv tdpd_ref_capture.v tdpd_sync_bit.v tdpd_mem_sp256x64.v
reach: read_slang --top ref_capture_handoff -G REACH=1 handoff_clocks.sv ref_capture_handoff.sv memory_stubs.sv tdpd_ref_capture.v tdpd_sync_bit.v tdpd_mem_sp256x64.v
prep -top ref_capture_handoff
# read_slang keeps gclk as a plain wire, so the registers on it are made
# global-clock flops here: one step each.
select -assert-min 1 w:gclk %co:+[CLK] t:* %i
formalff -clk2ff w:gclk %co:+[CLK] t:* %i
select -assert-none w:gclk %co:+[CLK] t:* %i

[files]
handoff_clocks.sv
ref_capture_handoff.sv
memory_stubs.sv
../../../rtl/tdpd_sync_bit.v
../../../rtl/tdpd_mem_sp256x64.v
rtl: ../../../rtl/tdpd_ref_capture.v
early_rtl: tdpd_ref_capture.v ../../../build/formal/handoff/mutants/tdpd_ref_capture_early.v
late: tdpd_ref_capture.v ../../../build/formal/handoff/mutants/tdpd_ref_capture_late.v
