Reserved Metal5 envelope
========================

The release 1.0 abstract leaves an envelope of 0.68 um open round each
reserved Metal5 centre line: the chip's 0.20 um wire and 0.24 um on each
side, the kit's spacing to a wide shape. The floorplan of 1.0 put only a
0.20 um blockage on each centre line, and the router kept the minimum
spacing of 0.21 um from it. Block wires on the Metal5 tracks 0.42 um from a
reserved line therefore had their edges 0.31 to 0.32 um from the line, and
40,282 parts of them reached up to 0.03 um into the envelope. The LEF check
let them pass as an exception. This record tries to remove them and the
exception. The change was not taken into release 1.1, because it breaks the
clock trunk rule and the skew limits (section Decision), so the 1.0
construction and the LEF check's exception stand, and the item is open in
``signoff/pending``. The change lives in no commit. It put
``-min_spacing 0.24`` on each reserved blockage in ``flow/floorplan.tcl``,
moved the Metal5 tracks to ``y = 0.21 + 0.42 * k`` um, held every Metal5
shape to the 0.68 um envelope in the LEF check and the rule report, and
moved the floorplan check's Metal5 track origin with them.

Construction
------------

We tried the reserved blockage and the Metal5 tracks on a copy of the
release database after the clock tree (``4_cts.odb``), with one global route
each and the 1.0 tracks and blockages taken out first. The scripts of these
trials were not kept.

.. list-table::
   :header-rows: 1

   * - Metal5 tracks
     - Blockage on each centre line
     - Metal5 capacity
     - Result
   * - On the reserved grid (1.0)
     - 0.20 um
     - 1,342,044
     - Overflow 0, wires 0.03 um into the envelope
   * - On the reserved grid
     - 0.20 um, spacing 0.24 um
     - 447,348
     - One track in four left
   * - Half a pitch off the grid
     - 0.68 um
     - 0
     - The router keeps 0.24 um from a wide blockage, so no track is left
       (GRT-0116)
   * - Half a pitch off the grid
     - 0.68 um, spacing 0
     - 894,696
     - Overflow 0
   * - Half a pitch off the grid
     - 0.26 um
     - 894,696
     - Overflow 0, the same routes
   * - Half a pitch off the grid
     - 0.20 um, spacing 0.24 um
     - 894,696
     - Overflow 0, the same routes. Detailed route: 0 violations, none of
       173,447 Metal5 shapes in an envelope

