# Tamarind-DPD

Tamarind-DPD is the band-limited predistortion adaptation engine of a
massive-MIMO radio unit's front-end ASIC. One flat block, `tamarind_dpd`,
captures 2,048 reference and 1,024 observation samples, accumulates the
correlation matrix of a 24-term memory polynomial in eight lanes, solves it by
conjugate gradient in binary32 and sends the new coefficient set to the
forward path. It is built in ASAP7 for 1474.56 MHz at SS (0.63 V, 100 C), in
two modes, `func` and `shift`.

STATUS_AND_PICTURE

## Targets and results

TARGET_TABLE

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `sim/` | simulation models of the four SRAM macros |
| `model/` | Python reference model and the vector generator |
| `tests/` | top-level testbench (`bench/`), unit tests (`unit/`), vectors (`cases/`) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, macro, pin, power-grid, scan and placement scripts |
| `tools/` | synthesis, place-and-route and simulator set-up; see `tools/README.rst` |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review |
| `runs/` | run table and run records |

## Test

The test command, which CI runs, is

    make ci

It runs the lock, design and bench checks of `signoff`, the unit tests, the
flow at full size as far as it goes, `signoff run --early` on the placed
layout and the floorplan check.

## Tools needed

`signoff` (the sign-off command, version 1.6d), OpenROAD-flow-scripts with
the ASAP7 platform, Yosys, OpenROAD, Verilator, Python 3 and the team's
synthesis, place-and-route and simulation tools named in `tools/README.rst`.
