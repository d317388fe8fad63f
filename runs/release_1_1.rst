Release 1.1
===========

Release 1.1 is release 1.0 with clock gates and a power goal: the same
function, latency, outline, pins and reserved tracks, and the port timing
inside the same budgets, at 45% of 1.0's power in the sustained window. It
is one ``make signoff`` on eight threads of commit c0a187c, whose result
is **SIGNOFF PASS** with 29 checks passed and the power goal met.

.. image:: release_1_1.png

The release 1.1 layout, drawn as the 1.0 picture was.

The run went in the working tree of c0a187c with ``build/`` holding earlier
stages, whose content stamps all changed, so every step was built again:
synthesis (the RTL of 1977510, which c0a187c keeps) at 00:41, the floorplan
at 00:59, then ``make signoff`` from placement to the views, 00:59:48 to
01:48:32 on 2026-12-23 (48.7 minutes), with no error. It was not a clean
clone, unlike release 1.0's run. The commits after c0a187c up to the release
commit change documents, run records, ``signoff/pending``, ``signoff.csv``
and the run table, and none of them changes a source of the flow, the RTL or
the constraints.

Sign-off
--------

Every check, as printed (notes left out)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  bench        14 of 14 items passed, 30 s
    PASS  placement    3 of 3 items passed, 67 s
    PASS  structure    7 of 7 items passed, 97 s
    PASS  grid         7 of 7 items passed, 145 s
    PASS  antenna      1 of 1 items passed, 180 s
    PASS  macros       7 of 7 items passed, 221 s
    PASS  crossings    6 of 6 items passed, 242 s
    PASS  coverage     3 of 3 items passed, 254 s
    PASS  equiv        6 of 6 items passed, 316 s
    PASS  parasitics   3 of 3 items passed, 492 s
    PASS  electrical   19 of 19 items passed, 493 s
    PASS  slack        39 of 39 items passed, 500 s
    PASS  corners      12 of 12 items passed, 502 s
    PASS  constrained  19 of 19 items passed, 794 s
    PASS  clocks       16 of 16 items passed, 795 s
    PASS  exceptions   3 of 3 items passed, 795 s
    PASS  sdc          23 of 23 items passed, 795 s
    PASS  power        4 of 4 items passed, 1081 s
    PASS  lvs          10 of 10 items passed, 1599 s
    PASS  routing      6 of 6 items passed, 1666 s
    PASS  drc          3 of 3 items passed, 1735 s
    PASS  gatesim      20 of 20 items passed, 1884 s
    PASS  rtl          7 of 7 items passed, 1935 s
    PASS  ir           2 of 2 items passed, 1949 s
    PASS  mutants      2 of 2 items passed, 1973 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS shama3df: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals hold the power goal of 81.09 mW beside release 1.0's eight::

    total pass 42.89 mW on the run test=workload, mode func, corner typ_1p20V_25C
    drop/VDD pass 0.091333 % (at most 3), 1.1 mV at _184723_ (18.518, 1205.42)
    drop/VSS pass 0.074917 % (at most 3), 0.899 mV at clkbuf_leaf_0_clk_core_north103281 (1939.16, 1065.66)

The project's own checks ran in the same ``make signoff`` and passed, but
for the slow-corner skew, which the clock report reads as open because
``signoff/pending`` lists it::

    PASS utilization      62.0% (62 +- 2)
    PASS die_area         5899899 um2 (at most 7000000)
    OPEN register skew of clk_core at slow: 0.342 ns, at most 0.30 (listed in signoff/pending as clock_skew_slow)
    PASS register skew of clk_core at fast: 0.145 ns, at most 0.15
    PASS SRAM early tap at slow: 0.497 to 0.617 ns, within 0.10 to 0.70
    PASS SRAM early tap at fast: 0.194 to 0.253 ns, within 0.03 to 0.33
    PASS clock_layers            0  clock-trunk shapes below Metal4 outside pin access (2222 trunk nets, 93084 shapes)
    PASS reserved_tracks         0  Metal5 shapes in a reserved envelope of 0.62 um (pitch 1.680, offset 0.000, 237051 shapes, 1144 reservation blockages left out)
    PASS router violations: 0