The global router counts a track as lost where a wire on it would break the
blockage's spacing, and the detailed router keeps the blockage's own spacing
(the DEF's ``+ SPACING 240``) for every wire and via pad, off the tracks too
(27.5% of its wire lay off the tracks). The band between two envelopes is
1.00 um, which takes two 0.20 um wires at 0.21 um but not three. Tracks
half a pitch off the grid keep two in four, centred in the band with 0.19 um
to spare on each side for via pads. We took the 0.20 um blockage with a spacing of 0.24 um, because it
states the rule itself (the reserved wire and the wide-shape spacing to it)
and the rule report and floorplan check still find it as the reservation
marker on the centre line.

The flow run
------------

``make grt`` and then ``make eco`` with ``BUILD_DIR=build/envelope
THREADS=4``, on the release RTL, from a copy of commit a0c6665
with the new ``flow/floorplan.tcl``, ``flow/settings.tcl``,
``scripts/lef_check.py`` and ``scripts/rule_report.tcl``. Synthesis gave
the release netlist bit for bit. The power grid and the pins are those of
1.0: the special nets and the pins of the ECO stage's DEF equal the release
ones, line for line.
Global routing ends with no overflow::

    Layer         Resource        Demand        Usage (%)
    Metal3         1470607        567860           38.61%
    Metal4         1404744        451760           32.16%
    Metal5          894696        226579           25.32%
    [WARNING GRT-9012] 11% of the die asks for more than detailed routing can fill,
    up to 133% near (1900.8, 892.8) um. With 3857 tracks over 115% and 0 gcell
    edges short of free tracks ...

Detailed routing closed with 0 violations, but left antenna violations on 32
nets (the release: none), most of them on ``seg_*`` and ``scan_in`` inputs
and their buffers near the west edge, where the die is most crowded. The
ECO rounds cured them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This run
   * - Usable Metal5 tracks in 1.68 um
     - 3
     - 2
   * - Global router's Metal5 capacity
     - 1,342,044
     - 894,696 (-33.3%)
   * - Capacity of Metal2 to Metal5
     - 5,439,378
     - 4,992,030 (-8.2%)
   * - Metal5 demand after global routing
     - 348,460 (25.96%)
     - 226,579 (25.32%)
   * - Metal3 and Metal4 usage
     - 30.22%, 30.70%
     - 38.61%, 32.16%
   * - Global routing overflow
     - 0
     - 0
   * - Die above what detailed routing can fill
     - 7.5%
     - 11.8%
   * - Routed wire, of it Metal5
     - 10,391,350 um, 2,431,879 um
     - 10,645,175 um, 2,035,333 um
   * - Router violations
     - 0
     - 0
   * - Antenna nets after routing, after the ECO
     - 0, 0
     - 32, 0
   * - Cells (fill left out)
     - 146,638
     - 146,770
   * - Functional setup at slow, flow's timing
     - +0.052 ns
     - -0.012 ns, 3 endpoints, TNS -0.019 ns
   * - Functional hold at fast, flow's timing
     - +0.088 ns
     - +0.061 ns
   * - Register skew of ``clk_core``, slow and fast
     - 0.220 ns, 0.111 ns
     - 0.315 ns, 0.158 ns
   * - Block Metal5 shapes in an envelope
     - 40,282 parts
     - 0

Checks
------

The LEF check without its exception, on this run (``make lef-check
BUILD_DIR=build/envelope``)::

    PASS metal5_covered          0  uncovered parts of the block's 210829 Metal5 shapes (0 of them in the envelopes, up to 0.000 um deep)
    PASS reserved_open           0  LEF Metal5 shapes in the envelopes of 1144 reserved tracks (0.680 um, pitch 1.680, offset 0.000, 1143 obstruction rectangles)
    PASS pins                    0  of 239 pins differ in name, direction, use or shape (237 signal pins)
    PASS supply_pins             0  TopMetal1 shapes of the block outside the VDD and VSS pins (81 stripes)
    0 failed

and on the release DEF and abstract, copied into ``build/envelope-v1_0``::

    FAIL metal5_covered      40282  uncovered parts of the block's 234593 Metal5 shapes (40282 of them in the envelopes, up to 0.030 um deep)
         (1317.545 204.620) (1937.015 204.640)
    1 failed

The abstract of this run equals the release abstract but for the header line
and the antenna areas of 11 ports. The rule report, now with the 0.68 um
envelope for every shape, passes the reserved tracks here and fails them on
the release DEF (125,720 shapes, counted whole)::

    PASS reserved_tracks         0  Metal5 shapes in a reserved envelope of 0.680 um (pitch 1.680, offset 0.000, 210829 shapes, 1144 reservation blockages left out)
    FAIL reserved_tracks    125720  Metal5 shapes in a reserved envelope of 0.680 um (pitch 1.680, offset 0.000, 234593 shapes, 1144 reservation blockages left out)

What failed
-----------

The envelope holds, and routing closes, but the layout is not a drop-in for
1.0 yet. The rule report fails the clock trunks: 250 shapes of 19 trunk
nets lie on Metal3 away from pin access (``clk_core_south108521``,
``shift_balance108539`` and others), where the release had none. The ECO
routed 18 such nets again and 19 came back off their layers. The trunks ran
their horizontal stretches on Metal4 across its direction in 1.0, and with
Metal3 and Metal4 fuller they fall back to Metal3. The clock report then
fails the skew limits (0.315 ns against 0.30 at slow, 0.158 against 0.15 at
fast), and setup at slow misses by 12 ps on paths from ``u_event_seq`` to
lane 1, across the middle SRAM row. Sign-off's slack and electrical checks
on the ECO stage's DEF (``signoff run signoff/shama3df.toml --only
slack,electrical -D layout=build/envelope``) agree::

    PASS  electrical   19 of 19 items passed, 228 s
    FAIL  slack        38 of 39 items passed, 228 s
            fail setup/func/slow_1p08V_125C: -0.010388 ns (at least 0), u_event_seq.g_context[0].copy[29]$_DFF_P_/Q to g_lane[1].u_fit_lane.u_arc_length.weighted[19]$_DFF_P_/D; 2 of 36237 endpoints miss, by 0.01856 ns in all

The floorplan check fails
``metal5_tracks`` (first track 0.21 um), which still asks for the tracks on
the reserved grid.

