Shama-3DF integration notes
===========================

Shama-3DF is a hard block with one flat level. These notes give what the chip
needs to place, power, clock and route around it. Figures taken from a layout
name the run record that gave them. Ports, word formats and registers are in
*Shama-3DF interface*.

Outline and pins
----------------

The die is a 1.6:1 rectangle, long side east-west, sized from the netlist at
62% utilization (record *Routed block at the reworked lane*: 3072.48 x
1920.24 um, 5.90 mm2). The nine SRAMs stand in three rows of three across the
block, so north-south wiring through the block can only pass their gaps.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Where
   * - West
     - ``seg_valid``, ``seg_data``
     - South band, between the middle and south SRAM rows
   * - East
     - ``trk_valid``, ``trk_data``
     - South band
   * - North
     - ``clk_apb``, ``rst_apb_n``, ``apb_*``
     - West gap of the north SRAM row
   * - North
     - ``clk_core``, ``rst_core_n``, ``scan_*``
     - East gap of the north SRAM row

Pins are on Metal3 on the west and east edges and on Metal4 on the north
edge. No pin lies in front of an SRAM.

Layers
------

The block routes its signals on Metal1 to Metal5 and its grid on Metal5 and
TopMetal1. TopMetal2 is the chip's. One Metal5 track in four is left empty
over the whole die for the chip: the tracks at ``y = 1.68 * k`` um from the
die's south edge, each with 0.21 um of free space on both sides of a 0.20 um
wire. The block's Metal5 shapes wider than 0.39 um keep 0.24 um from such a
wire, so the chip may route minimum-width Metal5 on every reserved track.

Power
-----

The block's supply pins are its TopMetal1 stripes: 2.20 um wide, running
north-south, VDD and VSS alternating every 37.8 um (each net every 75.6 um),
the first VDD stripe at x = 59.08 um. The chip is expected to cross them with
TopMetal2 straps running east-west, VDD at ``y = 37.8 + 151.2 * k`` um and VSS
at ``y = 113.4 + 151.2 * k`` um, with a via at every crossing of the same net.
Sign-off feeds the block at exactly these crossings (``signoff/power_sources.toml``,
generated from the final DEF by ``make power-sources``). The block takes the
whole 3% static IR drop budget of the specification, so the chip's straps and
bumps must add nothing measurable at these points.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion delay, slow / fast (ns)
   * - ``clk_core``
     - 7.86 ns
     - 2.44 / 1.21 (mean to the registers)
   * - ``clk_apb``
     - 20 ns, asynchronous to ``clk_core``
     - 2.15 / not recorded

The insertion delays are the clock report of the record *Routed timing
against sign-off*. The APB tree is balanced to the core tree's insertion,
because in scan shift one clock drives both ports. The SRAM clock pins are
fed about 0.54 ns (slow) ahead of the register leaves. Both resets may be asserted asynchronously and at any
time, alone or together. Each is released inside the block through a
two-stage synchronizer, so the chip only needs to hold a reset low for one
cycle of its clock.

Port timing
-----------

Budgets are given against the mean clock arrival at the block's registers,
as the sign-off configuration measures them. The chip's driver is expected
to be no weaker than ``sg13g2_buf_4`` and its load on each output 20 fF or
less.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - ``seg_*``
     - ``clk_core``
     - 3.5 ns
     -
   * - ``trk_*``
     - ``clk_core``
     -
     - 3.1 ns
   * - ``apb_*``
     - ``clk_apb``
     - 9.0 ns
     - 9.0 ns
   * - all, scan shift
     - both at 40 ns
     - 10 ns
     - 10 ns

Test
----

Eight scan chains of about 2,190 flip-flops each, stitched by location. In
shift mode ``scan_en`` and ``scan_mode`` are 1 and both clock ports carry the
25 MHz shift clock. Chain 0 holds the APB clock's registers first and reaches
the core's through a lockup latch. ``scan_out`` is 0 whenever ``scan_mode``
is 0.

Hand-off views
--------------

``make final`` writes the GDS, the DEF, the netlist and the extracted SPEF of
the routed block under ``build/shama3df/``. The constraints are
``constraints/shama3df.sdc`` with ``constraints/func.sdc`` (functional mode)
and ``constraints/shift.sdc`` (scan shift). The block's LEF abstract and its
Liberty timing views for the chip are not written yet.
