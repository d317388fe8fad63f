# Verification targets: reference model, case files, bench, lane-count regression, CI

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/shama3df.toml
SIGNOFF_JOBS ?= 4

.PHONY: cases model-check bench regression monitors ci power-sources flow-gate congestion-map signoff extra-rules

# case files are generated and committed; this target rebuilds them
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# The power windows of sign-off's configurations are the workload's, at the
# design's lane count.
DESIGN_LANES := $(shell sed -n 's/.*DEFAULT_LANES = \([0-9]*\);.*/\1/p' rtl/shama3df_pkg.sv)

model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/check_schedule.py
	$(PYTHON) model/check_power_windows.py --expected tests/cases/lanes$(DESIGN_LANES)/workload/expected.txt \
	    --window sustained $(SIGNOFF_CONFIG) --window table_load signoff/$(TOP)_table_load.toml

# sign-off's own bench check, with its own output folder
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff-bench

regression:
	sh scripts/lanes_regression.sh

# every run of the bench at the design's lane count, with the unit monitors
BENCH_RUNS = $(shell python3 -c 'import json, sys; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_JSON))
monitors:
	LANES_LIST=default RUNS="$(BENCH_RUNS)" BUILD_DIR=build/tb/monitors sh scripts/lanes_regression.sh

ci:
	sh scripts/ci.sh

# Whole sign-off: the flow from synthesis to the ECO's GDS, sign-off's run in
# full, the project's own checks and the hand-off views with their checks.
# Every part runs, and the target fails if any of them fails.
SIGNOFF_WHOLE_JOBS ?= 8
SIGNOFF_OUT ?= build/signoff/$(TOP)
signoff: $(BUILD_DIR)/7_eco.gds $(BUILD_DIR)/reports/7_eco_slack.txt
	status=0; \
	$(MAKE) -k check-floorplan clock-report checks flow-gate || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_WHOLE_JOBS) --record --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) -k views || status=1; \
	exit $$status

# The kit's extra DRC rules, over an hour, outside CI and the whole run
extra-rules: $(BUILD_DIR)/7_eco.gds
	$(SIGNOFF) run signoff/$(TOP)_extra_rules.toml --only drc -j $(SIGNOFF_WHOLE_JOBS) --out build/signoff-extra-rules

# sign-off feed points from the final layout; the output is committed
power-sources: $(BUILD_DIR)/6_final.def
	$(PYTHON) scripts/power_sources.py $< signoff/power_sources.toml

# the routed block's slack and router violations, against signoff/pending
flow-gate: $(BUILD_DIR)/reports/7_eco_slack.txt
	$(PYTHON) scripts/flow_gate.py --timing $< --drc $(BUILD_DIR)/reports/7_eco_drc.rpt

# estimated-congestion map of the placed block
congestion-map: $(BUILD_DIR)/3_place.def
	PICTURE_DEF=$< PICTURE_PNG=$(BUILD_DIR)/reports/3_place_rudy.png PICTURE_WIDTH=700 PICTURE_HEATMAP=1 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/picture.tcl > $(BUILD_DIR)/logs/congestion_map.log 2>&1
