# A metal-only change on a released layout, judged from the root of the
# patched copy of the release's sources that make metal builds: the bench,
# the RTL check and the cases are those of the changed RTL. Everything but
# [vars], [files] and [frozen] is the release configuration's and must follow
# signoff/shama3df.toml.
include = ["signoff/shama3df.limits.toml", "signoff/power_sources.toml"]
design = "designs/shama3df.json"
patience = 3

# In shift the tester drives both clock ports from one shift clock, and the
# shift constraints time the two domains together. In the functional mode
# the constraints keep them apart, so they stay unrelated there.
related_clocks = [["clk_apb", "clk_core"]]

# The change's own layout, and the release layout that it starts from, both
# given by make metal-signoff with -D
[vars]
layout = "../layout"
base = "../base/src/build/shama3df"

[files]
synth = "build/shama3df/1_synth.v"
def = "$layout/8_metal.def"
gds = "$layout/8_metal.gds"

[frozen]
start = "$base/7_eco.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change keeps every cell, fill cell and pin of the release, and its outline"

[[mode]]
name = "func"
sdc = ["constraints/shama3df.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Power at sustained load: the workload's event phase, from the rising edge
# that starts the first west word's cycle to the one that ends the last east
# word's (specification, section Power). The window is written by the case
# generator into the workload's expected results, and the model check holds
# these figures to it. The table-load figure has its own configuration.
[power]
workload = "test=workload"
from_ns = 284323.71
to_ns = 375295.35

# Power goal of release 1.1: at most 85% of the release 1.0 layout's power in
# the same sustained window, 95.408 mW at typical (run record Power of release
# 1.0 by window, sign-off's power check on the v1.0 layout), SRAMs included.
[[goal]]
figure = "power_mw"
max = 81.09

# The kit's extra rules on a block of this size take over an hour, and a
# release run of a block over 10,000 cells leaves them out as well. They run
# on their own by signoff/shama3df_extra_rules.toml.
[decks]
extra_rules = false

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_apb_n"]
modes = ["shift"]
reason = "in scan shift the reset synchronizers are bypassed and the resets come straight from the ports"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cross_request", "u_core_link.cross_acknowledge", "u_core_link.core_ready", "u_core_link.core_wants_constants"]
reason = "request and acknowledge of the four-phase command channel, and the core's status levels"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cross_op", "u_apb_regs.cross_superlayer", "u_apb_regs.cross_bin", "u_apb_regs.cross_wdata", "u_apb_regs.cross_constants", "spare_apb_0", "spare_apb_1", "spare_apb_2", "spare_apb_3", "spare_n1_1_1", "spare_n1_3_0", "spare_n1_3_1", "spare_n1_3_2", "spare_n1_3_3", "u_core_link.cross_answer"]
reason = "held by the sender from before the request rises until the acknowledge falls, captured only under the synchronized request or acknowledge; the change's spare flip-flops hold the copy of SL_MASK that the core samples, u_apb_regs.cross_superlayer_mask of the changed RTL"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB slave decodes each transfer in its setup phase and answers from flip-flops, so the access phase needs no decoding of its own"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit and word aligned, so the byte offset within a word is ignored, as the interface states"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the other"
