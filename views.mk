# Hand-off views of the routed block for chip integration

PYTHON ?= python3

# Source database
# The views come from the ECO stage's hand-off database, with one SPEF per
# extraction corner beside it.
VIEWS_STAGE ?= 7_eco
VIEWS_SOURCE ?= $(BUILD_DIR)/$(VIEWS_STAGE)
VIEWS_SPEF ?= $(VIEWS_SOURCE)_$(1).spef
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEWS_WORK ?= $(BUILD_DIR)/views_work
VIEWS_CORNERS := slow typ fast
VIEWS_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(call VIEWS_SPEF,$(corner)))

# Libraries by corner
# The SRAM has no fast view at -40 C, so the fast corner takes its -55 C one.
STDCELL_LIB_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_LIB_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STDCELL_LIB_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C
views_libs = $(STDCELL_LIB_$(1)) $(foreach macro,$(MACROS),$(MACRO_LIB_DIR)/$(macro)_$(SRAM_CORNER_$(1)).lib)

# Modes, as in the sign-off configuration
VIEWS_MODES := func shift
MODE_SDC_func := constraints/$(TOP).sdc constraints/func.sdc
MODE_SDC_shift := constraints/shift.sdc

# Reserved Metal5 envelope
# The kit's minimum Metal5 spacing, which the abstract leaves open on both
# sides of each reserved wire, and its spacing for a shape over 0.39 um wide
# with over 1 um of parallel run, which the block's own wide Metal5 keeps
# from that wire.
VIEWS_MIN_SPACING := 0.21
VIEWS_WIDE_SPACING := 0.24

# Model check
# Ports of the interfaces with a budget on clk_core or clk_apb, and how much
# less (pessimism) or more (optimism) slack in ns the model may give than
# the block. The input slew is the kit's max_transition, at which the model
# writer holds the other inputs while it times one input's setup.
MODEL_CHECK_PORTS := seg_* trk_* apb_*
MODEL_CHECK_PESSIMISM := 0.010
MODEL_CHECK_OPTIMISM := 0.001
MODEL_CHECK_INPUT_SLEW := 2.5074

CELL_LEF_FILES = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
VIEWS_FILES := $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_lvs.v \
    $(foreach corner,$(VIEWS_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef) \
    $(foreach mode,$(VIEWS_MODES),$(TOP)_$(mode).sdc)

.PHONY: views lef-check model-check-views drop-in-check abstract-test

views: $(VIEWS_DIR)/README lef-check model-check-views drop-in-check abstract-test

# GDS, routed netlist and parasitics, as the stage wrote them
$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_SOURCE).gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(VIEWS_SOURCE).v
	mkdir -p $(@D)
	cp $< $@

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef): $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_SPEFS)
	mkdir -p $(@D)
	cp $(call VIEWS_SPEF,$*) $@

# LEF abstract
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_SOURCE).def flow/views/abstract.tcl flow/settings.tcl flow/lefs.tcl
	mkdir -p $(@D) $(VIEWS_WORK)
	VIEWS_DEF=$< VIEWS_LEF=$@.partial $(call layout,$(VIEWS_WORK)/abstract,flow/views/abstract.tcl)
	mv $@.partial $@

# Netlist with supply pins and physical cells
$(VIEWS_DIR)/$(TOP)_lvs.v: $(VIEWS_SOURCE).odb flow/views/netlist.tcl
	mkdir -p $(@D) $(VIEWS_WORK)
	VIEWS_DB=$< VIEWS_NETLIST=$@.partial $(call layout,$(VIEWS_WORK)/netlist,flow/views/netlist.tcl)
	mv $@.partial $@

