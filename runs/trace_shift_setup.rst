Shift setup of release 1.2
==========================

The worst setup slack in scan shift at the slow corner fell from +1.576 ns
on release 1.1.1 to +1.083 ns on release 1.2 (record *Release 1.2*). Both
figures meet setup by a wide margin, and we looked for the cause of the fall
because no change of 1.2 was meant to touch it. The layouts and sessions are those of the
record *Clock root of release 1.2*: release 1.2's rebuilt base (commit
d34c794) and release 1.1.1 rebuilt from commit b0871ca, byte-equal to its
release. Each stage database was timed in the layout tool with the shift
mode's constraints (``constraints/shift.sdc``) at the slow corner, the
routed ones on their extracted slow parasitics and the earlier ones on the
flow's own estimates.

The worst paths
---------------

In shift, ``scan_mode`` bypasses the reset synchronizers, so ``rst_core_n``
reaches every register's ``RESET_B`` straight from its port, through the
bypass multiplexer and the reset buffer tree. The constraints hold these
paths to one core period (``set_max_delay 7.86 -ignore_clock_latency``), so
the clock tree plays no part in them and the later clock of release 1.2
does not touch this slack. The paths between registers of the two clocks
have 18 ns or more in shift, so the mode's worst paths are all reset paths.
The worst of each release at its final database::

    release 1.2, group asynchronous
      rst_core_n -> g_lane[0].u_fit_lane.slot_valid[4]$_DFF_PP0_/RESET_B (recovery)
      36 buffers and the bypass multiplexer _106695_; 24 of the buffers are sg13g2_buf_2 and 8 sg13g2_buf_1
                                  6.53   data arrival time
                                  7.62   data required time
                                  1.08   slack (MET)
    release 1.1.1, group path delay
      rst_core_n -> g_sl[3].u_xt_port.sram_write$_DFF_P_/D           1.58   slack (MET)
    release 1.1.1, group asynchronous
      rst_core_n -> g_lane[2].u_fit_lane.segment_load$_DFF_PP0_/RESET_B (recovery)
      43 buffers and the bypass multiplexer _121358_; 26 of the buffers are sg13g2_buf_8 and 9 sg13g2_buf_16
                                  5.79   data arrival time
                                  7.66   data required time
                                  1.86   slack (MET)

The 1.2 path has fewer stages than 1.1.1's but weaker ones. Its buffers
take 0.12 to 0.28 ns each against 0.11 to 0.16 ns.

Stage by stage
--------------

.. list-table:: Worst shift slack at slow (ns), reset recovery group / path delay group
   :header-rows: 1

   * - Database
     - Parasitics
     - Release 1.1.1
     - Release 1.2
   * - ``4_cts``
     - placement estimate
     - 0.93 / 2.32
     - 1.56 / 2.60
   * - ``5_1_grt``
     - global routes
     - 1.15 / 2.20
     - 1.15 / 2.76
   * - ``6_final``
     - extracted
     - 1.29 / 1.56
     - 1.29 / 1.79
   * - ``7_eco_1``
     - extracted
     - 1.86 / 1.58
     - 1.08 / 2.26
   * - ``7_eco``
     - extracted
     - 1.86 / 1.58
     - 1.08 / 2.26

Both layouts leave routing with 1.29 ns on their worst reset path. The
whole difference comes from the first ECO round, which went opposite ways
in the two releases.

Cause
-----

In release 1.2 the first ECO round's power recovery downsized 5,505 cells
(``RSZ-0051 Resized 5671 instances: 166 up, 0 up match, 5505 down``). Nine of
them lie on the worst reset path, and one more was sized up by the round's
repair:

.. list-table::
   :header-rows: 1

   * - Cell
     - ``6_final``
     - ``7_eco_1``
   * - ``fanout111762``
     - ``sg13g2_buf_4``
     - ``sg13g2_buf_8``
   * - ``load_slew121689``, ``load_slew125324``
     - ``sg13g2_buf_8``
     - ``sg13g2_buf_4``
   * - ``load_slew112392``, ``load_slew121698``, ``load_slew114587``, ``load_slew111950``
     - ``sg13g2_buf_8``
     - ``sg13g2_buf_2``
   * - ``load_slew114589``, ``fanout112097``, ``load_slew121729``
     - ``sg13g2_buf_2``
     - ``sg13g2_buf_1``

The recovery judges setup in the functional mode alone. There the same
buffers carry the synchronizer's output to the same ``RESET_B`` pins, and
the worst functional path through them read +0.66 ns before the round and
+0.46 ns after it (to ``slot_valid[4]`` again), well above
the recovery floor of 0.05 ns. The shift path lost 0.21 ns with it, and the
round's own shift repair, which acts below +0.05 ns, had nothing to do. Put
back to their ``6_final`` sizes in a timing session on the final database
(its parasitics as extracted), the ten cells give the path +1.57 ns, and
the next reset path reads +1.66 ns. Over the whole tree of ``rst_core_n``,
the two rounds changed the mix of buffers as follows:

.. list-table::
   :header-rows: 1

   * - Release 1.2, tree of ``rst_core_n``
     - ``buf_16``
     - ``buf_8``
     - ``buf_4``
     - ``buf_2``
     - ``buf_1``
   * - ``6_final``
     - 1
     - 27
     - 29
     - 117
     - 123
   * - ``7_eco``
     - 0
     - 15
     - 6
     - 102
     - 160

In release 1.1.1 the same recovery changed nothing. Its round first removed
1,284 rebuffer cells, which left 17 endpoints short of the recovery floor,
so ``repair_timing -recover_power`` kept every size and the setup repair
behind it inserted 861 buffers (``eco: 463 cells of another size after power
recovery``, against 5,671 in 1.2). The
rebuffer removal also took six rebuffer cells (``rebuffer93782``,
``rebuffer93820``, ``rebuffer93876``, ``rebuffer93844``, ``rebuffer93757``
and ``rebuffer109170``) out of the chain to ``u_seg_unpack.count[2]``, its
worst reset path at ``6_final``. That raised the reset group from 1.29 to
1.86 ns and left the path delay group's 1.58 ns as the mode's worst. The
reset tree of 1.1.1 had got its strong cells (16 ``sg13g2_buf_16`` and 75
``sg13g2_buf_8``) in the repair on global routes, and the ECO kept them.

So 1.1.1 kept its reset tree through the ECO because its recovery could not
run, while 1.2's recovery took 0.21 ns of the tree's slack and left the
functional path through it at +0.46 ns. Why the repair on global routes gave
1.1.1's tree its stronger cells was not traced.

What the next all-layer release should change
---------------------------------------------

Nothing is needed for the specification, since +1.08 ns meets shift setup
by a wide margin. If the next release is to keep the shift margin of 1.1.1,
the power recovery should leave the reset trees of ``rst_core_n`` and
``rst_apb_n`` alone, behind the bypass multiplexer included, as it already
leaves the port cells and the scan enable tree (``flow/eco.tcl``). Those
cells are a small part of the 5,505 that it downsizes, so the power cost
should be small, but it was not measured.

Not checked
-----------

- The power that the recovery saved on the reset tree, and what keeping it
  would cost.
- ``rst_apb_n``'s tree. Its paths are not among the worst shift paths of
  either release.
- The restored sizes were timed on the parasitics extracted with the
  smaller cells in place, without routing them again.
- Hold in shift was not traced. The flow reports read +0.081 ns at fast for
  1.1.1 and +0.077 ns for 1.2.
