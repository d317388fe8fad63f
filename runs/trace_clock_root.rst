Clock root of release 1.2
=========================

In release 1.2 the mean register arrival of ``clk_core`` is 2.442 ns at the
slow corner and 1.029 ns at the fast one, 0.517 and 0.177 ns later than
release 1.1.1's 1.925 and 0.852 ns (record *Release 1.2*). The port budgets
still hold, but the timing models carry the later clock. This record finds
which step made the root of the tree slower, whether the ``spare_clock``
cluster beside the clock pin had a part in it, and how much of the 0.52 ns
the root explains.

We read the stage databases of two layouts. Release 1.2's is the rebuilt
base of commit d34c794, whose ``7_eco.def`` has release 1.2's SHA-256
(``0216ab8a...4b14f``). Release 1.1.1's was rebuilt from commit b0871ca with
``make eco THREADS=2`` in a folder of its own, and its ``7_eco.def`` equals
the release's (``aaae1dfb...f5f4b``). Its flow report gives the release's
figures (+0.064 ns functional setup, +1.576 ns shift setup). Arrivals come
from timing sessions in the layout tool set up as ``make clock-report`` sets
them up, on each final database with its slow and fast parasitics, each
arrival midway between its early and late value. The session scripts were
one-off probes and are not kept.

The root, stage by stage
------------------------

The root is the part of the tree above the two band taps in the middle row's
east gap (specification, section Clock tree). In 1.1.1 it is one chain of
three cells, and no step after the tree builder changes it::

    1.1.1, 4_cts to 7_eco (every stage alike)
      clk_core (pin at 1951.2, 1919.9)  -> clkbuf_0_clk_core       sg13g2_inv_8  (1951.7, 1891.9)   29 um of wire
      clknet_0_clk_core                 -> clkbuf_1_0__f_clk_core  sg13g2_inv_16 (2035.4, 1513.9)  466 um
      clknet_1_0__f_clk_core            -> clkbuf_leaf_0_clk_core  sg13g2_buf_16 (2113.7, 1022.5)  576 um
      clknet_leaf_0_clk_core            -> both taps

In 1.2 the root has one buffer more, and the north tap hangs behind it, so
every register of the block is clocked through ``clkbuf_leaf_0_clk_core``::

    1.2, 4_cts and 5_1_grt
      clk_core                          -> clkbuf_0_clk_core       sg13g2_buf_8  (1937.0, 1755.8)  181 um of wire
      clknet_0_clk_core                 -> clkbuf_leaf_0_clk_core  sg13g2_buf_2  (2113.7, 1011.1)  919 um
      clknet_leaf_0_clk_core            -> clkbuf_leaf_1_clk_core  sg13g2_buf_16 (2120.9, 1011.1), and the south tap
      clknet_leaf_1_clk_core            -> the north tap
    1.2, 5_2_route to 7_eco (every stage alike)
      clknet_0_clk_core                 -> clkbuf_leaf_0_clk_core  sg13g2_buf_1  (2113.4, 1011.1)

The routed wires follow their nets' half-perimeters (181.4 um for 180.5 um,
919.4 um for 919.9 um), so the root takes no detour.

Two steps made the ``sg13g2_buf_1``. We ran the clock tree step of d34c794
again on a copy of ``3_place.odb`` and listed the root after the tree
builder and after each repair and legalization behind it. The builder placed
``clkbuf_0_clk_core`` 181 um from the pin and sized ``clkbuf_leaf_0_clk_core``
at ``sg13g2_buf_2``, and no repair of the step touched either cell. We then
ran the route step again on a copy of ``5_1_grt.odb`` and listed the root
after detailed routing, after the layout tool's post-route tree repair in the
route step's hook, and after the repair on extracted wires. The tree repair,
which judges its rounds by skew alone, sized ``clkbuf_leaf_0_clk_core`` down
to ``sg13g2_buf_1`` in its first round. That round changed 743 clock cells
and connections and took the routed skew of ``clk_core`` from 388.8 to
333.6 ps by the tool's own reckoning, so it was kept (the log lines are in
*Tools*, section Log excerpts).

