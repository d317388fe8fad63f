Superlayer mask in metal on release 1.2
=======================================

Release 1.2.1 adds the superlayer mask (``SL_MASK`` in ``FORMAT`` bits 24:16,
*Shama-3DF interface*, section Register map) to release 1.2 in the metal and
via layers alone. The change is ``eco/superlayer_mask``: the RTL patch on
release 1.2's sources (commit d34c794) and a gate-level patch that
``make_change.py`` writes into ``change.txt`` (specification, section
Metal-only changes). It is the first change with new registers, a clock
crossing and logic, so it is the first to join spare flip-flops to clock
leaves and reset nets and to run the stage's timing repair on real nets.

.. image:: metal_superlayer_mask.png

The change's layout (``8_metal.def``), drawn as the release pictures are.

Frozen figures
--------------

From sign-off's whole run of the change (record *Release 1.2.1*)::

    frozen: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 1082
    metal change: 405 pins on 218 nets
    metal change: timing round 1, 0 load pins of the touched nets with negative slack
    metal change: 0 cells added, removed, moved or resized
    metal change: 986 nets with other wires, 768 of them not touched by the change
    metal change: 0 spare cells taken for timing

The stage took no spare for timing repair. The 768 untouched nets with other
wires are neighbours that the router moved (below).

Spares in use
-------------

96 of the 1,512 spare cells, in 14 of the 28 clusters, all named by
``change.txt``:

.. list-table::
   :header-rows: 1

   * - Type
     - Used
     - Left
   * - ``sg13g2_sdfrbpq_1``
     - 48
     - 64
   * - ``sg13g2_mux2_1``
     - 18
     - 94
   * - ``sg13g2_inv_1``
     - 13
     - 99
   * - ``sg13g2_buf_2``
     - 13
     - 43
   * - ``sg13g2_nand2_1``
     - 2
     - 166
   * - ``sg13g2_nor2_1``
     - 1
     - 167
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - 55

By cluster: ``spare_apb`` 14, ``spare_n1_2`` 12, ``spare_s1_0`` 9,
``spare_n0_3``, ``spare_n1_1`` and ``spare_s1_1`` 7 each, ``spare_n0_2``,
``spare_s0_1`` and ``spare_s1_2`` 6 each, ``spare_n1_3`` and ``spare_s1_3`` 5
each, ``spare_n0_1``, ``spare_s0_0`` and ``spare_west`` 4 each. The rule
report counts them out of the pool (``96 in use``) and finds no fault in the
rest.

New registers
-------------

Arrivals are the clock pin's, midway between early and late, from a timing
session on the change's database and extracted parasitics set up as the
clock report sets it up. None of the 48 registers is in a scan chain. With
``SCE`` on an enable they keep loading their functional value in shift, as
the others do with ``D``. The crossing is the existing qualified entry of
``signoff/shama3df_metal.toml``, which names the nine copy registers by
their spare names. Those names repeat the generator's allocation;
``make metal-crossing-check`` (added after the release, in ``make checks``)
fails unless they are exactly the change file's flip-flops for
``u_apb_regs.cross_superlayer_mask``.

