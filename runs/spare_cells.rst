Spare cells in the base
=======================

Release 1.2 carries spare cells for fixes made in metal alone, and the eight
revision tie pairs of the ``ID`` register (specification, section Spare
cells). This record covers the layouts with them. The first two were made
with ``make BUILD_DIR=build/spares THREADS=7 eco`` on the RTL of commit
16097ff, the second with the flow of commit a811e9f; it missed setup at the
slow corner and left router violations, as described below. Two flow
changes then closed the layout: the lanes' gates taken by their loads in the
placement guides, and the clock balance at both corners (section *Lanes by
their loads, and the balance at both corners*). Release 1.2 is the fifth
run's flow with one more fix (record *Release 1.2*).

The pool
--------

``flow/spares.tcl`` placed 28 clusters in the floorplan, 24 on a grid of two
rows and six columns in each band and four beside the pin groups, from the
floorplan log::

    spares: spare_n0_0 at 262.4 1273.4 um, 40 cells and 14 ties in 4 rows
    spares: spare_s1_5 at 2810.0 739.3 um, 40 cells and 14 ties in 4 rows
    spares: spare_west at 67.7 587.9 um, 40 cells and 14 ties in 4 rows
    spares: spare_east at 3004.8 835.8 um, 40 cells and 14 ties in 4 rows
    spares: spare_apb at 1074.5 1882.7 um, 40 cells and 14 ties in 4 rows
    spares: spare_clock at 2015.8 1882.7 um, 40 cells and 14 ties in 4 rows
    spares: 28 clusters, 1512 cells, 20219.7 um2: sg13g2_sdfrbpq_1 112, sg13g2_tielo 392, sg13g2_mux2_1 112, sg13g2_a21oi_1 56, sg13g2_o21ai_1 56, sg13g2_a22oi_1 56, sg13g2_xor2_1 112, sg13g2_nand3_1 56, sg13g2_nand2_1 168, sg13g2_nor2_1 168, sg13g2_inv_1 112, sg13g2_buf_2 56, sg13g2_dlygate4sd3_1 56
    spares: 8 revision tie pairs at x 1062.12 um from y 1814.40 um down

