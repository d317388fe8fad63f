Power recovery in the ECO stage
===============================

The first ECO round now gives spare setup slack back for power. It takes out
rebuffer cells that placement's timing repair left behind where their
driver has slack, and downsizes cells on paths with setup slack, down to a
floor of 0.05 ns of setup slack at the slow corner. The second round only
repairs, as before. We ran both rounds on the routed database of release 1.0
(``6_final`` and its corner parasitics, copied into ``build/eco-power``) and
compared the result with 1.0's own ECO result.

::

    B=build/eco-power
    make BUILD_DIR=$B THREADS=4 -o $B/6_final.odb -o $B/6_final.def -o $B/6_final.v \
        -o $B/6_final_slow.spef -o $B/6_final_typ.spef -o $B/6_final_fast.spef \
        $B/7_eco.gds $B/reports/7_eco_slack.txt
    signoff run signoff/shama3df.toml --only power,slack,electrical -j 4 \
        -D layout=build/eco-power --out build/signoff-eco-power

No earlier stage was rebuilt. Both rounds, the extractions, the GDS and the
timing report took 5 minutes on four threads.

The floor
---------

The flow's timing report reads sign-off's parasitics and agrees with
sign-off's slack within about 2 ps (record *Flow timing against sign-off's*),
so the floor does not have to cover a gap between extractions. It only has
to cover the routing of the nets that the round changes, which the second
round then repairs. On 1.0 that routing moved the worst path by 14 ps (0.050
to 0.036 ns), so we kept the floor equal to the ECO's own setup margin of
0.05 ns. Downsizing (``repair_timing -recover_power``) aims at the floor, and
a setup repair to the floor follows it and the buffer removal.

Rebuffer cells
--------------

A rebuffer cell often isolates a critical branch from the other loads of
its driver. Its own output has plenty of slack, and removing it slows the
critical branch, so the slack that counts is the one at its driver. A first
try in a session of its own judged the slack at the buffer's output and had
no rule on chains or wire. It removed 3,503 cells, merged nets reached 39 ns
of slew, and repair put back 846 buffers for slew and load and 1,672 for
setup. The rules that stand are in the settings under ``# ECO``:

- The cell is a plain buffer named ``rebuffer`` and is not dont-touch.
  Neither of its nets reaches a port, is a clock net or belongs to the
  ``scan_en`` and ``scan_mode`` trees.
- The merged net keeps a fanout of 8 at most and 300 um of wire at most.
- The driver has at least 0.3 ns of setup slack and the buffer's output at
  least 0.1 ns of hold slack in the functional mode. Cells on paths that the
  functional mode does not time stay.
- Of neighbours in a chain only one goes.

``remove_buffers`` takes out every buffer in the design, the clock trees
too, when it gets no names, so the round never calls it with an empty list.
A copy of the first round with the slack rule set to 100 ns found no cell,
made no call, and kept all 3,570 clock tree cells.

Of the 15,245 rebuffer cells these rules keep most:

.. list-table::
   :header-rows: 1

   * - Rebuffer cells
     - Count
   * - Inverters, delay and tie cells (not plain buffers)
     - 6,369
   * - Fanout over 8 after merging
     - 3,190
   * - Over 300 um of merged wire
     - 2,220
   * - On the scan enable and scan mode trees
     - 1,925
   * - Not timed in the functional mode
     - 89
   * - Below the setup or hold slack rule
     - 60
   * - Dont-touch
     - 3
   * - Eligible
     - 1,389
   * - Chosen, one per chain
     - 1,301
   * - Removed (three were refused by the repair as constrained)
     - 1,298

Repair of slew and load after the removal added 29 buffers, and setup repair
to the floor resized 38 cells.

Downsizing
----------

``repair_timing -recover_power 100`` resized 3,693 cells (3,462 smaller,
231 larger). Against 1.0's ECO result the final database has 3,456 cells of
a smaller and 247 of a larger size. Cells on the ports are held at their size
during recovery, so the block's port timing and drive stay those of 1.0.
Clock tree cells and port buffers kept their count and size. The largest
changes:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cells
   * - ``sg13g2_inv_2``
     - ``sg13g2_inv_1``
     - 820
   * - ``sg13g2_buf_2``
     - ``sg13g2_buf_1``
     - 608
   * - ``sg13g2_sdfrbpq_2``
     - ``sg13g2_sdfrbpq_1``
     - 309
   * - ``sg13g2_nand2_2``
     - ``sg13g2_nand2_1``
     - 280
   * - ``sg13g2_inv_4``
     - ``sg13g2_inv_2``
     - 237

