# Project checks beside sign-off: scan shift, unknowns after reset, SRAM pin resets, rule report

PYTHON ?= python3
CHECKS_DIR := build/checks

# Inputs under check, moved to the routed files once routing lands
SRAM_NETLIST ?= $(BUILD_DIR)/1_synth.v

# Cell views
CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: checks sram-reset-check

checks: sram-reset-check

# No asynchronous reset on the registers at the SRAM pins
sram-reset-check:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/sram_reset_check.py --netlist $(SRAM_NETLIST) --lef $(CELL_LEFS) --report $(CHECKS_DIR)/sram_reset.txt
