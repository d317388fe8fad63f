# Shama-3DF

Shama-3DF is the event-time and z-vertex track fitter at the core of each
Level-1 drift-chamber trigger chip. For every event it takes up to three 2D
track candidates (`LANES`) with their nine superlayer segments from the track
finder on the west, fits the event time T0 over three iterations and a z0,
cot theta and chi-square for every track, and sends the results east to the
decision logic. Nine 512x64 SRAMs hold the x-t tables, which are loaded over
APB. The block is implemented on IHP SG13G2 for 127.22 MHz.

![Release layout](runs/metal_superlayer_mask.png)

The release 1.2.1 layout: the nine SRAMs in three rows, the logic in the two
bands between them, Metal5 in red.

**Status: release 1.2.1 is signed off.** It is release 1.2 with a superlayer
mask (`SL_MASK` in `FORMAT` bits 24:16, *Shama-3DF interface*, section
Register map) made in metal and via layers alone from release 1.2's spare
cells: `make metal-signoff` of sources commit c8e8325 in a clean clone gave
SIGNOFF PASS with 29 checks passed and `frozen` passing (cells added,
removed, resized and moved 0, nets rerouted 1,082), and the project's own
checks on the change's layout and `make metal-views` with its checks passed
(records *Release 1.2.1* and *Superlayer mask in metal on release 1.2* in
`runs/`). `ID` bits 15:8 read 0x21. With `SL_MASK` 0 every result is release
1.2's, and outline, pins, reserved tracks, latency and port budgets are 1.2's.
The change uses 96 of the 1,512 spare cells (48 of the 112 flip-flops).

Release 1.2 (commit d34c794) is the base of that change and stays the
signed-off all-layer release: one `make signoff` in a clean clone, SIGNOFF
PASS with 28 checks (record *Release 1.2*). The main branch carries the
1.2.1 function in its RTL, model and bench with `ID` bits 15:8 at 0x30 (base
3, metal 0), and CI lays it out on all layers: release 1.3, the next
all-layer release, is in progress and not released. Its RTL now takes the
table path, the command handshake and the counters on the synchronously
asserted core reset, so a core reset can no longer write a stale word to an
x-t table, sends the automatic constant transfer ahead of a waiting command,
so a busy APB bus can no longer keep the shadow invalid after a core reset
(within 32 `clk_apb` cycles, *Shama-3DF interface*, section Commands),
keeps the constant shadow on the free clock, and keeps an answered command's
answer through a core reset, so a counter read cut by one returns the values
of one cycle, whole (*Shama-3DF specification*, section Clocks, resets and
crossings). The flow builds the clock root
by script, moves clock sinks that the tree builder hung across the middle
SRAM row or on the other band's tree, keeps placement out of the middle
row's top corners, and gives the ECO 0.15 ns of setup margin, reset trees
held through power recovery and 1.55 ns of shift reset margin.
`make signoff` in a clean clone of 666c704 gave **SIGNOFF PASS** with 28
checks: setup +0.154 ns, hold +0.082 ns, 45.36 mW sustained against 1.2.1's
42.29 mW, and register skew 0.253 / 0.134 ns. The project's checks pass
and `make views` passed its checks (record *Answer held through a core
reset*), apart from three items that stand open in `signoff/pending`: the
mean register arrival of `clk_core`, 2.105 ns at slow against the
specification's 2.00 ns, since the tree builder reaches the largest gated
groups one level deeper than on the previous layout of 9fc3f11 (1.922 ns);
one spare cluster beyond one BUF2's reach of a register on the asynchronous
core reset (581 um against 432 um, review row M3); and seven over 100 um from
a clock leaf with room (review row M2). It is not a release: the
kit's extra DRC rules, a metal trial on this base and the port figures
against 1.2.1's are still to come, and nothing is tagged.
The metal-change targets (`make metal`, `metal-signoff`, `metal-views`,
`metal-extra-rules`, `metal-patch`, `metal-crossing-check`) and the change
files in `eco/` serve release 1.2.1 and the trial on 1.2. No layout of main
needs them, CI does not run them, and they run in a checkout of c8e8325.
Release 1.2.1 is rebuilt by `make metal-signoff` in a checkout of c8e8325. Which target builds which release
is in the table below.

