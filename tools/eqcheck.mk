# ------------------------------------------------------------------------------
# eqcheck.mk : eqcheck of the last layout netlist against the RTL
# ------------------------------------------------------------------------------

EQCHECK_EXE     ?= eqcheck
EQCHECK_DIR     := build/eqcheck
EQCHECK_CPUS    ?= 11-14
EQCHECK_THREADS ?= 4
EQCHECK_PINNED   = taskset -c $(EQCHECK_CPUS)
EQCHECK_WALL    ?= 1800

# eqcheck refuses a path through a symbolic link, and build/ is one. It also
# refuses inputs in its own folder, so they lie one folder below it.
EQCHECK_REAL    := $(shell readlink -f build)/eqcheck
EQCHECK_RUN_DIR  = $(EQCHECK_REAL)/$(EQCHECK_STAGE)
EQCHECK_IN_DIR   = $(EQCHECK_RUN_DIR)/in

EQCHECK_CLOCKS   := core_clk tx_clk orx_clk pclk scan_clk
EQCHECK_RESETS   := core_rst_n tx_rst_n orx_rst_n presetn
EQCHECK_REMOVED  := scan_out
EQCHECK_MUXES    := 4
EQCHECK_RESET_CYCLES ?= 24

EQCHECK_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
EQCHECK_LIBS     := $(foreach vt,LVT SLVT, \
                        $(EQCHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                        $(EQCHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                        $(EQCHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                        $(EQCHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                        $(EQCHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                    $(foreach macro,fakeram_256x64 fakeram7_256x34 fakeram7_128x64 fakeregfile_128x64, \
                        $(EQCHECK_LIB_DIR)/$(macro).lib)

# ------------------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------------------
# The final layout when it exists, else the latest of routing, clock tree and
# placement. EQCHECK_STAGE names another one.

EQCHECK_STAGE ?= $(if $(wildcard $(RESULTS_DIR)/6_final.odb),6_final,$(basename $(notdir $(lastword $(sort $(wildcard $(RESULTS_DIR)/[345]_[0-9]_*.odb))))))

# ------------------------------------------------------------------------------
# Synthesis with stages
# ------------------------------------------------------------------------------
# The flow's own synthesis keeps no stages, so the same script runs again here
# with the stages and hints written beside its netlist.

EQCHECK_SYNTH_DIR := $(EQCHECK_DIR)/synth
EQCHECK_HINTS     := $(EQCHECK_SYNTH_DIR)/hints

$(EQCHECK_HINTS)/hints.lec: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/eqcheck_synth.tcl
	mkdir -p $(EQCHECK_SYNTH_DIR)
	SYNTH_TOP=$(DESIGN) SYNTH_SOURCES="$(abspath $(RTL_FILES))" \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	SYNTH_SDC=$(abspath $(FUNC_SDC)) SYNTH_NETLIST=$(abspath $(EQCHECK_SYNTH_DIR))/$(DESIGN).v \
	SYNTH_REPORTS=$(abspath $(EQCHECK_SYNTH_DIR)) SYNTH_THREADS=$(EQCHECK_THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	SYNTH_SCRIPT=$(abspath tools/synth.tcl) \
	EQCHECK_STAGES=$(EQCHECK_REAL)/synth/stages EQCHECK_HINTS=$(EQCHECK_REAL)/synth/hints \
	    $(EQCHECK_PINNED) $(SYNTH_EXE) tools/eqcheck_synth.tcl > $(EQCHECK_SYNTH_DIR)/synth.log 2>&1

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------
# The scan outputs are tied low in the RTL and driven by the chains in the
# layout, so they are taken off both sides.

EQCHECK_REF := $(EQCHECK_DIR)/ref/$(DESIGN)_ref.v

$(EQCHECK_REF): $(RTL_FILES)
	mkdir -p $(dir $@)
	$(EQCHECK_PINNED) $(SYNTH_EXE) ref --top $(DESIGN) $(addprefix --lib ,$(EQCHECK_LIBS)) \
	    $(addprefix -G ,$(SYNTH_PARAMETERS)) --ignore-assertions \
	    $(addprefix --remove-port ,$(EQCHECK_REMOVED)) --findings $(dir $@)findings.txt \
	    -o $@ $(abspath $(RTL_FILES)) > $(dir $@)ref.log 2>&1

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# The flow writes a netlist only at its last stage. For an earlier stage the
# layout tool writes one from the stage's database.
#
# The scan clock muxes at the four domain roots are fixed to their functional
# clock in copies of both sides, which is exact under the held test_mode = 0.
# eqcheck does not carry that constant through a mux, so the root clock gates
# behind it are not plain and the inferred gates below them cannot stand for
# enables. The hints then fail at the macro pins and the search runs out its
# budget with no verdict. With the muxes fixed every stage links and both the
# synthesized and the final netlist prove in under a minute.
#
# The reference holds x from a constant and an index past the end of a vector
# (ref/findings.txt), so an x of the RTL may take any value. The hints name the
# other keys that the job needs. Several clocks turn the control rule off.
# Every domain reset is held for 24 ticks, the least after which eqcheck's
# reset listing sets no further register on either side; a synchronous reset
# passes the four-flop synchronizer and then the pipeline's own stages.

EQCHECK_JOB = $(EQCHECK_RUN_DIR)/job.yaml
EQCHECK_LOG = $(EQCHECK_RUN_DIR)/eqcheck.log

.PHONY: equivalence equivalence-synth equivalence-ref

equivalence-synth: $(EQCHECK_HINTS)/hints.lec
equivalence-ref: $(EQCHECK_REF)

equivalence: $(EQCHECK_HINTS)/hints.lec $(EQCHECK_REF)
	$(if $(EQCHECK_STAGE),,$(error no placed, clock tree or routed stage in $(RESULTS_DIR)))
	rm -rf $(EQCHECK_RUN_DIR)
	mkdir -p $(EQCHECK_IN_DIR)
	if [ -e $(RESULTS_DIR)/$(EQCHECK_STAGE).v ]; then \
	    cp $(RESULTS_DIR)/$(EQCHECK_STAGE).v $(EQCHECK_IN_DIR)/layout.v; \
	else \
	    EQCHECK_ODB=$(abspath $(RESULTS_DIR))/$(EQCHECK_STAGE).odb EQCHECK_NETLIST=$(EQCHECK_IN_DIR)/layout.v \
	        $(EQCHECK_PINNED) $(PNR_EXE) -exit -threads 1 tools/eqcheck_netlist.tcl > $(EQCHECK_RUN_DIR)/netlist.log 2>&1; \
	fi
	python3 tools/eqcheck_ports.py --top $(DESIGN) $(addprefix --remove-port ,$(EQCHECK_REMOVED)) \
	    $(EQCHECK_IN_DIR)/layout.v $(EQCHECK_IN_DIR)/ports.v
	python3 tools/eqcheck_clock_mux.py --expect $(EQCHECK_MUXES) \
	    $(EQCHECK_IN_DIR)/ports.v $(EQCHECK_IN_DIR)/$(DESIGN).v > $(EQCHECK_RUN_DIR)/clock_mux.log
	python3 tools/eqcheck_clock_mux.py --expect $(EQCHECK_MUXES) \
	    $(EQCHECK_REF) $(EQCHECK_IN_DIR)/$(DESIGN)_ref.v >> $(EQCHECK_RUN_DIR)/clock_mux.log
	cp $(EQCHECK_REF).boxes $(EQCHECK_IN_DIR)/
	cp -r $(EQCHECK_HINTS) $(EQCHECK_IN_DIR)/hints
	echo $(EQCHECK_STAGE) > $(EQCHECK_RUN_DIR)/stage.txt
	{ echo "input_paths:"; \
	  echo "  - ['in/$(DESIGN)_ref.v', 'in/$(DESIGN)_ref.v.boxes']"; \
	  echo "  - ['in/$(DESIGN).v', 'in/$(DESIGN)_ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$$(echo $(EQCHECK_LIBS) | sed 's/ /, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$$(echo $(EQCHECK_CLOCKS) | sed 's/ /, /g')]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "reset: {$$(echo $(EQCHECK_RESETS) | sed 's/ /: 0, /g'): 0}"; \
	  echo "reset_cycles: $(EQCHECK_RESET_CYCLES)"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(EQCHECK_THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL)"; \
	  echo "report_json: report.json"; \
	  echo "trace_vcd: difference.vcd"; \
	  sed -n 's/^# the job needs //p' $(EQCHECK_HINTS)/hints.lec; \
	} > $(EQCHECK_JOB)
	cd $(EQCHECK_RUN_DIR) && /usr/bin/time -f "wall %e s, peak %M kB" \
	    $(EQCHECK_PINNED) $(EQCHECK_EXE) --config job.yaml > $(EQCHECK_LOG) 2>&1; \
	status=$$?; tail -20 $(EQCHECK_LOG); echo "eqcheck on $(EQCHECK_STAGE): exit $$status"; exit $$status
