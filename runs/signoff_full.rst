First whole sign-off run
========================

The routed block that the flow wrote at 04:56 (RTL ec8ebff, ``LANES`` 3;
flow scripts between ecca15e and 2a655a4, whose last changes were still being
made) was copied to ``build/release`` and signed off whole, in both modes at
the slow, typical and fast corners, with the grid fed at the crossings of the
chip's TopMetal2 straps (``signoff/power_sources.toml``)::

    signoff run signoff/shama3df.toml -D layout=build/release -j 6 --out build/signoff-full

It took 39 minutes and about 31 GB. The kit's extra DRC rules were left out
(``[decks] extra_rules = false``), as the command allows for a block of this
size outside a release.

Result
------

26 checks passed, among them bench, gatesim, coverage, mutants, equiv, rtl,
crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs,
corners, clocks, sdc, constrained, exceptions and goals::

    FAIL  structure    5 of 7 items passed
            fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_0, scan_lockup_4
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
    FAIL  electrical   15 of 19 items passed
            fail slew/func/slow_1p08V_125C: 9 pins over; worst rebuffer69758/A 2.988 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst rebuffer73082/X 312.3 fF (at most 300)
    FAIL  slack        35 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.036329 ns; 3 of 36105 endpoints miss, by 0.1001 ns in all
            fail hold/shift/slow_1p08V_125C: -0.10823 ns; 1 of 36101 endpoints miss
            fail hold/shift/typ_1p20V_25C: -0.13841 ns; 5 of 36101 endpoints miss
            fail hold/shift/fast_1p32V_m40C: -0.13284 ns; 54 of 36101 endpoints miss, by 1.116 ns in all
    ERROR record       runs/signoff.csv has no row for shama3df
    SIGNOFF FAIL shama3df (not signed off)

The two scan lockup latches and the two byte-offset address bits, which the
interface says are ignored, are intended; they are now listed under
``[[allow]]`` with their reasons, and ``--only structure`` on the same
layout passes (7 of 7). The other misses stand in ``signoff/pending``:

- The setup miss runs from lane 0's ``abandoned_context`` into the
  coefficient engine's multiplicand. The flow repairs on its own extraction,
  which met this path, so the repair after routing must read sign-off's
  extraction (the kit's via resistance is already in).
- The hold misses are scan shift only: one clock drives both ports there, so
  the APB request and the APB-to-core crossings get hold checks that the
  functional repair never sees. The flow now adds a shift-mode hold repair,
  which the next run will show.
- The slew and capacitance misses are on repair buffers and on the reset pin
  of a formatter register, at the slow corner.
- ``runs/signoff.csv`` is written by the next whole run with ``--record``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells: synthesis, placed
     - 124,506, 148,617
   * - Die, core (um2); aspect
     - 5,899,899, 5,824,180; 1.60
   * - Utilization (cells and SRAMs over the core)
     - 63.7%
   * - Setup WNS func: slow, typical, fast (ns)
     - -0.036, +2.044, +2.783
   * - Hold WNS func: slow, typical, fast (ns)
     - +0.164, +0.098, +0.059
   * - Hold WNS shift: slow, typical, fast (ns)
     - -0.108, -0.138, -0.133
   * - Clock latency, skew (``clk_core``, slow, ns)
     - 2.59, 0.75
   * - Power, workload at 7.86 ns (mW)
     - 71.2 (clock 22.9)
   * - Static IR drop
     - 0.84 mV, 0.07%
   * - Wire, vias
     - 10.27 m, 1,231,332
   * - Mutants caught, all and control
     - 93% and 90%
   * - Coverage, lines and branches
     - 98.2% and 97.1%
   * - Bench latency worst, event cycles
     - 103, 48

Not run: the kit's extra DRC rules, density, and a release run. The run
judged a layout whose last flow changes were not yet committed; the next
whole run is on a layout rebuilt from committed files.
