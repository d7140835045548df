# ------------------------------------------------------------------------------
# ref_capture_loads.sby : hand_load is the only way into the core side
# ------------------------------------------------------------------------------

[tasks]
# Proofs
proof    rtl

# Must fail
ungated
wdata

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top ref_capture_loads handoff_clocks.sv ref_capture_loads.sv memory_stubs.sv tdpd_ref_capture.v tdpd_sync_bit.v tdpd_mem_sp256x64.v
prep -top ref_capture_loads
# read_slang keeps gclk as a plain wire, so the registers on it are made
# global-clock flops here: one step each.
select -assert-min 1 w:gclk %co:+[CLK] t:* %i
formalff -clk2ff w:gclk %co:+[CLK] t:* %i
select -assert-none w:gclk %co:+[CLK] t:* %i
select -assert-count 5 w:shadow.hand_word w:shadow.hand_word_valid w:shadow.hand_start w:shadow.hand_done w:shadow.hand_gap
cutpoint w:shadow.hand_word w:shadow.hand_word_valid w:shadow.hand_start w:shadow.hand_done w:shadow.hand_gap

[files]
handoff_clocks.sv
ref_capture_loads.sv
memory_stubs.sv
../../../rtl/tdpd_sync_bit.v
../../../rtl/tdpd_mem_sp256x64.v
rtl: ../../../rtl/tdpd_ref_capture.v
ungated: tdpd_ref_capture.v ../../../build/formal/handoff/mutants/tdpd_ref_capture_ungated.v
wdata: tdpd_ref_capture.v ../../../build/formal/handoff/mutants/tdpd_ref_capture_wdata.v
