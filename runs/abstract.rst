Abstract of the reserved Metal5 tracks
======================================

The release 1.1.1 abstract covered the block's Metal5 with strips that left
0.68 um open round each reserved centre line, the 0.20 um wire and the kit's
wide-metal spacing of 0.24 um on each side. The block's narrow wires on the
tracks next to a reserved line have their edges 0.31 or 0.32 um from the
line, so 40,770 parts of them lay outside the strips, up to 0.03 um deep, and
the LEF check let them pass as an exception (record *Reserved Metal5
envelope*). The five runs of that record changed the layout to remove them
and lost the clock trunks' layers. This run keeps the layout of release
1.1.1 and changes the abstract instead.

The abstract's Metal5 strips now leave exactly the 0.62 um envelope open,
the 0.20 um wire and the kit's minimum Metal5 spacing of 0.21 um on each side,
and cover every Metal5 shape of the block. A strip 1.06 um high is a wide
shape to a router, which would keep 0.24 um from it and find no room for the
wire. The Metal5 obstruction is therefore declared at the reserved wire's
width (``LAYER Metal5 DESIGNRULEWIDTH 0.200``), so a router that reads the
abstract keeps only 0.21 um from a strip and fits exactly one centred
minimum-width wire. The declaration is true of the block's metal under the
strips, because its wide shapes (the 1.00 um SRAM supply stripes and the
0.62 um fill patches) keep at least 0.24 um from a centred 0.20 um wire,
which the rule report and now the LEF check hold. Pins and the other layers'
obstructions are unchanged.

What was run
------------

