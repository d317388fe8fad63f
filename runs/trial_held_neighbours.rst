Metal change with held neighbour wires (trial)
==============================================

Design review row E1 asks that the metal-change stage leave the wires of
untouched nets where they are. On release 1.2.1's layout the stage moved
the wires of 768 nets that the change does not touch (986 nets with other
wires in all), and one of them, rerouted beside a clock net, cost the fast
register skew 2.6 ps. This record holds two trials, run after release 1.2.1 on
the same base, change file and patched RTL. The stage's code for them was
not committed. The trials are described here with their figures and report excerpts. No
layout picture was taken: both layouts have the release's cells and differ
from it only in wires, and their build folder was removed after the
trials.

What was tried
--------------

In each routing round of the stage, after the incremental global route,
every signal and clock net outside the round whose wire has a segment within
3 um of the round's global routes was held. A copy of its wire was made as
special wiring, which the router keeps as it is, and the net was marked
special. After the detailed route, the copies were removed and the nets
unmarked, so that each held net kept its own wire unchanged.

- Held wires over the spare cells shut 19 output pins in (the router's
  "no access point" error). Nets with a segment within 1 um of a cell that
  the round connects were then left free: 29,958 nets held and 3,945 free in
  the one round of this change.
- The held route did not close. It began with 592 violations and ended its
  eight iterations with 17, beside held wires. A second detailed
  route without holds then closed it, with 0 violations at the stage's last
  check.

Results
-------

From ``make metal`` in a build folder of its own, with the base of record
*Release 1.2* and the stage changed as above:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1 (record *Release 1.2.1*)
     - Trial
   * - nets with other wires / of them untouched
     - 986 / 768
     - 729 / 511
   * - clock-tree nets (``clk`` in the name) among the nets with other wires
     - 28
     - 23
   * - register skew of ``clk_core``, slow / fast (ns)
     - 0.258 / 0.149
     - 0.271 / 0.149
   * - functional setup, slow (ns)
     - +0.019
     - -0.016 (the flow's gate fails)
   * - router violations at the last check
     - 0
     - 0

Excerpts of the stage's log and the flow's gate::

    metal change: 29958 nets held beside 218 routed nets (27238 cells of 5 um), 3945 left free over the cells that they connect
    metal change: 729 nets with other wires, 511 of them not touched by the change
    FAIL setup/func/slow: worst -0.016 ns, total -0.016 ns, 1 failing
    PASS router violations: 0

The hold removed a third of the untouched reroutes, and most of the rest came
from the second, free route. The setup miss is a coupling victim. The path
``g_lane[2].u_fit_lane.sum_vv[2]`` to ``sum_vv[35]`` was reported at the slow
corner on the base and on the trial, and the two reports compared stage by
stage. It had +0.079 ns on the base. On the trial the new net
``mask_previous_2`` runs beside ``sum_vv[2]`` and couples 23.8 fF onto it
(from the slow parasitics, read per net). ``sum_vv[2]`` is driven by an
``sg13g2_sdfrbpq_1``, whose output slew rose from 0.437 to 0.530 ns and its
delay by 66 ps. The path's slack fell to -0.016 ns. This is the same
mechanism as the release's own setup fall (record *Superlayer mask in metal
on release 1.2*, ``mask_copy_7`` beside lane 0's ``operand_z[0]``). The
stage's timing repair looks only at the loads of the touched nets, so it
never repairs such a victim.

Second trial: the new nets at the clock tree's spacing
-------------------------------------------------------

Since both setup falls come from a new net's coupling, a second trial gave
the 198 touched nets that are neither clock-tree nets nor already under a
rule the clock tree's spacing rule (``CTS_NDR_0``, Metal2 spacing 0.56 um),
with no nets held, before the round's global route. From ``make metal`` in
the same way:

- 6,249 nets with other wires, 6,031 of them untouched: the router moved
  neighbours to make room for the wider spacing.
- Functional setup +0.009 ns at slow, now on a path into lane 0's
  ``u_arc_length``; the ``operand_z[0]`` path of the release is at
  +0.02 ns.
- Register skew 0.259 / 0.150 ns, on the fast limit; functional hold
  +0.045 ns at fast (release: +0.077).
- 0 router violations; the clock and rule reports pass.

Excerpts::

    metal change: 198 nets routed with the spacing rule
    metal change: 6249 nets with other wires, 6031 of them not touched by the change
    PASS setup/func/slow: worst 0.009 ns, total 0.000 ns, 0 failing
    PASS register skew of clk_core at fast: 0.150 ns, at most 0.15

It was not adopted either.

Conclusion
----------

Neither trial was adopted. Holding neighbours breaks functional setup and
still moves two thirds as many untouched wires as before; the spacing rule
moves eight times as many and leaves less setup and skew margin than the
release. Row E1 stays open. Two things that a
next attempt would need were found:

- the timing repair must find victims, that is, failing paths on untouched
  nets, and take the new net that couples onto them away (another route, or
  a wider spacing rule on the new nets);
- held wires must leave the new nets room to close without a free route, or
  the free route must be confined to the places where violations are left.
