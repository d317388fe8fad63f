Release 1.1.1
=============

Release 1.1.1 is release 1.1 with the clock balance in its ECO rounds
(record *Clock gating*): the same RTL, synthesis, floorplan and placement,
bit for bit, and the same function, latency, outline, pins and reserved
tracks. The balance sizes up nine clock inverters, and the register skew of
``clk_core`` comes within the specification's limits at both corners: 0.250
ns at slow and 0.114 ns at fast, against 0.342 ns and 0.145 ns on release
1.1. It is one ``make signoff`` on eight threads of commit b0871ca in a clean
clone with an empty ``build/``, whose result is **SIGNOFF PASS** with 28
checks passed and the power goal met; the lock check, which the clone could
not run, passed in the project's checkout.

.. image:: release_1_1_1.png

The release 1.1.1 layout, drawn as the earlier pictures were.

The run started at 04:38:41 on 2026-12-23 and ended at 05:22:59 (44.3
minutes) with no error: synthesis in 20 seconds, the layout through both ECO
rounds and the GDS by 04:48:20, the project's own checks, then sign-off's
whole run (31.6 minutes) and the views. Synthesis gave release 1.1's netlist
and placement gave its DEF, byte for byte (equal SHA-256 of ``1_synth.v`` and
``3_place.def``). The commits after b0871ca up to the release commit change
documents, run records, ``signoff/pending``, ``signoff.csv`` and the run
table, and none of them changes a source of the flow, the RTL or the
constraints.

Sign-off
--------

