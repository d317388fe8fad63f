# Shama-3DF

Shama-3DF is the event-time and z-vertex track fitter at the core of each
Level-1 drift-chamber trigger chip. For every event it takes up to three 2D
track candidates (`LANES`) with their nine superlayer segments from the track
finder on the west, fits the event time T0 over three iterations and a z0,
cot theta and chi-square for every track, and sends the results east to the
decision logic. Nine 512x64 SRAMs hold the x-t tables, which are loaded over
APB. The block is implemented on IHP SG13G2 for 127.22 MHz.

![Release layout](runs/release_1_2.png)

The release 1.2 layout: the nine SRAMs in three rows, the logic in the two
bands between them, Metal5 in red.

**Status: release 1.2 is signed off.** It is one `make signoff` of commit
d34c794 in a clean clone, which gave SIGNOFF PASS with 28 checks passed, the
power goal met and the project's own checks and the checks of the hand-off
views passing; the lock comparison, which the clone could not make, passed
with `signoff lock` in the project's checkout (record *Release 1.2* in
`runs/`). It is a drop-in for releases 1.0 to 1.1.1: the same function but
for the revision field, the same latency, outline, pins and reserved tracks,
and port timing within the same budgets.

Release 1.2 is a base for late fixes made in metal alone: spare cells in the
base layout, a revision field in `ID` bits 15:8 that a metal change can set,
and a layout stage that makes such a change (`make metal`, specification,
section Metal-only changes). A trial change on 1.2's own layout, the metal revision stepped to 0x21, gave
SIGNOFF PASS with `frozen` passing: 0 cells added, 0 moved, 2 nets rerouted
(record *Metal-only change on release 1.2: the revision step*); main keeps
0x20. Its hand-off abstract
leaves exactly the 0.62 um envelope open on each reserved Metal5 line (record
*Abstract of the reserved Metal5 tracks*), so the LEF check holds with no
exception. Open: three surviving mutants that no port shows, two of them
caught outside sign-off by monitors bound into their units (verification
plan, section Mutants), listed in `signoff/pending`; review rows M2 and M3
(`doc/design_review.rst`), the reach of a spare flip-flop's clock and reset
from seven and two clusters; the clock's mean register arrival, 0.52 ns
later at slow than 1.1.1's, with the port budgets met and the latency to be
taken from the 1.2 models (*Shama-3DF integration notes*, section Clocks);
and the kit's extra DRC rules and density, not run on 1.2.

### Releases

A checkout may carry no tags, so every release is named by its commits. The
sources commit is the one whose `make signoff` made the release; the release
commit adds its records. A release is rebuilt by `make signoff` in a checkout
of its sources commit; for release 1.1.1 such a rebuild from b0871ca gave a
final DEF byte-equal to the release's (record *Metal-change stage*), and the
release 1.2 run from d34c794 gave the DEF and database whose checksums
`eco/revision_step/change.txt` holds.

| Release | Tag | Release commit | Sources commit | `ID` bits 15:8 |
|---|---|---|---|---|
| 1.0 | `v1.0` | 9ba0f5e | 337f254 | 0x01 |
| 1.1 | `v1.1` | f3b2d74 | c0a187c | 0x01 |
| 1.1.1 | `v1.1.1` | 29efbe6 | b0871ca | 0x01 |
| 1.2 | `v1.2` | f860b0c | d34c794 | 0x20 (base 2, metal 0) |
| metal trial on 1.2, not a release | | | d34c794 with `eco/revision_step/rtl.patch` | 0x21 (base 2, metal 1) |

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

## Targets and results

The table gives release 1.2, the signed-off release, beside release 1.1.1.
All figures are from the release 1.2 run (record *Release 1.2*, commit
d34c794), and the 1.1.1 column from release 1.1.1's (commit b0871ca) unless
the row says otherwise.

