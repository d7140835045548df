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

# Stages are redone when the content of their inputs changes. A stamp holds
# the inputs' checksums and is rewritten only when they differ, so a file that
# is only touched, as in a fresh checkout, redoes nothing.
SYNTH_INPUTS := $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
SYNTH_STAMP  := $(SYNTH_DIR)/inputs.sha1

define update_stamp
	mkdir -p $(dir $(1))
	sha1sum $(2) > $(1).new
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: synth FORCE
synth: $(SYNTH_NETLIST)

$(SYNTH_STAMP): FORCE
	$(call update_stamp,$@,$(SYNTH_INPUTS))

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# A variant keeps a trial layout beside the base one (FLOW_VARIANT=name).
FLOW_VARIANT ?= base
RESULTS_DIR  := $(BUILD_DIR)/results/asap7/$(DESIGN)/$(FLOW_VARIANT)

# The flow copies the netlist and constraints into its results on every call
# and then redoes every stage. Copies equal to their sources are kept.
FLOW_INPUTS = $(if $(shell cmp -s $(RESULTS_DIR)/1_2_yosys.v $(SYNTH_NETLIST) && echo kept),-o $(abspath $(RESULTS_DIR)/1_2_yosys.v)) \
              $(if $(shell cmp -s $(RESULTS_DIR)/1_2_yosys.sdc constraints/flow.sdc && echo kept),-o $(abspath $(RESULTS_DIR)/1_2_yosys.sdc))

ORFS = $(PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(FLOW_INPUTS) \
       DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(abspath $(BUILD_DIR)) FLOW_VARIANT=$(FLOW_VARIANT) \
       SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) NUM_CORES=$(THREADS) \
       DONT_USE_CELLS="$(LAYOUT_DONT_USE_CELLS)"