Every check, as printed (notes left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  bench        14 of 14 items passed, 32 s
    PASS  placement    3 of 3 items passed, 50 s
    PASS  structure    7 of 7 items passed, 83 s
    PASS  grid         7 of 7 items passed, 122 s
    PASS  antenna      1 of 1 items passed, 138 s
    PASS  crossings    6 of 6 items passed, 199 s
    PASS  coverage     3 of 3 items passed, 222 s
    PASS  equiv        6 of 6 items passed, 282 s
    PASS  macros       7 of 7 items passed, 324 s
    PASS  parasitics   3 of 3 items passed, 363 s
    PASS  electrical   19 of 19 items passed, 363 s
    PASS  slack        39 of 39 items passed, 368 s
    PASS  corners      12 of 12 items passed, 370 s
    PASS  constrained  19 of 19 items passed, 637 s
    PASS  clocks       16 of 16 items passed, 637 s
    PASS  exceptions   3 of 3 items passed, 637 s
    PASS  sdc          23 of 23 items passed, 637 s
    PASS  power        4 of 4 items passed, 1031 s
    PASS  routing      6 of 6 items passed, 1177 s
    PASS  rtl          7 of 7 items passed, 1397 s
    PASS  gatesim      20 of 20 items passed, 1536 s
    PASS  mutants      2 of 2 items passed, 1657 s
    PASS  ir           2 of 2 items passed, 1710 s
    PASS  drc          3 of 3 items passed, 1769 s
    PASS  lvs          10 of 10 items passed, 1894 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS shama3df: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone lies outside the project's folder, where sign-off looks for the
locked files. ``signoff lock`` in the project's checkout at the release's
sources compared them::

    pass files: 0 of 3 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

The goals hold the power goal of 81.09 mW beside release 1.0's eight::

    total pass 42.89 mW on the run test=workload, mode func, corner typ_1p20V_25C
    drop/VDD pass 0.091333 % (at most 3), 1.1 mV at _184723_ (18.518, 1205.42)
    drop/VSS pass 0.074917 % (at most 3), 0.899 mV at clkbuf_leaf_0_clk_core_north103281 (1939.16, 1065.66)

The project's own checks ran in the same ``make signoff`` and passed::

    PASS utilization      62.0% (62 +- 2)
    PASS die_area         5899899 um2 (at most 7000000)
    PASS register skew of clk_core at slow: 0.250 ns, at most 0.30
    PASS register skew of clk_core at fast: 0.114 ns, at most 0.15
    PASS SRAM early tap at slow: 0.497 to 0.616 ns, within 0.10 to 0.70
    PASS SRAM early tap at fast: 0.194 to 0.252 ns, within 0.03 to 0.33
    PASS clock_layers            0  clock-trunk shapes below Metal4 outside pin access (2222 trunk nets, 93105 shapes)
    PASS padding                 0  of 34884 cells with 5 or more signal pins lack a free site beside them
    PASS reserved_tracks         0  Metal5 shapes in a reserved envelope of 0.62 um (pitch 1.680, offset 0.000, 237151 shapes, 1144 reservation blockages left out)
    PASS reserved_wide           0  Metal5 shapes over 0.39 um wide and 1 um long closer than 0.24 um to a reserved wire
    PASS setup/func/slow: worst 0.064 ns, total 0.000 ns, 0 failing
    PASS hold/func/fast: worst 0.081 ns, total 0.000 ns, 0 failing
    PASS router violations: 0

The scan shift simulation passed all eight chains (2,205 or 2,206 registers
each), and the four-state checks, the SRAM reset check and the flow gate on
slack in both modes at three corners passed.

The clock balance in the two ECO rounds, from the layout log::

    clock balance: clk_core registers 1.804 to 2.143 ns at slow, 0.339 ns apart, aim 0.260 ns
    clock balance: round 1 sized up 8 clock cells, 0 registers still past 2.064 ns
    clock balance: clk_core registers 1.804 to 2.066 ns at slow, 0.262 ns apart, aim 0.260 ns
    clock balance: round 1 sized up 1 clock cells, 0 registers still past 2.064 ns

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.1.1
   * - Power, sustained window, typical (mW)
     - 95.41
     - 42.89
     - 42.89
   * - Power, table-load window, typical (mW)
     - 68.56
     - 13.15
     - 13.15
   * - Static IR drop at sustained power, VDD / VSS
     - 0.068% / 0.086%
     - 0.091% / 0.075%
     - 0.091% / 0.075%
   * - Setup at slow, hold at fast (ns)
     - +0.054, +0.088
     - +0.055, +0.081
     - +0.065, +0.081
   * - Shift setup at slow (ns)
     - +1.194
     - +1.578
     - +1.576
   * - Mean register arrival of ``clk_core``, slow / fast (ns)
     - 2.355 / 1.012
     - 1.925 / 0.852
     - 1.925 / 0.852
   * - Register skew, slow / fast (ns)
     - 0.220 / 0.111
     - 0.342 / 0.145
     - 0.250 / 0.114
   * - Port register skew from the mean (ns)
     - 0.076
     - 0.057
     - 0.057
   * - Synthesized cells, placed cells
     - 124,873, 146,629
     - 121,966, 144,830
     - 121,966, 144,830
   * - Cell area (um2)
     - 2,330,140
     - 2,326,572
     - 2,326,220
   * - Coverage, lines / branches
     - 98.3% / 97.1%
     - 97.8% / 96.5%
     - 97.8% / 96.5%
   * - Mutants caught, all / control
     - 28 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20

The table-load figure is sign-off's power check in that window on the same
layout, after the run (``signoff run signoff/shama3df_table_load.toml
--only power``)::

    PASS  power        4 of 4 items passed, 521 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 231.87 to 284324 ns of the run's 376172
    figures: power_mw=13.145

The 1.0 and 1.1 figures are those of their records (*Release 1.0*, *Power of
release 1.0 by window*, *Release 1.1*).

Hand-off views
--------------

``make views`` ran inside ``make signoff`` and passed its three checks. The
abstract equals 1.0's in outline and every pin shape::

    PASS drop-in: 318 pin shapes of 239 pins and the size against v1_0_abstract_pins.txt, 0 missing, 0 new
    PASS metal5_covered          0  uncovered parts of the block's 237151 Metal5 shapes, but for narrow ones in the outer envelope (40770 uncovered parts up to 0.030 um deep, 0 outside the envelopes, 0 of wide shapes, 0 in the inner envelope)
    PASS reserved_open           0  LEF Metal5 shapes in the envelopes of 1144 reserved tracks (0.680 um, pitch 1.680, offset 0.000, 1143 obstruction rectangles)
    model check at slow: 848 slacks compared, model minus block -0.0028 to 0.0001 ns against -0.0100 to 0.0010 ns, 0 failed
    model check at typ: 848 slacks compared, model minus block -0.0020 to 0.0001 ns against -0.0100 to 0.0010 ns, 0 failed
    model check at fast: 848 slacks compared, model minus block -0.0014 to 0.0002 ns against -0.0100 to 0.0010 ns, 0 failed

The LEF check still passes narrow Metal5 wires up to 0.03 um into the 0.68 um
envelope as a stated exception (40,770 parts here), since no construction
that removes them has closed (record *Reserved Metal5 envelope*).

The kit's extra DRC rules
-------------------------

A whole run of a block this size leaves the kit's extra rules out, so
``make extra-rules`` ran them alone on this run's GDS in the same clone,
from 05:34 to 07:01 with other runs beside it. All nine decks came out
without a marker (``drc/*.lyrdb``: main front end, back end and wells, and
extra0 to extra5), as on release 1.0 (record *The kit's extra DRC rules*)::

    PASS  drc          3 of 3 items passed, 5211 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

CI
--

``make ci`` from a clean clone of commit 525a0e4 (this record's first
version, whose sources are the run's) with an empty HOME: 8 passed, 0
failed, in 22.4 minutes, of them the flow 12.6 and the proof of the ECO
netlist against the RTL 8.1 (EQUIVALENT).

Open and not run
----------------

- The reserved Metal5 envelope exception, listed in ``signoff/pending``.
- Density rules were not checked: the block leaves metal fill to the chip.
