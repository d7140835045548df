.. ----------------------------------------------------------------------------
.. r03_function_checks.rst : bench, mutant and coverage checks of sign-off
.. ----------------------------------------------------------------------------

====================================
R03 Function checks of sign-off
====================================

The lock, design, bench, coverage and mutant checks of sign-off were run on
the RTL with LANES = 5 and the ten bench runs. The first mutant run failed
before any mutant was drawn: with no mutant on, every adaptation came out
wrong. The mutant netlist of tdpd_basis writes the indexed part-select stores
of its order words as selects with a negative base, and the bench simulator
reads those as zero, while the RTL and the same netlist in the four-state
simulator give the right words. The module is now simulated as written (a
keep entry in the configuration), and the scores of the table below follow.

=================  ======================  ==========================
Check              Result                  Bar
=================  ======================  ==========================
lock, design       pass                    -
bench              17 of 17 items          every run passes
mutants, all       24 of 30 caught (80%)   26 of 30 (85%)
mutants, control   15 of 20 caught (75%)   14 of 20 (70%)
coverage, lines    98.9% (1,742 of 1,761)  90%
coverage, branch   98.0% (844 of 861)      90%
=================  ======================  ==========================

One survivor of the first scored run, the lost asynchronous clear of the
presetn synchronizer's first stage, was then caught by a better test: the
first read after presetn rises must take 11 pclk cycles. The remaining six
survivors of the whole draw are equivalent (the sign of the solver's pair
adder, the divider's tie rounding, the reset value of start_age) or change
only data that no output reads or the power (held read data of a reference
memory, the lanes root gate enable). Each is listed with its reason in the
testbench notes, section 5. The mutant score stands in the pending list.

The mutant check took 617 s on four cores. Coverage was not yet a bar,
because the RTL is not frozen.
