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