# Liberty models, functional mode, one session a corner
# The model's constraints are a run-time copy of the functional SDC without
# set_driving_cell, since a driving cell on the clock port is counted into
# every arc of the model.
MODEL_SDC := $(VIEWS_WORK)/$(TOP)_model.sdc constraints/func.sdc
$(VIEWS_WORK)/$(TOP)_model.sdc: constraints/$(TOP).sdc constraints/func.sdc
	mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' $< > $@
	! grep -n set_driving_cell $(MODEL_SDC)

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib): $(VIEWS_DIR)/$(TOP)_%.lib: \
    $(VIEWS_SOURCE).odb $(VIEWS_SPEFS) $(MACRO_LIBS) $(MODEL_SDC) flow/views/timing_model.tcl
	mkdir -p $(@D)
	VIEWS_CORNER=$* VIEWS_LIBS='$(call views_libs,$*)' VIEWS_DB=$< VIEWS_PARASITICS=$(call VIEWS_SPEF,$*) \
	    VIEWS_SDC='$(MODEL_SDC)' VIEWS_MODEL=$@.partial \
	    $(call layout,$(VIEWS_WORK)/timing_model_$*,flow/views/timing_model.tcl)
	mv $@.partial $@

# Mode SDC, resolved and read back alone
# The file is written with every corner loaded, so each reference pin is the
# register nearest the mean clock arrival at all of them, and then read back
# in a session of each corner alone.
$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc): $(VIEWS_DIR)/$(TOP)_%.sdc: \
    $(VIEWS_SOURCE).odb $(VIEWS_SPEFS) $(MACRO_LIBS) $(MODE_SDC_func) $(MODE_SDC_shift) flow/views/sdc.tcl
	mkdir -p $(@D) $(VIEWS_WORK)
	$(if $(MODE_SDC_$*),,@echo "views: no SDC for mode $*"; exit 1)
	export VIEWS_DB=$< VIEWS_SDC='$(MODE_SDC_$*)' VIEWS_SDC_OUT=$@.partial VIEWS_SDC_FIGURES=$(VIEWS_WORK)/sdc_$*_figures.txt \
	    $(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBS_$(corner)='$(call views_libs,$(corner))' VIEWS_SPEF_$(corner)=$(call VIEWS_SPEF,$(corner))); \
	    VIEWS_SDC_STEP=write VIEWS_CORNERS='$(VIEWS_CORNERS)' $(call layout,$(VIEWS_WORK)/sdc_$*_write,flow/views/sdc.tcl) || exit 1; \
	    for corner in $(VIEWS_CORNERS); do \
	        VIEWS_SDC_STEP=check VIEWS_CORNERS=$$corner $(call layout,$(VIEWS_WORK)/sdc_$*_check_$$corner,flow/views/sdc.tcl); \
	        status=$$?; grep -h "^mode SDC\|^  " $(VIEWS_WORK)/sdc_$*_check_$$corner.log; [ $$status -eq 0 ] || exit 1; \
	    done
	mv $@.partial $@

# Manifest
$(VIEWS_DIR)/README: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES)) views.mk
	{ echo "Hand-off views of $(TOP), generated by 'make views' (views.mk) from $(VIEWS_SOURCE)."; \
	  echo "Check reports are in checks/. Corners: slow 1.08 V 125 C, typ 1.20 V 25 C, fast 1.32 V -40 C (the SRAM at -55 C)."; \
	  echo; \
	  printf '%-22s %-8s %s\n' file corner content; \
	  printf '%-22s %-8s %s\n' $(TOP).gds - "layout, the kit's cells and SRAMs merged"; \
	  printf '%-22s %-8s %s\n' $(TOP).lef - "abstract: pins, TopMetal1 supply stripes, obstructions"; \
	  printf '%-22s %-8s %s\n' $(TOP).v - "routed netlist without fill cells or supplies"; \
	  printf '%-22s %-8s %s\n' $(TOP)_lvs.v - "netlist with supply pins and every physical cell, for LVS"; \
	  $(foreach corner,$(VIEWS_CORNERS),printf '%-22s %-8s %s\n' $(TOP)_$(corner).lib $(corner) "timing model, functional mode"; \
	      printf '%-22s %-8s %s\n' $(TOP)_$(corner).spef $(corner) "extracted parasitics";) \
	  $(foreach mode,$(VIEWS_MODES),printf '%-22s %-8s %s\n' $(TOP)_$(mode).sdc - "constraints of mode $(mode), resolved on the routed block";) \
	  echo; \
	  cd $(VIEWS_DIR) && sha256sum $(VIEWS_FILES); } > $@.partial
	mv $@.partial $@

