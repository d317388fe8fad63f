Clock skew of clk_core
======================

The routed block of *Routed timing against sign-off* read 0.64 ns of
register skew on ``clk_core`` at the slow corner and 0.41 ns at the fast one,
against the 0.15 ns that the tree was built to. We traced it through every
stage with ``make clock-report``, found its cause in the tree's shape, fixed
that in ``flow/cts.tcl`` and gave the specification its limits (*Shama-3DF
specification*, section Clock tree).

.. image:: clock_skew.png

The routed block with the band taps (``build/skew``, final step).

Every layout run here started from the placed block of that build (RTL as
synthesized before the table answer was registered) and ran the flow of
commit 1f8a7c9 with only the change named, on four threads, about 5 min from
the tree to the final database. A rerun of the unchanged flow gave the same
figures to the picosecond, so the runs compare change by change. Skew and
insertion are the register clock pins' arrivals, each midway between early
and late, with clock gates and SRAMs left out. The final figures are on the
corner parasitics that the flow now extracts as sign-off does (capacitance
1.12 times nominal at the slow corner, 0.88 at the fast one), and on the
layout tool's own extraction, which the earlier records used.

Trace
-----

The tree is not touched after it is built. Repair, detailed placement, the
shift hold pass and routing leave every clock cell and sink where it was, and
placement estimates read the same skew on every database up to the final one.
The spread appears only when the trunks are timed on their routes.

.. list-table::
   :header-rows: 1

   * - Stage, database
     - Parasitics
     - Slow skew (ns)
     - Fast skew (ns)
   * - Tree built, before repair
     - placement estimate
     - 0.121
     - 0.092
   * - Repair and detailed placement behind the tree
     - placement estimate
     - 0.122
     - 0.092
   * - Shift hold pass (``4_cts.odb``)
     - placement estimate
     - 0.122
     - 0.092
   * - Global route (``5_1_grt.odb``)
     - global routes
     - 0.780
     - 0.552
   * - Detailed route (``5_2_route.odb``)
     - placement estimate
     - 0.122
     - 0.092
   * - Final (``6_final.odb``)
     - layout tool's extraction
     - 0.644
     - 0.405
   * - Final (``6_final.odb``)
     - corner parasitics
     - 0.702
     - 0.372

Cause
-----

The registers of clk_core sum to a centre of gravity inside the middle SRAM,
so the builder put its second level just below that SRAM and its third along
the row's south edge. Branches that served the north band then went back up
across the row, and some came down again to registers in the south band. The
row blocks Metal1 to Metal4 and the trunks keep to Metal4 and Metal5, so each
crossing was routed round through a gap, which the placement estimates did
not price. Part of the clock path of the latest register shows it (slow
corner, layout tool's extraction, latency at each buffer's input)::

    clkbuf_1_0_0_clk_core    (1750, 1412)  north band      0.172
    clkbuf_2_0_0_clk_core    (1525,  905)  south band      0.468
    clkbuf_3_1_0_clk_core    (1653,  913)  south band      0.799
    clkbuf_4_3_0_clk_core    (1593, 1223)  north band      1.213
    clkbuf_5_7_0_clk_core    (1823, 1159)  north band      1.495
    clkbuf_7_9__f_clk_core   (1806,  837)  south band      1.845
    g_sl[4].u_xt_port.g_context[1].g_lane[1].entry[0]$_DFF_P_/CLK   2.902

The net into ``clkbuf_4_3_0_clk_core`` was routed over 2,465 um for a
half-perimeter of 816 um, with 0.300 pF where the estimate had 0.164 pF. By
the number of times a register's clock crossed the middle row (slow corner,
layout tool's extraction):

.. list-table::
   :header-rows: 1

   * - Crossings
     - Registers
     - Latency, slow (ns)
   * - 1
     - 8,689
     - 2.258 to 2.514
   * - 2
     - 8,009
     - 2.278 to 2.846
   * - 3
     - 570
     - 2.288 to 2.902

A second, smaller error is in the estimate's price of the trunk layers. Per
um of routed trunk, the placement estimate takes 0.149 fF on Metal4 and 0.075
fF on Metal5, and extraction finds 0.123 and 0.131. Fitted over all
registers, a register came out late by 0.17 ns per mm of detour on its clock
path and by 0.10 ns per mm of Metal5, and early by 0.06 ns per mm of Metal4.

Fix
---

``flow/cts.tcl`` now splits the sinks of clk_core before the tree is built.
Two ``sg13g2_buf_16`` taps stand fixed in the middle row's east gap, south
of the clock pin. One drives every sink north of the row's centre line (4,433 pins)
and the other every sink south of it (4,170), and the builder makes a tree of
each band below its tap. The only crossing left is the short trunk from the
root to the taps, through the gap. Left free to move, the taps went to the
middle of their bands and the south tap's input crossed the row again, so
they are fixed.

Four further changes were tried on top of the taps, and three were dropped:

