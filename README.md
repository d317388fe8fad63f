# Shama-3DF

Shama-3DF is the event-time and z-vertex track fitter at the core of each
Level-1 drift-chamber trigger chip. For every event it takes up to three 2D
track candidates (`LANES`) with their nine superlayer segments from the track
finder on the west, fits the event time T0 over three iterations and a z0,
cot theta and chi-square for every track, and sends the results east to the
decision logic. Nine 512x64 SRAMs hold the x-t tables, which are loaded over
APB. The block is implemented on IHP SG13G2 for 127.22 MHz.

![Release layout](runs/release_1_1_1.png)

The release 1.1.1 layout: the nine SRAMs in three rows, the logic in the two
bands between them, Metal5 in red.

**Status: signed off, with one item open.** Release 1.1.1 (tag `v1.1.1`) is
one `make signoff` of commit b0871ca in a clean clone, which gave SIGNOFF
PASS with 28 checks passed, the power goal met and the project's own checks
and the three checks of the hand-off views passing. The lock comparison,
which the clone could not make, passed with `signoff lock` in the project's
checkout (record *Release 1.1.1* in `runs/`). It is a drop-in for releases 1.0 and 1.1: the same function,
latency, outline, pins and reserved tracks. Release 1.1 brought clock gates
that cut the power at sustained load from 95.41 mW to 42.89 mW, and release
1.1.1 balances the routed clock tree, which brings the register skew of
`clk_core` within the specification's limits (0.250 ns at slow against 1.1's
0.342 ns, record *Clock gating*). One item of the project's own stands open
in `signoff/pending`: the reserved Metal5 envelope, whose LEF check still
allows narrow wires up to 0.03 um into it (record *Reserved Metal5
envelope*). Releases 1.0 and 1.1 are still built by their tags `v1.0` and
`v1.1` (records *Release 1.0* and *Release 1.1*).

## Targets and results

All figures are from the release 1.1.1 run (record *Release 1.1.1*, commit
b0871ca), and the 1.0 column from release 1.0's (commit 337f254) unless the
row says otherwise. Release 1.1 (commit c0a187c) has the same figures as
1.1.1 but where a row gives its own.

| Target | Specification | Release 1.1.1 | Release 1.0 |
|---|---|---|---|
| Core clock | 7.86 ns at slow 1.08 V 125 C, hold also fast | setup +0.065 ns slow (1.1: +0.055); hold +0.081 ns fast, +0.270 ns slow (both modes) | setup +0.054 ns; hold +0.088 ns fast |
| APB clock, shift clock | 20 ns, 40 ns | met in both modes at all three corners; shift setup +1.576 ns slow | met; shift setup +1.194 ns |
| Setup and hold uncertainty | 0.24 ns, 0.05 ns | in the SDC of both modes, checked by sign-off's `sdc` check | the same |
| Port budgets | west in 3.5 ns, east out 3.1 ns, APB 9 ns | met; port register skew at most 0.057 ns from the mean arrival | met; 0.076 ns |
| Clock tree | skew at most 0.30 ns slow, 0.15 ns fast (specification, section Clock tree) | 0.250 ns slow, 0.114 ns fast (1.1: 0.342 ns, 0.145 ns); mean arrival 1.925 ns slow, 0.852 ns fast | 0.220 ns, 0.111 ns; 2.355 ns, 1.012 ns |
| Power at typical, sustained window | at most 81.09 mW, 85% of the 1.0 layout's | **42.89 mW** | 95.41 mW, measured on the 1.0 layout in the same window (record *Power of release 1.0 by window*) |
| Power at typical, table loading | not specified | 13.15 mW | 68.56 mW in the same window. The 69.98 mW given at release 1.0 was averaged over a run that was 92% table loading |
| Event rate | one event every 48 cycles | 48 cycles per event | 48 |
| Latency | at most 128 cycles | 103 over the bench runs, 97 worst by exhaustive search (`model/check_schedule.py`) | the same |
| Size | about 104,000 cells | 121,966 synthesized at three lanes, 144,830 placed | 124,873, 146,629 |
| Die area | at most 7 mm2, 1.6:1; at most 5,960,000 um2 at freeze | 5,899,899 um2, 3072.48 x 1920.24 um, 1.60 (1.0's outline) | the same |
| Utilization | 62% without padding | 62.0% by the floorplan check | 62.3% |
| Static IR drop | 3% per rail, shared with the chip | 0.091% (1.10 mV) VDD, 0.075% VSS at the sustained power | 0.068% VDD, 0.086% VSS at sustained power on the 1.0 layout |
| Modes and scan | functional and shift, eight chains, clock gating | both modes signed off; 8 chains of 2,205 or 2,206 flip-flops shift cleanly | 2,200 or 2,201 |
| Manufacturability rules | clean rule report | 0 trunk shapes below Metal4, 0 unpadded cells, 0 reserved-track shapes | the same |
| DRC, LVS, antennas, routing | no marker | all clean, the kit's extra rules too (not run on 1.1) | all clean, extra rules too |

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
the abstract's outline and pins against release 1.0's (the drop-in check).
*Shama-3DF integration notes* describe each view and what it leaves out.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification (`plan.rst`), interface, integration notes, review table, verification plan |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Bit-accurate reference model, case generator, schedule search |
| `tests/cases/` | Bench stimulus and expected results, generated by `make cases` |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Benches of the project's own checks (scan shift, unknowns after reset) |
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
mutants, coverage) and the bench at four to seven lanes on four cores beside
the flow on eight: the flow at full size through detailed routing, both ECO
rounds and the GDS, the gate on slack in both modes at three corners and on
router violations, the project's own checks (scan shift through all eight
chains, unknown control outputs after reset and from a random start, SRAM pin
resets, the manufacturability rule report), sign-off's early run on the
placed DEF, the clock report against the specification's skew and early-tap
limits (a miss listed in `signoff/pending` reads OPEN there), and the proof
of the ECO netlist against the RTL. It took 22.4 minutes (8 passed, 0
failed) from a clean clone of commit 525a0e4, whose sources are release
1.1.1's, with an empty HOME: the flow 12.6 minutes and the proof 8.1,
against about one minute for release 1.0's proof.

| Target | What it does | Time on eight threads |
|---|---|---|
| `make eco` | synthesis, floorplan, placement, clock trees, routing, final database, corner extraction, two ECO rounds with the clock balance in each and power recovery in the first, timing in both modes, GDS | about 11 min |
| `make signoff` | `make eco`, then the floorplan check, clock report, own checks and flow gate, sign-off's whole run with its figures written to `runs/signoff.csv`, and `make views` | 44.3 min from a clean clone for release 1.1.1 |
| `make views` | the hand-off views and their three checks (LEF, timing models, drop-in against release 1.0), from the ECO database | a few minutes |
| `signoff run signoff/shama3df_table_load.toml --only power` | sign-off's power check in the table-load window | about 7 min |
| `make extra-rules` | the kit's extra DRC rules on the ECO's GDS, which a whole sign-off run leaves out | over an hour |

Only SIGNOFF PASS from `signoff` counts as signed off.
