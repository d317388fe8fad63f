Trial placement at full size
============================

The RTL at commit cdd0550 (all files of ``rtl/``, ``LANES`` at its default
of 6) went through ``make synth floorplan place`` on four threads, and the
placed database through ``make check-floorplan unit-map``. Nothing was clock
tree synthesized or routed, so setup and hold are on estimated wires with
ideal clocks.

.. image:: trial_placement_units.png
   :width: 100%

The map shows the nine SRAMs (yellow), the x-t ports along their pin edges
(dark grey), lanes 0 to 2 in the north band and 3 to 5 in the south band,
the solver below the middle row's centre (black), the formatter at the east
end of the south band (brown) and the APB side in the north row's west gap
(magenta). Light grey is logic that synthesis left without a unit name.

Size
----

Synthesis gave 284,746 cells (35,319 registers) and 5.49 mm2, SRAMs
included, with 0.23 ns of estimated slack. That is 2.7 times the planned
104,000 cells and 2.2 times the planned 1.9 mm2 of cells. The same commit at
other lane counts, synthesized for this record:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Area with SRAMs (mm2)
   * - 3
     - 156,873
     - 3.65
   * - 4
     - 204,033
     - 4.31
   * - 5
     - 238,763
     - 4.83
   * - 6
     - 284,746
     - 5.49

After the scan swap the cells grow by 12%, so at 62% utilization only three
lanes keep the die within 7 mm2 (about 6.6 mm2, an estimate from these
areas). At six lanes the outline is 4046.40 x 2528.82 um, 10.2 mm2, and the
floorplan check fails on it::

    FAIL die_area         10232617 um2 (at most 7000000)

Floorplan
---------

The core (4031.04 x 2513.70 um) was sized from the swapped netlist's area
with 6% for repair buffers, at a die aspect of 1.600. The grid stepped 22,791
rail stacks off the reserved Metal5 tracks, and 1,506 reserved lines carry a
die-wide blockage. The middle SRAM row stands 60 um north of the centre, so
that the south band, which holds two rows of x-t ports, the solver and the
two end units, gets the extra height.

The plan asks for region guides that let other cells in. The layout tool
keeps every cell that is not a region's member out of all region boxes
(``GPL-0301``, 415% in the top-level region, when the lane regions covered the
bands), so a guide cannot be made that way. The placement instead runs
twice: the first global placement holds the lanes, x-t ports, solver,
unpacker and formatter in fenced regions, and the second starts from that
result with the regions removed, so cells may cross their edges. Synthesis
names only registers and instantiated cells after their unit, so the flat
logic between them takes the unit of most of its neighbours (all but 10 of
284,746 cells got one in 8 rounds).

Placement
---------

The eight scan chains hold all 35,319 scan flip-flops, 4,414 or 4,415 each.
Chain 0 holds the 272 registers of the APB clock first and reaches the core
registers through one lockup latch, and each of the seven synchronizer first
stages (four ``sync_2ff``, three reset synchronizers) is followed in its chain
by its own second stage. The placed utilization (padding not counted) is
61.0%. The tool's routability estimate found no blocking overflow: the
tightest 28 um tile asks for 128% of easy detailed-routing capacity, and 3% of
the die for over 100%.

The first run missed setup by 0.70 ns. Every failing path started at
``scan_mode``, which layout timed at the core period through the reset bypass
into the recovery checks of the whole core::

    Startpoint: scan_mode (input port clocked by clk_core)
    Endpoint: g_sl[6].u_xt_port.table_done$_DFF_PP0_
              (recovery check against rising-edge clock clk_core)
    -0.70   slack (VIOLATED)

``scan_mode`` only changes between modes with the clocks stopped, and the
sign-off modes hold it by case analysis, so the layout constraints now cut
its paths (``constraints/layout_scan.sdc``). The worst paths are then inside
the lanes, such as the z fit's chi-square in run 3 (-0.15 ns), and one from
an x-t port's table answer into ``core_link`` (-0.04 ns), all on estimated
wires with ideal clocks.

Run 2 also showed that the stitching took only 12 of the 272 APB registers
for what they are: the timer names registers without the escapes that the
database puts before brackets, so every register with an index in its name
fell to the core clock and sat in a core chain without a lockup latch. Run 3
compares the names without escapes. It also follows the buffers that
placement puts on the constant net of the reset synchronizers, which had hidden
their first stages, takes a first stage that loads a reset port, and pairs
only stages of one clock (four first stages found in run 2, seven in run 3).
The floorplan check now traces each register's clock to its port and fails a
chain that changes clock without a lockup latch.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
     - Run 3
   * - Setup WNS (ns)
     - -0.70
     - -0.21
     - -0.15
   * - Setup TNS (ns)
     - -15.96
     - -0.27
     - -0.18
   * - Worst hold before the tree (ns)
     - -0.70
     - -0.71
     - -0.70
   * - Cells after repair
     - 314,732
     - 314,056
     - 314,640
   * - Area with SRAMs (um2)
     - 6,175,286
     - 6,172,915
     - 6,178,759

Each step took about two minutes or less: synthesis 30 s, floorplan with the
grid 20 s, placement with both global placements, scan stitching and repair
under two minutes.

Checks
------

``make check-floorplan`` passed everything but the die area on run 3
(aspect, utilization, SRAM rows and keep-outs, pin sides, routing layers,
Metal5 tracks and blockages, eight balanced chains). It was seen to fail on a
copy of the database with superlayer 7 turned to R0 and one scan input cut,
and on another with the lockup latch taken out of chain 0::

    FAIL sram_rows        superlayer 7 is R0, not MX; superlayer 7 not against the south edge
    FAIL keepouts         5585 cells inside an SRAM halo of 5.0 x 10.0 um
    FAIL scan_chains      chain 1 ends after 3950 registers (open)

    FAIL scan_chains      chain 0 passes from clk_apb to clk_core without a lockup latch

The sign-off command's early run on run 3's DEF passed its sdc, constrained
and exceptions checks in both modes (205 s), from a configuration written for
this trial and not committed: modes ``func`` (``shama3df.sdc`` and
``func.sdc``) and ``shift`` (``shift.sdc``), the SRAM as a kit macro, and the
scan ports under ``[[inserted]]``::

    PASS  constrained  19 of 19 items passed, 205 s
            note: timed by set_max_delay alone, with no port budget: rst_apb_n, rst_core_n
    PASS  sdc          23 of 23 items passed, 205 s

Not run yet: clock tree synthesis, routing, the rule report, the lock check
against the project's own sign-off configuration, and equivalence of the
placed netlist.