Both reruns ran on two threads and reproduced the release's stage databases
in every root cell and position. A cell above both taps moves every register
alike, so a repair judged by skew alone pays nothing for the latency it adds.
After routing nothing else reaches the root. The ECO's clock balance walks
up from the registers and stops at the fixed taps, and its power recovery
and rebuffer removal leave clock nets alone.

The spare cluster
-----------------

``spare_clock`` covers (1985.8, 1874.9) to (2045.8, 1890.0) um. The clock pin
lies at x = 1951.2 um, and 1.1.1's root inverter stood with its centre at
(1951.7, 1891.9) um, about 34 um west of the cluster, in the row above the
cluster's top row. The cluster does not reach those sites, and the window
from (1900, 1860) to (2060, 1913) um holds 13 cells besides the cluster in
1.2, against 11 in 1.1.1. We also ran the tree builder
on 1.2's placement without the cluster's 54 cells and without all 1,512
spares. Both runs put ``clkbuf_0_clk_core`` at the same place (1937.0,
1755.8) as ``sg13g2_buf_8``. Without the cluster the whole root was the
release's. Without every spare the root took another shape below that
buffer, with an ``sg13g2_buf_1`` beside the taps from the start. So the cluster blocks no site of the root,
moves none of its buffers and makes no detour. It has no part in the later
arrival.

The builder's log differs between the releases in two notes. On 1.2's
placement the builder finds no room for skew on purpose and keeps its tree to
buffers only. On 1.1.1's it reports the tree as balanced and uses inverters.
The run without spares gives both of 1.2's notes, so the spares are not what
sets them (*Tools*, section Log excerpts).

Arrivals on the final databases
-------------------------------

Along the root, at each cell's input and output (ns)::

    corner  cell                     1.1.1                      1.2
    slow    clkbuf_0_clk_core        inv_8  0.032 -> 0.102      buf_8  0.035 -> 0.210
    slow    second cell              inv_16 0.126 -> 0.193      buf_1  0.246 -> 0.529   (clkbuf_leaf_0)
    slow    third cell               buf_16 0.216 -> 0.342      buf_16 0.534 -> 0.717   (clkbuf_leaf_1)
    slow    north tap input          0.347                      0.720
    slow    south tap input          0.347                      0.533
    fast    north tap input          0.164                      0.303
    fast    south tap input          0.164                      0.224

The ``sg13g2_buf_1`` takes 0.284 ns from ``A`` to ``X`` at slow and 0.119
ns at fast. The register means below each tap (ns):

.. list-table::
   :header-rows: 1

   * - Registers
     - 1.1.1, slow / fast
     - 1.2, slow / fast
   * - Below the north tap (9,825 in 1.1.1, 9,921 in 1.2)
     - 1.927 / 0.864
     - 2.444 / 1.035
   * - Below the south tap (7,545 and 7,449)
     - 1.923 / 0.837
     - 2.440 / 1.020
   * - All 17,370
     - 1.925 / 0.852
     - 2.442 / 1.029

In 1.2 the south band's tree takes 1.907 ns from its tap's input at slow,
against the north band's 1.724 ns. That is about the 0.19 ns by which the
north tap lies behind the south one, so the two bands arrive together and
the north band's path sets the mean.

How much of the 0.52 ns the root explains
-----------------------------------------

We gave ``clkbuf_leaf_0_clk_core`` other sizes in the timing session on 1.2's
final database, with its parasitics as extracted, and timed every register
again:

