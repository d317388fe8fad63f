Minimum period of the timing models, release 1.1 to 1.1.1
=========================================================

The Liberty models that ``make views`` writes give ``clk_core`` a minimum
period at each corner. From release 1.1 to 1.1.1 it stayed at 7.80 ns at slow
but rose from 4.95 to 5.07 ns at typical and from 3.37 to 3.49 ns at fast.
The two releases share synthesis, floorplan, placement and routing, and
differ only in the clock balance that 1.1.1 runs at the start of each ECO
round (record *Clock gating*). This record finds the path that sets the
figure in each model and where it changed.

We read the six models of the two releases' views and timed both ECO
databases (``7_eco.odb`` with its corner SPEF) again in the model writer's own
set-up: one corner a session, the views' run-time SDC without
``set_driving_cell`` plus ``constraints/func.sdc``, propagated clocks. The
script ``scripts/min_period_paths.tcl`` does this with the settings that
``views.mk`` gives ``flow/views/timing_model.tcl`` and is run by the layout
tool in the same way. It prints the timer's least period, the worst register
paths of the clock with the period each one allows, and the worst path in
full. The same script ran on each release's ``6_final`` and ``7_eco_1``
databases to place the change within the ECO. Logs are in
``build/trace-c/min_period/``.

What the figure is
------------------

The model's ``minimum_period`` on ``clk_core`` is the clock period less the
worst setup slack of the block's own ``clk_core`` register paths, with paths
from and to ports left out. The setup check carries the SDC's 5% derate and
0.24 ns setup uncertainty. In all six models the figure equals the timer's
least period and 7.86 ns less the worst register path's slack to 0.1 ps::

    1.1.1 typ   clk_core period_min = 5.07 fmax = 197.38
                least period 5.0663 ns (slack 2.7937) from u_event_seq.g_context[3].copy[48]$_DFF_P_/Q
                    to g_lane[2].u_fit_lane.u_arc_length.weighted[19]$_DFF_P_/D
    1.1   typ   clk_core period_min = 4.95 fmax = 202.20
                least period 4.9457 ns (slack 2.9143) from g_lane[2].u_fit_lane.u_coefficients.product_d[3]$_DFF_P_/Q
                    to g_lane[2].u_fit_lane.context_store[1].z0_chain[4][7]$_DFF_P_/D

Pulse width and the SRAM do not set it. The model's pulse width on
``clk_core`` is 0.38 to 0.49 ns at typical, and the SRAM's Liberty has no
minimum period at any corner, only a pulse width of 0.40, 0.21 and 0.12 ns on
``A_CLK``. The SRAM's own paths do appear among the register paths (the
address pins from ``u_event_seq.tag_phase[0]``, 4.96 ns at typical in 1.1.1)
but not as the worst.

.. list-table:: ``clk_core`` minimum period of the models and the path that sets it
   :header-rows: 1

   * - Corner
     - Release 1.1 (ns)
     - Path, slack (ns)
     - Release 1.1.1 (ns)
     - Path, slack (ns)
   * - slow
     - 7.8057
     - lane 2 ``product_d[3]`` to ``context_store[3].cot_chain[4][7]``, 0.0543
     - 7.7962
     - ``u_event_seq.finish_context[1]`` to ``u_trk_format.trk_data[33]``, 0.0638
   * - typical
     - 4.9457
     - lane 2 ``product_d[3]`` to ``context_store[1].z0_chain[4][7]``, 2.9143
     - 5.0663
     - ``u_event_seq.g_context[3].copy[48]`` to lane 2 ``u_arc_length.weighted[19]``, 2.7937
   * - fast
     - 3.3652
     - ``u_event_seq.g_context[3].copy[48]`` to lane 2 ``u_arc_length.weighted[19]``, 4.4948
     - 3.4888
     - the same path, 4.3712

The slow figures agree with sign-off's setup slack of the two releases
(+0.055 and +0.065 ns) to 1 ps.

Cause
-----

In 1.1.1 one path sets both changed figures: from the sequencer's context
copy ``u_event_seq.g_context[3].copy[48]`` to bit 19 of lane 2's arc-length
sum. It was already the worst path of the fast model in 1.1, and it lost
slack at every corner. Its clocks did not move: the launch register is
clocked at 1.3156 ns (1.1) and 1.3158 ns (1.1.1) at typical and the capture
register at 1.1079 and 1.1083 ns. The data arrives later, 5.5982 against
5.7490 ns at typical, and 0.12 ns of the 0.15 ns are lost by the output of
the first gate after the first long net. There the launch flip-flop (at
1464.0, 892.1 um) drives an inverter pair that the ECO put in, whose second
inverter stands 260 to 270 um to the west and drives the ``sg13g2_and2_2``
``_110912_`` at 1529.8, 1134.0 um. The net is routed differently in the two
releases (1990.7 um in 1.1, 1591.4 um in 1.1.1) and is slower in 1.1.1
(typical)::

    1.1    2    0.3128    0.0585    0.0632    1.7897 v rebuffer115480/Y (sg13g2_inv_16)
                          0.3667    0.1890    1.9788 v _110912_/A (sg13g2_and2_2)
           1    0.0031    0.0359    0.1909    2.1696 v _110912_/X (sg13g2_and2_2)
    1.1.1  2    0.3259    0.0503    0.0661    1.7981 v rebuffer115424/Y (sg13g2_inv_16)
                          0.5238    0.2751    2.0733 v _110912_/A (sg13g2_and2_2)
           1    0.0031    0.0421    0.2192    2.2925 v _110912_/X (sg13g2_and2_2)

