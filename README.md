# Tamarind-DPD

Tamarind-DPD is the band-limited predistortion adaptation engine of a
massive-MIMO radio unit's front-end ASIC. One flat block, `tamarind_dpd`,
captures 2,048 reference and 1,024 observation samples, accumulates the
correlation matrix of a 24-term memory polynomial in LANES correlation lanes,
solves it by conjugate gradient in binary32 and sends the new coefficient set
to the forward path. It is built in ASAP7 for 1474.56 MHz at SS (0.63 V,
100 C), in two modes, `func` and `shift`. LANES is 5, set from the first
synthesis (run R01), so the block has 17 SRAM macros.

![Placed layout](doc/layout_place.png)

The picture shows the trial placement of run R02. **The block is not signed
off.** The design has been placed, but it has not yet gone through a clock
tree, routing and a whole `signoff` run.

## Targets and results

The table gives each target of the specification against the latest figure
and the run that gave it. Figures from placement use ideal clocks.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, both modes | slack >= 0 | +15.0 ps in func at placement, ideal clocks | run R02 |
| Hold at SS, TT, FF | slack >= 0 | +29.7 ps at placement, fast corner | run R02 |
| Clock skew per domain | <= 60 ps | not measured yet (no clock tree) | - |
| core_clk insertion delay | <= 380 ps | not measured yet | - |
| tx_clk against core_clk at the crossing registers | <= 60 ps | not measured yet | - |
| Hold buffers | < 7% of cell area | not measured yet (after the clock tree) | - |
| Idle power, armed against accumulating | <= 15% | not measured yet (needs the routed netlist) | - |
| SLVT share | <= 25% of cells | 17% | run R02 |
| Static IR drop | <= 3% per rail | not measured yet | - |
| Throughput | ceil(324 / LANES) cycles per sample | 65 at LANES = 5 | bench, test=workload |
| Size | about 82,000 cells | 81,649 | run R01c |
| Outline | 1.5:1 at 62% starting utilization | 222.912 x 148.5 um core, 63.4% placed | run R02 |

What is closed: the specification, the reference model, the RTL with every
macro, the testbench with its ten runs passing, the constraints of both modes,
and a placed full-size layout within the timing target. What is open is kept
in `signoff/pending` with its figure. The figures above come from commit
FIGURE_COMMIT.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `sim/` | simulation models of the four SRAM macros |
| `model/` | Python reference model and the vector generator |
| `tests/` | top-level testbench (`bench/`), unit tests (`unit/`), vectors (`cases/`) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, macro, pin, power-grid, scan and placement scripts |
| `tools/` | synthesis, place-and-route and simulator set-up, see `tools/README.rst` |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review |
| `runs/` | run table (`table.rst`) and run records |

## Test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design, bench and mutant checks of `signoff`, every unit
test suite, the flow at full size through placement, the floorplan check and
`signoff run --early` on the placed layout. On this machine it takes about
ten minutes at four threads without the mutant check.

## Tools needed

`signoff` (the sign-off command, version 1.6d), OpenROAD-flow-scripts with the
ASAP7 platform, Yosys, OpenROAD, Verilator, Python 3, and the team's
synthesis, place-and-route and simulation tools, whose versions and roles are
listed in `tools/README.rst`.

## Known weaknesses

- The mutant check catches 24 of 30 mutants over all modules against a bar
  of 26. The survivors are equivalent or reach no port, and each is listed
  with its reason in `tests/bench/README.rst`, section 5.
- The basis generator is simulated without mutants, because the mutant
  netlist writes its indexed part-select stores as selects with a negative
  base, which the bench simulator reads as zero.
- The ten bench runs take about 20 s alone and 38 s on a loaded machine,
  close to the 40 s that sign-off allows.
- Twelve scan_en pins were over the 320 ps slew limit at placement.
- The multicycle paths of the two tx/core hand-overs rest on assertions in
  the capture and control unit tests, not on a proof.
