# Tools of the flow, by step; the rest of the project uses these variables

# Synthesis
SYNTH := gatesyn
SYNTH_EFFORT ?= medium
synthesize = $(SYNTH) --run-record $(1).run.json tools/synth.tcl > $(1).log 2>&1

# Layout
PNR := laypnr
LAYOUT_HOOKS := tools/layout_hooks.tcl
layout = $(PNR) -exit -no_splash -threads $(THREADS) -log $(1).log $(2) > /dev/null

# Simulation
# The kit's cell and SRAM models run without their specify blocks, so a
# netlist runs at zero delay and the SRAM model's timing checks stay quiet.
SIM := poppy
# Verilator's command line through the simulator, for the lane-count regression
VERILATE := $(SIM) verilate

simulate = $(SIM) sim -nospecify --threads $(THREADS) --top $(2) $(addprefix -f ,$(3)) > $(1) 2>&1

# Two-state run of one module from a random start state (seed in the fourth
# argument), with the bench's plusarg reset_from_start
simulate_random_start = $(SIM) sim -nospecify --threads $(THREADS) --two-state=random:$(4) --two-state-module $(5) \
    --top $(2) $(addprefix -f ,$(3)) +reset_from_start > $(1) 2>&1

export SYNTH_EFFORT LAYOUT_HOOKS

# Equivalence
# The checker proves a copy of the netlist without the scan outputs, with
# scan_en held low, against gatesyn's reference of the RTL. Only a proof
# passes.
prove_equivalence = python3 tools/eqcheck.py $(1) $(2) > $(2).log 2>&1; \
    status=$$?; grep -h "Verdict" $(2).log || tail -n 5 $(2).log; exit $$status