# LEF check against the database
lef-check: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_SOURCE).def scripts/lef_check.py flow/settings.tcl
	mkdir -p $(VIEWS_DIR)/checks
	$(PYTHON) scripts/lef_check.py --lef $< --def $(VIEWS_SOURCE).def \
	    --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --cell-lef $(CELL_LEF_FILES) \
	    --settings flow/settings.tcl --min-spacing $(VIEWS_MIN_SPACING) --wide-spacing $(VIEWS_WIDE_SPACING) \
	    --report $(VIEWS_DIR)/checks/lef_check.txt

# Outline and pins against release 1.0's abstract, so the block stays a drop-in
DROP_IN_REFERENCE := runs/v1_0_abstract_pins.txt
drop-in-check: $(VIEWS_DIR)/$(TOP).lef scripts/lef_pins.py $(DROP_IN_REFERENCE)
	mkdir -p $(VIEWS_DIR)/checks
	$(PYTHON) scripts/lef_pins.py $< --reference $(DROP_IN_REFERENCE) > $(VIEWS_DIR)/checks/drop_in.txt; \
	    status=$$?; cat $(VIEWS_DIR)/checks/drop_in.txt; exit $$status

# Chip-side test of the abstract
# A chip routes a minimum-width Metal5 wire along every reserved line across
# the block, reading only the abstract, and the kit's Metal5 rules then run
# on the block's GDS with those wires. Two cases draw one wire 0.02 um wider
# or 0.02 um off its line and must give markers, so that the test is seen to
# fail. Line 6 runs between two Metal5 supply stripes of the south SRAM row,
# whose edges stand at the wide-metal spacing from a centred wire.
ABSTRACT_TEST_DIR ?= $(VIEWS_DIR)/abstract_test
ABSTRACT_TEST_MARGIN := 10.08
ABSTRACT_TEST_LINE := 6
ABSTRACT_TEST_CHANGE := 0.02
ABSTRACT_TEST_CASES := nominal wider off-centre
ABSTRACT_TEST_RULES := M5.a M5.b M5.e M5.f M5.g M5.i
DRC_DECK_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc

abstract-test: $(addprefix abstract-test-,$(ABSTRACT_TEST_CASES))

$(ABSTRACT_TEST_DIR)/chip.def: $(VIEWS_DIR)/$(TOP).lef tests/abstract/chip_route.tcl flow/settings.tcl
	rm -rf $(ABSTRACT_TEST_DIR)
	mkdir -p $(ABSTRACT_TEST_DIR)
	ABSTRACT_LEF=$< ABSTRACT_MACRO=$(TOP) ABSTRACT_TEST_MARGIN=$(ABSTRACT_TEST_MARGIN) ABSTRACT_TEST_DIR=$(ABSTRACT_TEST_DIR) \
	    ABSTRACT_TEST_DEF=$@.partial $(call layout,$(ABSTRACT_TEST_DIR)/route,tests/abstract/chip_route.tcl)
	grep -h "^chip:\|Number of violations\|Total wire length =" $(ABSTRACT_TEST_DIR)/route.log | tail -n 3
	test -f $(ABSTRACT_TEST_DIR)/route_drc.rpt
	@if [ -s $(ABSTRACT_TEST_DIR)/route_drc.rpt ]; then echo "FAIL router: violations in $(ABSTRACT_TEST_DIR)/route_drc.rpt"; exit 1; fi
	mv $@.partial $@

