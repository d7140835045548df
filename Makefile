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

# The layout may size clock gates, so that a unit's gate can drive its
# registers without a buffer level. They stay LVT.
LAYOUT_DONT_USE_CELLS := $(filter-out ICG*,$(DONT_USE_CELLS)) ICG*_ASAP7_75t_SL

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

# A variant keeps a trial layout beside the base one (FLOW_VARIANT=name).
FLOW_VARIANT ?= base
RESULTS_DIR  := $(BUILD_DIR)/results/asap7/$(DESIGN)/$(FLOW_VARIANT)

# The flow copies the netlist and constraints into its results on every call
# and then redoes every stage. Copies no older than the netlist are kept.
FLOW_INPUTS = $(foreach file,1_2_yosys.v 1_2_yosys.sdc,$(if $(shell test -e $(RESULTS_DIR)/$(file) && ! test $(RESULTS_DIR)/$(file) -ot $(SYNTH_NETLIST) && echo kept),-o $(abspath $(RESULTS_DIR)/$(file))))

ORFS = $(PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(FLOW_INPUTS) \
       DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(abspath $(BUILD_DIR)) FLOW_VARIANT=$(FLOW_VARIANT) \
       SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) NUM_CORES=$(THREADS) \
       DONT_USE_CELLS="$(LAYOUT_DONT_USE_CELLS)"

FLOORPLAN_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
PLACE_STAGES     := 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_6_place_repair_timing

.PHONY: floorplan place
floorplan: $(SYNTH_NETLIST)
	$(ORFS) floorplan
	$(ORFS) $(addsuffix .odb.def,$(FLOORPLAN_STAGES))

place: floorplan
	$(ORFS) place place_repair_timing
	$(ORFS) $(addsuffix .odb.def,$(PLACE_STAGES))

CTS_STAGES   := 4_1_cts
ROUTE_STAGES := 5_1_grt 5_2_route 5_3_fillcell

.PHONY: cts route final
cts: place
	$(ORFS) cts
	$(ORFS) $(addsuffix .odb.def,$(CTS_STAGES))

route: cts
	$(ORFS) route
	$(ORFS) $(addsuffix .odb.def,$(ROUTE_STAGES))

# The final stage writes its DEF before extraction, which would drop the
# router's patches, and the GDS merge leaves the fake macros empty.
final: route
	$(ORFS) finish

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
# Measurements
# ------------------------------------------------------------------------------
# Every check reads the final layout unless CHECK_DEF names another one, and
# uses extracted parasitics once 6_final.spef exists. The clock checks load
# one corner and one mode per openroad session.

CHECK_DIR    := build/checks
CHECK_CPUS   ?= 12-14
CHECK_DEF    ?= $(RESULTS_DIR)/6_final.def
CHECK_SPEF   ?= $(wildcard $(RESULTS_DIR)/6_final.spef)
CHECK_LEFS   := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeram7_256x34 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
CHECK_RUN     = taskset -c $(CHECK_CPUS) openroad -exit -no_init -threads 2

# Runs one clock script at every corner and mode and keeps going after a
# failure, so that the table is complete.
define clock_check
	mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/$(1).csv
	status=0; \
	for corner in SS TT FF; do for mode in func shift; do \
	    log=$(CHECK_DIR)/$(1)_$${mode}_$$corner.log; \
	    CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	    CHECK_SDC=constraints/$$mode.sdc CHECK_CSV=$(CHECK_DIR)/$(1).csv \
	        $(CHECK_RUN) checks/$(1).tcl > $$log 2>&1 || status=1; \
	    awk '/^(Clock tree|Clock-path slew),/ { table = 1 } table || /^(FAIL|PASS)/' $$log; \
	done; done; \
	exit $$status
endef

.PHONY: check-clocks check-slew check-hold check-slvt check-power check-xcheck check-scan

check-clocks:
	$(call clock_check,clock_tree)

check-slew:
	$(call clock_check,clock_slew)

check-hold:
	python3 checks/hold_buffers.py --def $(CHECK_DEF) $(addprefix --lef ,$(CHECK_LEFS))

check-slvt:
	python3 checks/slvt_share.py $(CHECK_DEF)

# The workload runs on the netlist of the final layout. POWER_SIM, from
# tools/tools.mk, writes POWER_VCD and the log with the FIGURE lines.
POWER_DIR     := build/power
POWER_NETLIST ?= $(RESULTS_DIR)/6_final.v
POWER_FILES   := $(POWER_DIR)/files.f
POWER_VCD     := $(POWER_DIR)/workload.vcd
POWER_LOG     := $(POWER_DIR)/workload.log

check-power:
	$(if $(POWER_SIM),,$(error POWER_SIM is not defined in tools/tools.mk))
	checks/netlist_cells.sh $(POWER_DIR)/cells
	cat $(POWER_DIR)/cells/cells.f > $(POWER_FILES)
	ls $(abspath sim)/*.v >> $(POWER_FILES)
	echo $(abspath $(POWER_NETLIST)) $(abspath tests/bench/tamarind_dpd_tb.sv) | tr ' ' '\n' >> $(POWER_FILES)
	$(POWER_SIM)
	python3 checks/idle_power.py --log $(POWER_LOG) --vcd $(POWER_VCD) --scope tamarind_dpd_tb/dut \
	    --def $(CHECK_DEF) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --out $(CHECK_DIR)/idle_power

XCHECK_NETLIST ?= $(RESULTS_DIR)/6_final.v
SCAN_NETLIST   ?= $(RESULTS_DIR)/6_final.v

check-scan:
	taskset -c $(CHECK_CPUS) python3 checks/scan_shift.py --netlist $(SCAN_NETLIST) \
	    --chains $(RESULTS_DIR)/scan_chains.json --jobs 2

check-xcheck:
	tools/reset_xcheck.sh rtl
	tools/reset_xcheck.sh netlist $(XCHECK_NETLIST)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# The whole sign-off of the final layout, then every measurement of the
# project's own. Each step runs even when an earlier one fails, and the
# target fails if any did.

OWN_CHECKS := check-clocks check-slew check-hold check-slvt check-scan check-xcheck check-power

.PHONY: signoff
signoff: final
	status=0; \
	signoff run signoff/$(DESIGN).toml -j 4 --out build/signoff/$(DESIGN) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# Function checks first, then the flow at full size as far as it goes, the
# early sign-off on the placed layout and the floorplan check.

SIGNOFF_FUNCTION ?= lock,design,bench,mutants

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

# ------------------------------------------------------------------------------
# Equivalence and hand-off views
# ------------------------------------------------------------------------------

include tools/eqcheck.mk tools/views.mk
