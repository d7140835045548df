# Tamarind-DPD

Tamarind-DPD is the band-limited predistortion adaptation engine of a
massive-MIMO radio unit's front-end ASIC. One flat block, `tamarind_dpd`,
captures 2,048 reference and 1,024 observation samples, accumulates the
correlation matrix of a 24-term memory polynomial in LANES correlation lanes,
solves it by conjugate gradient in binary32 and sends the new coefficient set
to the forward path. It is built in ASAP7 for 1474.56 MHz at SS (0.63 V,
100 C), in two modes, `func` and `shift`. LANES is 5, set from the first
synthesis (run R01), so the block has 17 SRAM macros.

![Routed layout](doc/layout.png)

The picture shows the routed layout of run R04 (227.232 x 152.82 um die).
**The block is not signed off.** The layout is routed with no router DRC or
antenna violation, and sign-off's slack check passes in every mode and
corner, but the core_clk tree misses its skew and insertion targets, idle
power and the equivalence proof are not yet settled, and a whole `signoff`
run has not yet passed. Every miss stands in `signoff/pending` with its
figure.

## Targets and results

The table gives each target of the specification against the latest figure
and the run that gave it.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, both modes | slack >= 0 | +16.4 ps in func, routed and extracted | run R04 |
| Hold at SS, TT, FF, both modes | slack >= 0 | +5.5 ps worst | run R04 |
| Clock skew per domain | <= 60 ps | core_clk 74.2 ps (miss); tx 7.9, orx 24.3, pclk 1.4 ps | run R04 |
| core_clk insertion delay | <= 380 ps | 409 ps (miss) | run R04 |
| tx_clk against core_clk at the crossing registers | <= 60 ps | 32.6 ps | run R04 |
| Hold buffers | < 7% of cell area | 4.39% | run R04 |
| Idle power, armed against accumulating | <= 15% | not measured yet | - |
| SLVT share | <= 25% of cells | 16.47% | run R04 |
| Static IR drop | <= 3% per rail | not yet judged | - |
| Throughput | ceil(324 / LANES) cycles per sample | 65 at LANES = 5 | bench, test=workload |
| Size | about 82,000 cells | 81,649 synthesized | run R01c |
| Outline | 1.5:1 at 62% starting utilization | 222.912 x 148.5 um core, 67% after routing | runs R02, R04 |

What is closed: the specification, the reference model, the RTL with all 17
macros, the testbench with its ten runs passing, the constraints of both
modes, and a routed full-size layout with setup and hold met. The RTL is not
frozen yet. The figures above come from the RTL and scripts of commit b2f1873.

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
`signoff run --early` on the placed layout. On this machine it took 17
minutes at four threads. `make signoff` builds the layout through GDS and
runs the whole `signoff` and the project's own checks, and `make views`
writes the hand-off views.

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
- The equivalence proof of the final netlist against the RTL gave no
  verdict within its budget, so it is not part of CI yet.
- scan_out has no output delay in func mode since the chains were stitched.
- The multicycle paths of the two tx/core hand-overs rest on assertions in
  the capture and control unit tests, not on a proof.
