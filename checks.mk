# Project checks beside sign-off: scan shift, unknowns after reset, SRAM pin resets, rule report

PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
CHECKS_DIR := build/checks

# Inputs under check: the routed block
SCAN_NETLIST ?= $(BUILD_DIR)/7_eco.v
XCHECK_NETLIST ?= $(BUILD_DIR)/1_synth.v
SRAM_NETLIST ?= $(BUILD_DIR)/1_synth.v
RULE_DEF ?= $(BUILD_DIR)/7_eco.def
SPARE_DB ?= $(BUILD_DIR)/7_eco.odb

# Cell views and the kit's simulation models
CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_FUNCTIONS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS = $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v) \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

RANDOM_START_SEEDS ?= 7 11 23

.PHONY: checks scan-sim xcheck xcheck-random-start xcheck-netlist sram-reset-check rule-report spare-reach

checks: scan-sim xcheck xcheck-random-start xcheck-netlist sram-reset-check rule-report spare-reach

# Scan shift through every chain
# The chain walk fails on an open chain but still writes the lengths, so the
# shift simulation runs as well and shows the break.
scan-sim:
	mkdir -p $(CHECKS_DIR)/scan
	rm -f $(CHECKS_DIR)/scan/chains.f
	printf '%s\n' tests/scan/scan_shift_tb.sv $(SCAN_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) > $(CHECKS_DIR)/scan/files.f
	$(PYTHON) scripts/scan_chains.py --netlist $(SCAN_NETLIST) --lef $(CELL_LEFS) --args $(CHECKS_DIR)/scan/chains.f; \
	    chains=$$?; \
	    $(call simulate,$(CHECKS_DIR)/scan/shift.log,scan_shift_tb,$(CHECKS_DIR)/scan/files.f $(CHECKS_DIR)/scan/chains.f); \
	    shift=$$?; \
	    tail -n 12 $(CHECKS_DIR)/scan/shift.log; \
	    [ $$chains -eq 0 ] && [ $$shift -eq 0 ]

# Control outputs known after both resets
xcheck:
	mkdir -p $(CHECKS_DIR)/xcheck
	printf '%s\n' $(RTL_FILES) $(CELL_MODELS) $(SRAM_MODELS) tests/xcheck/xcheck_tb.sv > $(CHECKS_DIR)/xcheck/rtl.f
	$(call simulate,$(CHECKS_DIR)/xcheck/rtl.log,xcheck_tb,$(CHECKS_DIR)/xcheck/rtl.f); \
	    status=$$?; tail -n 12 $(CHECKS_DIR)/xcheck/rtl.log; exit $$status

# The same bench with the block's registers from a random start state and the
# resets held from time zero: no assertion may fire
xcheck-random-start:
	mkdir -p $(CHECKS_DIR)/xcheck
	printf '%s\n' $(RTL_FILES) $(CELL_MODELS) $(SRAM_MODELS) tests/xcheck/xcheck_tb.sv > $(CHECKS_DIR)/xcheck/rtl.f
	status=0; for seed in $(RANDOM_START_SEEDS); do \
	    $(call simulate_random_start,$(CHECKS_DIR)/xcheck/random_$$seed.log,xcheck_tb,$(CHECKS_DIR)/xcheck/rtl.f,$$seed,$(TOP)) \
	        || status=1; \
	    echo "seed $$seed: $$(tail -n 1 $(CHECKS_DIR)/xcheck/random_$$seed.log)"; \
	    grep -h ERROR $(CHECKS_DIR)/xcheck/random_$$seed.log | head -n 5; \
	done; exit $$status

xcheck-netlist:
	mkdir -p $(CHECKS_DIR)/xcheck
	printf '%s\n' $(XCHECK_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) tests/xcheck/xcheck_tb.sv > $(CHECKS_DIR)/xcheck/netlist.f
	$(call simulate,$(CHECKS_DIR)/xcheck/netlist.log,xcheck_tb,$(CHECKS_DIR)/xcheck/netlist.f); \
	    status=$$?; tail -n 12 $(CHECKS_DIR)/xcheck/netlist.log; exit $$status

# No asynchronous reset behind the SRAM pins or behind the enables of the
# clock gates that load their registers. Address and data are judged as they
# stand in a write.
sram-reset-check:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/sram_reset_check.py --netlist $(SRAM_NETLIST) --lef $(CELL_LEFS) --liberty $(CELL_FUNCTIONS) \
	    --report $(CHECKS_DIR)/sram_reset.txt

# Manufacturability rules on the layout database
rule-report:
	mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/rule_report.txt
	RULE_DEF=$(RULE_DEF) RULE_REPORT=$(CHECKS_DIR)/rule_report.txt \
	    $(PNR) -exit -no_splash -threads $(THREADS) scripts/rule_report.tcl > $(CHECKS_DIR)/rule_report.log 2>&1; \
	    status=$$?; cat $(CHECKS_DIR)/rule_report.txt || tail -n 5 $(CHECKS_DIR)/rule_report.log; exit $$status

# A clk_core leaf with room and a register on the core reset within reach of
# every free spare flip-flop
spare-reach:
	mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/spare_reach.txt
	SPARE_DB=$(SPARE_DB) SPARE_REPORT=$(CHECKS_DIR)/spare_reach.txt \
	    $(call layout,$(CHECKS_DIR)/spare_reach,scripts/spare_reach.tcl); \
	    status=$$?; cat $(CHECKS_DIR)/spare_reach.txt; [ $$status -eq 0 ] || tail -n 3 $(CHECKS_DIR)/spare_reach.log; exit $$status