# A change to a layout script, setting or constraint redoes the layout from
# the first stage that reads it, since the flow tracks only its own results.
# Each stage number has a stamp with the checksums of its inputs.
LAYOUT_INPUTS_2 := $(SYNTH_NETLIST) flow/config.mk flow/pins.tcl flow/macros.tcl flow/pdn.tcl \
                   flow/scan_swap.tcl $(wildcard constraints/*.sdc) tools/tools.mk
LAYOUT_INPUTS_3 := flow/scan_stitch.tcl flow/repair_post.tcl tools/repair_hold.tcl
LAYOUT_INPUTS_4 := flow/cts_pre.tcl flow/cts_post.tcl tools/clock_even.tcl
LAYOUT_INPUTS_5 := flow/route_pre.tcl flow/clock_trim.tcl flow/clock_slew.tcl tools/clock_even_routed.tcl
LAYOUT_INPUTS_6 := flow/final_pre.tcl
LAYOUT_SETTINGS := THREADS=$(THREADS) CTS_MAX_SKEW=$(CTS_MAX_SKEW)

layout-inputs: $(SYNTH_NETLIST)
	mkdir -p $(RESULTS_DIR)
	for stage in 2 3 4 5 6; do \
	    case $$stage in \
	        2) files="$(LAYOUT_INPUTS_2)" ;; 3) files="$(LAYOUT_INPUTS_3)" ;; \
	        4) files="$(LAYOUT_INPUTS_4)" ;; 5) files="$(LAYOUT_INPUTS_5)" ;; \
	        *) files="$(LAYOUT_INPUTS_6)" ;; \
	    esac; \
	    stamp=$(RESULTS_DIR)/inputs_$$stage.sha1; \
	    { sha1sum $$files; echo "$(LAYOUT_SETTINGS)"; } > $$stamp.new; \
	    if cmp -s $$stamp.new $$stamp; then rm $$stamp.new; \
	    else rm -f $(RESULTS_DIR)/[$$stage-6]_*; mv $$stamp.new $$stamp; fi; \
	done

FLOORPLAN_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
PLACE_STAGES     := 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_6_place_repair_timing

.PHONY: floorplan place layout-inputs
floorplan: layout-inputs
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

# Picture of the final layout for the README, cells coloured by unit
PYTHON_EXE ?= python3

.PHONY: picture
picture:
	$(PINNED) $(PYTHON_EXE) flow/picture.py --def $(RESULTS_DIR)/6_final.def --lef-dir $(PLATFORM_DIR)/lef \
	    --png doc/layout.png --width 900 > $(BUILD_DIR)/picture.log 2>&1
	cat $(BUILD_DIR)/picture.log

.PHONY: check-floorplan early report-place
report-place:
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PLACED_DEF=$(PLACED_DEF) SDC_FILE=$(FUNC_SDC) \
	    PICTURE_PNG=$(BUILD_DIR)/layout_place.png $(PINNED) openroad -threads $(THREADS) -exit flow/report_place.tcl \
	    > $(BUILD_DIR)/report_place.log 2>&1
	grep -A1 "^worst slack\|^tns" $(BUILD_DIR)/report_place.log

check-floorplan:
	taskset -c $(CHECK_CPUS) python3 checks/floorplan_check.py -v --def $(PLACED_DEF) --config flow/config.mk \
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
# failure, so that the table is complete. A narrower set of corners and modes,
# or constraints from another folder, serve the checks' own fault tests.
CLOCK_CORNERS ?= SS TT FF
CLOCK_MODES   ?= func shift
CLOCK_SDC_DIR ?= constraints

define clock_check
	mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/$(1).csv
	status=0; \
	for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
	    log=$(CHECK_DIR)/$(1)_$${mode}_$$corner.log; \
	    CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	    CHECK_SDC=$(CLOCK_SDC_DIR)/$$mode.sdc CHECK_CSV=$(CHECK_DIR)/$(1).csv \
	        $(CHECK_RUN) checks/$(1).tcl > $$log 2>&1 || status=1; \
	    awk '/^(Clock tree|Clock-path slew),/ { table = 1 } table || /^(FAIL|PASS)/' $$log; \
	done; done; \
	exit $$status
endef

.PHONY: check-clocks check-slew check-hold check-slvt check-power check-xcheck check-scan check-bench-full

check-clocks:
	$(call clock_check,clock_tree)

check-slew:
	$(call clock_check,clock_slew)

check-hold:
	taskset -c $(CHECK_CPUS) python3 checks/hold_buffers.py --def $(CHECK_DEF) $(addprefix --lef ,$(CHECK_LEFS))

# Hold buffers of every stage DEF in RESULTS_DIR, and the paths that those of
# the tree stage serve. A report, not a check.
.PHONY: report-hold-stages
report-hold-stages:
	taskset -c $(CHECK_CPUS) python3 checks/hold_stages.py --results $(RESULTS_DIR) $(addprefix --lef ,$(CHECK_LEFS))

check-slvt:
	taskset -c $(CHECK_CPUS) python3 checks/slvt_share.py $(CHECK_DEF)

# The workload runs on the netlist of the final layout, once whole for its
# checks and window times, and then once for each window with the block
# dumped into a VCD of its own, since the timer reads a VCD whole and a dump
# of the whole run is about 25 GB. Power is then taken from the same VCDs at
# each corner of POWER_CORNERS, in sessions side by side. POWER_SIM is in
# tools/tools.mk.
POWER_DIR     := build/power
POWER_CORNERS ?= TT SS FF
POWER_NETLIST ?= $(RESULTS_DIR)/6_final.v
POWER_FILES   := $(POWER_DIR)/files.f
POWER_LOG     := $(POWER_DIR)/workload.log
POWER_WINDOWS ?= $(POWER_LOG)

check-power:
	$(if $(POWER_SIM),,$(error POWER_SIM is not defined in tools/tools.mk))
	checks/netlist_cells.sh $(POWER_DIR)/cells
	cat $(POWER_DIR)/cells/cells.f > $(POWER_FILES)
	ls $(abspath sim)/*.v >> $(POWER_FILES)
	echo $(abspath $(POWER_NETLIST) tests/bench/tamarind_dpd_tb.sv checks/idle_power_window.sv) | tr ' ' '\n' >> $(POWER_FILES)
	$(call POWER_SIM,tamarind_dpd_tb,,$(POWER_LOG))
	for window in armed accumulate; do \
	    start=$$(sed -n "s/^FIGURE $${window}_start_ns //p" $(POWER_WINDOWS)); \
	    end=$$(sed -n "s/^FIGURE $${window}_end_ns //p" $(POWER_WINDOWS)); \
	    $(call POWER_SIM,idle_power_window,+window_vcd=$(POWER_DIR)/$$window.vcd +window_start_ns=$$start +window_end_ns=$$end,$(POWER_DIR)/$$window.log) || exit 1; \
	done
	taskset -c $(CHECK_CPUS) python3 checks/idle_power.py --log $(POWER_WINDOWS) --vcd-dir $(POWER_DIR) \
	    --scope idle_power_window/bench/dut --def $(CHECK_DEF) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) \
	    $(addprefix --corner ,$(POWER_CORNERS)) --jobs $(words $(POWER_CORNERS)) --out $(CHECK_DIR)/idle_power

XCHECK_NETLIST ?= $(RESULTS_DIR)/6_final.v
SCAN_NETLIST   ?= $(RESULTS_DIR)/6_final.v

check-scan:
	for level in high low; do \
	    taskset -c $(CHECK_CPUS) python3 checks/scan_shift.py --netlist $(SCAN_NETLIST) \
	        --chains $(RESULTS_DIR)/scan_chains.json --jobs 2 --resets $$level \
	        --build build/scan/shift_resets_$$level || exit 1; \
	done

check-xcheck:
	taskset -c $(CHECK_CPUS) tools/reset_xcheck.sh rtl
	taskset -c $(CHECK_CPUS) tools/reset_xcheck.sh netlist $(XCHECK_NETLIST)

# The testbench runs that sign-off's bench check shortens, with their full
# sweeps, on the RTL of BENCH_FULL_RTL. BENCH_SIM is in tools/tools.mk.
BENCH_FULL_DIR     ?= build/bench_full
BENCH_FULL_RTL     ?= rtl
BENCH_FULL_RUNS    ?= abort arm_window memory_access resets
BENCH_FULL_JOBS    ?= 3
BENCH_FULL_TIMEOUT ?= 1200

check-bench-full:
	$(if $(BENCH_SIM),,$(error BENCH_SIM is not defined in tools/tools.mk))
	taskset -c $(CHECK_CPUS) python3 checks/bench_full.py --simulator $(BENCH_SIM) --build $(BENCH_FULL_DIR) \
	    --rtl $(BENCH_FULL_RTL) --runs "$(BENCH_FULL_RUNS)" --jobs $(BENCH_FULL_JOBS) --timeout $(BENCH_FULL_TIMEOUT)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# The whole sign-off of the final layout runs on SIGNOFF_CPUS while the
# project's own checks run beside it on CHECK_CPUS, CHECK_JOBS at a time, each
# into a log of its own. Every step runs even when another fails, the table of
# the own checks comes last, and the target fails if anything failed.

OWN_CHECKS   := check-power check-clocks check-slew check-scan check-xcheck check-bench-full check-floorplan check-hold check-slvt
OWN_DIR      := $(CHECK_DIR)/own
CHECK_JOBS   ?= 3
SIGNOFF_CPUS ?= 0-11

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the
# main figures.
SIGNOFF_ARGS ?=

# The sign-off command runs the planted faults' make commands in copies of the
# project, so it must not inherit this make's flags and job server.
SIGNOFF_RUN = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL taskset -c $(SIGNOFF_CPUS) \
              signoff run signoff/$(1).toml -j 4 $(SIGNOFF_ARGS) --out build/signoff/$(1)

define signoff_with_checks
	mkdir -p $(CHECK_DIR)
	$(MAKE) --no-print-directory $(2) > $(CHECK_DIR)/$(2).log 2>&1 & checks=$$!; \
	status=0; \
	$(call SIGNOFF_RUN,$(1)) || status=1; \
	wait $$checks || status=1; \
	cat $(CHECK_DIR)/$(2).log; \
	exit $$status
endef

.PHONY: signoff checks own-checks $(addprefix own-,$(OWN_CHECKS))
signoff: final
	$(call signoff_with_checks,$(DESIGN),checks)

checks:
	rm -rf $(OWN_DIR)
	mkdir -p $(OWN_DIR)
	$(MAKE) --no-print-directory -k -j$(CHECK_JOBS) own-checks
	python3 checks/own_summary.py --dir $(OWN_DIR) --checks "$(OWN_CHECKS)" --tables $(CHECK_DIR)

own-checks: $(addprefix own-,$(OWN_CHECKS))

$(addprefix own-,$(OWN_CHECKS)): own-%:
	$(MAKE) --no-print-directory $* > $(OWN_DIR)/$*.log 2>&1; echo $$? > $(OWN_DIR)/$*.status

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# Function checks, the unit tests, the flow at full size through the final
# layout with the floorplan check, the early sign-off of the placed layout
# (unconstrained endpoints and exceptions that match nothing), the sign-off
# checks of the routed layout that CI must see (taps and legality, macros,
# supplies, router DRC and opens, slack), and the equivalence proof of the
# final netlist, and the tx/core hand-over proofs. Misses listed in
# signoff/pending pass.

SIGNOFF_FUNCTION ?= lock,design,bench,mutants,coverage
SIGNOFF_LAYOUT   ?= placement,macros,grid,routing,slack

.PHONY: ci ci-function ci-unit ci-layout
ci: ci-function ci-unit formal-handoff final check-floorplan early ci-layout equivalence

ci-function:
	signoff run signoff/$(DESIGN).toml --only $(SIGNOFF_FUNCTION) --out build/signoff/$(DESIGN).function

ci-unit:
	$(PINNED) tests/unit/run_all.sh

ci-layout: final
	signoff run signoff/$(DESIGN).toml --only $(SIGNOFF_LAYOUT) -j 2 --out build/signoff/$(DESIGN).layout

# ------------------------------------------------------------------------------
# Formal proofs
# ------------------------------------------------------------------------------

.PHONY: formal-handoff
formal-handoff:
	taskset -c $(CHECK_CPUS) tests/formal/handoff/run.sh

# ------------------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------------------

.PHONY: clean
clean:
	rm -rf $(BUILD_DIR)

# ------------------------------------------------------------------------------
# Equivalence and hand-off views
# ------------------------------------------------------------------------------

include $(filter-out tools/tools.mk tools/eco.mk,$(sort $(wildcard tools/*.mk)))

# ------------------------------------------------------------------------------
# Read-back of the hand-off views
# ------------------------------------------------------------------------------
# The views are read as the chip team would read them: the abstract and each
# corner's model in an integration top, the GDS against the abstract, and
# each mode's constraints with the parasitics on the netlist. The damaged
# copies must each fail it.

VIEWS_READBACK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_CPUS=$(VIEWS_CPUS) VIEWS_THREADS=$(VIEWS_THREADS)

.PHONY: views-readback views-readback-damaged
views-readback: views
	$(VIEWS_READBACK_ENV) checks/views_readback.sh $(VIEWS_DIR) build/views_readback

views-readback-damaged: views
	$(VIEWS_READBACK_ENV) tests/cases/views/damage_views.sh $(VIEWS_DIR) build/views_damaged
