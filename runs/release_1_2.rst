Release 1.2
===========

Release 1.2 is the base for late fixes made in metal alone. It keeps release
1.1.1's function, latency, outline, pins and reserved tracks, and adds the
revision field in ``ID`` bits 15:8 (0x20: base revision 2, metal revision
0), 1,512 spare cells in 28 clusters, the metal-change stage and an
abstract that leaves exactly the 0.62 um envelope of each reserved Metal5
line open (specification, sections Spare cells and Metal-only changes;
records *Spare cells in the base*, *Metal-change stage* and *Abstract of the
reserved Metal5 tracks*). It is one ``make signoff`` on eight threads of
commit d34c794 in a clean clone with an empty ``build/`` and an empty HOME,
whose result is **SIGNOFF PASS** with 28 checks passed and the power goal
met; the lock check, which the clone could not run, passed in the project's
checkout.

.. image:: release_1_2.png

The release 1.2 layout, drawn as the earlier pictures were.

The run started at 17:04:50 on 2026-12-23 and ended at 17:47:41 (42.9
minutes) with no error: the layout through both ECO rounds and the GDS, the
project's own checks, sign-off's whole run (about 31 minutes) and the views.
The commits after d34c794 up to the release commit (f860b0c) change
documents, run records, ``eco/revision_step/change.txt``, ``signoff.csv``,
the run table and ``metal.mk`` (``make metal-signoff`` records its figures),
and none of them changes a source of the release's flow, the RTL or the
constraints.

The first attempt
-----------------

The same ``make signoff`` of commit ce62e51, the flow before the last fix,
ran from 15:55:50 to 16:40:30 in another clean clone and gave **SIGNOFF
FAIL** with 27 checks passed and one failed::

    FAIL  electrical   17 of 19 items passed, 446 s
            fail slew/func/slow_1p08V_125C: 4 pins over; worst g_sl[7].u_xt_port.u_sram.u_macro/A_ADDR[8] 0.6538 ns (at most 0.5952), g_sl[7].u_xt_port.u_sram.u_macro/A_ADDR[7] 0.6293 ns (at most 0.5952)

The four address pins of SRAM 7 were driven by ``sg13g2_a221oi_1`` cells
over 64 to 91 um of wire. In ``6_final.def`` a buffer (``rebuffer101045``
and its like) stood between each driver and its pin; the first ECO round's
power recovery removed them as rebuffer cells with slack, and the second
round's ``repair_design`` left the slew over its limit (``RSZ-9430 The slew
limit, less the margin, is still not met at 6 driver(s)``). The flow's own
electrical report showed the four pins, but the flow gate reads only slack
and router violations. Commit d34c794 keeps every rebuffer cell that drives
an SRAM pin (``flow/eco.tcl``). The layout of d34c794 was first made in
``build/vote`` and then again by this run, with equal SHA-256 of
``7_eco.def`` and ``7_eco.odb``.

Sign-off
--------

