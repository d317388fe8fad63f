Shama-3DF integration notes
===========================

Shama-3DF is the event-time and z-vertex track fitter at the core of each
Level-1 drift-chamber trigger chip, hardened as one flat block on IHP
SG13G2. It is a 1.6:1 rectangle with its signal pins on the west, east and
north edges, nine SRAMs inside, a supply grid that ends in TopMetal1 stripes,
and one Metal5 track in four left free over the whole die for the chip's
wiring. These notes give what the chip needs to place, power,
clock, route, time and test it. Port formats, registers and the behaviour at
the ports are in *Shama-3DF interface*. A figure taken from a layout names the
run that gave it.

Release 1.2 (record *Release 1.2*, commit d34c794) is signed off and is a
drop-in for releases 1.0 to 1.1.1: the same outline, pins, reserved tracks,
function but for the revision field, and latency, with port timing within
the same budgets. It adds spare cells and a revision field set in metal
(section Spare cells and revision), a way to ask for a metal-only change
(section Metal-only changes), and an abstract that leaves exactly the 0.62 um
envelope of each reserved track open (section Layers and reserved tracks).
Release 1.1 added clock gates that cut the power at sustained load from
95.41 to 42.89 mW, and release 1.1.1 balanced the routed clock tree. The
figures of releases 1.2 and 1.1.1 are in sections Power figures, IR drop,
Clocks and Checks of the views. The other layout figures below come from
release 1.0's run (record *Release 1.0*, commit 337f254), since the later
releases keep them, unless a paragraph names another.

Outline
-------

The die is 3072.48 x 1920.24 um (5.90 mm2, aspect 1.60), long side east-west
(records *Release 1.0* and *Release 1.1*). The abstract has
its origin at the die's lower left corner and no ``SYMMETRY``, so the block is
placed in R0 only. That keeps the pin edges and the reserved tracks where the
chip expects them.

The SRAMs stand in three rows of three. The south row spans y = 7.56 to 198.90
um, the middle row 926.10 to 1117.44 um and the north row 1721.34 to 1912.68
um. Each row leaves two gaps, at x = 792.16 to 1144.00 um and 1928.48 to
2280.32 um. The logic fills the two bands between the rows, and each pin lies
in front of a band or a gap, never in front of an SRAM.

Pins
----

The block has 237 signal pins and the two supply pins ``VDD`` and ``VSS``.
Signal pins are 0.20 um wide and reach 0.72 um into the die from its edge. The
pin placer orders them within each group by their connections, not by bit
index, so take each position from the LEF. Positions below are pin centres,
read from the abstract of the routed block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Position (um)
     - Pitch (um)
   * - West
     - ``seg_valid``, ``seg_data[63:0]``
     - Metal3
     - y = 725.34 to 895.86, south band
     - 0.84
   * - East
     - ``trk_valid``, ``trk_data[63:0]``
     - Metal3
     - y = 842.10 to 895.86, south band
     - 0.84
   * - North
     - ``clk_apb``, ``rst_apb_n``, ``apb_*``
     - Metal4
     - x = 812.64 to 1123.68, west gap of the north row
     - 0.96
   * - North
     - ``clk_core``, ``rst_core_n``, ``scan_*``
     - Metal4
     - x = 1949.28 to 2260.32, east gap of the north row
     - 0.96

The clock pins are ``clk_apb`` at x = 1044.96 um and ``clk_core`` at x =
1951.20 um. Each input pin carries the gate area that its net reaches inside
the block (``ANTENNAGATEAREA``, 0.11 to 1.45 um2) and each output pin its
diffusion area (``ANTENNADIFFAREA``, 0.63 to 2.02 um2). The block's metal on
those nets is not given as partial metal area.

Layers and reserved tracks
--------------------------

The block routes its signals on Metal1 to Metal5 and its supply grid on
Metal1, Metal5 and TopMetal1. TopMetal2 holds no shape of the block and
belongs to the chip.

.. list-table::
   :header-rows: 1

   * - Layer
     - In the abstract
   * - Metal1, Metal2
     - Blocked over the whole die
   * - Metal3, Metal4
     - Blocked over the whole die but for a notch round each pin on the layer
       (the pin grown by 0.21 um), so the chip reaches each pin from outside
   * - Metal5
     - Blocked in strips 1.06 um high across the whole die width, declared at
       the reserved wire's width, which leave the reserved tracks open
   * - TopMetal1
     - Only the supply pins. The space between them is free
   * - TopMetal2, cut layers
     - Nothing

One Metal5 track in four is reserved for the chip. The reserved centre lines
lie at y = 1.68 * k um from the die's south edge (``reserved_pitch`` and
``reserved_offset`` in ``flow/settings.tcl``), 1,144 of them from the south
edge to the north edge. The chip may route one minimum-width (0.20 um) Metal5
wire on each ceThe abstract leaves an envelope of exactly 0.62 um open round each centre
line, the 0.20 um wire and the kit's minimum Metal5 spacing of 0.21 um on each
side. The strips between two envelopes are 1.68 - 0.62 = 1.06 um high and
cover every Metal5 shape of the block. A strip that high is a wide shape (over
0.39 um wide, with over 1 um of parallel run), from which the kit asks
0.24 um, and a router that took it so would find no room for the wire. The
Metal5 obstruction is therefore declared at the reserved wire's width
(``LAYER Metal5 DESIGNRULEWIDTH 0.200``), so a router keeps 0.21 um from a
strip and fits exactly one centred minimum wire on each line. This is true of
the metal under the strips. The block's narrow wires next to a reserved line
have their edges 0.31 or 0.32 um from it, and its wide shapes (the SRAMs'
1.00 um supply stripes, 0.62 um fill patches) at least 0.34 um, so they keep
0.21 um and 0.24 um from a centred 0.20 um wire. The LEF check holds the
abstract to all of this.

