Clock tree depth and spare reach for release 1.3
================================================

The layout of commit 666c704 (run B of record *Answer held through a core
reset*) misses the specification's mean register arrival of ``clk_core``
(section Clock tree: at most 2.00 ns at slow) with 2.105 ns, where the
layout of 9fc3f11 met it with 1.922 ns, and its spare reach came out further
from review rows M2 and M3 (specification, section Spare cells): seven
clusters over 100 um from a ``clk_core`` leaf with room, the farthest
``spare_west`` at 327.2 um, and ``spare_west`` 581.2 um from a register on
the core reset, against six clusters, 282.2 um and 494.0 um on 9fc3f11. This
record traces both and gives seven trials. None of them meets the mean
arrival with both skew limits, so the flow is unchanged and the three items
stay open in ``signoff/pending``.

All figures are at the slow corner unless a fast one is named. "Placement
estimates" are the clock tree step's own figures (``mean arrival ... against
X ns`` in its log, X being ``clk_core``'s mean register arrival).

The clock report without the pending row
----------------------------------------

With the ``clock_mean_slow`` row taken out of ``signoff/pending`` in the
working checkout (not committed), ``make clock-report`` on run B's ECO database and
parasitics (the clean-clone build of 666c704) failed, as it should::

    PASS register skew of clk_core at slow: 0.253 ns, at most 0.30
    FAIL mean register arrival of clk_core at slow: 2.105 ns, at most 2.00
    PASS register skew of clk_core at fast: 0.134 ns, at most 0.15

The row therefore stays until a layout meets the limit.

Where the mean arrival goes
---------------------------

On run B's routed layout with sign-off's slow parasitics, the root buffer's
output arrives at 0.154 ns, the repeater's at 0.302 ns and the two band taps'
at 0.477 and 0.482 ns. The registers spread from 2.006 to 2.260 ns around
the mean of 2.105 ns, with 90% of them between 2.025 and 2.175 ns, so
the whole distribution, not a late tail, sits over the limit. Before the
ECO (``6_final``) the mean was 2.080 ns over 1.929 to 2.308 ns: the ECO's
clock balance, which closes the spread to its aim by sizing clock cells
above early registers down, added 0.025 ns.

The clock tree step was run again on run B's placement (three threads beside
other work; at size 8 it gave run B's tree figures again), and on a placement of 9fc3f11
rebuilt through the clock tree step in a scratch clone at four threads. For every register
the clock cells above its clock gate and below it were counted, and the
arrivals taken on placement estimates:

.. list-table::
   :header-rows: 1

   * - Placement, cluster size
     - Tree levels, clock cells
     - Mean arrival
     - Buffer levels above the gate (most registers)
     - Gate to register, mean
   * - 666c704, 8 (run B)
     - 13, 4,233
     - 1.964 ns
     - 9 (7,474 registers), 8 (6,050)
     - 0.557 ns
   * - 666c704, 12
     - 11, 3,945
     - 1.815 ns
     - 7 (9,467), 6 (3,702)
     - 0.549 ns
   * - 666c704, 16
     - 11, 3,945
     - 1.816 ns
     - the same tree as at 12
     -
   * - 9fc3f11, 8
     - 11, 3,916
     - 1.801 ns
     -
     -
   * - 9fc3f11, 12
     - 14, 4,304
     - 1.797 ns
     -
     -

The difference lies wholly in the band trees above the clock gates: at
cluster size 8 the builder branched its upper levels two to four ways and
built two more levels, where at 12, and on 9fc3f11 at 8, its nodes took up
to seven loads. Below the gates the subtrees are the same. The leaves drive
at most eight pins in every case, the library's fanout limit, which binds
before the cluster size (loads per clock net in run G's tree below, at size
12: 1 to 8, none more). The level count alone does not set the mean (14
levels at 12 on 9fc3f11 gave 1.797 ns). Which tree the builder builds
changes with small changes of the placement, and the cause inside the
builder was not found.

Where the spare reach goes
--------------------------

``spare_west`` stands at (48, 584) um, 30 um inside the west core edge as
section Spare cells places it. The registers on the core reset nearest it
are the unpacker's control registers: on run B's placement
``u_seg_unpack.load_hit[7]`` at (474, 743) um and others at x 465 to 491 um,
584 to 613 um away; on 9fc3f11's placement ``load_hit[7]`` stood at
(483, 629) um, 480 um away. The first placement holds the unpacker in its
end zone, 150 um wide; the second holds it only to the south band, and its
control registers drift east towards their loads in the lanes. The reset
reach is therefore set by placement alone, and a change to the clock tree
step cannot move it.

Trial layouts
-------------

Each ran the flow from the floorplan to the ECO at eight threads unless
noted, none of their changes committed.