Everything ran in ``build/abstract`` on three threads, from copies of the
release 1.1.1 layout (``7_eco.def``, ``.gds``, ``.odb``, ``.v`` and the
three corner SPEFs) in ``build/abstract/source``, with ``make views
BUILD_DIR=build/abstract VIEWS_SOURCE=build/abstract/source/7_eco THREADS=3``
(``-o`` on the copied files, so that make does not rebuild them). It wrote
every view, passed the LEF check, the three model checks (the same figures as
release 1.1.1, -2.8 to +0.1 ps at slow), the drop-in check (318 pin shapes of
239 pins equal to 1.0's) and the new chip-side test, in about five minutes.
The log is ``build/abstract/make_views.log``.

The abstract writer reports::

    abstract: 239 pins, 81 supply stripes, 1143 Metal5 strips with an envelope of 0.620 um, DESIGNRULEWIDTH 0.200
    abstract: read back as a BLOCK of 3072.480 x 1920.240 um with 239 pins and 1143 Metal5 strips at DESIGNRULEWIDTH 0.200

and the LEF check, now without any exception::

    PASS metal5_covered          0  uncovered parts of the block's 237151 Metal5 shapes
    PASS reserved_open           0  LEF Metal5 shapes in the envelopes of 1144 reserved tracks (0.620 um, pitch 1.680, offset 0.000, 1143 obstruction rectangles)
    PASS reserved_exact          0  open Metal5 areas of the abstract outside the envelopes
    PASS metal5_wide             0  wide Metal5 shapes of the block within 0.240 um of a reserved wire (43864 parts over 0.39 um wide and 1 um long)
    PASS metal5_declared         0  Metal5 obstruction statements without DESIGNRULEWIDTH 0.200 (1 statements)

The chip-side test
------------------

``make abstract-test`` (run by ``make views``) builds a chip of 3092.64 x
1920.24 um in which the block is placed at x = 10.08 um from its abstract,
with nothing but the technology LEF besides it (``tests/abstract``). Every
reserved line whose wire lies inside the die, lines 1 to 1142, gets a net
from a minimum-width Metal5 pin on the west die edge to one on the east edge.
The die ends at the block's south and north edges, so a net can only cross
the block. The layout tool routes them on Metal4 and Metal5 with OpenROAD's
``global_route`` and ``detailed_route``::

    chip: block at (10.08 0), die 3092.64 x 1920.24 um, 1142 nets on reserved lines
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 3530698 um.

Each net is one straight Metal5 wire on its own line. The merge step checks
that the wires of every net inside the block's outline are exactly the
0.20 um crossing on its line, places the block's GDS as the chip places it,
adds the chip's wires and pins, and writes the merged layout's Metal5 flat
over the whole block (237,151 block shapes and 1,142 wires). The kit's DRC
deck then runs its Metal5 table on that file (``run_drc.py --table=metaln``,
about 9 s)::

    PASS nominal: 0 DRC markers over 24 rules, clean expected

Two cases change one wire after routing, on line 6 (y = 10.08 um), which
runs between two 1.00 um supply stripes of the south SRAM row whose edges
stand 0.24 um from a centred wire. Both must give markers::

    wider        M5.e   6  (21.951 10.190) (798.049 10.420) and 5 more, both sides of the three SRAMs
    off-centre   M5.e   3  (21.924 10.200) (798.076 10.420) and 2 more, the upper side

The same cases on line 300, between narrow block wires at 0.32 um, gave 72
M5.b markers off-centre and none wider. A 0.22 um wire there keeps exactly
0.21 um from those wires, which the kit allows, so the test takes its line
next to wide shapes.

The test fails when the router stops or leaves a violation, when a net is
missing or crosses the block anywhere but on its line, when a file or the
deck's report is missing or unread, when the report lacks a Metal5 rule, and
when no net is routed. It was seen to fail on three bad abstracts, each at
global routing with 1,142 nets (``GRT-0116``, congestion):

.. list-table::
   :header-rows: 1

   * - Abstract
     - Router
     - LEF check
   * - Strips without the declaration
     - GRT-0116
     - ``metal5_declared`` fails
   * - Strips declared at 0.40 um
     - GRT-0116 (with five nets, detailed routing ran each net on Metal4 across the
       block and left one short with the obstruction on each)
     - ``metal5_declared`` fails
   * - Strips 0.01 um into each envelope (0.60 um open)
     - GRT-0116
     - ``reserved_open`` fails, 2,286 shapes

So the router honours the declaration in both global and detailed routing,
and keeps the strips' own edges. The LEF check was also seen to fail on the
abstract with one strip removed (``metal5_covered`` 192 parts and
``reserved_exact`` 1), on the release 1.1.1 abstract (``metal5_covered``
40,770 parts, ``reserved_exact`` 2,286 slivers) and on a copy of the DEF with
one SRAM stripe moved 0.02 um towards line 114 (``metal5_wide`` 1).

Router
------

The layout tool routed the chip in 5.5 s. OpenROAD 26Q2 was tried on the same
script as a second reader of the abstract. Its global router reported 4,571
Metal5 resources on the whole chip, against 488,776 in the layout tool's
count, and found no room over the block. OpenROAD's global router source
widens a block's obstructions by the layer's largest spacing (0.60 um on
Metal5) before it counts tracks, which would close a 0.62 um envelope
whatever the declaration. We did not trace this further. With five nets it sent them round through the margins on
Metal4 onto other reserved lines, and with 1,142 it was still removing
overflow after 10 minutes, when the run was stopped. Its detailed router
kept to the declaration on the lines that it was given. The test therefore
uses the layout tool, and the integration notes state the limit.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1.1 abstract
     - This abstract
   * - Open Metal5 round each reserved line
     - 0.68 um
     - 0.62 um
   * - Strip height, declaration
     - 1.00 um, none
     - 1.06 um, ``DESIGNRULEWIDTH 0.200``
   * - Block Metal5 outside the obstruction
     - 40,770 narrow parts, up to 0.03 um deep
     - 0
   * - LEF check
     - passes with the exception for narrow parts
     - passes with no exception (the new check fails the old abstract)
   * - Chip router on lines 1 to 1142
     - 1,142 centred wires, 0 violations
     - 1,142 centred wires, 0 violations
   * - Kit's Metal5 rules on the merged layout
     - 0 markers
     - 0 markers
   * - Layout, pins and drop-in check
     - release 1.1.1
     - unchanged, drop-in check passes

The layout tool put the wires on the centre lines with the old abstract too,
because it kept 0.24 um from an undeclared strip whose edge stood 0.34 um
from the line. That abstract did not show the narrow parts, though, so a
reader that takes obstructions at the minimum spacing (as LEF's
``USEMINSPACING OBS`` allows) could put the wire up to 0.03 um off its line,
where the block's hidden wires give M5.b markers, as the off-centre case on
line 300 shows. The new abstract leaves such a reader the centre alone.

What was not run
----------------

- Lines 0 and 1143 lie on the die's south and north edges, half outside the
  block, and were not routed. The chip's own shapes beside the strips' ends
  at the west and east edges were not tried.
- The DRC ran the kit's Metal5 table alone, on the whole block's Metal5. The
  vias and the other layers' rules, the rest of the deck and density were not
  run on the merged layout, since the chip adds nothing there.
- Crosstalk between the chip's wires and the block's Metal5 was not analysed.
- No whole sign-off was run. The layout, and so every sign-off figure of
  release 1.1.1, is unchanged.