.PHONY: $(addprefix abstract-test-,$(ABSTRACT_TEST_CASES))
$(addprefix abstract-test-,$(ABSTRACT_TEST_CASES)): abstract-test-%: $(ABSTRACT_TEST_DIR)/chip.def $(VIEWS_DIR)/$(TOP).gds \
    tests/abstract/merge.py tests/abstract/drc_markers.py
	rm -rf $(ABSTRACT_TEST_DIR)/$*
	mkdir -p $(ABSTRACT_TEST_DIR)/$*
	$(PYTHON) tests/abstract/merge.py --chip-def $< --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    --abstract-lef $(VIEWS_DIR)/$(TOP).lef --block-gds $(VIEWS_DIR)/$(TOP).gds --block $(TOP) --settings flow/settings.tcl \
	    --variant $* --variant-line $(ABSTRACT_TEST_LINE) --change $(ABSTRACT_TEST_CHANGE) \
	    --merged $(ABSTRACT_TEST_DIR)/$*/merged.gds --drc-input $(ABSTRACT_TEST_DIR)/$*/metal5.gds
	$(PYTHON) $(DRC_DECK_DIR)/run_drc.py --path=$(ABSTRACT_TEST_DIR)/$*/metal5.gds --topcell=chip --table=metaln \
	    --run_dir=$(ABSTRACT_TEST_DIR)/$*/drc --mp=$(THREADS) > $(ABSTRACT_TEST_DIR)/$*/drc.log 2>&1 || true
	$(PYTHON) tests/abstract/drc_markers.py --report $(ABSTRACT_TEST_DIR)/$*/drc/metal5_chip_metaln.lyrdb --case $* \
	    --expect $(if $(filter nominal,$*),clean,markers) --rules $(ABSTRACT_TEST_RULES) > $(ABSTRACT_TEST_DIR)/$*/markers.txt; \
	    status=$$?; cat $(ABSTRACT_TEST_DIR)/$*/markers.txt; exit $$status

# Model check against the block, at each corner
model-check-views: $(addprefix model-check-views-,$(VIEWS_CORNERS))

model-check-views-%: $(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_SOURCE).odb $(VIEWS_SOURCE).v $(VIEWS_SPEFS) $(MACRO_LIBS) \
    $(MODEL_SDC) scripts/model_check.tcl
	mkdir -p $(VIEWS_DIR)/checks $(VIEWS_WORK)
	export MODEL_CHECK_CORNER=$* MODEL_CHECK_SDC='$(MODEL_SDC)' MODEL_CHECK_TABLE=$(VIEWS_WORK)/model_check_$*_block.txt \
	    MODEL_CHECK_REPORT=$(VIEWS_DIR)/checks/model_check_$*.txt MODEL_CHECK_PESSIMISM=$(MODEL_CHECK_PESSIMISM) \
	    MODEL_CHECK_OPTIMISM=$(MODEL_CHECK_OPTIMISM) MODEL_CHECK_INPUT_SLEW=$(MODEL_CHECK_INPUT_SLEW) \
	    MODEL_CHECK_PORTS='$(MODEL_CHECK_PORTS)'; \
	    rm -f $$MODEL_CHECK_TABLE $$MODEL_CHECK_REPORT; \
	    MODEL_CHECK_SIDE=block MODEL_CHECK_LIBS='$(call views_libs,$*)' MODEL_CHECK_DB=$(VIEWS_SOURCE).odb \
	    MODEL_CHECK_SPEF=$(call VIEWS_SPEF,$*) $(call layout,$(VIEWS_WORK)/model_check_$*_block,scripts/model_check.tcl) && \
	    MODEL_CHECK_SIDE=model MODEL_CHECK_LIBS=$< MODEL_CHECK_NETLIST=$(VIEWS_SOURCE).v \
	    $(call layout,$(VIEWS_WORK)/model_check_$*_model,scripts/model_check.tcl); \
	    status=$$?; grep -h FAIL $$MODEL_CHECK_REPORT | head -n 10; tail -n 1 $$MODEL_CHECK_REPORT || tail -n 3 $(VIEWS_WORK)/model_check_$*_*.log; exit $$status