Run G, the unpacker and the formatter held in their end zones through the
second placement (inclusive regions of the first placement's size), cluster
size 12. The tree builder took inverters and built 15 levels with 4,357
cells, 1.803 ns on placement estimates. Global routing ended with 91 tracks
of overflow (run B: 20), the detailed router began with 67,199 violations
(run B: 15,808) and stood at 5,333 in its sixth iteration, and the run was
stopped there. A scratch global route of the same tree at three threads gave
136 tracks.

Run H, the end zones at cluster size 8. The builder took inverters again:
14 levels, 4,675 cells, 1.823 ns on placement estimates. Global routing
left 6 tracks of overflow and the route closed without violations. Before
the ECO the mean was 1.916 ns, but the 73 registers under x-t port 4's
command gate came at 2.36 to 2.41 ns, 0.23 ns after all others: the gate
stands at (1036, 877) um, 508 um west of its registers' centre, and its
``sg13g2_inv_4`` and ``sg13g2_inv_8`` stages drove 430 um and then 900 um
of wire. The clock balance sized the subtree's cells up to
``sg13g2_inv_16`` and left it 0.14 ns past its aim, then sized 387 cells
above the early registers down in four rounds, and the clock report failed::

    clk_core  slow     17401    1.905    2.031    2.217    0.312
    clk_core  fast     17401    0.836    0.895    1.023    0.187

Setup +0.150 ns and hold +0.080 ns. The spare reach of this placement
(``make spare-reach``'s script on the clock tree database of the same
placement and tree at six threads) met row M3 with every cluster within
244.5 um of a core-reset register (``spare_west`` 99.4 um) and had six
clusters over 100 um from a leaf with room, the farthest ``spare_clock`` at
171.4 um.

Run I, run H with the tree builder held to buffers
(``-buf_list`` of ``sg13g2_buf_1`` to ``sg13g2_buf_16``): 12 levels, 3,948
cells, 1.837 ns on placement estimates. Global routing left 82 tracks of
overflow and the detailed router was still working after 80 minutes (19
violations in its last reported iteration). The run was stopped.

Run J, run B's placement with cluster size 12 and the builder held to
buffers: 11 levels, 3,947 cells, 1.809 ns on placement estimates, 18 tracks
of overflow, and a clean route. The routed tree repair kept two rounds this
time (its skew 430.5 to 330.3 ps, setup slack 223 to 204 ps), and the mean
before the ECO came to 2.020 ns, 0.21 ns over the placement estimate against
0.12 ns on run B. The clock report failed::

    clk_core  slow     17401    1.847    2.021    2.154    0.308
    clk_core  fast     17401    0.832    0.898    0.991    0.158

Setup +0.143 ns, hold +0.077 ns.

Run K (six threads), run J with only the unpacker held to its end zone: the
builder built 13 levels again, 1.951 ns on placement estimates, and the run
was stopped after the tree.

Run L (seven threads), run J without the routed tree repair. Mean arrival
and slow skew were met, fast skew was not::

    clk_core  slow     17401    1.895    1.992    2.171    0.277
    clk_core  fast     17401    0.833    0.888    0.994    0.161
    FAIL register skew of clk_core at fast: 0.161 ns, at most 0.15

The latest registers at fast are the ten under the sequencer's ``u_ahead_gate``
(0.978 ns mean, 0.994 ns latest) and the 34 under x-t port 4's
``u_bus_gate`` (0.988 ns latest). In both subtrees a leaf buffer stands 460
and 580 um west of the gate's first buffer, in the middle row's west gap,
and comes 0.04 ns after the gate's other leaves. Without those two groups
the fast spread would be about 0.125 ns. Setup +0.104 ns, hold +0.079 ns,
and the spare reach of run B (seven clusters, ``spare_west`` 338.0 um from a
leaf with room and 575.5 um from the core reset).

Run N (three threads, through the clock trees only), run L's settings on
the end-zone placement of runs G to I: the builder kept to buffers and built
13 levels with 3,915 cells, 1.915 ns on placement estimates, so the run was
not routed.

.. list-table::
   :header-rows: 1

   * - Run
     - Mean arrival slow
     - Skew slow / fast
     - Setup, hold (flow)
     - Reset reach of ``spare_west``
   * - B (666c704)
     - 2.105 ns
     - 0.253 / 0.134 ns
     - +0.153, +0.082 ns
     - 581.2 um
   * - H, end zones
     - 2.031 ns
     - 0.312 / 0.187 ns
     - +0.150, +0.080 ns
     - 99.4 um
   * - J, size 12, buffers
     - 2.021 ns
     - 0.308 / 0.158 ns
     - +0.143, +0.077 ns
     - not measured (run B's placement; run L, on the same placement, 575.5 um)
   * - L, J without the routed tree repair
     - 1.992 ns
     - 0.277 / 0.161 ns
     - +0.104, +0.079 ns
     - 575.5 um

Run L's layout (the picture script on its ECO DEF; SRAM rows in light green, Metal5 in red):

.. image:: clock_depth_1_3.png

What is left
------------

Run L comes nearest: 0.011 ns of fast skew from two small gated groups whose
far leaves hang 460 and 580 um from their gate, and a mean arrival 0.008 ns
inside the limit, which any step that closes the fast spread by sizing early
registers down would use up. Run H shows that holding the unpacker in its
end zone meets row M3 with margin and routes, but with that placement the
builder's choice of tree (inverters at size 8 and 12, a congested route with
buffers) did not give a usable clock. Not tried: a tree step that places or
copies a clock gate whose registers spread wide, so that no leaf hangs
hundreds of microns from its gate; a placement that holds only the
unpacker's registers on the core reset near ``spare_west``; and the routed
tree repair held to the specification's own skew figures. The three items
stay in ``signoff/pending`` with run B's figures, which are still those of
the main branch's layout.

Not run
-------

No trial was signed off, and none of their changes was committed. The
scratch runs at three, four, six and seven threads are not repeats of an
eight-thread flow; where a figure above comes from one, the run says so.
The cause inside the tree builder of the deeper band trees and of its
choice of inverters was not found.