The rest of the path runs through other cells of the same logic cone in
1.1.1 and adds 0.03 ns.

The change comes from the first ECO round. The final databases of the two
builds (``6_final.def`` and ``6_final.v``) are byte for byte equal, and the
path has the same slack in both before the ECO. After the first round it has
its final slack in each release, so the second round did not change it.

.. list-table:: Setup slack of ``copy[48]`` to ``weighted[19]`` by stage (ns)
   :header-rows: 1

   * - Corner
     - Before the ECO, both releases
     - Release 1.1
     - Release 1.1.1
   * - slow
     - 0.3496
     - 0.2368
     - 0.0665
   * - typical
     - 3.1112
     - 2.9572
     - 2.7937
   * - fast
     - 4.6376
     - 4.4948
     - 4.3712

The first round's power recovery gives setup slack back down to a floor of
0.05 ns at the slow corner, by removing rebuffer cells and downsizing, and the
setup repair that follows puts buffers back where that went too far
(``flow/eco.tcl``, with ``eco_recovery_setup_floor`` in
``flow/settings.tcl``). In both releases the round downsized cells on this
path and added the inverter pair. In 1.1.1 the round first sized up eight
clock cells (the clock balance), which moved the clock arrival of the
registers below them and so the slacks that repair and recovery worked on. The
round's setup repair then resized 6 cells, against 427 resized and 120 buffers
added in 1.1, and recovery removed 1,286 rebuffer cells against 1,285. The
path left the round at 0.0665 ns at slow in 1.1.1, just above the floor, and
at 0.2368 ns in 1.1. We did not find which repair step made the slower net,
since the ECO was not run again step by step.

The path shows at typical and fast, and not at slow, because its slack
grows less from the slow corner than that of the other paths near the slow
floor. Part of this is its wire: it carries 0.52 ns of wire delay at typical
(11.6% of its data delay after the launch register), where the lane
multiplier path carries 0.05 ns (1.3%), and wire delay shrinks less than
cell delay at the faster corners. Wire share alone does not order the paths,
since the formatter path carries 8.8% and gains the most, and we did not
split the gains further into clock and cell terms. Each path's gain is nearly
the same in both releases, so what changed is where the ECO left this path at
slow.

.. list-table:: Slack gained from slow to typical and fast, release 1.1.1 (ns)
   :header-rows: 1

   * - Path
     - Slow
     - Typical
     - Fast
     - Wire share, typical
   * - ``copy[48]`` to ``weighted[19]``
     - 0.0665
     - 2.7937 (+2.727)
     - 4.3712 (+4.305)
     - 11.6%
   * - lane 2 ``product_d[3]`` to ``context_store[1].z0_chain[4][7]``
     - 0.2323
     - 3.0313 (+2.799)
     - 4.6335 (+4.401)
     - 1.3%
   * - ``finish_context[1]`` to ``trk_data[33]``
     - 0.0638
     - 3.0559 (+2.992)
     - 4.7143 (+4.650)
     - 8.8%

In 1.1 the same path gained +2.720 ns to typical (0.2368 to 2.9572 ns), and
stayed 0.043 ns behind the worst multiplier path there (2.9143 ns).

Before the ECO the block's least period was 4.78 ns at typical and 3.22 ns at
fast (timed on 1.1's ``6_final``, which equals 1.1.1's). The power recovery
reads slow slack alone, so the typical and fast figures follow whichever path
it leaves nearest its floor and gains least towards the faster corners.

Outcome
-------

No limit is missed. The specification sets the core clock at the slow
corner, and sign-off's setup passes at 7.86 ns at both of its corners in both
releases. The typical and fast figures of the models are correct for their
databases and need no fix. A chip that runs the block faster than 7.86 ns at
typical or fast would see 5.07 and 3.49 ns for release 1.1.1. The figures
stay with the models, and the integration notes' table of release 1.1.1
already gives them.

Not checked
-----------

- Which single repair or recovery step in the first 1.1.1 ECO round made
  the slower net. The ECO was not run again with reports between its steps.
- Why the repair placed the inverter pair 260 to 270 um west of both ends
  of the net.
- The paths behind release 1.0's models (7.81, 4.92 and 3.31 ns).
- Hold, and the minimum period of ``clk_apb``.

``scripts/min_period_paths.tcl`` stays in the project for the next change of
the models' figures. It stops with an error on a clock that the SDC does not
define (seen with ``PERIOD_CLOCK=clk_none``), and on a clock without a
register path (not tried).
