# Power while the x-t tables are loaded and the fitter is idle, for a run of
# power alone: signoff run signoff/shama3df_table_load.toml --only power.
# The window runs from the workload's first APB command to its first west
# word (specification, section Power).
include = ["signoff/shama3df.limits.toml", "signoff/power_sources.toml"]
design = "designs/shama3df.json"
patience = 3

[vars]
layout = "build/shama3df"

[files]
synth = "$layout/1_synth.v"
def = "$layout/7_eco.def"
gds = "$layout/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/shama3df.sdc", "constraints/func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[power]
workload = "test=workload"
from_ns = 231.87
to_ns = 284323.71
