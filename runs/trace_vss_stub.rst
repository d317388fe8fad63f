VSS stub beside the SRAM rows
=============================

The block's grid has Metal1 rails under every cell row, TopMetal1 stripes of
``VDD`` and ``VSS`` 37.8 um apart across the whole die (75.6 um pitch for
each net), and a via stack from Metal1 to TopMetal1 wherever a rail crosses
a stripe of its own net. Over each SRAM, Metal5 stripes cross the macro's
Metal4 supply pins and rise to the TopMetal1 stripes above them
(``flow/pdn.tcl``, and the specification, section Power). The record
*Static IR drop of VDD, release 1.0 to 1.1.1* found release 1.1.1's worst ``VSS`` point beside
``clkbuf_leaf_0_clk_core_north103281`` at (1939.2, 1065.7) um and left open
why the ``VSS`` stripe nearest to it, at x = 1911.28 um, has no stack there.
This record settles that on release 1.2's layout (commit d34c794, the
rebuilt base whose DEF has the release's SHA-256), and on 1.1.1's rebuilt
from commit b0871ca.

The shapes
----------

The special wiring of the final DEF around the point, read from the DEF::

    VSS  TopMetal1 2.20  (1910.18, 7.34)-(1912.38, 1912.90)       stripe at x = 1911.28, over SRAM 4
    VSS  Metal5    1.00  (1153.88, 1068.82)-(1918.60, 1069.82)    SRAM 4's grid, one every 20.16 um
    VSS  via4_5 arrays at (1905.95, 1069.32) and (1917.19, 1069.32) down to SRAM 4's VSS! pins on Metal4
    VSS  via5_6 array  at (1911.28, 1069.32)                      up to the stripe
    VSS  Metal1    0.44  (1933.92, 1065.74)-(2275.20, 1066.18)    rail of the row through the point
    VSS  via1_2 .. via5_6 at (1986.88, 1065.96)                   the rail's first stack, under the next VSS stripe
    VDD  TopMetal1 2.20  (1947.98, 7.34)-(1950.18, 1912.90)       stripe at x = 1949.08
    VDD  via1_2 .. via5_6 at (1949.08, 1062.18) and (1949.08, 1069.74)

SRAM 4 covers x = 1144.00 to 1928.48 um and y = 926.10 to 1117.44 um. The
``VSS`` stripe at x = 1911.28 um lies 17 um inside its east edge, where the
rows stop, so it crosses no rail there. It reaches the SRAM through the
macro grid's Metal5 stripes, and those end over the macro. The rows of the
east gap start at x = 1933.92 um, beyond the SRAM's 5 um halo, and their
``VSS`` rails meet their first ``VSS`` stripe at x = 1986.88 um. So the
stack is not missing. The stripe and the rail never cross.

Every crossing of a rail and a stripe of its own net has its stack: 7,667
of 7,667 for ``VSS`` and 7,620 of 7,620 for ``VDD``, counted over the whole
DEF, with the same counts on 1.1.1's. The grid script has not changed
between the two releases.

Why the gap edges get stubs
---------------------------

The ``VSS`` stripes stand at x = 21.28 + 75.6 k um and the ``VDD`` stripes
37.8 um east of them, from the core's west edge. The SRAM rows are flush with
the core edges and leave two gaps each, so where a gap's rows begin and end
follows from the floorplan alone, while the stripes are laid from the core
edge without regard to the gaps. At all four gap edges the nearest stripe
over the gap is a ``VDD`` one, and the ``VSS`` rails run some way to their
first stack. We listed, for every rail, the distance from each end to its
first stack:

.. list-table::
   :header-rows: 1

   * - Rail ends
     - Rails
     - ``VSS`` stub (um)
     - ``VDD`` stub (um)
   * - West gap, west end (x = 797.28)
     - 82
     - 55.60
     - 17.80
   * - West gap, east end (x = 1138.56)
     - 82
     - 58.88
     - 21.08
   * - East gap, west end (x = 1933.92)
     - 82
     - 52.96
     - 15.16
   * - East gap, east end (x = 2275.20)
     - 82
     - 61.52
     - 23.72
   * - Core's west edge (x = 7.68)
     - 170 and 171
     - 13.60
     - 51.40
   * - Core's east edge (x = 3064.80)
     - 170 and 171
     - 19.52
     - 57.32

The rails in the gaps are the ``VSS`` counterpart of the ``VDD`` stubs at
the core edges that the earlier record traced.

What it means for IR drop
-------------------------

Sign-off's ir check on release 1.2 names such a stub as its worst ``VSS``
point (record *Release 1.2*)::

    drop/VSS 0.0605 % (at most 3), 0.726 mV at clkbuf_0_clk_core (1937.24, 1754.22)

``clkbuf_0_clk_core`` is the clock root's first buffer (record *Clock root
of release 1.2*). It stands 3 um from the west end of the ``VSS`` rail at y =
1753.92 um, 50 um from that rail's first stack at x = 1986.88 um, and
switches every cycle. We ran sign-off's power and ir checks again on the
same layout (``signoff run signoff/shama3df.toml --only power,ir -j 2`` with
the layout folder set to a copy of the base, its own ``--out`` folder). They
passed with the release's figures (``figures: power_mw=41.993``, ``Worstcase
IR drop: 7.26e-04 V``), and the ``VSS`` terminals along that rail read:

.. list-table::
   :header-rows: 1

   * - x (um)
     - 1935.8
     - 1949.8
     - 1970.4
     - 1988.2
     - 2020.3
     - 2099.5
     - 2199.4
   * - ``VSS`` (mV)
     - 0.726
     - 0.643
     - 0.481
     - 0.330
     - 0.238
     - 0.079
     - 0.024

The 50 um of Metal1 west of the stack add 0.40 mV to the 0.33 mV at the
stack. Off the stubs of the four gap edges, the worst ``VSS``
terminal reads 0.583 mV, at (1994.9, 589.7) um, so the stub makes the
block's worst point 0.14 mV worse. The other three gap edges read 0.493,
0.205 and 0.139 mV at worst. In 1.1.1 the worst ``VSS`` point lay on the
same kind of stub beside SRAM 4, 0.899 mV (0.075%). In 1.2 that rail reads
0.003 mV.

At 0.06% the block uses a fiftieth of the specification's 3% per rail,
and the integration notes leave the rest (2.93%, set by ``VDD``) to the chip.
The stubs follow from the design of the grid and cost nothing against the
limit.

What the next all-layer release should change
---------------------------------------------

Nothing is needed for the limit. Should the block's own drop ever matter,
the SRAM grids' ``VSS`` Metal5 stripes could run on over the halo to a
stack on the first rails of the gap, or the stripe offset could be chosen so
that a ``VSS`` stripe falls within a few microns of each gap edge. Neither
was tried. The fixed root buffer that the record *Clock root of release 1.2*
proposes should stand beside a ``VSS`` stack, not at the end of a gap rail.

Not checked
-----------

- Current density of the stubs and stacks against the kit's limits, and
  dynamic drop.
- 1.1.1's ir figures were taken from its record, not run again.
- The counts of crossings and stubs come from a one-off reading of the
  DEF's special wiring that is not kept.
