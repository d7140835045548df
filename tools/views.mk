# ------------------------------------------------------------------------------
# views.mk : hand-off views of the final layout
# ------------------------------------------------------------------------------

VIEWS_DIR     := build/views
VIEWS_STAGE   ?= 6_final
VIEWS_ODB      = $(RESULTS_DIR)/$(VIEWS_STAGE).odb
VIEWS_CPUS    ?= 12,14
VIEWS_THREADS ?= 2
VIEWS_RUN      = taskset -c $(VIEWS_CPUS) $(PNR_EXE) -exit -threads $(VIEWS_THREADS)
VIEWS_CORNERS := SS TT FF
VIEWS_MODES   := func shift
VIEWS_RULES   := $(PLATFORM_DIR)/rcx_patterns.rules
VIEWS_ESTIMATE ?= 0

# ------------------------------------------------------------------------------
# Libraries by corner
# ------------------------------------------------------------------------------
# The SRAM views are typical only and serve every corner.

VIEWS_LIB_DIR   := $(PLATFORM_DIR)/lib/NLDM
VIEWS_MACRO_LIBS = $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeram7_256x34 fakeram7_128x64,$(VIEWS_LIB_DIR)/$(macro).lib)

views_libs = $(foreach vt,LVT SLVT, \
                 $(VIEWS_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(VIEWS_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                 $(VIEWS_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(VIEWS_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                 $(VIEWS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
             $(VIEWS_MACRO_LIBS)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

VIEWS_FILES := $(VIEWS_DIR)/$(DESIGN).gds \
               $(VIEWS_DIR)/$(DESIGN).lef \
               $(VIEWS_DIR)/$(DESIGN).v \
               $(VIEWS_DIR)/$(DESIGN)_scan_chains.json \
               $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner).spef) \
               $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)

.PHONY: views
views: $(VIEWS_FILES)
	cd $(VIEWS_DIR) && ls -l $(notdir $(VIEWS_FILES))

# Every view depends on a marker of the stage it was built from, so that a
# change of VIEWS_STAGE rebuilds them all.
VIEWS_MARKER := $(VIEWS_DIR)/stage.$(VIEWS_STAGE)

$(VIEWS_MARKER):
	mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_DIR)/stage.*
	touch $@

$(VIEWS_DIR)/$(DESIGN).gds: $(RESULTS_DIR)/$(VIEWS_STAGE).gds $(VIEWS_MARKER)
	cp $< $@

# Chain order, as stitched, for the tester
$(VIEWS_DIR)/$(DESIGN)_scan_chains.json: $(RESULTS_DIR)/scan_chains.json $(VIEWS_MARKER)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v &: $(VIEWS_ODB) tools/views_block.tcl $(VIEWS_MARKER)
	VIEWS_DESIGN=$(DESIGN) VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_OUT=$(abspath $(VIEWS_DIR)) \
	    $(VIEWS_RUN) tools/views_block.tcl > $(VIEWS_DIR)/block.log 2>&1

# The models are written from the functional constraints without the driving
# cell of the inputs, which would count the slow library's buffer into every
# arc of the block.
# They are also written without the OCV derates. The model writer derates the
# setup and hold arcs but not the clock-to-output arcs, so the chip could not
# derate such a model evenly. With none inside, the chip derates the block's
# cell as it does any hard macro.
$(VIEWS_DIR)/func_model.sdc: $(FUNC_SDC) tools/views.mk $(VIEWS_MARKER)
	grep -v -E '^[[:space:]]*(set_driving_cell|set_timing_derate)' $< > $@
	! grep -q -E 'set_driving_cell|set_timing_derate' $@

# The SRAM views are typical only, so the models at SS and FF are estimates
# wherever a macro is on the path, and their header says so.
VIEWS_NOTE_TT       := SRAM macros timed with their typical views, which match this corner.
VIEWS_NOTE_ESTIMATE := Estimate: the SRAM macros have typical views only, so every path through a macro, the minimum period of core_clk included, is timed with typical macro delays at this corner.
views_note = $(if $(filter TT,$(1)),$(VIEWS_NOTE_TT),$(VIEWS_NOTE_ESTIMATE))

$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_ODB) $(VIEWS_DIR)/func_model.sdc tools/views_corner.tcl tools/views.mk $(VIEWS_MARKER)
	VIEWS_DESIGN=$(DESIGN) VIEWS_CORNER=$* VIEWS_LIBS="$(call views_libs,$*)" VIEWS_RULES=$(VIEWS_RULES) \
	VIEWS_ESTIMATE=$(VIEWS_ESTIMATE) PLATFORM_DIR=$(PLATFORM_DIR) \
	VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_SDC=$(abspath $(VIEWS_DIR)/func_model.sdc) VIEWS_OUT=$(abspath $(VIEWS_DIR)) \
	    $(VIEWS_RUN) tools/views_corner.tcl > $(VIEWS_DIR)/corner_$*.log 2>&1
	sed -i -e '1a /* $(DESIGN) at $*, extracted from $(VIEWS_STAGE) with the func mode constraints less set_driving_cell and set_timing_derate. */' \
	       -e '1a /* No arc carries an OCV derate, and the chip must add its own. set_timing_derate -cell_delay on $(DESIGN) derates the clock-to-output arcs. The setup and hold arcs need a margin of their own, because -cell_check scales a negative setup arc the wrong way. */' \
	       -e '1a /* $(call views_note,$*) */' \
	       -e 's|^  comment : "";|  comment : "$(call views_note,$*)";|' $(VIEWS_DIR)/$(DESIGN)_$*.lib
	grep -q '^  comment : "[^"]' $(VIEWS_DIR)/$(DESIGN)_$*.lib

$(VIEWS_DIR)/$(DESIGN)_%.sdc: constraints/%.sdc $(VIEWS_DIR)/$(DESIGN)_SS.lib tools/views_mode.tcl
	VIEWS_MODE=$* VIEWS_LIBS="$(call views_libs,SS)" VIEWS_ODB=$(abspath $(VIEWS_ODB)) \
	VIEWS_ESTIMATE=$(VIEWS_ESTIMATE) PLATFORM_DIR=$(PLATFORM_DIR) \
	VIEWS_SPEF=$(abspath $(VIEWS_DIR)/$(DESIGN)_SS.spef) VIEWS_SDC=$(abspath $<) VIEWS_OUT_SDC=$(abspath $@) \
	    $(VIEWS_RUN) tools/views_mode.tcl > $(VIEWS_DIR)/mode_$*.log 2>&1