A chip wire on a reserved track that is wider than 0.20 um or off its centre
line breaks the kit's spacing rules. For example, on the line at y = 10.08 um,
between two supply stripes of the south SRAM row, a wire 0.02 um wider gives 6
markers of rule M5.e and one 0.02 um off its line gives 3. A wire 0.02 um off
the line at y = 504.00 um, between narrow wires, gives 72 markers of M5.b.

``make abstract-test``, which ``make views`` runs, checks the abstract from
the chip's side. A chip that holds only the block's abstract gets a net along
every reserved line inside the die, lines 1 to 1142 (lines 0 and 1143 lie on
the die's south and north edges). The router routes each net as one centred
0.20 um Metal5 wire across the block with no violation, and the kit's Metal5
rules find no marker on the block's GDS with these wires. The wider and
off-centre wires above must give markers, so the test is seen to fail. The
router fails on an abstract without the declaration, or with the strips
0.01 um into the envelopes (record *Abstract of the reserved Metal5 tracks*).

Note that the global router of OpenROAD 26Q2 found no room on the reserved
lines over the block with this abstract and sent the nets round it. A chip
flow should be checked with a test like ours before it relies on the
reserved tracks.

 (record *Reserved Metal5 envelope*).

Power
-----

The supply pins are the grid's TopMetal1 stripes, 81 of them, 2.20 um wide,
running north-south from y = 7.34 to 1912.90 um. ``VSS`` and ``VDD`` alternate
every 37.8 um, so each net repeats every 75.6 um.

.. list-table::
   :header-rows: 1

   * - Net
     - Stripe centres (um)
     - Stripes
   * - ``VSS``
     - x = 21.28 + 75.6 * k
     - 41
   * - ``VDD``
     - x = 59.08 + 75.6 * k
     - 40

The stripes come from ``top_stripe_width``, ``top_stripe_pitch`` and
``top_stripe_offset`` in ``flow/settings.tcl`` (2.20, 75.60 and 13.60 um from
the core's west edge at x = 7.68 um). Below them the cells take Metal1 rails
of 0.44 um, joined to TopMetal1 by via stacks. Stacks that would land on a
reserved track step aside on Metal4. Each SRAM has Metal5 stripes of 1.00 um,
one ``VDD`` and ``VSS`` pair every 20.16 um, centred between reserved tracks.
They cross the SRAM's Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``)
and rise to TopMetal1. All of this lies under the abstract's obstructions.

The chip feeds the block from TopMetal2. Sign-off assumes straps running
east-west, ``VDD`` at ``y = 37.8 + 151.2 * k`` um and ``VSS`` at
``y = 113.4 + 151.2 * k`` um (each net every 151.2 um, the two alternating
every 75.6 um), with a via down to each TopMetal1 stripe of the same net that
a strap crosses. It feeds the block at these crossings, 520 for ``VDD`` and
492 for ``VSS``. The points are in ``signoff/power_sources.toml``, which
``scripts/power_sources.py`` generates from the final DEF
(``make power-sources``), and the script holds the strap pitch and offsets. A
chip grid with straps at these places, or denser, feeds the block as sign-off
did. A sparser one adds drop inside the block that the figure below does not
contain.

Power figures
-------------

The chip should budget the block at its sustained power, the power while
events arrive at the trigger's rate of one every 48 cycles. The release 1.0
notes gave 69.98 mW, which sign-off had averaged over the whole workload
run of the testbench. That run spends 92% of its time loading the x-t tables
over APB with the fitter idle, so the figure was mostly the power of table
loading and lay well below the sustained power. Both windows are now given
separately, as the specification defines them (*Shama-3DF specification*,
section Power figures), at the typical corner on the routed block with its
extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Layout
     - Sustained (mW)
     - Table load (mW)
     - Run
   * - Release 1.2
     - 41.99
     - 12.31
     - record *Release 1.2*
   * - Release 1.1.1
     - 42.89
     - 13.15
     - record *Release 1.1.1*
   * - Release 1.1
     - 42.89
     - 13.15
     - record *Release 1.1*
   * - Release 1.0
     - 95.41
     - 68.56
     - record *Power of release 1.0 by window*

With the fitter idle, the clock gates of release 1.1 keep almost every register
still, so the table-load figure fell further than the sustained one. Release
1.2's 41.99 mW includes the leakage of its 1,512 spare cells. The chip should
budget 41.99 mW for each block of release 1.2 at the trigger's rate.

IR drop
-------

Static drops at the two levels add. The specification's limit of 3% per rail
holds for the drop from the chip's bumps down to the block's cells, so the
chip's share is what the block leaves of it.

The block's static drop from the feed points above, at the sustained power
and the typical corner, is below. The worst ``VDD`` point of releases 1.1
and 1.1.1 is a cell at the west edge (x = 18.5 um, y = 1205.4 um), and its
drop is higher than release 1.0's worst although the block's power fell. The
grid and feed points are the same. The 1.1 placement put lane 0's arc-length
unit at the west edge, where most ``VDD`` rails hang 51 um of Metal1 on their
first via stack, and that stack carries 40.9 uA in 1.1.1 against 10.9 uA in
1.0 (record *Static IR drop of VDD, release 1.0 to 1.1.1*). Release 1.2's
placement, with the lanes' gates taken by their loads, has its worst ``VDD``
point inside the north band (x = 996.2 um, y = 1425.4 um) at 0.616 mV. Release
1.2 leaves 2.93% of each rail, 35.1 mV at 1.20 V, for the chip's bumps,
TopMetal2 straps and vias down to TopMetal1.

.. list-table::
   :header-rows: 1

   * - Layout
     - Power (mW)
     - ``VDD``
     - ``VSS``
     - Run
   * - Release 1.2
     - 41.99
     - 0.616 mV (0.051%)
     - 0.726 mV (0.061%)
     - record *Release 1.2*
   * - Release 1.1.1
     - 42.89
     - 1.096 mV (0.091%)
     - 0.899 mV (0.075%)
     - record *Release 1.1.1*
   * - Release 1.1
     - 42.89
     - 1.096 mV (0.091%)
     - 0.899 mV (0.075%)
     - record *Release 1.1*
   * - Release 1.0
     - 95.41
     - 0.813 mV (0.068%)
     - 1.032 mV (0.086%)
     - record *Power of release 1.0 by window*

The figures of release 1.0's notes (0.967 mV on ``VSS`` at 69.98 mW) were
taken at the lower whole-run power.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Relation
   * - ``clk_core``
     - ``clk_core``
     - 7.86 ns (127.22 MHz)
     -
   * - ``clk_apb``
     - ``clk_apb``
     - 20.0 ns (50 MHz)
     - Asynchronous to ``clk_core``
   * - Shift clock
     - both
     - 40.0 ns (25 MHz)
     - One source drives both ports in scan shift

The block was closed with 0.24 ns of setup and 0.05 ns of hold uncertainty on
both clocks. Each crossing between ``clk_core`` and ``clk_apb`` passes a
two-stage synchronizer or carries held data behind a synchronized request, so
the chip may run the two clocks from unrelated sources. ``clk_apb`` may run at
any rate up to 50 MHz. It may stop between APB transfers and need not run
while ``rst_apb_n`` is low. In scan shift one clock drives both domains and
the crossings are timed for hold, so the flow lengthens the APB tree towards
the core tree's mean arrival. In the release
1.2 run the mean register arrivals at the slow corner were 2.079 ns on
``clk_apb`` and 2.442 ns on ``clk_core`` (1.915 and 1.925 ns in 1.1.1), and
shift hold met by 0.077 ns at the fast corner. The chip must bring the shift clock to both pins with the
same latency.

``clk_core`` runs from its pin to two taps in the middle SRAM row's east gap,
one for each band, and the SRAM clock pins are fed early on purpose
(*Shama-3DF specification*, section Clock tree). Release 1.1 puts most
registers behind clock gates, each with a subtree of its own below the band
taps, and releases 1.1.1 and 1.2 resize clock cells of late subtrees after
routing (release 1.2 at both corners). The clock report of each release
layout, on the corner parasitics, gives the arrivals below, counted from the
clock pin (records *Release 1.2*, *Release 1.1.1* and *Release 1.0*).

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Slow, 1.2
     - Fast, 1.2
     - Slow, 1.1.1
     - Fast, 1.1.1
     - Slow, 1.0
     - Fast, 1.0
   * - ``clk_core`` register arrival, least / mean / most
     - 2.317 / 2.442 / 2.574
     - 0.967 / 1.029 / 1.115
     - 1.804 / 1.925 / 2.054
     - 0.797 / 0.852 / 0.910
     - 2.261 / 2.356 / 2.481
     - 0.955 / 1.012 / 1.065
   * - ``clk_core`` register skew
     - 0.257
     - 0.149
     - 0.250
     - 0.114
     - 0.220
     - 0.111
   * - SRAM clock pins ahead of the mean register arrival (early tap)
     - 0.565 to 0.603
     - 0.213 to 0.273
     - 0.497 to 0.616
     - 0.194 to 0.252
     - 0.538 to 0.597
     - 0.201 to 0.272

Release 1.2's clocks arrive 0.52 ns (slow) and 0.18 ns (fast) later than
1.1.1's. Its clock root runs from the pin through an ``sg13g2_buf_8`` 181 um
away and an ``sg13g2_buf_1`` of 0.34 ns at slow to the band taps, where
1.1.1's ran through an ``sg13g2_inv_8`` beside the pin, an ``sg13g2_inv_16``
and an ``sg13g2_buf_16`` (record *Release 1.2*). A chip that swaps the
1.2 views in for 1.1.1's must take the new latency from the model, as below.

In release 1.1.1 the clocks arrived about 0.43 ns (slow) and 0.16 ns (fast)
earlier than in release 1.0. All skews are within the specification's limits of 0.30 ns and
0.15 ns. Release 1.1 had the same least and mean arrivals, but its latest
registers came at 2.146 ns (slow) and 0.942 ns (fast), 0.342 ns and 0.145 ns
after the earliest (record *Clock gating*). Sign-off's setup and hold pass in
both modes at every corner, and in the functional mode the port registers lie
within 0.052 ns of the mean arrival in 1.2 (0.057 ns in 1.1.1). The typical
corner's mean register arrival on ``clk_core`` is 1.550 ns in 1.2, 1.240 ns
in 1.1.1, 1.241 ns in 1.1 and 1.507 ns in 1.0 (sign-off's figures);
the clock report does not time that corner.

The Liberty models carry the block's clock tree at each corner as the earliest
and latest path from the clock pin (``min_clock_tree_path`` and
``max_clock_tree_path``, here at zero clock transition and rising). The
earliest ``clk_core`` paths are the SRAM clock pins. Figures from the views of
the release 1.2 run (1.1.1's, then 1.0's, in brackets):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` tree, earliest / latest (ns)
     - ``clk_apb`` tree, earliest / latest (ns)
     - ``clk_core`` minimum period (ns)
   * - slow, 1.08 V, 125 C
     - 1.77 / 2.51 (1.25 / 1.99; 1.69 / 2.41)
     - 2.03 / 2.08 (1.83 / 1.94; 1.99 / 2.11)
     - 7.81 (7.80; 7.81)
   * - typical, 1.20 V, 25 C
     - 1.12 / 1.60 (0.83 / 1.29; 1.08 / 1.54)
     - 1.26 / 1.29 (1.14 / 1.24; 1.25 / 1.33)
     - 4.96 (5.07; 4.92)
   * - fast, 1.32 V, -40 C
     - 0.74 / 1.09 (0.58 / 0.89; 0.72 / 1.04)
     - 0.85 / 0.87 (0.77 / 0.87; 0.84 / 0.91)
     - 3.31 (3.49; 3.31)

The minimum period is the 7.86 ns period less the worst register-to-register
setup slack at each corner. At typical and fast, 1.1.1's figure is set by a
path into lane 2's arc-length unit that the first ECO round left with less
slack than in 1.1, while the clock arrivals did not move (record *Minimum
period of the timing models, release 1.1 to 1.1.1*). It does not bear on setup at 7.86 ns.

Port budgets count from the mean clock arrival at the block's registers, not
from the clock pins. The constraints ask sign-off's SDC procedure
(``at_mean_arrival``) for the register nearest that mean at each corner, and
give each port delay that register's clock pin as ``-reference_pin``. A 3.5 ns
input delay on ``seg_data`` thus means that the data must be stable 3.5 ns
after the clock edge reaches the block's registers, which is about 2.44 ns
(slow) after it reaches ``clk_core`` in release 1.2, 1.93 ns in releases 1.1
and 1.1.1 and 2.36 ns in 1.0.

For the chip's clock tree, ``clk_core`` and ``clk_apb`` are sinks with the
clock pin latency that the Liberty model gives, and the chip balances its
registers at the block's ports to the block's registers rather than to the
clock pins. The mean register arrival lies between the model's earliest and
latest tree paths. Take the latency from the delivered model, because the
tree changed with the clock gates of release 1.1, which brought the mean
arrival 0.43 ns (slow) earlier than 1.0's. A chip that swaps one release's
views in for another's must therefore time its ports with the new model, and rebalance its
tree to the block's registers if it had balanced to the earlier ones; from
1.1.1 to 1.2 the mean arrival is 0.52 ns (slow) later. A tree that reaches
the clock pins together with the chip's registers clocks the block about
2.44 ns (slow) late in release 1.2. That time
is lost from the east budget, and the west inputs then change before the
block's registers have taken them, which breaks hold. Timing the chip with the
model shows either case, since the model's arcs start at the clock pins.

The next all-layer release, 1.3, builds its clock root by script and has
no clock gate on the constant shadow. On its flow's current layout (run B of
record *Answer held through a core reset*) the mean register arrival of
``clk_core`` is 2.105 ns at slow and 0.938 ns at fast, about 0.34 ns (slow)
earlier than in releases 1.2 and 1.2.1 but over the specification's 2.00 ns,
which is listed as open. A chip balanced to 1.2.1's models must balance again
to 1.3's once it is released.

Resets
------

``rst_core_n`` and ``rst_apb_n`` are active low. Either may be asserted
asynchronously at any time, alone or together, and each is released through a
two-stage synchronizer in its own clock domain. What each reset clears, and
how the ports behave around it, is in *Shama-3DF interface*, section Resets.
The core leaves reset at the second rising edge of ``clk_core`` at which
``rst_core_n`` is high. The APB side is released the same way on ``clk_apb``,
and accesses then wait while its synchronizers settle (*Shama-3DF interface*,
section APB register map).

The chip must do the following:

- Keep ``clk_core`` running while ``rst_core_n`` is low, and hold the reset
  low over at least three rising edges of ``clk_core``, at power-up too. The
  command handshake, the counters and the table path down to the SRAM enables
  take a copy of the reset that is asserted synchronously (*Shama-3DF
  specification*, section Memories), and are cleared only at the third edge.
- Bound the delay of each reset net, with no timing relation to either clock.
  The block holds the path from each reset port to its registers to one core
  period (``set_max_delay 7.86 -ignore_clock_latency``) and has no hold check
  on it.
- Hold both resets high during scan shift. The synchronizers are then
  bypassed, and a reset reaches the registers straight from its port.

Port timing
-----------

In functional mode, ``scan_en`` and ``scan_mode`` are held at 0. Delays are
counted from the mean register clock arrival of the port's clock, as described
under Clocks.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max / min
     - Output delay, max / min
   * - ``seg_valid``, ``seg_data``
     - ``clk_core``
     - 3.5 / 0.0 ns
     -
   * - ``trk_valid``, ``trk_data``
     - ``clk_core``
     -
     - 3.1 / 0.0 ns
   * - ``apb_*``
     - ``clk_apb``
     - 9.0 / 0.0 ns
     - 9.0 / 0.0 ns
   * - ``rst_core_n``, ``rst_apb_n``, ``scan_in``
     - none
     - 7.86 ns at most from the port to the registers, no hold
     -
   * - ``scan_en``, ``scan_mode``
     - none
     - held at 0
     -
   * - ``scan_out``
     - none
     -
     - constant 0

A minimum delay of 0 means that the block meets hold with input data that
changes right at the clock edge at its registers, and that its outputs may
change as early as that edge. The constraints drive each input with
``sg13g2_buf_4`` and load each output with 20 fF. The chip's driver should be
no weaker and its load no larger, or the chip must time those ports with its
real driver and load on the Liberty model, which has no driver. ``scan_in``
reaches only the scan input of its chain's first flip-flop, which ignores it
in functional mode, so the chip may leave it at any value.

Scan and test modes
-------------------

The block has full scan in eight chains, from ``scan_in[i]`` to
``scan_out[i]``, stitched by location after the first global placement. In the
flow's last build of the block (``build/shama3df/logs/3_place.log``) the
stitch step reports 17,540 scan flip-flops, 2,191 to 2,193 a chain. Chains 0
and 4 begin with APB registers (2 and 270 of them) and reach the core
registers through a lockup latch (``scan_lockup_0``, ``scan_lockup_4``,
``sg13g2_dllrq_1`` on the last APB register's clock). The other chains hold
core registers only, and no chain ends on a synchronizer's first stage. Each
``scan_out`` leaves through an AND gate with ``scan_mode``, so it is 0
whenever ``scan_mode`` is 0.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
     - Constraints
   * - Functional
     - 0
     - 0
     - ``clk_core`` 127.22 MHz, ``clk_apb`` 50 MHz
     - ``constraints/shama3df.sdc`` and ``constraints/func.sdc``
   * - Scan shift
     - 1
     - 1
     - One 25 MHz shift clock on both ports
     - ``constraints/shift.sdc``

In scan shift each register loads its scan input, the clock gates are open,
and the reset synchronizers are bypassed. Each data port then has 10 ns of the
40 ns period in and out, with minimum delays of 0, counted from the mean
register arrival like the functional budgets. Capture with ``scan_mode`` at 1
and ``scan_en`` at 0 is not constrained, and the hand-off holds no test
patterns. The project checks shifting through all eight chains in simulation,
not capture.

Hand-off views
--------------

``make views`` writes the views into ``build/shama3df/views/`` from the ECO
stage's database (``VIEWS_STAGE``, ``7_eco`` by default) and its three corner
SPEFs. A missing input stops the target. The folder also holds a generated
``README``, with each file's corner and checksum, and the reports of the
checks in ``checks/``. From an empty folder it takes a few minutes on eight
threads.

.. list-table::
   :header-rows: 1

   * - File
     - Corner or mode
     - Contents
   * - ``shama3df.gds``
     - all
     - Layout with the kit's cells and SRAMs merged
   * - ``shama3df.lef``
     - all
     - Abstract with pins, supply pins and obstructions
   * - ``shama3df.v``
     - all
     - Routed netlist without fill cells or supplies
   * - ``shama3df_lvs.v``
     - all
     - Netlist with supply pins and every physical cell, for the chip's LVS
   * - ``shama3df_slow.lib``, ``shama3df_slow.spef``
     - slow, 1.08 V, 125 C
     - Timing model in functional mode, parasitics
   * - ``shama3df_typ.lib``, ``shama3df_typ.spef``
     - typical, 1.20 V, 25 C
     - Timing model in functional mode, parasitics
   * - ``shama3df_fast.lib``, ``shama3df_fast.spef``
     - fast, 1.32 V, -40 C
     - Timing model in functional mode, parasitics
   * - ``shama3df_func.sdc``
     - ``func``
     - Functional constraints, resolved on the routed block
   * - ``shama3df_shift.sdc``
     - ``shift``
     - Scan shift constraints, resolved on the routed block

Each model and check reads the kit's cell library of its corner and the
SRAM's matching view.

Parasitics
~~~~~~~~~~

The routed block is extracted once in OpenROAD with the kit's rules and the
technology LEF's via resistance (``via_resistance`` in ``flow/settings.tcl``),
and the result is written once per corner with its capacitance scaled by 1.12
(slow), 1.00 (typical) and 0.88 (fast), resistance nominal at all three
(``extraction_corners``, ``flow/extract.tcl``). This is how sign-off extracts,
and the flow's timing on these files agrees with sign-off's within 2 ps
(record *Flow timing against sign-off's*). The scale is written as the file's
capacitance unit (``*C_UNIT 1.12 PF`` at slow), so a reader that ignores that
line gets nominal capacitance at all three corners.

Netlists
~~~~~~~~

``shama3df.v`` is the stage's routed netlist, without fill cells and supply
connections. ``shama3df_lvs.v`` is written from the database with the supply
ports ``VDD`` and ``VSS`` (inout) and all instances, and is checked against
the database by master when it is written. In release 1.0's run it held all
365,568 instances of 61 masters, among them 218,934 fill cells and antenna
diodes (4 diodes), with no tap or decap cells. The SRAMs' ``VDD!`` and ``VDDARRAY!`` are on ``VDD`` and
their ``VSS!`` on ``VSS``. Pins that the database leaves unconnected are left
out, as Verilog does, and the kit's cells have no separate well pins.

Timing models
~~~~~~~~~~~~~

Each corner's model is written in a session that loads that corner alone,
because with several corners loaded the fast model takes the slow corner's
clock-to-output times and hides hold misses at the chip. The models are
written from the functional constraints on the routed block, with propagated
clocks and the corner's SPEF. The run-time copy of the constraints leaves out
``set_driving_cell``, since a driver on the clock port would be counted into
every arc. The model has no driver on any pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - In the model
   * - ``seg_*``
     - Setup and hold against ``clk_core``
   * - ``trk_*``
     - Clock to output from ``clk_core``, early and late
   * - ``apb_*``
     - Setup and hold against ``clk_apb``, clock to output from ``clk_apb``.
       ``apb_penable`` has no arc, since the block does not read it
   * - ``rst_core_n``, ``rst_apb_n``, ``scan_in``
     - Setup only, from the one-period bound of the block's constraints
   * - ``scan_en``, ``scan_mode``, ``scan_out``
     - No arc
   * - ``clk_core``, ``clk_apb``
     - Minimum period, pulse width, and the earliest and latest tree path

Clock-to-output arcs are written without the block's 5% derate. The chip's own
cell derate then scales each arc as a whole, which gives the block's derated
timing. The setup and hold tables already carry the block's derate, so the
chip must not derate the model's checks again
(``set_timing_derate -cell_check``).

Mode constraints
~~~~~~~~~~~~~~~~

The chip cannot source sign-off's SDC procedure, so each mode's constraints
are read on the routed block with all three corners and propagated clocks, and
written out resolved. Each port delay names as its reference pin the register
nearest the mean clock arrival at all three corners. In the views of release
1.1 these are
``g_lane[1].u_fit_lane.context_store[0].arc_sum[3]$_DFF_P_/CLK`` for
``clk_core`` and ``u_apb_regs.cross_wdata[5]$_DFFE_PP_/CLK`` for
``clk_apb`` (in 1.0 ``g_lane[2].u_fit_lane.candidate_set[1].curv[17]`` and
``u_apb_regs.table_rdata[14]``). Driving cells are written without a library name, so that a
session of any one corner reads them.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Input delays
     - Output delays
     - Exceptions
     - Case analysis
   * - ``func``
     - 2
     - 232
     - 198
     - 3 ``set_max_delay``, 3 ``set_false_path``
     - 2
   * - ``shift``
     - 2
     - 248
     - 214
     - 1 ``set_max_delay``, 1 ``set_false_path``
     - 2

Each file is read back alone, sourcing nothing, in a session of each corner
and timed again. The clocks, the worst slack of each path group, the worst
setup and hold slack of each port, the unconstrained endpoints and the number
of commands of each kind must equal those of the project's constraints. Both
modes read back with no difference at all three corners. OpenSTA 3.1.0 also
read the functional file with the routed netlist and the fast libraries and
SPEF alone, without a warning.

Checks of the views
-------------------

``make views`` runs four checks besides the read-back of the mode
constraints and the instance count of the LVS netlist: the LEF check, the
model check, the drop-in check and the chip-side test of the abstract
(section Layers and reserved tracks). Each was seen to fail on a broken copy
of its input. The results below are from ``make views`` in the release 1.2
run (record *Release 1.2*), unless a paragraph names another.

The LEF check (``make lef-check``, ``scripts/lef_check.py``) reads the
abstract with KLayout's LEF reader and the routed DEF with its DEF reader, and
fails on any item below. The layout tool also reads the abstract back as a
239-pin block when it is written.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Routed block
   * - ``macro``
     - One macro, ``CLASS BLOCK``, ``SIZE`` equal to the die
     - pass
   * - ``metal5_covered``
     - All Metal5 shapes of the block are covered by the obstruction or a
       pin, with no exception
     - 236,091 shapes, pass
   * - ``reserved_open``, ``reserved_exact``
     - No Metal5 of the abstract in any 0.62 um envelope, and the
       obstruction reaches each envelope's edges exactly
     - 1,144 tracks, pass
   * - ``metal5_declared``
     - Every Metal5 obstruction carries ``DESIGNRULEWIDTH`` 0.20
     - 1,143 strips, pass
   * - ``metal5_wide``
     - No wide block shape within 0.24 um of a centred reserved wire
     - pass
   * - ``topmetal2_empty``
     - No TopMetal2 in the abstract or the block
     - pass
   * - ``pins``
     - Names, directions, uses and shapes equal to the DEF's ports
     - 239 pins, pass
   * - ``supply_pins``
     - All of the block's TopMetal1 lies within the supply pins
     - 81 stripes, pass
   * - ``metal1_blocked`` to ``metal4_blocked``
     - No free area away from a pin notch, no pin under the obstruction
     - 130 pin notches on Metal3, 107 on Metal4, pass

With the strips on both sides of the reserved line at y = 3.36 um joined,
``reserved_open`` counted one shape in an envelope. With the strip from 907.54
to 908.54 um removed, ``metal5_covered`` counted 229 uncovered parts.

The model check (``make model-check-views``, ``scripts/model_check.tcl``)
holds each corner's model against the routed block at the same corner. One
session times the block with its SPEF, the other the model alone under a
wrapper with the block's ports. Both read the functional constraints without
the driving cell and with port delays counted from the clock edge at the port.
Both find the worst setup and hold slack from or to each ``seg_*``, ``trk_*``
and ``apb_*`` port for each edge, 848 slacks a corner. The resets, ``scan_*``
and the clocks are not compared, for the reasons given under Timing models.
The model may give at most 10 ps less slack than the block and at most 1 ps
more.

The model writer times the setup of each input with every other input at the
top of its slew tables, the kit's ``max_transition`` of 2.5074 ns. Where two
ports meet at a gate, the timer carries the larger slew on, so the setup of an
input is tighter than the block's own timing with ideal slews. In the release
models this takes up to 9.5 ps (slow), 9.2 ps (typical) and 7.3 ps (fast),
on ``apb_paddr[13]`` to ``apb_paddr[15]`` rising, through the address decode
that the APB address bits share. ``seg_data[61]`` and ``seg_data[62]`` lose up
to 6.2 ps, and every other input less than 0.5 ps. The model therefore holds
for any slew that the chip gives the other inputs. The check times the block's
input setup the same way (``MODEL_CHECK_INPUT_SLEW``), each listed input at 0
and the others at 2.5074 ns, so that only the model's own error is compared.
Hold is timed with every input at 0 on both sides, as the writer does.

We derive the limits from the model's remaining sources of error:

- Input checks are looked up at their first grid point (no transition at the
  port or the clock), so they are not interpolated. The clock tree, the
  block's derate and the port's own wiring are inside these tables, and the
  driving cell is left out on both sides.
- Clock-to-output arcs are written without the derate, and the check's 5% on
  the whole arc equals the block's derate on every stage of the path.
- The load of an output is the 20 fF of the constraints plus the pin's
  capacitance, which is the block's own net at the port (5 to 18 fF). The
  writer times each arc at seven loads but keeps three or four of them. Its
  early table is exact at the kept loads and lies below the block's delay
  between them, since that curve bends down. Its late table is the early one
  raised by a fixed allowance. The error at 20 fF is therefore pessimistic on
  both sides, and at most the allowance times the 1.05 derate. The largest
  allowance in the release models is 7.66 ps at slow (``apb_prdata[7]``
  rising), 2.51 ps at typical and 1.64 ps at fast, at most 0.2% of the arc.
- Tables are rounded to 0.01 ps and slacks to 0.1 ps, so a difference can be
  off by 0.1 ps either way.

The pessimism is thus bounded by 1.05 x 7.66 + 0.1 = 8.1 ps at slow, 2.7 ps at
typical and 1.8 ps at fast. The limit of 10 ps leaves 1.9 ps for a later
layout's tables at slow. Every term is pessimistic or zero, so the optimism
comes from rounding alone, and the limit of 1 ps leaves 0.9 ps. A stretch of
load where the delay bends up would make the early table optimistic, and the
check would show it.

The figures below are from the release 1.2 views. On release 1.0's database
and models the same check read -4.1, -2.3 and -1.4 ps (record *Model check
tolerance*). Before this way of timing the inputs, the check compared input
setup with the other inputs at 0 and read -9.5, -9.2 and -7.3 ps on 1.0.

.. list-table::
   :header-rows: 1

   * - Corner
     - Model minus block, least (ns)
     - Model minus block, most (ns)
     - Result
   * - slow
     - -0.0030
     - +0.0001
     - pass
   * - typical
     - -0.0021
     - +0.0001
     - pass
   * - fast
     - -0.0015
     - +0.0001
     - pass

The model check was seen to fail on two bad inputs. The typical model checked
against the slow block failed 847 of 848 slacks, by up to 2.2 ns. A copy of
the slow model with the rising setup table of ``apb_paddr[13]`` lowered by
2 ps failed on that slack alone (model 2.0 ps optimistic). The check as it
stood before this change passed that copy, because the slew of the other
inputs hid the error.

The drop-in check (``make drop-in-check``, ``scripts/lef_pins.py``) holds the
abstract's size and every pin shape (name, direction, use, layer, rectangle)
to the table of release 1.0's abstract (``runs/v1_0_abstract_pins.txt``). On
the release 1.2 abstract all 318 pin shapes of the 239 pins and the size are
equal to 1.0's. It was seen to fail on a copy of the 1.0 abstract with one
``VDD`` stripe moved by 0.02 um.

The read-back of the mode constraints was seen to fail on a copy of
``shama3df_func.sdc`` without the input delays of ``seg_data[7]``, with 3
differences in a session of the slow corner.

What the views leave out
------------------------

- Crosstalk. The SPEFs hold coupling capacitance, but neither the block's
  timing, nor sign-off's, nor the model includes crosstalk delay or noise.
  The chip's wires on the reserved Metal5 tracks run beside the block's
  Metal5 wires for long distances, and that coupling has not been analysed.
- Scan shift. The model is functional only, with ``scan_en`` and
  ``scan_mode`` at 0, so ``scan_out`` has no arc and the scan multiplexers
  are closed. The chip times scan shift from the netlist, the SPEFs and
  ``shama3df_shift.sdc``.
- The reset and ``scan_in`` arcs. The block bounds these ports from the
  port without the clock latency, but the model turns that bound into a
  setup check against the clock pin, which includes the latency. The chip
  should bound these ports with a ``set_max_delay`` in its constraints and
  not rely on those arcs.
- The bounds between ``clk_core`` and ``clk_apb`` inside the block. The
  model writer leaves them out with a warning. No port path passes them.
- The fast corner's SRAM. The kit has no fast SRAM view at -40 C, so the
  fast models, the flow and sign-off all take the SRAM at 1.32 V and -55 C.
- Corners of the power figures. The IR drop and the power are measured at
  the typical corner only. Current density is not judged.
- Antenna metal. The abstract gives gate and diffusion areas, not the
  block's metal on the port nets.

Spare cells and revision
------------------------

Release 1.2 carries 1,512 spare cells in 28 clusters for fixes made in metal
alone (record *Spare cells in the base*, specification, section Spare cells).
They serve no function of the release, are counted apart from its cells and
are kept out of the scan chains. Each input is tied low, each output is open.

.. list-table::
   :header-rows: 1

   * - Cell
     - Each cluster
     - Block
   * - ``sg13g2_sdfrbpq_1``, scan flip-flop with reset
     - 4
     - 112
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_inv_1``
     - 4 each
     - 112 each
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 6 each
     - 168 each
   * - ``sg13g2_nand3_1``, ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``,
       ``sg13g2_o21ai_1``, ``sg13g2_buf_2``, ``sg13g2_dlygate4sd3_1``
     - 2 each
     - 56 each
   * - ``sg13g2_tielo``, ties of the inputs
     - 14
     - 392

The clusters stand in two rows of six in each logic band (y = 1273.4 and
1565.4 um in the north band, 385.7 and 739.3 um in the south band, at x =
262.4, 772.0, 1281.5, 1791.0, 2300.5 and 2810.0 um) and one beside each pin
group: west (67.7, 587.9), east (3004.8, 835.8), APB (1074.5, 1882.7) and
clock and scan (2015.8, 1882.7). Together they take 20,220 um2, 0.87% of the
standard-cell area (record *Release 1.2*).

``ID`` bits 15:8 give the revision (*Shama-3DF interface*, section
Revision). Each bit is wired in metal to one of a tie-hi and tie-lo pair that
stands fixed below the APB read-data pins at x = 1062 um, so a metal-only
change can set any value. Releases 1.0 to 1.1.1 read 0x01, release 1.2 reads
0x20 and its first metal-only change will read 0x21.

Metal-only changes
------------------

A fix that is found after the base layers of a release are frozen can be
asked for as a metal-only change of that release. The change keeps every
cell, pin and the outline, so the abstract, the pin table and the
placement of the block stay those of the release, and only the masks of the
metal and via layers are new. Every change also steps the metal revision in
``ID`` bits 11:8 (*Shama-3DF interface*, section Revision), so that software
can tell the layouts apart.

A change is asked for with the release it applies to and what must change
at the ports or in the registers. It is written as a folder ``eco/NAME/``
with the wiring of spare cells and pins (``change.txt``), the release's
commit and the checksums of its final DEF and database, and the same fix as
a patch of the RTL and the model (``rtl.patch``). The specification, section Metal-only
changes, gives the statements and what the stage may do. A fix that needs
more gates than the spare cells near it hold, or a change of a cell, can not
be made this way and needs a new base.

The change is made and judged by these targets:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make metal METAL_CHANGE=NAME``
     - Unpacks the release's commit into ``build/metal-NAME/base/src`` and
       rebuilds its layout there with that tree's own ``make eco``, compares
       the SHA-256 of its ``7_eco.def`` and ``7_eco.odb`` with
       ``change.txt``, copies the release's sources with ``rtl.patch``
       applied into ``build/metal-NAME/src``, regenerates the cases and
       synthesizes the copy, then runs the metal-change stage, the corner
       extraction, the timing in both modes, the GDS and the flow's gate on
       slack and router violations in ``build/metal-NAME/layout``, and last
       the clock report and the rule report on that layout
   * - ``make metal-signoff METAL_CHANGE=NAME``
     - The above, then sign-off's whole run of ``signoff/shama3df_metal.toml``
       from the copy's root. ``METAL_ONLY=frozen,equiv`` runs some checks
       alone, each set into its own folder
   * - ``make metal-views METAL_CHANGE=NAME``
     - The hand-off views and their checks, as ``make views`` writes them,
       from the change's layout into ``build/metal-NAME/layout/views``
   * - ``make metal-extra-rules METAL_CHANGE=NAME``
     - The kit's extra DRC rules on the change's GDS

The release is named by its commit everywhere that a build reads, since a
checkout of ``main`` may carry no tags. A DEF or database whose checksum
differs from the change's stops the target before anything is built on it.
The base rebuild takes about as long as ``make eco`` and the stage a few
minutes.

A change is handed over when its whole sign-off gives SIGNOFF PASS with
``frozen`` passing. Its layout is ``build/metal-NAME/layout/8_metal.gds``
with its netlist and DEF beside it. The chip takes the change's GDS and
netlists in place of the release's. The rerouted nets move the parasitics and
timing a little, so the timing models and SPEF are to be written again from
the change's layout (``make metal-views``).

A trial change on release 1.2 stepped the metal revision to 1 (``ID`` bits
15:8 read 0x21) by moving one load between the tie pair of bit 8: no cell
added, removed or moved, two nets rerouted, timing and skew as the base's,
and a whole sign-off of SIGNOFF PASS with ``frozen`` passing (cells added 0,
cells moved 0, nets rerouted 2; record *Metal-only change on release 1.2: the revision
step*). The trial is not a release.

Release 1.2.1 is the first change with new function, the superlayer mask
(``SL_MASK`` in ``FORMAT`` bits 24:16, *Shama-3DF interface*, section
Register map). A superlayer whose bit is set is treated as absent in every
fit of the events that start after a ``COMMIT`` of the mask, and with
``SL_MASK`` 0 every result is release 1.2's. ``ID`` bits 15:8 read 0x21. The
change uses 96 spare cells in 14 clusters, among them 48 flip-flops, and
moves no cell (record *Superlayer mask in metal on release 1.2*). The chip
takes from the change's layout every view that ``make metal-views`` writes:
the GDS, the LEF (whose outline, pins and reserved tracks are release
1.2's), both netlists, the timing models, SPEF and mode constraints. The
abstract and pin table are unchanged, and port timing stays within the same
budgets (section Checks of the views).

Spare flip-flops that a change takes into use stay outside the eight scan
chains, because the stage never stitches them. The chip's scan patterns
therefore neither load nor observe them, and the change's run record lists
every one of them. Release 1.2.1's 48 mask registers are of that kind. A
scan test leaves them, like the constant registers, with no known value, and
they take their values again from the resets and the next ``COMMIT`` that
the chip makes after any scan test.
