# ------------------------------------------------------------------------------
# Makefile : synthesis, floorplan, placement and their checks
# ------------------------------------------------------------------------------

DESIGN       := tamarind_dpd
PROJECT_DIR  := $(abspath .)
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Flow runs use 8 threads on a fixed set of cores.
THREADS ?= 8
CPUS    ?= 0-7
PINNED   = taskset -c $(CPUS)

BUILD_DIR     := build/flow
SYNTH_DIR     := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
RTL_FILES     ?= $(wildcard rtl/*.v)
FUNC_SDC      := constraints/func.sdc
SHIFT_SDC     := constraints/shift.sdc
SDC_FILES     := $(FUNC_SDC) $(SHIFT_SDC)

# DFFHQx4 has no scan twin, and flops and clock gates stay LVT. The rest is
# the platform's own list.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

include tools/tools.mk

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

RESULTS_DIR := $(BUILD_DIR)/results/asap7/$(DESIGN)/base
ORFS = $(PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(abspath $(BUILD_DIR)) \
       SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) NUM_CORES=$(THREADS) \
       DONT_USE_CELLS="$(DONT_USE_CELLS)"

FLOORPLAN_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
PLACE_STAGES     := 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_6_place_repair_timing

.PHONY: floorplan place
floorplan: $(SYNTH_NETLIST)
	$(ORFS) floorplan
	$(ORFS) $(addsuffix .odb.def,$(FLOORPLAN_STAGES))

place: floorplan
	$(ORFS) place place_repair_timing
	$(ORFS) $(addsuffix .odb.def,$(PLACE_STAGES))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

PLACED_DEF := $(RESULTS_DIR)/3_6_place_repair_timing.odb.def

.PHONY: check-floorplan early report-place
report-place:
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PLACED_DEF=$(PLACED_DEF) SDC_FILE=$(FUNC_SDC) \
	    PICTURE_PNG=$(BUILD_DIR)/layout_place.png $(PINNED) openroad -threads $(THREADS) -exit flow/report_place.tcl \
	    > $(BUILD_DIR)/report_place.log 2>&1
	grep -A1 "^worst slack\|^tns" $(BUILD_DIR)/report_place.log

check-floorplan:
	python3 checks/floorplan_check.py -v --def $(PLACED_DEF) --config flow/config.mk \
	    --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeram7_256x34 fakeram7_128x64,--lef $(PLATFORM_DIR)/lef/$(macro).lef)

early:
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF) --out build/signoff/$(DESIGN).early.place

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# Function checks first, then the flow at full size as far as it goes, the
# early sign-off on the placed layout and the floorplan check.

SIGNOFF_FUNCTION ?= lock,design,bench

.PHONY: ci ci-function ci-unit
ci: ci-function ci-unit place check-floorplan early

ci-function:
	signoff run signoff/$(DESIGN).toml --only $(SIGNOFF_FUNCTION) --out build/signoff/$(DESIGN).function

ci-unit:
	$(PINNED) tests/unit/run_all.sh

# ------------------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------------------

.PHONY: clean
clean:
	rm -rf $(BUILD_DIR)