The scan shift simulation passed all eight chains (2,205 or 2,206 registers
each), and the four-state checks, the SRAM reset check and the flow gate on
slack passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Power, sustained window, typical (mW)
     - 95.41
     - 42.89
   * - Of it: sequential, clock network, combinational, SRAMs (mW)
     - 53.37, 21.85, 17.52, 2.67
     - 17.41, 11.02, 12.84, 1.62
   * - Flip-flops clocked in every cycle
     - 8,577
     - 799
   * - Static IR drop at sustained power, VDD / VSS
     - 0.068% / 0.086%
     - 0.091% / 0.075%
   * - Setup at slow, hold at fast (ns)
     - +0.054, +0.088
     - +0.055, +0.081
   * - Shift setup at slow (ns)
     - +1.194
     - +1.578
   * - Mean register arrival of ``clk_core``, slow / fast (ns)
     - 2.355 / 1.012
     - 1.925 / 0.852
   * - Register skew, slow / fast (ns)
     - 0.220 / 0.111
     - 0.342 / 0.145
   * - Port register skew from the mean (ns)
     - 0.076
     - 0.057
   * - Synthesized cells, placed cells
     - 124,873, 146,629
     - 121,966, 144,830
   * - Cell area (um2), utilization by sign-off
     - 2,330,140, 63.2%
     - 2,326,572, 63.1%
   * - Die (um)
     - 3072.48 x 1920.24
     - 3072.48 x 1920.24
   * - Coverage, lines / branches
     - 98.3% / 97.1%
     - 97.8% / 96.5%
   * - Mutants caught, all / control
     - 28 of 30 / 18 of 20
     - 29 of 30 / 18 of 20

In the table-load window (``signoff run signoff/shama3df_table_load.toml
--only power`` on the same layout, after the run) release 1.1 draws 13.15 mW,
against 68.56 mW for 1.0::

    PASS  power        4 of 4 items passed, 543 s
            note: activity is counted from 231.87 to 284324 ns of the run's 376172
    figures: power_mw=13.145

The 1.0 power figures are from sign-off's power check on the 1.0 layout in the
same window (record *Power of release 1.0 by window*), and its IR drop from
that record's run. ``runs/power_release_1_1_sustained.txt`` holds the 1.1
breakdown by class, unit and register group (``scripts/power_breakdown.py``
on this run).

Hand-off views
--------------

``make views`` ran inside ``make signoff`` and passed its three checks. The
abstract equals 1.0's in outline and every pin shape::

    PASS drop-in: 318 pin shapes of 239 pins and the size against v1_0_abstract_pins.txt, 0 missing, 0 new
    PASS metal5_covered          0  uncovered parts of the block's 237051 Metal5 shapes, but for narrow ones in the outer envelope (40758 uncovered parts up to 0.030 um deep, 0 outside the envelopes, 0 of wide shapes, 0 in the inner envelope)
    PASS reserved_open           0  LEF Metal5 shapes in the envelopes of 1144 reserved tracks (0.680 um, pitch 1.680, offset 0.000, 1143 obstruction rectangles)
    model check at slow: 848 slacks compared, model minus block -0.0028 to 0.0001 ns against -0.0100 to 0.0010 ns, 0 failed
    model check at typ: 848 slacks compared, model minus block -0.0020 to 0.0001 ns against -0.0100 to 0.0010 ns, 0 failed
    model check at fast: 848 slacks compared, model minus block -0.0014 to 0.0002 ns against -0.0100 to 0.0010 ns, 0 failed

The LEF check still passes narrow Metal5 wires up to 0.03 um into the 0.68 um
envelope as a stated exception (40,758 parts here, 40,282 on 1.0), since
the change that removes them was not taken (record *Reserved Metal5
envelope*).

Open and not run
----------------

- The slow-corner register skew, 0.342 ns against 0.30 (record *Clock
  gating*), listed in ``signoff/pending``.
- The reserved Metal5 envelope exception, listed in ``signoff/pending``.
- The kit's extra DRC rules, which a run of this size leaves out, were not
  run on the 1.1 layout.
- Density rules were not checked.