| Target | Specification | Release 1.2 | Release 1.1.1 |
|---|---|---|---|
| Core clock | 7.86 ns at slow 1.08 V 125 C, hold also fast | setup +0.053 ns slow; hold +0.077 ns fast, +0.254 ns slow (both modes) | setup +0.065 ns; hold +0.081 ns fast, +0.270 ns slow |
| APB clock, shift clock | 20 ns, 40 ns | met in both modes at all three corners; shift setup +1.083 ns slow | met; shift setup +1.576 ns |
| Setup and hold uncertainty | 0.24 ns, 0.05 ns | in the SDC of both modes, checked by sign-off's `sdc` check | the same |
| Port budgets | west in 3.5 ns, east out 3.1 ns, APB 9 ns | met; port register skew at most 0.052 ns from the mean arrival in the functional mode | met; 0.057 ns |
| Clock tree | skew at most 0.30 ns slow, 0.15 ns fast (specification, section Clock tree) | 0.257 ns slow, 0.149 ns fast; mean arrival 2.442 ns slow, 1.029 ns fast | 0.250 ns, 0.114 ns; 1.925 ns, 0.852 ns |
| Power at typical, sustained window | at most 81.09 mW, 85% of the 1.0 layout's | **41.99 mW**, spares included | 42.89 mW |
| Power at typical, table loading | not specified | 12.31 mW, sign-off's power check alone in that window on the release layout | 13.15 mW |
| Event rate | one event every 48 cycles | 48 cycles per event | 48 |
| Latency | at most 128 cycles | 103 over the bench runs, 97 worst by exhaustive search (`model/check_schedule.py`) | the same |
| Size | about 104,000 cells | 122,102 synthesized at three lanes, 140,766 placed, plus 1,512 spare cells | 121,966, 144,830 |
| Die area | at most 7 mm2, 1.6:1; at most 5,960,000 um2 at freeze | 5,899,899 um2, 3072.48 x 1920.24 um, 1.60 (1.0's outline) | the same |
| Utilization | 62% without padding | 62.2% by the floorplan check, of it 0.35 points spare cells | 62.0% |
| Static IR drop | 3% per rail, shared with the chip | 0.051% (0.62 mV) VDD, 0.061% VSS at the sustained power | 0.091% VDD, 0.075% VSS |
| Modes and scan | functional and shift, eight chains, clock gating | both modes signed off; 8 chains of 2,205 or 2,206 flip-flops shift cleanly, the 112 spare flip-flops outside them | 8 chains of 2,205 or 2,206 |
| Manufacturability rules | clean rule report | 0 trunk shapes below Metal4, 0 unpadded cells, 0 reserved-track shapes, spares and revision pairs intact | the same, without spares |
| DRC, LVS, antennas, routing | no marker | all clean; the kit's extra rules not run on 1.2 | all clean, extra rules too |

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
resets, the manufacturability rule report), sign-off's early run on the
placed DEF, the clock report against the specification's skew and early-tap
limits (a miss listed in `signoff/pending` reads OPEN there), and the proof
of the ECO netlist against the RTL. On release 1.2's commit f860b0c, from a
clean clone with an empty HOME, it took 21.2 minutes (8 passed, 0 failed): the
flow 11.3 minutes, the proof of the ECO netlist 8.1 minutes (EQUIVALENT) and
sign-off's function checks 7.3 minutes beside them.

| Target | What it does | Time on eight threads |
|---|---|---|
| `make eco` | synthesis, floorplan, placement, clock trees, routing, final database, corner extraction, two ECO rounds with the clock balance in each and power recovery in the first, timing in both modes, GDS | 9.5 min in the release 1.2 run |
| `make signoff` | `make eco`, then the floorplan check, clock report, own checks and flow gate, sign-off's whole run with its figures written to `runs/signoff.csv`, and `make views` | 42.9 min from a clean clone for release 1.2 |
| `make views` | the hand-off views and their four checks (LEF, timing models, drop-in against release 1.0, the chip-side test of the abstract), from the ECO database | a few minutes |
| `signoff run signoff/shama3df_table_load.toml --only power` | sign-off's power check in the table-load window | about 7 min |
| `make metal METAL_CHANGE=NAME` | a metal-only change written in `eco/NAME/`: the base rebuilt from its sources commit and compared by checksum, the RTL patch applied to a copy and synthesized, the change made in metal and via layers, extraction, timing, GDS and the slack gate; `make metal-signoff` then runs the whole sign-off on it | the base's `make eco`, then a few minutes |
| `make extra-rules` | the kit's extra DRC rules on the ECO's GDS, which a whole sign-off run leaves out | over an hour |

Only SIGNOFF PASS from `signoff` counts as signed off.