.. list-table::
   :header-rows: 1

   * - Change
     - Slow / fast skew (ns)
     - Result
   * - Trunk layer values fitted to the extraction above, for the tree only
     - 0.296 / 0.140 (layout tool's extraction)
     - Metal5 priced too high now, insertion 0.25 ns longer
   * - Non-default rule on every trunk level
     - 0.336 / 0.142
     - Crowded global routes, slow setup -3.2 ns at global route
   * - Tree bound of 0.08 ns instead of 0.15 ns
     - 0.422 / 0.142
     - One branch under the middle SRAM late
   * - Post-route balance of the tree, in the route step
     - 0.236 / 0.136
     - Kept as a proposal for the route step

With the taps, what is left is the estimate's error on ordinary trunk wire,
spread over the whole tree. The layout tool's own post-route balance of the
tree on extracted wires (``repair_clock_tree``, judged by skew, before the
repair on extracted wires) takes that down further, and sits in the route
step's tool hook, outside the clock tree script.

Figures
-------

Final database, corner parasitics, insertion as min, mean and max of the
register leaves:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Band taps
     - Band taps and post-route balance
   * - Slow insertion (ns)
     - 2.364, 2.551, 3.066
     - 1.794, 1.910, 2.088
     - 1.846, 1.965, 2.082
   * - Slow skew (ns), limit 0.30
     - 0.702
     - 0.294
     - 0.236
   * - Fast insertion (ns)
     - 1.034, 1.149, 1.407
     - 0.804, 0.864, 0.955
     - 0.814, 0.882, 0.951
   * - Fast skew (ns), limit 0.15
     - 0.372
     - 0.151
     - 0.136
   * - SRAM early tap, slow (ns), window 0.10 to 0.70
     - 0.166 to 0.675
     - 0.471 to 0.595
     - 0.509 to 0.611
   * - SRAM early tap, fast (ns), window 0.03 to 0.33
     - 0.007 to 0.309
     - 0.203 to 0.263
     - 0.198 to 0.273
   * - Skew on the layout tool's extraction, slow / fast (ns)
     - 0.644 / 0.405
     - 0.277 / 0.173
     - 0.219 / 0.154
   * - Flow's WNS, slow setup / slow hold / fast hold (ns)
     - +0.269 / +0.162 / +0.067
     - +0.262 / +0.109 / +0.064
     - +0.272 / +0.150 / +0.055
   * - Corner parasitics, functional setup slow (ns), failing
     - -0.079, 3
     - -0.012, 1
     - +0.024, 0
   * - Corner parasitics, functional hold fast (ns)
     - +0.061
     - +0.050
     - +0.042
   * - Corner parasitics, shift hold fast (ns), failing
     - -0.056, 9
     - +0.050, 0
     - +0.042, 0
   * - Hold buffers from the tree to global route
     - 3,300
     - 697
     - 697
   * - Clock buffers of clk_core
     - 3,669
     - 3,456
     - 3,456
   * - Cell and SRAM area (um2)
     - 3,705,401
     - 3,678,644
     - 3,674,482

The flow's WNS is its own report after routing (``reports/6_final_timing.txt``),
the corner figures are ``flow/timing.tcl`` on the corner parasitics. At global
route the skew of 0.78 ns had cost 2,524 hold buffers, which the taps bring
down to 66. The one functional setup miss left with the taps,
``g_lane[0].u_fit_lane.u_z_fit.sum_context[0]`` to ``operand_z[9]``, is
inside a lane.

The clock report now holds these limits, and failed on the block before the
fix::

    FAIL register skew of clk_core at slow: 0.702 ns, at most 0.30
    FAIL register skew of clk_core at fast: 0.372 ns, at most 0.15
    PASS SRAM early tap at slow: 0.166 to 0.675 ns, within 0.10 to 0.70
    FAIL SRAM early tap at fast: 0.007 to 0.309 ns, within 0.03 to 0.33

With the taps alone it still fails at the fast corner by 1 ps, and with the
post-route balance every line passes.

Open and unchecked
------------------

The rule report fails on the routed block with the taps (577 clock-trunk
shapes below Metal4, all on ``clknet_1_0_0_clk_apb``). The router's antenna
cure routed that net again on Metal2 and Metal3 and said so::

    [INFO ANT-9404] 1 nets are routed again on other layers.
    [WARNING DRT-9860] 1 net(s) miss the layers or lengths of set_net_routing (first: clknet_1_0_0_clk_apb)

Which net it picks changes from run to run. In six routed runs here it moved
a trunk net in three, a signal net in the run before the fix and nothing in
two. Marking the trunk nets dont_touch before detailed routing did not stop
it. The flow does not stop on that warning, so the route step needs a guard
of its own.

Not run: sign-off, the ECO stage and its parasitics, the RTL with the
registered table answer, the typical corner, scan shift simulation,
equivalence and the floorplan check. The clock report was not run on shift
mode's clocks. The before and after runs used the flow of commit 1f8a7c9, so
the current flow's figures can differ.
