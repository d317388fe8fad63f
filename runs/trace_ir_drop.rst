Static IR drop of VDD, release 1.0 to 1.1.1
===========================================

Sign-off's static IR check gives the worst ``VDD`` drop at the sustained
window's power as 0.068% (0.813 mV) on the release 1.0 layout and 0.091%
(1.096 mV) on releases 1.1 and 1.1.1, although the block's power fell from
95.41 to 42.89 mW. ``VSS`` went the other way, from 0.086% to 0.075%. All four
figures are far inside the specification's 3% per rail. This record finds
where the ``VDD`` rise comes from.

We compared the outputs of two sign-off runs of ``--only power,ir`` at the
typical corner in the sustained window: the run on the 1.0 layout of record
*Power of release 1.0 by window* (``build/power-v1_0-sustained-ir``) and the
ir check of the release 1.1.1 run (record *Release 1.1.1*). No new sign-off
run was needed, since both folders hold each cell terminal's voltage
(``ir/NET.voltage.csv``), each grid segment's current (``ir/NET.current.csv``),
each instance's power (``power/instances.tsv``) and the DEF that was judged.
Release 1.1 was not compared on its own. Its run folder is not kept, but its
record gives the same worst cell and figure as 1.1.1's
(``drop/VDD pass 0.091333 %, 1.1 mV at _184723_ (18.518, 1205.42)``), and the
two releases share their placement.

``scripts/ir_compare.py`` reads two such run folders and prints, for each
net, whether the special wiring is the same, each run's worst point, the via
stack and local power at each worst point in both runs, and the tiles with
the most power and the worst drop::

    python3 scripts/ir_compare.py build/power-v1_0-sustained-ir \
        /var/cache/shama3df/clean/build/signoff/shama3df --labels 1.0 1.1.1

Its output and the one-off scripts behind the other figures are in
``build/trace-c/ir/``.

What stayed the same
--------------------

- The grid. The special wiring of ``VDD`` and ``VSS`` in the two DEFs is the
  same text (60,440 and 57,424 lines, equal SHA-256): the same 40 ``VDD``
  TopMetal1 stripes, the same Metal1 rails and the same via stacks between
  them.
- The feed points. ``signoff/power_sources.toml`` has not changed since it
  was written, and is the same file at commits 337f254, c0a187c and b0871ca:
  520 ``VDD`` points from x = 59.08 um and 492 ``VSS`` points from x =
  21.28 um, both at a pitch of 75.6 um.
- Supply and corner (1.20 V, typical), and both nets connected in both runs
  (``All shapes on net VDD are connected``).

Cause
-----

The worst ``VDD`` point moved. On the 1.0 layout it lay among lane 0's logic
in the middle of the block (875.0, 1144.8 um). On 1.1 and 1.1.1 it lies at
the core's west edge, on the ``VDD`` rail at y = 1205.82 um. Of the 252
``VDD`` rails, 170 start at the core's west edge (x = 7.68 um) and have their
first via stack under the first TopMetal1 stripe at x = 59.08 um, so their
westmost 51 um hang on that one stack. The other 82 start beside the west
SRAMs. The ``VSS`` rails' first stack stands at x = 21.28 um, 14 um from the
edge.

The 1.1 placement put lane 0's arc-length unit against that edge. Its 156
registers lie at x = 16 to 414 um (median 230 um), 38 of them within 150 um of
the edge. In 1.0 its 150 registers lay at x = 274 to 1404 um (median 972 um),
none within 150 um of the edge. In a box of 140 by 36 um at the west edge (x
below 140 um, y from 1186 to 1222 um) the cells draw 0.322 mW in 1.1.1
against 0.083 mW in 1.0, while the block draws less than half. Of the 187
cells there that draw more than 0.5 uW, 177 are lane 0's arc-length
registers or feed them within 15 stages. In 1.0 the box held 8 such cells,
of lane 0's geometry unit and ``candidate_set``.

The stack at (59.08, 1205.82) therefore carries 40.9 uA in 1.1.1 against
10.9 uA in 1.0, the largest current of any ``VDD`` stack in 1.1.1. A stack
with the same current in the middle of the block reads about the same drop:
the largest in 1.0, 40.1 uA at (588.28, 1561.14), read 0.737 mV at the stack,
and the west stack reads 0.828 mV. What makes the west edge the worst point
is the stub. The cells west of the stack draw their current along 51 um of
Metal1, which adds 0.27 mV, and the drop reaches 1.096 mV at the rail's end
(x = 7.9 um). Along that rail it reads, at the cell nearest each place::

    x (um)        7.9    23.0   44.0   54.6   64.6   96.2   122.4  136.0
    1.1.1 (mV)    1.096  1.094  1.006  0.828  0.805  0.855  0.761  0.546
    1.0   (mV)    0.247  0.247  0.228  0.223  0.218  0.254  0.254  0.253