.. list-table::
   :header-rows: 1

   * - Register (RTL)
     - Spares
     - Clock (leaf, or spare BUF2 from a leaf)
     - Arrival slow / fast (ns)
     - Reset
   * - ``u_apb_regs.superlayer_mask`` [1, 4, 5, 7]
     - ``spare_n0_1_0`` to ``_3``
     - ``clknet_leaf_2__000577_`` (store gate) through ``spare_n0_1_36``
     - 2.354 / 0.994
     - ``rst_apb_n`` tree, ``net123467``, to 0
   * - ``u_apb_regs.superlayer_mask`` [0, 2, 3, 6]
     - ``spare_n1_2_0`` to ``_3``
     - ``clknet_leaf_19__000577_`` through ``spare_n1_2_36``
     - 2.264 / 0.951
     - ``net94901``, ``net94906``, to 0
   * - ``u_apb_regs.superlayer_mask`` [8]
     - ``spare_n1_1_0``
     - ``clknet_leaf_14__000577_``
     - 2.138 / 0.902
     - ``net94906``, to 0
   * - ``u_apb_regs.cross_superlayer_mask`` [1, 4, 5, 7]
     - ``spare_apb_0`` to ``_3``
     - ``clknet_leaf_6_clk_apb``, ``clknet_leaf_3_clk_apb``
     - 2.069 to 2.089 / 0.864 to 0.876
     - none (spare inverter)
   * - ``u_apb_regs.cross_superlayer_mask`` [0, 2, 3, 6]
     - ``spare_n1_3_0`` to ``_3``
     - ``clknet_leaf_7_clk_apb`` through ``spare_n1_3_36``
     - 2.356 / 1.007
     - none
   * - ``u_apb_regs.cross_superlayer_mask`` [8]
     - ``spare_n1_1_1``
     - ``clknet_leaf_0_clk_apb``
     - 2.102 / 0.884
     - none
   * - ``u_core_link.shadow_superlayer_mask``
     - ``spare_n0_2_*``, ``spare_n0_3_*``, ``spare_n1_1_2``
     - ``clknet_leaf_108/109/89/96/79_clk_core_north114271``
     - 2.466 to 2.545 / 1.036 to 1.088
     - none
   * - ``u_seg_unpack.shadow_mask_previous``
     - ``spare_s1_2_*``, ``spare_s1_3_*``, ``spare_s1_0_0``
     - ``clknet_leaf_105/107/120/71_clk_core_south114272``
     - 2.464 to 2.565 / 1.016 to 1.090
     - none
   * - ``u_seg_unpack.event_mask``
     - ``spare_s1_1_*``, ``spare_s0_1_*``, ``spare_s0_0_0``
     - ``clknet_leaf_88/73/89/78_clk_core_south114272``
     - 2.472 to 2.548 / 1.049 to 1.069
     - none
   * - ``u_seg_unpack.segment_masked``
     - ``spare_s1_0_1`` to ``_3``
     - ``clknet_leaf_71_clk_core_south114272``
     - 2.479 / 1.055
     - none

Every ``clk_core`` register of the change arrives inside the base's window
(2.317 to 2.575 ns at slow, 0.967 to 1.115 ns at fast), so the register skew
stays at the base's figures. The ``clk_apb`` registers behind a BUF2 arrive
up to 0.29 ns after the other APB registers. The specification holds no
limit on that clock's skew, and both modes meet setup and hold at all three
corners.

Layouts on the way
------------------

Six layouts came before the signed-off one, each judged by ``make metal``
(the stage, the flow's gate in both modes at three corners, the clock report
and the rule report) and, from the fourth on, by sign-off's checks of the
change alone.

.. list-table::
   :header-rows: 1

   * - Layout
     - What failed
     - Cause and fix
   * - 1
     - Setup of the new nets, -0.12 to -1.37 ns in the first round and -5.2
       ns after the stage's repair
     - The mask select went west, east and back west in one cycle, and the
       event mask was taken on the header decode's own net. The repair
       buffered two clock leaves, because a register's clock pin reports the
       slack of the paths it launches, and took spares far away. The RTL
       now takes each word's mask bits into a register beside the word and
       the event mask from a one-cycle-old shadow at the header's pulse, and
       the stage skips clock pins and takes no spare beyond 300 um
   * - 2
     - Shift hold, -0.089 ns, from the APB register into the shadow in the
       same cluster; clock skew 0.301 ns at slow
     - In shift both clocks are one clock. A delay cell holds that input.
       Two shadow registers had joined a leaf driven by a ``sg13g2_buf_2``,
       which came 0.11 ns later; they take a ``sg13g2_buf_8`` leaf now
   * - 3
     - Fanout over eight on five nets (the ``FORMAT`` decode, the APB reset
       leaf, the two enables, the readback select)
     - Decode made again from its complement, enables in two buffers,
       resets from leaves with room
   * - 4
     - Sign-off's ``equiv`` and ``rtl``: ``apb_prdata[8]``; ``crossings``
     - The revision step was missing from the change. In shift the new
       registers load their enables, so sign-off searched that mode too; the
       clocks are one there and the constraints time them together
       (``related_clocks``), and the copies are named by their spare names
   * - 5
     - Bench run ``mask_reset`` on the RTL; clock skew 0.151 ns at fast
     - An APB reset that cut a ``COMMIT`` handed the core a cleared mask
       (design review, row R7). The core now samples a copy without reset
       taken as the transfer is armed, nine more spare flip-flops. With
       them the router moved ``net95875`` beside ``clknet_2_1__f__001048_``
       (design review, row E1), 1.9 ps later on the latest register
   * - 6
     - Sign-off's ``clocks``: 335 ps of slew at typical on the eight
       registers behind a BUF2 that drove 1,000 um of clock wire itself
       (150 ps allowed)
     - The APB register and its copy had swapped clusters, so that no new
       net runs along the middle row of the north band (skew 0.258 / 0.149
       ns). The two far BUF2 now stand in their registers' clusters, with the
       long wire on their input from a strong leaf
   * - 7 (signed off)
     - Nothing
     - 

