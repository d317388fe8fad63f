Flow timing against sign-off's
==============================

The routed block of the second whole sign-off run met setup in the flow's
final report by 0.269 ns and missed it in sign-off by 0.079 ns. We rebuilt
that layout from commit 364e653 (the same cells and wires as the record
*Whole sign-off on a layout from committed files*), ran sign-off's slack,
electrical and clocks checks on it, and timed its worst path in the layout
tool three ways: on the flow's own extraction, on that extraction with
sign-off's corner scale, and on the SPEF that sign-off had written.

.. image:: timing_correlation.png

The layout compared here, as the final step wrote it.

Stage by stage
--------------

The path is ``g_sl[5].u_xt_port.table_done`` to
``u_core_link.cross_answer[57]`` at the slow corner. Both timers read the
same Liberty views (the SRAM is not on this path, and both read the kit's
-55 C view as the fast SRAM corner), the same SDC with 5% derates and the
same 0.24 ns uncertainty. The setup time (0.344 ns) matches to the
picosecond.

.. list-table::
   :header-rows: 1

   * - Part of the path (ns)
     - Flow's extraction
     - Sign-off
   * - Launch clock at ``table_done``
     - 2.517
     - 2.629
   * - Data from the clock pin to ``D``
     - 6.777
     - 7.174
   * - Capture clock at ``cross_answer[57]``
     - 10.118
     - 10.226
   * - Clock reconvergence pessimism
     - 0.078
     - 0.083
   * - Slack
     - +0.317
     - -0.079

Every stage is slower in sign-off, by the load of its net. A few examples
(fF, flow against sign-off): ``rebuffer87278`` 89.0 against 103.0,
``rebuffer110952`` 202.5 against 226.7, ``rebuffer90262`` 193.3 against
202.8. Sign-off extracts in OpenROAD with the kit's rules and the LEF's via
resistance, once, and writes the slow corner's SPEF with a capacitance unit
of 1.12 pF and the fast corner's with 0.88 pF (the typical one at 1 pF). The
flow extracted with the layout tool's own engine and read one nominal SPEF at
both corners. The layout tool, given sign-off's SPEF, reads -0.0792 ns on
this path, so the timers agree and the whole gap lies in the parasitics.

On the 354 worst setup endpoints of ``clk_core`` at the slow corner:

.. list-table::
   :header-rows: 1

   * - Parasitics in the layout tool
     - Slack minus sign-off's, ns
     - Worst slack, ns
   * - Own extraction, nominal
     - 0.000 to +0.470, mean +0.088
     - +0.270
   * - Own extraction, scaled by 1.12
     - -0.120 to +0.020, mean -0.072
     - -0.160
   * - Sign-off's SPEF
     - within 0.001
     - -0.079

Hold at the fast corner agreed within 0.01 ns in all three cases, so only
setup was misjudged. With the slow scale alone, the layout tool's engine still
reads the worst paths up to 0.12 ns worse than sign-off. It prices each net
differently from OpenROAD's (on the typical corner, the median net has 7% more
capacitance, the total 2% more).

Fix
---

The flow's steps after routing now extract in OpenROAD as sign-off does
(``flow/extract.tcl``, with the scales in ``flow/settings.tcl``), and write
one SPEF per corner. The body of the slow SPEF is byte for byte that of
sign-off's. A timing report (``flow/timing.tcl``) then times sign-off's two
modes at its three corners, on sign-off's functional SDC
(``constraints/shama3df.sdc`` and ``constraints/func.sdc``) and
``constraints/shift.sdc``. The ECO stage repairs on these parasitics.

On the same layout, the new report and sign-off read:

.. list-table::
   :header-rows: 1

   * - Mode, check, corner
     - Flow (ns)
     - Sign-off (ns)
   * - func setup slow
     - -0.079 (3 endpoints)
     - -0.079 (3 endpoints)
   * - func hold slow / typical / fast
     - +0.200 / +0.119 / +0.061
     - +0.199 / +0.119 / +0.061
   * - shift hold slow / typical / fast
     - +0.146 / +0.002 / -0.056 (9 endpoints)
     - +0.147 / +0.001 / -0.055 (9 endpoints)

The worst paths now agree within 2 ps in every mode and corner that sign-off
judges, against 350 ps before. The routing step's own repair still runs on
the layout tool's extraction at nominal capacitance, with its 0.25 ns setup
margin. It is left so, since the ECO stage that follows repairs on sign-off's
parasitics.

Not checked: paths below the 354 worst setup endpoints, and the clock tree
figures, which the record of the clock tree covers.