The script's report at the two worst points::

    at 1.1.1's worst point 7.92 1205.82:
      1.0: nearest stack on the rail 59.08 1205.82 carries 10.9 uA; 336 cells within 75.6 um draw 0.056 mW, worst 0.269 mV
      1.1.1: nearest stack on the rail 59.08 1205.82 carries 40.9 uA; 355 cells within 75.6 um draw 0.124 mW, worst 1.096 mV
    at 1.0's worst point 875.04 1144.85:
      1.0: nearest stack on the rail 890.68 1145.34 carries 37.1 uA; 485 cells within 75.6 um draw 0.276 mW, worst 0.813 mV
      1.1.1: nearest stack on the rail 890.68 1145.34 carries 10.6 uA; 509 cells within 75.6 um draw 0.092 mW, worst 0.316 mV

Elsewhere the drop fell with the power. The mean ``VDD`` drop over all cell
terminals fell from 0.222 to 0.101 mV, and the 1.0 worst point reads 0.316
mV in 1.1.1. The block's busiest tiles of 75.6 um draw 0.398 mW in 1.0 and
0.320 mW in 1.1.1. The west column of tiles draws about as much as before
(0.840 against 0.704 mW), but in 1.1.1 it is gathered at the rows near y =
1200 um, where the tile from (0, 1134) draws 0.261 mW against 0.063 mW.

``VSS`` fell because its worst point of 1.0 (1646.4, 1421.6 um), whose stack
carried 51.2 uA, carries 5.9 uA in 1.1.1. At the west edge ``VSS`` reads
0.608 mV, with its stacks at x = 21.28 and 96.88 um. The worst ``VSS`` point of
1.1.1 (0.899 mV) lies beside ``clkbuf_leaf_0_clk_core_north103281`` at
(1939.2, 1065.7 um), whose rail has its nearest stack 52 um to the east.

.. list-table:: Static drop at the sustained window, typical corner
   :header-rows: 1

   * - Figure
     - Release 1.0 layout
     - Release 1.1.1
   * - Power (mW)
     - 95.41
     - 42.89
   * - ``VDD`` worst drop
     - 0.813 mV (0.068%) at ``_141639_`` (875.0, 1144.8)
     - 1.096 mV (0.091%) at ``_184723_`` (18.5, 1205.4)
   * - ``VDD`` mean drop over cell terminals (mV)
     - 0.222
     - 0.101
   * - Current of the ``VDD`` stack at (59.08, 1205.82) (uA)
     - 10.9
     - 40.9
   * - Largest ``VDD`` stack current (uA)
     - 40.1 at (588.28, 1561.14)
     - 40.9 at (59.08, 1205.82)
   * - Cell power, x below 140 um and y 1186 to 1222 um (mW)
     - 0.083
     - 0.322
   * - Lane 0 arc-length registers, x range (median) in um
     - 274 to 1404 (972)
     - 16 to 414 (230)
   * - ``VSS`` worst drop
     - 1.032 mV (0.086%) at ``_196833_`` (1646.4, 1421.6)
     - 0.899 mV (0.075%) by ``clkbuf_leaf_0_clk_core_north103281`` (1939.2, 1065.7)
   * - ``VSS`` mean drop over cell terminals (mV)
     - 0.219
     - 0.099

The script names the filler ``FILLER_316_0`` at the rail's end as the worst
terminal, with the same 1.096 mV as sign-off's ``_184723_`` 10 um east of it.

Outcome
-------

The rise is a change of place, not of grid or feed points: the 1.1 placement
put an active unit on the west end of the rails, where ``VDD`` has its
longest stub from the first stack. At 0.091% the block leaves 2.90% of each
rail to the chip, as the integration notes state, so nothing needs to change.
Should the drop ever matter, a ``VDD`` stack nearer the west edge, or lane
0's arc-length unit kept off the westmost 60 um, would act on this cause.
Neither was tried.

Not checked
-----------

- Release 1.1's own ir output, which is not kept. Its worst point and figure
  are taken from its record.
- Why the 1.1 placement moved lane 0's arc-length unit west. The placement
  of the gated netlist was not compared with 1.0's beyond this unit.
- Dynamic drop, and current density in the grid against the kit's limits.
- The cause of the ``VSS`` stub near (1939, 1066 um), whose rail has no stack
  at the TopMetal1 stripe at x = 1911.28 um.
- The attribution of cells to units follows each cell's outputs forward for
  up to 15 stages to the first named register, and leaves 10 of the 187
  cells unattributed.

``scripts/ir_compare.py`` stays in the project for the next change of the IR
figures. It stops with a ``FAIL`` line and exit status 1 on a missing input,
seen with a run folder whose ``ir/VDD.log`` was removed, and on an unparsed
line, seen with ``ir/VDD.voltage.csv`` cut at 9,000,000 bytes::

    FAIL: build/trace-c/ir/bad/ir/VDD.log: missing
    FAIL: build/trace-c/ir/bad/ir/VDD.voltage.csv:164218: unparsed line 'FILLER_429_1253,'
