TOP := shama3df
THREADS ?= 4
BUILD_DIR ?= build/$(TOP)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist

include tools/tools.mk
include verify.mk
include checks.mk

# Design
DESIGN_JSON := designs/$(TOP).json
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
LANES ?=
SYNTH_PARAMETERS := $(if $(LANES),LANES=$(LANES))
SDC_FILES := constraints/$(TOP).sdc constraints/layout_scan.sdc
SIGNOFF_SDC_DIR := /opt/signoff
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1

export TOP THREADS BUILD_DIR PLATFORM_DIR MACROS RTL_FILES SYNTH_PARAMETERS SDC_FILES SIGNOFF_SDC_DIR SYNTH_DONT_USE

# SRAM timing views
# The platform's SRAM Liberty gives the read data's capacitance limit in
# farads under a unit of pF, which bars any load. The flow reads copies with
# the PDK's 0.064 pF.
MACRO_LIB_DIR := $(BUILD_DIR)/liberty
MACRO_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C
MACRO_LIBS := $(foreach macro,$(MACROS),$(foreach corner,$(MACRO_CORNERS),$(MACRO_LIB_DIR)/$(macro)_$(corner).lib))
export MACRO_LIB_DIR

$(MACRO_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	mkdir -p $(MACRO_LIB_DIR)
	sed -E 's/(max_capacitance *: *)"6\.4e-14"/\10.064/' $< > $@

# Layout inputs
MIN_ROUTING_LAYER := Metal2
MAX_ROUTING_LAYER := Metal5
FLOW_SCRIPTS := $(wildcard flow/*.tcl)
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER

.PHONY: synth floorplan place check-floorplan unit-map clean

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb

$(BUILD_DIR)/1_synth.v: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(MACRO_LIBS)
	mkdir -p $(BUILD_DIR)/synth
	SYNTH_DIR=$(BUILD_DIR)/synth $(call synthesize,$(BUILD_DIR)/synth/synth)
	cp $(BUILD_DIR)/synth/synth.v $@

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(SDC_FILES) $(FLOW_SCRIPTS) $(MACRO_LIBS)
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(call layout,$(BUILD_DIR)/logs/2_floorplan,flow/floorplan.tcl)

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/2_floorplan.odb $(FLOW_SCRIPTS)
	$(call layout,$(BUILD_DIR)/logs/3_place,flow/place.tcl)

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD_DIR)/3_place.odb
	CHECK_DB=$< CHECK_REPORT=$(BUILD_DIR)/reports/floorplan_check.txt \
	    $(call layout,$(BUILD_DIR)/logs/check_floorplan,scripts/check_floorplan.tcl); \
	    status=$$?; cat $(BUILD_DIR)/reports/floorplan_check.txt; exit $$status

# Map of the placed cells by unit
unit-map: $(BUILD_DIR)/3_place.odb
	MAP_DB=$< MAP_CELLS=$(BUILD_DIR)/reports/3_place_units.txt \
	    $(call layout,$(BUILD_DIR)/logs/unit_map,scripts/unit_map.tcl)
	python3 scripts/unit_map.py $(BUILD_DIR)/reports/3_place_units.txt $(BUILD_DIR)/reports/3_place_units.png

clean:
	rm -rf $(BUILD_DIR)