Every check, as printed (notes left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  bench        14 of 14 items passed, 21 s
    PASS  placement    3 of 3 items passed, 41 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  grid         7 of 7 items passed, 99 s
    PASS  antenna      1 of 1 items passed, 123 s
    PASS  crossings    6 of 6 items passed, 180 s
    PASS  equiv        6 of 6 items passed, 200 s
    PASS  coverage     3 of 3 items passed, 272 s
    PASS  macros       7 of 7 items passed, 279 s
    PASS  parasitics   3 of 3 items passed, 376 s
    PASS  electrical   19 of 19 items passed, 377 s
    PASS  slack        39 of 39 items passed, 386 s
    PASS  corners      12 of 12 items passed, 388 s
    PASS  power        4 of 4 items passed, 832 s
    PASS  constrained  19 of 19 items passed, 1060 s
    PASS  exceptions   3 of 3 items passed, 1060 s
    PASS  clocks       16 of 16 items passed, 1060 s
    PASS  sdc          23 of 23 items passed, 1061 s
    PASS  routing      6 of 6 items passed, 1212 s
    PASS  drc          3 of 3 items passed, 1340 s
    PASS  gatesim      20 of 20 items passed, 1474 s
    PASS  ir           2 of 2 items passed, 1578 s
    PASS  mutants      2 of 2 items passed, 1596 s
    PASS  rtl          7 of 7 items passed, 1742 s
    PASS  lvs          10 of 10 items passed, 1839 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS shama3df: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``signoff lock`` in the project's checkout at the release's sources::

    pass files: 0 of 1 locked files are missing or changed
    LOCK PASS

Structure, equiv, rtl, gatesim, power and coverage pass with the spares in,
and the configuration has no setting for them: no new ``[[allow]]``, no
exception, no excluded point. The notes of structure are those of 1.1.1
(``latches that are listed: 1``, ``unread inputs that are listed: 3``); rtl
rests 1,830 of 55,527 compare points on random cycles, as 1.1.1 rested
1,824. The mutants check passes with the three survivors that
``signoff/pending`` lists (9, 108 and 110), whose reasons are in the
verification plan, section Mutants.

The goals and the power and drop figures::

    power_mw 41.993 (at most 81.09)
    41.99 mW on the run test=workload, mode func, corner typ_1p20V_25C
    drop/VDD 0.051333 % (at most 3), 0.616 mV at _138851_ (996.241, 1425.39)
    drop/VSS 0.0605 % (at most 3), 0.726 mV at clkbuf_0_clk_core (1937.24, 1754.22)

Sustained power is 41.99 mW against release 1.1.1's 42.89 mW, 0.90 mW
(2.1%) less, with the 1,512 spares' leakage in. The layout has 4,064 fewer
function cells placed than 1.1.1's; the run has no breakdown that splits the
change between those and the spares.

The project's own checks, in the same ``make signoff``::

    PASS utilization      62.2% (62 +- 2), of it 0.35% spare cells
    PASS scan_chains      8 chains hold 17642 of 17642 scan flip-flops, 112 spare flip-flops outside
    PASS register skew of clk_core at slow: 0.257 ns, at most 0.30
    PASS register skew of clk_core at fast: 0.149 ns, at most 0.15
    PASS SRAM early tap at slow: 0.565 to 0.603 ns, within 0.10 to 0.70
    PASS SRAM early tap at fast: 0.213 to 0.273 ns, within 0.03 to 0.33
    PASS padding                 0  of 35143 cells with 5 or more signal pins lack a free site beside them
    PASS reserved_tracks         0  Metal5 shapes in a reserved envelope of 0.62 um (pitch 1.680, offset 0.000, 236091 shapes, 1144 reservation blockages left out)
    PASS spare_cells             0  faults in 1120 spare cells of 28 clusters (mix, fixed, inputs tied, outputs open; 0 in use)
    PASS revision_ties           0  of 8 revision tie pairs broken (both cells, fixed, side by side, one reader)
    PASS setup/func/slow: worst 0.054 ns, total 0.000 ns, 0 failing
    PASS hold/func/fast: worst 0.077 ns, total 0.000 ns, 0 failing
    PASS router violations: 0

The scan shift passed all eight chains (2,205 or 2,206 registers each), and
the four-state checks, the SRAM reset check and the flow gate passed. The
register skew at fast keeps 1 ps to the specification's 0.15 ns: the one
late register is ``g_lane[0].u_fit_lane.u_geometry.entry[3].word[29]``,
which stands 1,000 um from its clock gate beside its loads, and no drive step
above it helped further (record *Spare cells in the base*).

The clock balance in the two ECO rounds, from the layout log::

    clock balance: clk_core registers 2.317 to 2.583 ns at slow, 0.266 apart, aim 0.260; 0.967 to 1.120 ns at fast, 0.154 apart, aim 0.130
    clock balance: 3 clock cells resized, latest 2.573 ns at slow, 0.257 after the earliest; latest 1.104 ns at fast, 0.138 after the earliest
    clock balance: clk_core registers 2.317 to 2.574 ns at slow, 0.257 apart, aim 0.260; 0.967 to 1.115 ns at fast, 0.149 apart, aim 0.130
    clock balance: 0 clock cells resized, latest 2.574 ns at slow, 0.257 after the earliest; latest 1.115 ns at fast, 0.149 after the earliest

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1.1
     - Release 1.2
   * - ``ID`` bits 15:8
     - 0x01
     - 0x20
   * - Power, sustained window, typical (mW)
     - 42.89
     - 41.99
   * - Power, table-load window, typical (mW)
     - 13.15
     - 12.31
   * - Static IR drop at sustained power, VDD / VSS
     - 0.091% / 0.075%
     - 0.051% / 0.061%
   * - Setup at slow, hold at fast (ns)
     - +0.065, +0.081
     - +0.053, +0.077 (sign-off; the flow reads +0.054)
   * - Shift setup at slow (ns)
     - +1.576
     - +1.083
   * - Mean register arrival of ``clk_core``, slow / fast (ns)
     - 1.925 / 0.852
     - 2.442 / 1.029
   * - Register skew, slow / fast (ns)
     - 0.250 / 0.114
     - 0.257 / 0.149
   * - Port register skew from the mean, functional, slow (ns)
     - 0.057
     - 0.052
   * - Synthesized cells
     - 121,966
     - 122,102
   * - Function's cells, placed / routed
     - 144,830 / not recorded
     - 140,766 / 142,234, plus 1,512 spare
   * - Cell area, routed (um2)
     - 2,326,220
     - 2,292,113 plus 20,220 spare (sign-off's cell area 2,312,330 counts both)
   * - Utilization
     - 62.0%
     - 62.2%, of it 0.35 points spare
   * - Coverage, lines / branches
     - 97.8% / 96.5%
     - 98.8% / 97.8%
   * - Mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20

The table-load figure is sign-off's power check in that window on the same
layout, after the run, in the same clone (``signoff run
signoff/shama3df_table_load.toml --only power -j 4``)::

    PASS  power        4 of 4 items passed, 455 s
    figures: power_mw=12.309

The 1.1.1 figures are those of its record (*Release 1.1.1*). The function's
cell counts are the DEF's components without fill, decap and spare cells.

The mean register arrival is 0.52 ns later at slow than release 1.1.1's. The
clock root from the pin to the band taps differs, as read from both final
databases after the run::

    release 1.1.1: clkbuf_0_clk_core sg13g2_inv_8 (1949,1890), 29 um from the pin
                   clkbuf_1_0__f_clk_core sg13g2_inv_16 (2031,1512), 466 um
                   clkbuf_leaf_0_clk_core sg13g2_buf_16 (2108,1021), 576 um, drives both taps
    release 1.2:   clkbuf_0_clk_core sg13g2_buf_8 (1934,1754), 181 um from the pin
                   clkbuf_leaf_0_clk_core sg13g2_buf_1 (2112,1009), 919 um, drives the south tap
                   clkbuf_leaf_1_clk_core sg13g2_buf_16 (2115,1009), drives the north tap

The ``sg13g2_buf_1`` takes 0.34 ns at slow. In 1.2 the spare cluster
``spare_clock`` stands at (2015.8, 1882.7) um, beside the clock pin where
1.1.1's first root inverter stood, and the root's first buffer lies 181 um
away; whether the cluster is what made the tree builder choose this root was
not tried. The clock balance leaves the root alone, since it moves every
register by the same amount. The port budgets are met at every corner
(sign-off's ``slack`` and ``clocks``), and the timing models of the views
carry the new clock-to-output and setup figures.

Hand-off views
--------------

``make views`` ran inside ``make signoff`` and passed all its checks. The
abstract equals 1.0's in outline and every pin shape, the LEF check holds
with no exception, and the chip-side test of the abstract routes clean::

    PASS drop-in: 318 pin shapes of 239 pins and the size against v1_0_abstract_pins.txt, 0 missing, 0 new
    PASS metal5_covered          0  uncovered parts of the block's 236091 Metal5 shapes
    PASS reserved_open           0  LEF Metal5 shapes in the envelopes of 1144 reserved tracks (0.620 um, pitch 1.680, offset 0.000, 1143 obstruction rectangles)
    PASS reserved_exact          0  open Metal5 areas of the abstract outside the envelopes
    PASS metal5_declared         0  Metal5 obstruction statements without DESIGNRULEWIDTH 0.200 (1 statements)
    model check at slow: 848 slacks compared, model minus block -0.0030 to 0.0001 ns against -0.0100 to 0.0010 ns, 0 failed
    model check at typ: 848 slacks compared, model minus block -0.0021 to 0.0001 ns against -0.0100 to 0.0010 ns, 0 failed
    model check at fast: 848 slacks compared, model minus block -0.0015 to 0.0001 ns against -0.0100 to 0.0010 ns, 0 failed
    PASS nominal: 0 DRC markers over 24 rules, clean expected
    PASS wider: 6 DRC markers over 24 rules, markers expected
    PASS off-centre: 3 DRC markers over 24 rules, markers expected

Each timing model is written in a session with its corner alone.

Open and not run
----------------

- The three surviving mutants, listed in ``signoff/pending``.
- Review rows M2 and M3 (``doc/design_review.rst``): seven spare clusters
  have no ``clk_core`` leaf with room within 100 um, and the west and east
  clusters no core reset within one BUF2's reach. The specification gives
  the fallback; the flow change that would remove it was not made.
- The mean register arrival of ``clk_core``, 0.52 ns later at slow than
  1.1.1's. The port budgets hold, but a chip balanced to 1.1.1's latency
  must rebalance to 1.2's models. The root tree differs from 1.1.1's (an
  ``sg13g2_buf_1`` of 0.34 ns, the first buffer 181 um from the pin beside
  the ``spare_clock`` cluster); no run tried a mend.
- The kit's extra DRC rules and density were not run on this layout
  (sign-off's drc notes: ``the kit's extra rules were not run``, ``density
  was not checked``). The block leaves metal fill to the chip.