Open: three surviving mutants that no port shows, two of them caught
outside sign-off by monitors bound into their units (record *Surviving
mutants 9, 108 and 110*), listed in `signoff/pending`; review row M3, the
reset reach of the edge clusters (met on the layout of 8fb713f, missed at one
cluster on that of 666c704); the mean register arrival of `clk_core` on that
layout (2.105 ns against 2.00 ns at slow, record *Answer held through a core
reset*), where seven trials of the clock tree step and the placement
met the mean arrival with both skew limits in none (the nearest, 1.992 ns
with fast skew 0.161 ns against 0.15) and the flow stays as it was (record
*Clock tree depth and spare reach for release 1.3*); and E1, the metal-change stage moving the
wires of untouched nets beside the ones it routes (`doc/design_review.rst`;
two trials after the release, holding those wires or spacing the new nets,
were not adopted: record *Metal change with held neighbour wires*); new nets
of a metal change couple onto weak registers' outputs, which the stage's
timing repair of 1.2.1 did not look at (1.2.1's setup fell from +0.054 to
+0.019 ns so; record *Superlayer mask in metal on release 1.2*; the stage
now repairs such victims, record *Metal-change stage: repair of coupling
victims*);
the clock's mean register arrival, 0.52 ns later at slow than 1.1.1's,
traced to the clock root (record *Clock root of release 1.2*), with a fix
for the next all-layer release; and density, which the block leaves to the
chip. The shift setup margin's fall from 1.1.1 to 1.2 and the `VSS`
stripe without a stack near (1939, 1066) um are traced too (records *Shift
setup of release 1.2* and *VSS stub beside the SRAM rows*). The kit's extra DRC rules on the 1.2.1 GDS: 0 markers in all nine decks, sign-off's drc check PASS in 106 minutes (`make metal-extra-rules`, run alone after the release; record *Release 1.2.1*).

### Releases

A checkout may carry no tags, so every release is named by its commits. The
sources commit is the one whose `make signoff` (for a metal change, `make
metal-signoff`) made the release; the release commit adds its records. A release is rebuilt by `make signoff` in a checkout
of its sources commit; for release 1.1.1 such a rebuild from b0871ca gave a
final DEF byte-equal to the release's (record *Metal-change stage*), and the
release 1.2 run from d34c794 gave the DEF and database whose checksums
`eco/revision_step/change.txt` holds.

| Release | Tag | Release commit | Sources commit | Built by | `ID` bits 15:8 |
|---|---|---|---|---|---|
| 1.0 | `v1.0` | 9ba0f5e | 337f254 | `make signoff` | 0x01 |
| 1.1 | `v1.1` | f3b2d74 | c0a187c | `make signoff` | 0x01 |
| 1.1.1 | `v1.1.1` | 29efbe6 | b0871ca | `make signoff` | 0x01 |
| 1.2 | `v1.2` | f860b0c | d34c794 | `make signoff` | 0x20 (base 2, metal 0) |
| metal trial on 1.2, not a release | | | d34c794 with `eco/revision_step/rtl.patch` | `make metal-signoff METAL_CHANGE=revision_step` | 0x21 (base 2, metal 1) |
| 1.2.1, metal change on 1.2 | `v1.2.1` | 55c6463 | c8e8325 | `make metal-signoff` (`METAL_CHANGE=superlayer_mask`, the default) | 0x21 (base 2, metal 1) |

### Spare cells

The spares serve no function of this release; they are counted apart from
the function's cells everywhere. There are 1,512 of them (20,220 um2, 0.87%
of the standard-cell area, 0.35 points of the 62.2% utilization) in 28
clusters: two rows of six in each band and one beside each pin group (west,
east, APB, clock and scan). A cluster holds four scan flip-flops with reset
(`sg13g2_sdfrbpq_1`), four each of MUX2, XOR2 and inverters, six each of NAND2
and NOR2, two each of NAND3, AND-OR (`a21oi`, `a22oi`), OR-AND (`o21ai`),
BUF2 and delay cells, and 14 tie-lo cells that tie every input. They are
placed and fixed before global placement, kept out of the scan chains, and
never resized or moved by a later stage (record *Spare cells in the base*,
specification, section Spare cells).

Release 1.2.1 uses 96 of them in 14 clusters: 48 flip-flops, 18 MUX2, 13
inverters, 13 BUF2, 2 NAND2, a NOR2 and a delay cell. Left for later changes:
64 flip-flops, 94 MUX2, 99 inverters, 43 BUF2, 166 NAND2, 167 NOR2, 55 delay
cells and all XOR2, NAND3, AND-OR and OR-AND cells (record *Superlayer mask
in metal on release 1.2*).

## Targets and results

The table gives release 1.2.1, the metal change with the superlayer mask,
beside release 1.2, its base. The 1.2.1 figures are from its release run
(record *Release 1.2.1*, sources commit c8e8325), the 1.2 figures from release
1.2's (commit d34c794), unless the row says otherwise. The last column is the
layout of the next all-layer release in progress, from `make signoff` in a
clean clone of commit 666c704 (record *Answer held through a core reset*);
it is not a release.