The stage still moves the wires of untouched nets beside the ones it
routes, 768 of them here, and with 1 ps of skew margin at fast a change can
fail on a neighbour's coupling. Row E1 of the design review stays open for
that.

Checks on the change's layout
-----------------------------

From ``make metal`` of the release run::

    PASS register skew of clk_core at slow: 0.258 ns, at most 0.30
    PASS register skew of clk_core at fast: 0.149 ns, at most 0.15
    PASS SRAM early tap at slow: 0.566 to 0.604 ns, within 0.10 to 0.70
    PASS SRAM early tap at fast: 0.213 to 0.273 ns, within 0.03 to 0.33
    PASS spare_cells             0  faults in 1120 spare cells of 28 clusters (mix, fixed, inputs tied, outputs open; 96 in use)
    PASS revision_ties           0  of 8 revision tie pairs broken (both cells, fixed, side by side, one reader)

    mode   corner check    worst_ns
    func   slow   setup       0.019
    func   fast   hold        0.077
    shift  slow   setup       1.080
    shift  fast   hold        0.077

Functional setup fell from the base's +0.054 ns to +0.019 ns, on a path
inside lane 0 (``u_z_fit.operand_z`` to ``product_b``) that the change does
not touch.

Traced after the release: the path from
``g_lane[0].u_fit_lane.u_z_fit.operand_z[0]`` to ``product_b[37]`` was
reported at the slow corner, with the flow's setup and slow parasitics, once
on the base (``7_eco``, release 1.2's run) and once on this layout
(``8_metal``, SHA-256 of the DEF 4d4418c4), and the two reports compared
stage by stage. The net ``operand_z[0]`` is not among the rerouted nets. Its
total capacitance rose from 48.3 to 52.5 fF, because the new net
``mask_copy_7`` (bit 7's copy for the core, from ``spare_apb_3`` to the
shadow in ``spare_n0_2``) runs beside it and couples 6.3 fF onto it. The
net's driver is an ``sg13g2_sdfrbpq_1`` with seven loads, whose output slew
rose from 0.465 to 0.495 ns and its delay by 20 ps. The slower slew then
costs the next three gates 27 ps. Every other stage and both clock paths
stay within 2 ps. The data arrive 53 ps later, and the path's slack falls
from +0.069 to +0.018 ns.

What a next change should do: run long new nets away from weak drivers on
near-critical paths (the stage's timing repair sees the coupling only after
extraction). What the next all-layer release should change: the base's
``operand_z`` registers drive 72 fF from the smallest scan flip-flop, with
0.47 ns of slew, in a path with 0.07 ns to spare; a stronger flip-flop or a
buffer there would leave room for a neighbour's wire.

The patch check (``make metal-patch-check``, in ``make checks``) compares
``rtl``, ``model``, ``tb`` and ``designs`` of this checkout with d34c794's
after ``rtl.patch``. It was seen to fail on a clone with ``REVISION`` set to
0x22 and on one with a line added to ``model/test_model.py``::

    Files /tmp/tmp.WUw7lRi155/rtl/shama3df_pkg.sv and rtl/shama3df_pkg.sv differ
    metal patch check: rtl model tb of this checkout differ from d34c794 with eco/superlayer_mask/rtl.patch

The scan shift simulation (``make scan-sim`` with the change's netlist) and
the floorplan check on the change's final database were run by hand in the
project's checkout after the release run, on the same layout::

    scan shift: all 8 chains pass
    PASS scan_chains      8 chains hold 17642 of 17642 scan flip-flops, 112 spare flip-flops outside
    PASS utilization      62.9% (62 +- 2), of it 0.35% spare cells

The chains are the base's, and the 48 spare flip-flops in use are among the
112 outside them. The 62.9% is the final database's, with the repair cells
of the base's ECO rounds, where the release figure of 62.2% is the placed
one. CI runs the four-state checks on the all-layer flow's netlist of the
main branch, with the same RTL. After the release, the netlist bench was
also run on the change's own netlist (``make xcheck-netlist
XCHECK_NETLIST=build/metal-superlayer_mask/layout/8_metal.v``), where the
mask's 39 registers without reset stand in spare flip-flops with their
reset pins tied high::

    xcheck: 1434 clk_core and 563 clk_apb edges sampled, 6 result words, 0 unknown control values
    xcheck: pass

The random-start runs read the RTL alone and were not run on the netlist.
