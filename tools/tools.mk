# Tools of the flow, by step; the rest of the project uses these variables

# Synthesis
SYNTH := gatesyn
SYNTH_EFFORT ?= medium
synthesize = $(SYNTH) --run-record $(1).run.json tools/synth.tcl > $(1).log 2>&1

# Layout
PNR := laypnr
layout = $(PNR) -exit -no_splash -threads $(THREADS) -log $(1).log $(2) > /dev/null

export SYNTH_EFFORT
