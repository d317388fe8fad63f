Routed timing against sign-off
==============================

The routed block of *Routed block at the reworked lane* (RTL ec8ebff) met
setup and hold on the flow's own extraction. Sign-off's timing, clock,
electrical, antenna and routing checks were then run on it, each time with
``signoff run signoff/shama3df.toml --only
slack,clocks,electrical,antenna,routing --out build/signoff-route`` (11 to
14 min on eight threads), and the flow was changed twice from what they
showed.

Cause
-----

Sign-off found the same lane path 0.71 ns slower than the flow did (slack
-0.39 ns against +0.32 ns)::

    fail setup/func/slow_1p08V_125C: -0.39251 ns (at least 0), g_lane[0].u_fit_lane.u_z_fit.residual_context[0]$_DFFE_PP_/Q
         to g_lane[0].u_fit_lane.u_z_fit.residual_z[4]$_DFF_P_/D; 22 of 36107 endpoints miss, by 3.801 ns in all

The platform's RC script sets every via to a tenth of the resistance that
the kit's technology LEF gives (2 ohm against 20 ohm a cut), and that value
reached both the estimates and the extraction. Sign-off extracts with the
LEF's values.

Shift mode failed hold on the crossings between the two clock domains::

    fail hold/shift/slow_1p08V_125C: -0.84965 ns (at least 0), u_apb_regs.cross_request$_DFFE_PP0P_/Q
         to u_core_link.u_request_sync.first_stage$_DFF_PP0_/D; 103 of 36103 endpoints miss, by 50.75 ns in all

In shift both clock ports carry one 25 MHz clock, so the crossings have a
hold check, which the functional constraints cut and the flow never saw. The
APB tree (272 registers, 5 levels) reached its registers about 1 ns before
the core tree.

Fix
---

The flow takes the via resistance from ``via_resistance`` in
``flow/settings.tcl`` (the LEF's values) for estimates and extraction. After
the tree is built, buffers go in at the APB root until its mean arrival is
within 0.1 ns of the core tree's (11 buffers, 2.124 ns against 2.180 ns at
the slow corner), and a second session repairs hold with the shift
constraints. Repair keeps 25% of the slew limit and 10% of the load limit in
hand, and the repair on extracted wires aims at 0.25 ns of setup slack.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - As routed
     - Vias, tree balance
     - Shift hold repair, margins
   * - Setup, func slow (ns), failing
     - -0.393, 22
     - -0.036, 3
     - -0.079, 3
   * - Hold, shift slow (ns), failing
     - -0.850, 103
     - -0.108, 1
     - met
   * - Hold, shift typical (ns), failing
     - -0.619, 112
     - -0.138, 5
     - met
   * - Hold, shift fast (ns), failing
     - -0.484, 118
     - -0.133, 54
     - -0.055, 9
   * - Pins over slew, over load
     - 2, 4
     - 9, 3
     - 0, 1 (311.6 fF against 300)
   * - Clocks, routing, antenna
     - pass
     - pass
     - pass
   * - Flow's own slow setup WNS (ns)
     - +0.036
     - +0.175
     - +0.269

The last column is the current flow. What is left::

    fail setup/func/slow_1p08V_125C: -0.079145 ns (at least 0), g_sl[5].u_xt_port.table_done$_DFF_PP0_/Q
         to u_core_link.cross_answer[57]$_DFFE_PP_/D; 3 of 36105 endpoints miss, by 0.1804 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.055475 ns (at least 0), u_apb_regs.cross_constants[51]$_DFFE_PP_/Q
         to u_core_link.shadow[51]$_DFFE_PP_/D; 9 of 36101 endpoints miss, by 0.2484 ns in all
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer72150/X 311.6 fF (at most 300)

The setup miss runs from an x-t port in the middle row to ``core_link`` in
the north row's gap, across the north band. The shift hold misses are
crossings from the APB registers into the core's shadow, which the shift
repair met on placement estimates and the routes then shortened. The repair
on extracted wires sees only the functional constraints.

Last run
--------

The current flow from synthesis took 6.4 min (``make final``), and the
checks after it passed: equivalence of the routed netlist in 207 s, the
floorplan check, the rule report and sign-off's early run on the placed DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis, after routing
     - 124,515, 148,559 (9 SRAMs and 9 antenna diodes included, no filler)
   * - Die, cell and SRAM area
     - 3072.48 x 1920.24 um (5.90 mm2), 3,705,401 um2
   * - Flow's setup WNS slow / fast (ns)
     - +0.269 / +2.740
   * - Flow's hold WNS slow / fast (ns)
     - +0.162 / +0.067
   * - Sign-off's setup WNS, func slow (ns)
     - -0.079 (3 endpoints)
   * - Sign-off's hold WNS, shift fast (ns)
     - -0.055 (9 endpoints), every other mode and corner met
   * - Global route overflow, router violations
     - 0, 0
   * - ``clk_core`` insertion slow / fast (ns)
     - 2.258 to 2.902, mean 2.443 / 1.086 to 1.491, mean 1.205
   * - ``clk_core`` register skew slow / fast (ns)
     - 0.644 / 0.405
   * - ``clk_apb`` insertion slow, skew (ns)
     - mean 2.150, 0.020
   * - SRAM early tap, mean offset slow / fast (ns)
     - 0.538 / 0.241
   * - Clock-trunk shapes below Metal4, reserved-track intrusions
     - 0, 0

The tree was built within 0.15 ns of skew. Repair moves clock pins and
resizes clock cells, and the routed skew is 0.64 ns at the slow corner,
which the sign-off clock check still passes. We have not traced which step
adds most of it.

Not run: the other sign-off checks (function, logic, power, IR drop, DRC
and LVS).