.. list-table::
   :header-rows: 1

   * - ``clkbuf_leaf_0_clk_core``
     - North tap input, slow / fast (ns)
     - Register mean, slow / fast (ns)
   * - ``sg13g2_buf_1`` (release 1.2)
     - 0.720 / 0.303
     - 2.442 / 1.029
   * - ``sg13g2_buf_2`` (the builder's size)
     - 0.627 / 0.262
     - 2.345 / 0.988
   * - ``sg13g2_buf_8``
     - 0.536 / 0.228
     - 2.254 / 0.953
   * - ``sg13g2_buf_16``
     - 0.531 / 0.231
     - 2.248 / 0.956

That splits the difference to 1.1.1 as follows:

.. list-table::
   :header-rows: 1

   * - Part
     - Slow (ns)
     - Fast (ns)
   * - The post-route tree repair's step from ``sg13g2_buf_2`` to ``sg13g2_buf_1``
     - 0.097
     - 0.041
   * - The builder's ``sg13g2_buf_2`` against an ``sg13g2_buf_8``
     - 0.091
     - 0.035
   * - The rest of the root: its first buffer 181 um from the pin, 919 um of trunk with no repeater, and the north tap one buffer behind the south tap (north tap input 0.536 against 0.347)
     - 0.189
     - 0.064
   * - The north band's tree below its tap (1.724 against 1.580 ns from the tap's input at slow)
     - 0.140
     - 0.037
   * - Total
     - 0.517
     - 0.177

The ``sg13g2_buf_1`` alone explains 0.19 ns at slow, and the root as a whole
0.38 of the 0.52 ns. The remaining 0.14 ns lies in the north band's own tree
and was not traced further.

A root of our own
-----------------

To see whether the builder keeps a root that the clock tree step places
itself, we ran the tree builder on 1.2's placement once more with two
``sg13g2_buf_16`` placed and fixed before it: one 25 um below the pin and one
halfway down the gap, driving both taps from one net. The builder kept them,
added no cell above the taps, and on placement estimates the taps' inputs
came to 0.339 ns at slow and 0.175 ns at fast. The same estimates read 0.642
(north) and 0.495 ns (south) with the builder's root on 1.2's placement, and
0.370 ns on 1.1.1's. The builder's report gave the register latencies as
1,283.4 to 1,900.5 ps, against 1,513.5 to 2,115.2 ps for release 1.2 and
1,266.2 to 1,870.5 ps for 1.1.1. This run stopped after the tree builder.
It was not repaired, routed or extracted.

What the next all-layer release should change
---------------------------------------------

The clock tree step should build the root as it builds the taps: one
buffer beside the clock pin and one repeater on the trunk through the gap,
driving both taps from the same net, each placed by script, fixed and marked
dont-touch before the tree builder runs, so that neither the builder nor the
route step's tree repair can resize or move them. On placement estimates
that brings the taps back to 1.1.1's arrival, about 0.3 ns earlier at slow
than 1.2's. The new root must then be judged on the routed block with the
clock report at both corners, since the early tap of the SRAMs and the
register skew are measured from the mean. Every port timing model changes
with it, so a chip balanced to 1.2's models must balance again. The
pin-side buffer should also stand close to a ``VSS`` via stack, since
release 1.2's root buffer is its worst ``VSS`` point (record *VSS stub
beside the SRAM rows*).

Open and not checked
--------------------

- What makes the builder keep to buffers in 1.2 and not in 1.1.1. The
  spares are not it, and the builder's note names no cause.
- The 0.14 ns at slow in the north band's tree below its tap.
- The root of our own was judged on placement estimates only. Repair,
  routing, the ECO, the clock report and sign-off were not run on it, and
  whether the route step's tree repair leaves fixed, dont-touch cells alone
  was not tried.
- The resized root cells were timed on the parasitics extracted with
  ``sg13g2_buf_1`` in place. The wires are the same, but the input pin
  capacitance of a larger cell is not in them.
- The record *Release 1.2* gives 0.34 ns for the ``sg13g2_buf_1`` and does
  not say how it was taken. These sessions read 0.284 ns from ``A`` to ``X``
  at slow, midway between early and late.