Lines from the first round's log::

    eco: 1389 rebuffer cells with slack, 1301 removed
    [INFO RSZ-0026] Removed 1298 buffers.
    [INFO RSZ-0038] Inserted 29 buffers in 29 nets.
    [INFO RSZ-0051] Resized 3693 instances: 231 up, 0 up match, 3462 down, 0 VT
    eco: 3693 cells of another size after power recovery
    [INFO RSZ-0032] Inserted 106 hold buffers.
    [INFO RSZ-0032] Inserted 181 hold buffers.

Shift setup
-----------

The setup slack in scan shift at the slow corner fell from +1.194 to
+0.497 ns. That path runs from ``rst_core_n`` to a reset pin in
``u_coefficients``: in shift the resets come from their ports and are held to
one core period, while in the functional mode the same tree hangs behind the
synchronizer with far more slack, so recovery downsized it. The round now
also repairs setup to the ECO margin in shift before it repairs hold there.
That repair found nothing to do on this database (a second build with it gave
a DEF identical to the one that sign-off read), but it keeps shift from going
under the margin on another one.

Results
-------

Sign-off's power is the sustained window of the workload at the typical
corner. 1.0's figures are its power run on the release ECO database
(``build/power-v1_0-sustained``) and, for slack, the flow's timing report of
the release run, which sign-off's release run matched (setup +0.0538 ns,
hold +0.0879 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 ECO
     - ECO with power recovery
   * - Power, sign-off (mW)
     - 95.41
     - 95.17
   * - of it combinational, sequential, clock, SRAM (mW)
     - 17.52, 53.37, 21.84, 2.67
     - 17.25, 53.41, 21.84, 2.67
   * - Cells but fill and SRAMs
     - 146,629
     - 145,369
   * - Their area (um2)
     - 2,330,140
     - 2,309,216
   * - Rebuffer cells, area (um2)
     - 15,241, 113,309
     - 13,943, 98,504
   * - Slew, load and fanout buffers
     - 2,721
     - 2,754
   * - Hold buffers
     - 1,107
     - 1,112
   * - Setup, func slow (ns, flow / sign-off)
     - +0.052 / +0.054
     - +0.054 / +0.054
   * - Setup, func typical and fast (ns, sign-off)
     - +2.144, +2.817 (flow)
     - +1.986, +2.738
   * - Hold, func slow, typical, fast (ns, sign-off)
     - +0.251, +0.153, +0.088 (flow)
     - +0.222, +0.137, +0.081
   * - Setup, shift slow (ns, sign-off)
     - +1.194 (flow)
     - +0.500
   * - Hold, shift slow, typical, fast (ns, sign-off)
     - +0.251, +0.153, +0.088 (flow)
     - +0.222, +0.137, +0.081
   * - Slew, capacitance, fanout (sign-off)
     - pass
     - pass, worst 0.415 of 0.595 ns, 281.7 of 300 fF, 8 of 8
   * - Router violations after each round
     - 0, 0
     - 0, 0
   * - Wire length (um)
     - 10,393,647
     - 10,393,471

Sign-off passed power, slack (39 items) and electrical (19 items). Power fell
by 0.24 mW, or 0.25%. The cell area fell by 20,900 um2 (0.9%), 14,800 of it
in rebuffer cells. The saving is small because the logic that these steps
can touch draws little: in 1.0 the 8,875 rebuffer buffers drew 2.2 mW in all,
and combinational logic 17.5 mW, against 53.4 mW in the flip-flops and
21.8 mW in the clock trees. The sequential figure even rose by 0.04 mW,
although 309 flip-flops went from ``sg13g2_sdfrbpq_2`` to
``sg13g2_sdfrbpq_1``. A cut to 85% of 1.0's power has to come from the clock
and the flip-flops.

The ECO netlist was proved equal to release 1.0's RTL by ``make
equivalence``, run in an export of tag ``v1.0`` with this netlist, and 1.0's
own ECO netlist passed the same proof beside it. The rule report as committed
passed on the result (0 trunk shapes below Metal4, 0 unpadded cells, 0
reserved-track shapes), and the clock trunk check in both rounds found no
strayed net.

Not checked
-----------

The whole sign-off run was not made, so DRC, LVS, antennas, IR drop, the
clock check and the frozen check were not run on this layout. Power was not
measured at the table-load window. The layout tool now warns that switching
neighbours could push the slew at ``g_sl[1].u_xt_port.u_sram.u_macro/A_ADDR[0]``
over its limit, which it did not on 1.0. Sign-off reads 0.415 ns there
against 0.595 ns and does not judge coupling. Other values of the removal
rules and of the floor were tried only in sessions of their own on 1.0's
routed database, not through routing and sign-off.