| Target | Specification | Release 1.2.1 | Release 1.2 | 1.3 layout, not a release (666c704) |
|---|---|---|---|---|
| Core clock | 7.86 ns at slow 1.08 V 125 C, hold also fast | setup +0.019 ns slow; hold +0.077 ns fast, +0.254 ns slow (both modes) | setup +0.053 ns; hold +0.077 ns fast, +0.254 ns slow | setup +0.154 ns slow; hold +0.082 ns fast (sign-off) |
| APB clock, shift clock | 20 ns, 40 ns | met in both modes at all three corners; shift setup +1.080 ns slow | met; shift setup +1.083 ns | met; shift setup +1.565 ns slow (flow report) |
| Setup and hold uncertainty | 0.24 ns, 0.05 ns | in the SDC of both modes, checked by sign-off's `sdc` check | the same | the same |
| Port budgets | west in 3.5 ns, east out 3.1 ns, APB 9 ns | met (sign-off's `slack`, `clocks` and `constrained` checks) | met; port register skew at most 0.052 ns from the mean arrival | met (sign-off's `slack`, `clocks` and `constrained` checks) |
| Clock tree | skew at most 0.30 ns slow, 0.15 ns fast; mean arrival at most 2.00 ns slow, a limit newer than releases 1.2 and 1.2.1 (specification, section Clock tree) | 0.258 ns slow, 0.149 ns fast; mean arrival 2.444 ns slow, 1.029 ns fast | 0.257 ns, 0.149 ns; 2.442 ns, 1.029 ns | 0.253 ns slow, 0.134 ns fast; mean arrival **2.105 ns slow, over the limit** (open), 0.938 ns fast |
| Power at typical, sustained window | at most 81.09 mW, 85% of the 1.0 layout's | **42.29 mW** (+0.30 mW on 1.2), spares included | 41.99 mW | 45.36 mW (+3.07 mW on 1.2.1), spares included |
| Event rate | one event every 48 cycles | 48 cycles per event | 48 | 48 |
| Latency | at most 128 cycles | 96 in sign-off's bench figure; the schedule is 1.2's (97 worst by exhaustive search) | the same | 96 in sign-off's bench figure |
| Size | about 104,000 cells | 140,766 placed function cells of 1.2, with 96 of the 1,512 spare cells in use; the 1.2.1 RTL synthesizes to 122,273 cells | 122,102 synthesized, 140,766 placed | 122,453 synthesized |
| Die area | at most 7 mm2, 1.6:1; at most 5,960,000 um2 at freeze | 5,899,899 um2, 3072.48 x 1920.24 um, 1.60 (1.0's outline) | the same | the same outline |
| Utilization | 62% without padding | 62.2%, the base's (no cell added or moved) | 62.2% | 62.5% |
| Static IR drop | 3% per rail, shared with the chip | 0.051% (0.62 mV) VDD, 0.061% (0.73 mV) VSS at the sustained power | 0.051% VDD, 0.061% VSS | 0.068% (0.82 mV) VDD, 0.048% (0.58 mV) VSS |
| Modes and scan | functional and shift, eight chains, clock gating | both modes signed off; the base's 8 chains, the 48 spare flip-flops in use outside them | 8 chains of 2,205 or 2,206 | both modes signed off; 8 chains of 2,211 or 2,212 |
| Manufacturability rules | clean rule report | 0 trunk shapes below Metal4, 0 unpadded cells, 0 reserved-track shapes, 96 spares in use and the rest intact, revision pairs intact | the same, no spare in use | 0 trunk shapes below Metal4, 0 unpadded cells, 0 reserved-track shapes, no spare in use, revision pairs intact |
| DRC, LVS, antennas, routing | no marker | all clean; the kit's extra rules: 0 markers in all nine decks | all clean; extra rules not run | all clean; extra rules not run |

The block is one flat level, so there is no flat-timing script across a
hierarchy. Its IR drop and the chip's add up, and *Shama-3DF integration
notes* give the share left for the chip.

## Hand-off

`make views` writes the views for chip integration into
`build/shama3df/views/`: the merged GDS, a LEF abstract that leaves the
reserved Metal5 tracks open, the routed netlist and one with supplies and
physical cells for LVS, Liberty timing models at slow, typical and fast, SPEF
at the three corners and the resolved SDC of both modes. It checks the LEF
against the database, each timing model against the block's own timing, and
the abstract's outline and pins against release 1.0's (the drop-in check),
and routes minimum-width Metal5 wires along the reserved lines across the
abstract as a chip would, with the kit's Metal5 rules run on the merged
result (`make abstract-test`, record *Abstract of the reserved Metal5
tracks*).
*Shama-3DF integration notes* describe each view and what it leaves out.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`), interface, integration notes, review table, verification plan |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Bit-accurate reference model, case generator, schedule search |
| `tests/cases/` | Bench stimulus and expected results, generated by `make cases` |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Benches of the project's own checks (scan shift, unknowns after reset) and the chip-side test of the abstract |
| `eco/` | Metal-only changes, each a written change and its RTL patch |
| `constraints/` | SDC by mode (`func`, `shift`) and for layout |
| `flow/` | Layout scripts by stage, the ECO and the views, settings in `flow/settings.tcl` |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | Sign-off configuration, locked limits, feed points, open items |
| `runs/` | Run table (`runs.csv`), sign-off figures (`signoff.csv`) and records |

## Building and checking

The project needs the installed sign-off command `signoff`, the tools named
in `tools/README.rst`, and the IHP SG13G2 kit under `$PDK_ROOT`. Every step
is redone when its sources' content changes, not their dates.

The test command is

    make ci

which runs the model's self-checks, sign-off's function checks (bench,
mutants, coverage), the bench at four to seven lanes and the unit monitors on four cores beside
the flow on eight: the flow at full size through detailed routing, both ECO
rounds and the GDS, the gate on slack in both modes at three corners and on
router violations, the project's own checks (scan shift through all eight
chains, unknown control outputs after reset and from a random start, SRAM pin
resets, the manufacturability rule report, the spares' reach to a clock leaf
and to the core reset), sign-off's early run on the
placed DEF, the clock report against the specification's skew and early-tap
limits (a miss listed in `signoff/pending` reads OPEN there), and the proof
of the ECO netlist against the RTL. The flow lays out the main branch's RTL
on all layers: on commit 666c704 it gave setup +0.153 ns and hold +0.082 ns,
no router violation, and register skew 0.253 / 0.134 ns. From a clean clone
of ce5526c with an empty HOME, CI passed 9 steps of 9 in 25.6 minutes, with
a three-thread clock tree trial beside it for its first ten minutes (the same
flow figures); release 1.2's commit
f860b0c took 21.2 minutes alone.

| Target | What it does | Time on eight threads |
|---|---|---|
| `make eco` | synthesis, floorplan, placement, clock trees, routing, final database, corner extraction, two ECO rounds with the clock balance in each and power recovery in the first, timing in both modes, GDS | 9.5 min in the release 1.2 run |
| `make signoff` | `make eco`, then the floorplan check, clock report, own checks and flow gate, sign-off's whole run with its figures written to `runs/signoff.csv`, and `make views` | 42.9 min from a clean clone for release 1.2 |
| `make views` | the hand-off views and their four checks (LEF, timing models, drop-in against release 1.0, the chip-side test of the abstract), from the ECO database | a few minutes |
| `signoff run signoff/shama3df_table_load.toml --only power` | sign-off's power check in the table-load window | about 7 min |
| `make metal METAL_CHANGE=NAME` | a metal-only change written in `eco/NAME/`: the base rebuilt from its sources commit and compared by checksum, the RTL patch applied to a copy and synthesized, the change made in metal and via layers, extraction, timing, GDS and the slack gate; `make metal-signoff` then runs the whole sign-off on it | the base's `make eco`, then a few minutes |
| `make metal-signoff` | release 1.2.1: `make metal` of the default change (`superlayer_mask`), then sign-off's whole run of `signoff/shama3df_metal.toml` with its figures recorded | about 60 min from a clean clone |
| `make metal-views`, `make metal-extra-rules` | the hand-off views with their checks, and the kit's extra DRC rules, from the change's layout | a few minutes; about 106 minutes alone |
| `make metal-patch METAL_PATCH_COMMIT=c8e8325`, `make metal-crossing-check` | write the change's patch from its sources commit (RTL, model, bench, run list); check that the spare flip-flops named in the sign-off file's crossing entries are exactly the change file's copies of `SL_MASK`. The check that main equals release 1.2 with the patch is retired, since main now carries base revision 3, and the crossing check left CI after 2bc08bb, the last commit whose CI ran it | seconds |
| `make monitors` | every bench run with the three unit monitors bound in | under a minute |
| `make extra-rules` | the kit's extra DRC rules on the ECO's GDS, which a whole sign-off run leaves out | over an hour |

Only SIGNOFF PASS from `signoff` counts as signed off.
