Whole sign-off on a layout from committed files
===============================================

The first whole run (*First whole sign-off run*) judged a layout whose last
flow changes were not yet committed. This run takes the layout that CI's own
flow built from a clean checkout of commit ee37eaa (RTL ec8ebff, ``LANES``
3), copied to ``build/release2``, and records its figures in
``runs/signoff.csv``::

    signoff run signoff/shama3df.toml -D layout=build/release2 -j 8 --record --out build/signoff-full2

It took 32 minutes. The kit's extra DRC rules were left out, as in the first
run.

Result
------

27 checks passed, among them bench, gatesim, coverage, mutants, equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power, ir,
drc, lvs, corners, clocks, sdc, constrained, exceptions and goals::

    FAIL  electrical   17 of 20 items passed
            fail pending/slew/*: nothing fails under the pending row shama3df:electrical:slew/*: remove the row
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer72150/X 311.6 fF (at most 300)
    OPEN  slack        37 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.079145 ns, g_sl[5].u_xt_port.table_done$_DFF_PP0_/Q to
                 u_core_link.cross_answer[57]$_DFFE_PP_/D; 3 of 36105 endpoints miss, by 0.1804 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.055475 ns, u_apb_regs.cross_constants[51]$_DFFE_PP_/Q to
                 u_core_link.shadow[51]$_DFFE_PP_/D; 9 of 36101 endpoints miss, by 0.2484 ns in all
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row shama3df:record: remove the row
    SIGNOFF FAIL shama3df (not signed off)

The flow's repair of slew after routing and its balanced APB tree closed the
slew misses and all but nine of the shift-mode hold misses of the first run.
The two stale pending rows are gone, and ``signoff/pending`` now holds the
setup miss, the shift hold at the fast corner and the one capacitance pin,
with these figures.

The setup miss is the table read's answer: ``table_done`` of the x-t port
of superlayer 5 (middle row, east) reaches ``core_link``'s held answer by the
north row's west gap in one core cycle. On the flow's own extraction the path
meets timing by 0.269 ns, so the 0.35 ns difference comes from the two
extractions, and the next fix is a repair after routing on sign-off's
parasitics. The shift hold misses run from the APB constant registers into
the core's shadow, a crossing that only scan shift times.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - Setup WNS func slow (ns), endpoints missing
     - -0.036, 3
     - -0.079, 3
   * - Hold WNS shift slow / typical / fast (ns)
     - -0.108 / -0.138 / -0.133
     - +0.147 / +0.001 / -0.055
   * - Hold WNS func slow / typical / fast (ns)
     - +0.164 / +0.098 / +0.059
     - +0.199 / +0.119 / +0.061
   * - Slew misses, capacitance misses (slow)
     - 9, 3
     - 0, 1
   * - Placed cells, utilization
     - 148,617, 63.7%
     - 148,550, 63.6%
   * - Clock latency, skew (``clk_core``, slow, ns)
     - 2.59, 0.75
     - 2.55, 0.70
   * - Power on the workload (mW), clock share
     - 71.2, 22.9
     - 71.2, 22.9
   * - Static IR drop
     - 0.84 mV, 0.07%
     - 0.95 mV, 0.08%
   * - Wire, vias
     - 10.27 m, 1,231,332
     - 10.27 m, 1,229,861

Not run: the kit's extra DRC rules, density, and a release run.