Not run: a whole sign-off (DRC, LVS, antennas, IR drop among its checks),
the model check and the other views, and a second seed.

With clock gating
-----------------

The same change on the gated RTL of release 1.1, with the gate copies of the
clock tree step (record *Clock gating*), went through the ECO stage with
+0.052 ns of setup at slow and +0.076 ns of hold at fast. Its clock report
and rule report fail as on the release RTL, and worse::

    clk_core  slow     17371    2.128    2.246    2.525    0.397
    clk_core  fast     17371    0.957    1.024    1.138    0.182
    FAIL register skew of clk_core at slow: 0.397 ns, at most 0.30
    FAIL register skew of clk_core at fast: 0.182 ns, at most 0.15
    PASS reserved_tracks         0  Metal5 shapes in a reserved envelope of 0.680 um (pitch 1.680, offset 0.000, 209073 shapes, 1141 reservation blockages left out)
    1 failed

The failed item is ``clock_layers``, with ``clk_core`` and
``clk_core_south112854`` among the nets on Metal3. The same RTL and flow
without the change pass both limits and the rule report.

On the release 1.1 flow
-----------------------

Three more runs took the same construction (the 0.20 um blockage with a
spacing of 0.24 um, Metal5 tracks at y = 0.21 + 0.42 * k um, the LEF check
and rule report on the 0.68 um envelope, all from the saved change) onto
the gated RTL and flow of release 1.1 (commit 40e5ae2), from the floorplan
on, at six threads. The saved change holds the floorplan, the settings, the
LEF check and the rule report; the floorplan check was not run on these
runs, and their changes to the routing steps live in no commit either. The placement came out equal to release 1.1's (the
same ``COMPONENTS`` section of ``3_place.def``), and so did the clock tree
on placement estimates. Global routing ended with no overflow, Metal5 at
26.3% of its 894,696 tracks, and 12% of the die over what detailed routing
can fill, against 7% on release 1.1.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at slow, hold at fast (ns)
     - Register skew slow / fast (ns)
     - Trunk shapes below Metal4 (rule report)
   * - The construction alone
     - -0.802 (31 endpoints), +0.009
     - 0.357 / 0.199
     - 765; 46 trunk nets off their layers after routing, 42 after the ECO
   * - With the clock balance of the ECO (record *Clock gating*), and the
       trunk nets held to Metal4 and Metal5 in detailed routing and in the
       ECO as in global routing
     - -0.810 (38 endpoints), +0.081
     - 0.254 / 0.176
     - 413; 46 nets after routing, 40 after the ECO
   * - As the second, with the trunk nets also given a length bound far
       above their length, which puts them first in detailed routing
     - -0.725 (91 endpoints), +0.055; 19 router violations after the ECO
     - 0.744 / 0.489
     - 608; 39 nets after the first ECO round, 37 after the second

In the second run, 208 of the 8,377 trunk shapes below Metal4 lay more than
1.5 um from a pin of their net, 178 of them 10 um or more, 1,730 um of
Metal3 in all, up to 53 um in one piece, on the upper levels of both band
trees (``clknet_1_*`` and ``clknet_2_*``). Their global routes keep to Metal4
and Metal5 but at the pin gcells, so detailed routing leaves them where
Metal5 is full. The bound on length in the third run left the same number
of such shapes after routing (219 against 210) and made the tree worse.

The setup miss of the first two runs is one path from the sequencer into
``u_trk_format.trk_data[18]`` through three cells in the middle row's east
gap, whose nets cross the row, 260 to 320 um each, with slews up to 1.8 ns.
The first ECO round's power recovery had removed the rebuffer cell between
two of them (``rebuffer84980``, ``sg13g2_buf_2``): its input and output
wires summed to 282 um, under the removal's bound of 300 um, and the
repair after it did not put a buffer back. Release 1.1's layout has no such
path, but the bound lets a gate of drive 1 take a 300 um net, which is a
weakness of the removal that these runs show.

Decision
--------

The 0.68 um envelope leaves room for two minimum Metal5 wires in each
1.68 um band, not three, so it takes a third of the block's Metal5, and in
five runs (two in the first sections, three above) the block's clock trunks
lost the room that kept them on Metal4 and Metal5, and the skew or setup
limits failed with them. Keeping the trunks there needs a routing step of
their own before the signal nets, which the flow does not have. Releases 1.1
and 1.1.1 therefore keep the 1.0 reserved tracks, and ``signoff/pending``
lists the envelope with this record.
