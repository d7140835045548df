# ------------------------------------------------------------------------------
# tools.mk : the team's synthesis and layout tools
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_EXE    ?= gatesyn
SYNTH_SCRIPT := $(PROJECT_DIR)/tools/synth.tcl
SYNTH_LOG     = $(SYNTH_DIR)/synth.log

# Runs the synthesis script; its settings come from the environment.
SYNTH_RUN = SYNTH_TOP=$(DESIGN) SYNTH_SOURCES="$(abspath $(RTL_FILES))" \
            SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
            SYNTH_SDC=$(abspath $(FUNC_SDC)) SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) \
            SYNTH_REPORTS=$(abspath $(SYNTH_DIR)) SYNTH_THREADS=$(THREADS) \
            PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
            $(PINNED) $(SYNTH_EXE) $(SYNTH_SCRIPT) > $(SYNTH_LOG) 2>&1

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The layout tool takes OpenROAD's commands and runs the ORFS stages.

PNR_EXE ?= /usr/local/bin/laypnr
export OPENROAD_EXE = $(PNR_EXE)

# Clock tree options of the layout tool. Branches behind the root gates are
# balanced against the ungated branch by the tree builder itself. The skew
# bound, which includes the builder's reserve for routing, is CTS_MAX_SKEW.
# Strong SLVT buffers and a slew aim of 60 ps at SS, about 45 ps at TT
# against sign-off's 60 ps, keep the levels few and the insertion delay short.
# The builder holds that aim at the register pins only, and left trunk nets of
# 45 to 62 fF over 200 um at up to 95 ps. Each new cell may therefore drive a
# tenth of its own capacitance limit (37 fF for BUFx8 and BUFx12), which
# splits those trunks before routing.
CTS_MAX_SKEW ?= 60
export CTS_MAX_SKEW
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -root_buf BUFx12_ASAP7_75t_SL \
                  -buf_list {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} \
                  -max_skew $(CTS_MAX_SKEW) -max_slew 60 -sink_buffer_max_cap_derate 0.1

# The layout tool evens out the clock trees again after the tree hook has
# moved leaves into the lane fences and hung the macro clock pins.
export CLOCK_TREE_EVEN_TCL = $(PROJECT_DIR)/tools/clock_even.tcl

# After detailed routing the trees are evened out once more on extracted
# wires, ahead of the project's register leaf trim.
export ROUTED_CLOCK_EVEN_TCL = $(PROJECT_DIR)/tools/clock_even_routed.tcl

# Timing repair of every stage leaves hold ends that meet the margin as they
# are. The placement repair reads the script as its own hook, the other
# stages from the layout hooks that precede their repair.
export TIMING_REPAIR_TCL                = $(PROJECT_DIR)/tools/repair_hold.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TIMING_REPAIR_TCL)

# ------------------------------------------------------------------------------
# Power simulation
# ------------------------------------------------------------------------------
# $(call POWER_SIM,TOP,PLUSARGS,LOG) runs the workload on the final netlist,
# from X, with the kit's cell models and without cell delays.

POWER_EXE ?= poppy
POWER_SIM  = taskset -c $(CHECK_CPUS) $(POWER_EXE) sim -f $(POWER_FILES) --top $(1) -nospecify --threads 2 \
             +test=workload +seed=1 $(2) > $(3) 2>&1

# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------
# BENCH_SIM builds the top-level testbench and runs it four-state.

BENCH_SIM ?= tools/bench_sim.sh