The grid rows stand at y = 1273.4 and 1565.4 um (north band) and 385.7 and
739.3 um (south band), the columns at x = 262.4, 772.0, 1281.5, 1791.0,
2300.5 and 2810.0 um. The pool is 1,120 spare cells and 392 tie cells, 20,220
um2, which is 0.86% of the 2,356,095 um2 of standard cells in the routed block
(0.74% without the ties) and 0.35 points of utilization. The placed block
reads 62.41% (the function's cells and the SRAMs 62.06%), within the
specification's 62 +- 2%, computed from ``3_place.def`` with the LEF sizes
(``make check-floorplan`` was not run on this layout).

The rule report on the final DEF found every spare and pair intact::

    PASS padding                 0  of 35046 cells with 5 or more signal pins lack a free site beside them
    PASS spare_cells             0  faults in 1120 spare cells of 28 clusters (mix, fixed, inputs tied, outputs open; 0 in use)
    PASS revision_ties           0  of 8 revision tie pairs broken (both cells, fixed, side by side, one reader)

On a copy of that DEF with one spare MUX2 given the drive-2 master and
another set to PLACED, the report failed with exit code 1::

    FAIL spare_cells             2  faults in 1120 spare cells of 28 clusters (mix, fixed, inputs tied, outputs open; 0 in use)
         spare_s1_3_7 sg13g2_mux2_1: not fixed
         spare_n0_0 holds 3 sg13g2_mux2_1, not 4

The tie-fanout repair of placement left the spare ties whole (``364 tie(s)
keep several loads, up to 8 on net spare_clock_low_12``), the tree builder
ran with the spare flip-flops dont-touch, and power recovery and the
rebuffer removal of the ECO touched none of them. The gate that reads each
revision bit stands 29 to 63 um from its pair (x plus y).

``make equivalence`` proved the ECO netlist with the spares equal to the RTL::

    Verdict: EQUIVALENT (exit 0) ... cells of the candidate that only load a net let off: 1

The APB side
------------

The first layout placed the clusters and pairs with the flow otherwise as in
release 1.1.1. Its ECO closed setup (+0.036 ns at slow) and routed clean, but
the register skew of ``clk_core`` read 0.626 ns at slow and 0.272 ns at fast
against 0.30 and 0.15 ns. The latest registers were the 64 ``table_wdata``
flip-flops of ``core_link`` at 2.785 ns, which stood in the middle SRAM row's
west gap (x 1075 to 1115 um, y 926 to 987 um). Their gate,
``u_core_link.u_command_gate``, stood south of the row at (1195, 892) um on a
leaf of the north tap, and its subtree ran to x 1482 um and back. Placement
had put most of ``apb_regs`` and ``core_link`` into that gap, where release
1.1.1 had them in the north row's gap below the APB pins (y 1600 to 1860 um).
A placement of the same RTL without spares, from an export of commit 16097ff
into ``build/spares/base``, did the same (260 of 272 named ``apb_regs`` cells
between y 800 and 1200 um), so the change comes from the revision field's
RTL, not from the spares. It also left the revision pairs about 700 um from
their readers.

The second layout therefore holds ``apb_regs`` and ``core_link`` (1,597
cells) in an exclusive region in the north row's west gap during the first
placement (``flow/place.tcl``). Both went back north, and the skew before the
clock balance came down to 0.279 ns::

    clock balance: clk_core registers 2.187 to 2.467 ns at slow, 0.279 ns apart, aim 0.260 ns
    clock balance: 1 clock cells sized up, latest register 2.477 ns, 0.289 ns after the earliest

The clock report was not run on the second layout.

What failed
-----------

The second layout's timing at slow misses setup on 21 endpoints, and its
second ECO round left 24 router violations and 16 antenna violations::

    func   slow   setup      -0.232       -1.761       21
    func   fast   hold        0.076        0.000        0
    [WARNING DRT-9910] 24 violations are left after 20 rounds; this call does not close the route.

The worst path runs inside lane 2's arc-length unit, from
``arc_stage_context[1]`` to ``weighted[19]``, 7.37 ns of logic and wire with
its launch clock at 2.48 ns and its capture clock at 2.22 ns: 0.26 ns of the
register skew lies against it. The next ones are of lane 1's coefficient
engine (-0.11 ns). Round 1 had left such paths failing, and round 2's setup
repair added 605 buffers without closing them. The router violations (Metal2
to Metal5 shorts and spacing) all lie in one window at x 1132 to 1146 um, y
1115 to 1130 um, the north mouth of the middle row's west gap beside SRAM 4's
halo, where the links between the APB side and the south band now pass. No
spare cluster stands there (the nearest is ``spare_n0_2`` at 1281.5, 1273.4
um).

Figures against release 1.1.1
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1.1
     - First layout (no APB region)
     - Second layout (commit a811e9f)
   * - Function's cells, placed
     - 144,830
     - not counted
     - 142,754 (plus 1,512 spare)
   * - Function's cells, routed
     - not recorded
     - not counted
     - 145,651 (plus 1,512 spare)
   * - Standard-cell area, routed (um2)
     - 2,326,130
     - not recorded
     - 2,335,875 (plus 20,220 spare)
   * - Utilization, placed
     - 62.0%
     - not recorded
     - 62.41% (0.35 points spare)
   * - Setup at slow, hold at fast (ns)
     - +0.064, +0.081
     - +0.036, +0.082
     - -0.232, +0.076
   * - Register skew of ``clk_core``, slow / fast (ns)
     - 0.250 / 0.114
     - 0.626 / 0.272
     - not measured (0.291 at slow in the ECO's own estimate)
   * - Router violations
     - 0
     - 0
     - 24

The figures of release 1.1.1 are those of its record (*Release 1.1.1*). The
function's cell counts of the second layout are the DEF's components without
fill and decap cells, less the spares.

The flow at commit ccef75b
--------------------------

The flow of a811e9f was then run whole, from synthesis to the second ECO
round, in ``build/shama3df`` on eight threads (the thread count of CI). Its
figures equal those of the second layout above to the last digit (21 setup
misses, -0.232 ns, 24 router violations in the same window), so the seven
threads of the first runs did not change the result. The picture of this run
is ``runs/spare_cells.png``.

::

    func   slow   setup      -0.232       -1.761       21
    func   fast   hold        0.076        0.000        0
    FAIL register skew of clk_core at fast: 0.206 ns, at most 0.15
    PASS register skew of clk_core at slow: 0.293 ns, at most 0.30
    PASS utilization      62.4% (62 +- 2), of it 0.35% spare cells
    PASS scan_chains      8 chains hold 17642 of 17642 scan flip-flops, 112 spare flip-flops outside
    PASS spare_cells      0  faults in 1120 spare cells of 28 clusters
    PASS revision_ties    0  of 8 revision tie pairs broken

The floorplan check, the SRAM early tap, the scan shift through all eight
chains, the SRAM pin resets and every section of the rule report pass.
Sign-off's structure check passes on this layout with the spares in and no
new ``[[allow]]`` (``PASS structure 7 of 7 items passed``), so their tied
inputs and open outputs need no setting. Skew
at the fast corner misses the specification's 0.15 ns, so the second layout's
APB-side guide traded the slow-corner miss of the first layout for a smaller
one at the fast corner.

The worst setup path is the same as above. Its launch register sits two
buffer levels below the arc-stage clock gate (2.49 ns at slow), while its
capture register hangs on a leaf of the south trunk (2.19 ns), so 0.30 ns of
skew lies against a data path of 7.33 ns. The ECO's clock balance finds this
register as the one it cannot bring in (``1 registers still past 2.447
ns``). After the first ECO round the path reads -0.23 ns on the corner
parasitics, although the round's own estimate before routing was -0.016 ns.
The second round then inserts 605 buffers against 7 failing endpoints, ends
at -0.108 ns by its estimate and leaves 23 failing paths, and its routing of
those buffers leaves the 24 violations.

A third run tested whether the first round's power recovery, which stops at
0.05 ns of setup slack, is what leaves the path short: with the recovery
floor at 0.25 ns the first round still ends at -0.21 ns on the same path
(``weighted[19]``, 0.30 ns of skew against it). The recovery is therefore not
the cause, and the run was stopped after its first round. The setting was
not kept.

The three misses stood in ``signoff/pending`` with these figures until the
two runs of the next section, which close all three.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at slow (ns)
     - Skew slow / fast (ns)
     - Router violations
   * - First layout, spares without the APB-side guide
     - +0.036
     - 0.626 / 0.272
     - 0
   * - Second layout, with the guide (a811e9f, 7 and 8 threads)
     - -0.232
     - 0.293 / 0.206
     - 24
   * - Third, recovery floor 0.25 ns, first ECO round only
     - -0.21 after round 1
     - not measured
     - not routed further
   * - Fourth, lanes taken by their loads (ebf35c8, 8 threads)
     - +0.053
     - 0.331 / 0.153
     - 0
   * - Fifth, clock balance at both corners (ce62e51, 8 threads)
     - +0.052
     - 0.259 / 0.148
     - 0


Lanes by their loads, and the balance at both corners
-----------------------------------------------------

Reading the worst path's cells in ``7_eco.odb`` of the run at ccef75b showed
that the data path, not the clock, held most of the miss. Of its 7.37 ns,
the stretch from ``rebuffer156103`` to ``_134149_`` is a chain of
``sg13g2_inv_16`` pairs on nets of 0.16 to 0.24 pF: seven gates of lane 2's
arc-length selects (``_134139_``, ``_134142_``, ``_134143_``, ``_110245_``,
``_110246_``, ``_110248_``, ``_110253_``) stood at x 1400 to 1430 um, y 1130
to 1150 um, north of the middle SRAM row, while their inputs and loads stood
south of it (y 790 to 830 um), so the path went through the row's west gap
and back. They were there in ``3_place.odb`` already. The first placement's
unit vote had given them to lane 0 (and ``_110248_`` to lane 1), and the band
guide then held them in the north band. Flattening merges the three lanes'
equal context-store registers into lane 2's copy, whose selects feed all
three lanes, and the vote reads nets without direction, so gates wholly in
lane 2's cone took another lane from those shared inputs.

``flow/guides.tcl`` (commit ebf35c8) now moves a gate that the vote put into
a lane, and whose loads all belong to one other lane, into that lane,
working back from the registers; gates of other units and gates with loads
in several lanes keep their vote. On the same floorplan this moved 467 cells
(the log: ``guides: 467 lane cells moved to the lane of their loads in 6
rounds``), 156 of them from a north lane to lane 2 and 83 the other way. The
run of that flow (``make BUILD_DIR=build/vote THREADS=8 eco``) met setup at
every corner (+0.053 ns at slow) and both ECO rounds routed with no
violation::

    func   slow   setup       0.053        0.000        0
    func   fast   hold        0.077        0.000        0
    [INFO DRT-0199]   Number of violations = 0.

Its clock report failed: 0.331 ns of register skew at slow and 0.153 ns at
fast. The latest registers at slow were the eleven of x-t port 4's context 1,
lane 1 (2.647 ns). Their gate, ``sg13g2_slgcp_1``, which has one drive,
drove an ``sg13g2_buf_16`` and an ``sg13g2_buf_8`` with a 0.29 ns slew and
0.37 ns of delay, and stood two leaf buffers below the south tree's branch.
The clock balance could only size up the cells below the gate, and in the
second ECO round it did so three times, each step loading the gate more::

    clock balance: clk_core registers 2.317 to 2.603 ns at slow, 0.287 ns apart, aim 0.260 ns
    clock balance: 3 clock cells sized up, latest register 2.635 ns, 0.319 ns after the earliest

The latest register at fast was ``g_lane[0].u_fit_lane.u_geometry.entry[3].word[29]``
(1.120 ns), the one register of its gate placed 1,000 um east of the gate,
where its loads are, behind 1,213 um of clock wire.

``flow/clock_balance.tcl`` (commit ce62e51) now aims at both corners (0.26
ns at slow and 0.13 ns at fast, the limits less 0.04 and 0.02 ns), walks
through clock gates to the band taps, and tries one step up and one down on
each cell above a late register, keeping a step only if the latest register
below the cell's driver comes earlier and none comes before the earliest
register. Tried on the fourth run's final database with the walk stopping
at the gates, it stepped the gate's ``sg13g2_buf_16`` leaf down to
``sg13g2_buf_8`` (0.279 ns at slow, 0.137 ns at fast); walking through the
gates, as committed, it sized up the two leaf buffers above the gate instead
(0.262 and 0.137 ns). In the flow's run, the first round gave::

    clock balance: clk_core registers 2.317 to 2.583 ns at slow, 0.266 apart, aim 0.260; 0.967 to 1.120 ns at fast, 0.154 apart, aim 0.130
    clkbuf_2_1__f__001048_ sg13g2_buf_8 to sg13g2_buf_16, latest of its 35 registers 0.017 ns past the aim
    clkbuf_0__001048_ sg13g2_buf_2 to sg13g2_buf_4, latest of its 35 registers 0.008 ns past the aim
    clkbuf_leaf_58_clk_core_south114272 sg13g2_buf_8 to sg13g2_buf_16, latest of its 196 registers -0.021 ns past the aim
    clock balance: 3 clock cells resized, latest 2.573 ns at slow, 0.257 after the earliest; latest 1.104 ns at fast, 0.138 after the earliest

and the clock report on the routed block passes at both corners::

    PASS register skew of clk_core at slow: 0.259 ns, at most 0.30
    PASS register skew of clk_core at fast: 0.148 ns, at most 0.15
    PASS SRAM early tap at slow: 0.566 to 0.603 ns, within 0.10 to 0.70
    PASS SRAM early tap at fast: 0.213 to 0.273 ns, within 0.03 to 0.33

The fast corner keeps 2 ps: ``entry[3].word[29]`` stays 0.148 ns after the
earliest register, and no step on the cells above it helped further (the
second round resized nothing). Setup (+0.052 ns at slow) and hold (+0.077 ns
at fast) are met and the routes are clean. The block has 142,228 function
cells routed (140,766 placed), 3,423 fewer than the run at ccef75b, and
2,292,142 um2 of them (plus the 1,512 spares' 20,220 um2, 0.87% of the
standard-cell area). Release 1.2's flow (commit d34c794, record *Release
1.2*) adds one more change, in the ECO's power recovery, after the first
clean-clone run of this flow failed sign-off's slew limit on four SRAM pins.

Not run
-------

The first two runs made no picture, and ``build/spares`` holds a mix of
their files (``make picture`` began a rebuild there, which was stopped). The
run at ccef75b in ``build/shama3df`` is whole, and its checks above stand for
the second layout. Sign-off's equiv, rtl and gatesim checks were run on it
with the spares in and pass (``PASS equiv 6 of 6``, ``PASS rtl 7 of 7``, with
1,824 of 55,527 compare points resting on random cycles as before, ``PASS
gatesim 20 of 20``), and so does the project's own proof of the ECO netlist.
Sign-off's power and coverage checks, and its whole run, were first run with
the spares in on release 1.2's layout, where every check passes with no
setting for the spares (record *Release 1.2*). The fourth and fifth runs
made no picture of their own; release 1.2's picture is of the same flow with
the one later fix. The clock and reset joining of a spare flip-flop
(specification, section Spare cells) was derived from the library and the
tree's leaf size and has not been tried on any layout.
