Shama-3DF design review
=======================

The plan was reviewed before any design work by reviewers who had no part in
it and worked only from the requirements and the plan. A second review of
the plan followed, and the specification that came out of both was reviewed
again in the same way, by a reviewer who read only the requirements and the
specification. Each row gives the failing case as it was shown, its
severity, the fix that is now in the specification, and the test or run that
covers it. Bench runs are named by their ``+test`` name (see *Shama-3DF
verification plan*). A row whose test does not pass yet is listed in
``signoff/pending``.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - medium
     - With ``r = d_expected - d`` and ``T0 += sum(r*v) / sum(v*v)``, a T0
       that is 10 ns low moves to -10, -30, -70 ns over three iterations.
     - The step is ``-sum(r*v) / sum(v*v)``, and its sign is derived in the
       specification (Arithmetic, T0 solve).
     - Model self-test (+10 and -10 ns, error shrinks in every iteration);
       bench run ``arith``.
   * - R2
     - medium
     - Two sums per iteration cannot give chi-square: z = {1, 3} and
       z = {2, 2} at the same s give equal ``S_z`` and ``S_sz`` but chi-square
       2 and 0.
     - Chi-square is summed from the residuals of the fitted line (see the
       second review, case 3), so no sum of z alone stands for the spread.
     - Model self-test; bench run ``arith``.
   * - R3
     - high
     - With rotated slots, four lanes send superlayers 0, 4 and 8 to one lane
       in one slot, and three lanes send three hits to every lane in every
       slot, so two hit units drop a hit.
     - A hit unit for every axial hit that one slot can bring a lane (two at
       three lanes, three at four), and stereo distances kept for the z fit.
     - Elaboration assertion in ``fit_lane``; own regression
       (``scripts/lanes_regression.sh``) at LANES = 4, 5, 6 and 7 against the
       model, all ten runs passing at c1487be.
   * - R4
     - high
     - A spread event, a one-word event and a short one at 48-cycle spacing
       wait 46 cycles for one of two phases, 129 cycles of latency.
     - Three phases ``P / 3`` apart, four contexts, events started in
       arrival order, empty events not iterated.
     - ``model/check_schedule.py`` over random and bunched traffic; bench run
       ``bunched`` with ``FIGURE latency_cycles``.
   * - R5
     - high
     - At 48-cycle spacing events always overlap, so a shadow that loads only
       between events never loads, or loads while an event is half loaded.
     - The shadow loads on a commit, at any cycle; every event copies the
       constant set at its header.
     - Bench runs ``commit`` and, for ``SL_MASK``, ``mask``.
   * - R6
     - high
     - After ``rst_core_n`` alone the shadow holds reset values while APB
       reads back the programmed set.
     - Constant registers are not reset; after its reset the core asks for
       the committed set and drops events until it has it.
     - Bench runs ``core_reset`` and, for ``SL_MASK``, ``mask_reset``.
   * - R7
     - high
     - ``rst_apb_n`` just before the core samples a held table write clears
       address and data while the request is still seen, and writes a bin
       nobody addressed.
     - Held address, data and constants have no reset; only request,
       acknowledge and protocol state are reset.
     - Bench run ``reset_edges``. ``SL_MASK`` of release 1.2.1 is reset by
       ``rst_apb_n``, and ``mask_reset`` cuts a ``COMMIT`` of it at 3 to 17
       cycles. It failed on the first mask RTL, whose crossing register was
       the one that the reset clears, and passes since the core samples a
       copy without reset (``afae156``, verification plan, section Results).
   * - R8
     - high
     - After stitching, ``scan_out`` is driven by a flip-flop in ``func`` with
       no output delay, and a 10 ns shift budget exceeds the 7.86 ns period.
     - Each ``scan_out`` leaves through an AND gate with ``scan_mode``.
     - ``signoff run --only timing`` in both modes on the stitched netlist
       (not run yet: scan is stitched in the first full pass).
   * - R9
     - high
     - A 0.62 um reserved-track blockage plus the router's spacing leaves one
       Metal5 track in four usable, and a 0.48 um Metal5 track pitch does not
       align with a 1.68 um reservation.
     - A 0.20 um blockage on each reserved centre line, the project's own
       Metal5 tracks at 0.42 um on the reserved grid.
     - Floorplan check (usable tracks per 1.68 um); rule report (not built
       yet).
   * - R10
     - medium
     - Three SRAMs with four 100 um gaps need 2,753 um, more than a small
       core gives.
     - Rows flush with the west and east core edges, two inner gaps of at
       least 100 um, minimum core width 2,553 um.
     - Floorplan check (row width against core width).
   * - R11
     - medium
     - With only the bin clamped, t = -0.25 reads bin 0 with fraction 0.75,
       times above 511 give a sawtooth, and a clamped hit still feeds its
       slope to the T0 sums.
     - The corrected time is clipped before it is split, and a clipped hit
       enters the T0 sums with ``v = 0``.
     - Model self-test; bench run ``arith`` (t = -0.25, 0, 511.5, 512.0,
       515.6 ns).
   * - R12
     - medium
     - A ``cells`` limit of twice the plan lets synthesis reach 312,000
       cells, more than sign-off fits on this machine.
     - None to the limit, which is a ceiling. The cell count of the first
       synthesis sets ``LANES``.
     - Cell counts in the run records.
   * - R13
     - low
     - The core centre lies over the middle SRAM, so the solver cannot stand
       at the centre beside a gap.
     - ``t0_solver`` and ``event_seq`` in the south band below the centre
       of the middle row.
     - Layout picture of the first placement.

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - high
     - ``rst_core_n`` falls about 100 ps before the SRAM clock edge during a
       table write. The clear reaches the address flip-flop before the write
       enable's, so the address moves inside the macro's window while the
       write is enabled, and the tables are never reloaded after the reset.
     - The SRAM enables are cleared by a reset that is synchronous in both
       edges, and the address and data flip-flops have no reset.
     - Bench run ``reset_edges`` (a core reset at the write edge, then
       readback). RTL simulation clears every flip-flop at once and cannot
       show the hazard itself, so a structural check of the netlist stands
       beside it (planned with the first full pass).
   * - 2
     - high
     - Set A committed, half of set B written, then ``rst_core_n`` alone: the
       core asks for the committed set and gets half A and half B.
     - ``committed`` is cleared by every constant write and set only when a
       transfer is acknowledged; constant writes wait during a transfer; the
       shadow stays invalid without a committed set.
     - Bench runs ``reset_edges`` and, for ``FORMAT`` writes during the
       automatic transfer, ``mask_reset``.
   * - 3
     - medium
     - ``chi2 = S_zz - z0 * S_z - cot * S_sz`` for four hits on a line at
       s = 400 to 1000 mm gives about 33 instead of 0, because rounding cot by
       2^-14 moves ``cot * S_sz`` by 33.
     - The fit keeps the z values of the third iteration and sums the
       weighted squared residuals of the fitted line.
     - Model self-test against floating point; bench run ``arith``.
   * - 4
     - medium
     - A 1.06 um Metal5 stripe between reserved tracks leaves 0.21 um to a
       chip wire on a reserved track, and the kit asks 0.24 um beside a wide
       shape with a long parallel run.
     - Metal5 stripes and wide via pads at most 1.00 um wide, centred
       between reserved tracks.
     - Rule report, which checks wide shapes against 0.24 um from the
       reserved wire (not built yet).

Review of the specification
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - medium
     - ``rshr(T0_4, 4)`` gives 2048 for T0 of 32760 or more, which wraps to
       -2048 in the 12-bit field.
     - The field is clipped to 12 bits, and a clip sets ``value_saturated``
       on the words of a non-empty event.
     - Model self-test; formatter change checked by the RTL smoke bench with
       stubbed lanes. No bench case reaches T0 of 32760 yet.
   * - S2
     - medium
     - ``rst_core_n`` falls 50 ps before the edge that ends the cycle in which
       a table write is set up. The SRAM enable and address-select
       flip-flops take the synchronous reset but their inputs come from
       flip-flops that the reset clears at once, so they can capture
       different values, and a write can go to a lane read's address.
     - The SRAM write pin is the write flip-flop and the address select
       together, so a write always goes to the held table address with the
       held data, or does not happen.
     - Structural check ``sram-reset-check`` on the netlist; bench run
       ``reset_edges`` (a core reset at the write edge, then readback).
   * - S3
     - medium
     - After ``rst_apb_n`` cuts a table read, the core finishes it late and
       its acknowledge completes the next command with the old data.
     - Already handled: the core acknowledges only while the request is still
       high, and the APB side waits for its synchronizers to settle and for
       any acknowledge to fall. The interface now states it.
     - Unit bench of the crossing (APB reset during a table command); bench
       run ``reset_edges``.
   * - S4
     - medium
     - With ``committed`` set and the core held in reset, the automatic
       transfer starts and stalls the APB bus for the whole reset. A command
       20 ns after ``rst_core_n`` falls is carried into a core in reset.
     - Already handled: ``core_wants_constants`` is 0 in reset, and a command
       in flight ends with ``apb_pslverr`` once ``core_ready`` reads 0. The
       interface now states both.
     - Bench run ``core_reset``.
   * - S5
     - low
     - The interface said that ``rst_apb_n`` clears the acknowledge flip-flop,
       which belongs to the core and which the plan keeps.
     - The interface now says that only the request and the APB side's
       synchronizers are cleared.
     - Bench run ``apb_reset``.
   * - S6
     - low
     - The SRAMs stand flush with the core edges, so a rule report that pads
       every master with five or more pins fails on the six end macros.
     - Padding applies to standard cells (LEF class CORE); the SRAMs have
       their own halo. The specification now says so.
     - Rule report.

Review of the clock gating plan
-------------------------------

The clock gating plan of release 1.1 (specification, section Clock gating)
was reviewed before its RTL was taken into the design, by a reviewer who had
no part in it and read only the requirements, the specification and the
release 1.0 RTL. The reviewer worked every gated group's enable against the
cycles in which its readers use it, including a coefficient job picked in
its predecessor's last step, two z fits seven cycles apart, a table read
just before a read window, the stereo read skip from power-up, a kill, and
each reset alone, and found them sound. Summing the planned duties against
the 1.0 power report gives about 39 mW of the 47.7 mW that the always-clocked
flip-flops took at sustained load, against the 14.3 mW that the goal needs.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - medium
     - The plan put the three 16-bit event counters behind one gate opened
       by any increment, as a group whose hold multiplexer goes away. Read
       that way, every accepted header also steps ``DROPPED`` and
       ``PROTOCOL``, and ``DROPPED`` reads 240 after the sustained workload.
     - The RTL keeps each counter's own increment select and saturation
       under the shared gate, and only the hold of the idle cycles goes. The
       plan's row now says so.
     - Bench runs that read the three counters against the model:
       ``protocol`` (221 accepted, 2 dropped, 103 protocol errors),
       ``core_reset``, ``reset_edges``, ``apb_reset`` and ``arith``.
   * - G2
     - low
     - The fast-corner skew limit rests on both registers of a scan hop
       sharing the tree down to its last two or three levels. A hop from one
       gate's subtree into another's shares it only above both gates, which
       take 0.13 to 0.20 ns at the fast corner, so its derates take about
       0.05 ns and a hop at 0.14 ns of skew fails hold without a delay cell.
     - The derivation (specification, section Clock tree) now covers hops
       within one subtree only, and hops across gates are left to the shift
       mode's hold repair. The limit stays.
     - Sign-off's hold slack in ``shift`` at the fast corner, the clock
       report, and the scan shift simulation of all eight chains.
   * - G3
     - low
     - The row of the SRAM capture register named ``lane_read_stage[1]`` as
       its reader's qualifier. Its reader, the interpolation into the read
       bus, uses it a cycle later, under ``lane_read_stage[2]``.
     - The row names ``lane_read_stage[2]``. An assertion in ``xt_port``
       (``capture_loaded``) holds that a lane read reaches the bus only from
       a capture of the cycle before.
     - The assertion, in every bench run.

Reach of the gated branches
---------------------------

Release 1.1.1 brought the branches that the clock gates had taken out of the
bench's reach back into it from the ports (*Shama-3DF verification plan*,
section Coverage). One instance of them stays out of reach of every port
input.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - low
     - In the last lane (``LANES - 1``) the coefficient engine never kills a
       running job (``else if (killed)``). That lane's record is the last of
       its event, so its job starts only after the event's last word, and a
       complete event is never abandoned. A later abandon always names the
       context that is loading, never one whose job runs.
     - None. All lanes are one module, and every other lane reaches the
       branch, so the logic stays. In the last lane it is a compare of two
       context bits and the clear of ``stage``, which never act and change
       nothing that a port shows.
     - Bench run ``protocol`` (cuts while a job runs, in every lane but the
       last); ``signoff run --only coverage``, which counts the module once
       for all its instances.

Review of the spare cells, the revision field and the metal-change stage
------------------------------------------------------------------------

Release 1.2's spare cells, revision field and metal-change stage
(specification, sections Spare cells and Metal-only changes; *Shama-3DF
interface*, section Revision; *Shama-3DF integration notes*, section
Metal-only changes) were reviewed by a reviewer who had no part in them and
read the requirements, the specification and the flow's scripts for the
three. The cases were worked on the second layout of the record *Spare cells
in the base*, in its first ECO round (``7_eco_1``), whose DEF, netlist and
parasitics belong to one run. The pool measures 20,219.7 um2 from the LEF
sizes, 0.87% of the 2,326,674 um2 of standard cells in that DEF, and the
routed block stands at 63.1% utilization, both within the specification's
bounds. At three lanes lane 2 stands in the south band, where every cluster
but the three at the band's west and east ends has a ``clk_core`` leaf with
room within 8 to 29 um. A fix in ``trk_format`` is served by ``spare_east``
at the east pins, and a fix in ``apb_regs`` by ``spare_apb``, which has a
``clk_apb`` leaf with room 31 um away. The eight revision pairs are whole: each tie-hi and tie-lo stand
1.92 um apart and fixed, each bit has exactly one reader 29 to 63 um away,
and bit 5 alone reads its tie-hi (0x20). The layout's antenna check gives 0
violations. The stage's script was read line by line but not run, since the
trial change's base lines are still placeholders. Its refusal of base-layer
statements, unknown instances, pins and nets, second drivers and changed
cells, its antenna cure by bridges, and sign-off's ``[frozen]`` table (the
base's final DEF, keeping ``base_layers``, ``pins`` and ``outline``) were
found sound. Not covered: the base rebuild and its checksum, the stage's
routing and timing repair on a real change, the clock arrival of a joined
spare (the figures below are loads and distances, not timing), the shift
mode's hold on scan hops of a leaf that a spare joins, and whether sign-off
takes the unclocked spare flip-flops without an allowance.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - medium
     - A change clocks a spare flip-flop from a leaf of ``clk_core``. The
       base's register skew at slow is 0.289 ns in the ECO's own estimate,
       11 ps inside the 0.30 ns limit, and the specification asks the stage
       to check the clock report at both corners afterwards. ``make metal``
       runs the stage, extraction, timing, the GDS and the flow's gate, and
       nothing that measures skew or the early tap. ``make clock-report``
       and the rule report read ``7_eco`` unless told otherwise, and
       sign-off's clock check only asks for 300 ps from the mean. A change
       that breaks the skew limit therefore passes ``make metal``, sign-off
       does not hold it to the limit, and the rule report is never made on
       the change's layout.
     - ``make metal`` ends with ``make metal-reports``: the clock report
       on ``8_metal.odb`` with its parasitics at slow and fast and the rule
       report on ``8_metal.def``, both into the change's build folder, and
       the target fails when either fails.
     - Run record *Metal-change stage*, section Reports on the change's
       layout. On the trial layout the clock report fails with the base's
       own skew (0.626 ns at slow, as on the base) and the target fails. The
       rule report passes, and the target passes on the second spares
       layout (0.293 ns at slow). A change's own skew is still unseen, since
       no change has joined a spare to a leaf.
   * - M2
     - medium
     - A register added to ``seg_unpack`` takes a flip-flop of
       ``spare_west``. The nearest ``clk_core`` leaf with fewer than eight
       loads is 313 um away, so the join adds about 56 fF to a leaf of 20 to
       40 fF, where the specification's derivation assumes 50 um and 11 fF.
       Seven clusters have no such leaf within 100 um (``spare_west`` 313 um,
       ``spare_clock`` 177, ``spare_s0_0`` 127, ``spare_east`` 111,
       ``spare_s0_5`` 111, ``spare_s1_0`` 102, ``spare_apb`` 97). Of the 571
       clock gates, 19 have eight loads on every leaf (for example
       ``u_core_link.u_answer_gate`` and the capture gates of x-t ports 0, 1,
       2 and 5), so a register under their enable has no leaf that the rule
       lets it join.
     - The specification, section Spare cells, lists the seven clusters
       with their distances. A spare flip-flop there is clocked through a
       spare BUF2 whose input joins the nearest leaf with room, under a full
       gate it takes a free-running leaf with a spare MUX2 as the hold, and
       the clock report that ``make metal`` runs judges the skew. Open: a
       flow change to the spare placement or the tree builder that leaves a
       leaf with room within 100 um of every cluster.
     - Figures from a query of the leaf nets of ``7_eco_1.def``. Release
       1.2.1's superlayer mask clocks 48 spare flip-flops (run record
       *Superlayer mask in metal on release 1.2*): 36 joined directly to
       leaves 58 to 464 um away, among them ``spare_s0_0`` at 290 um, and 12
       through a spare BUF2 of their own cluster. Register skew stays at
       0.258 / 0.149 ns. A BUF2 that drove 1,000 um of clock wire itself gave
       its registers 335 ps of slew at typical, over sign-off's 150 ps, so
       the long wire goes to the BUF2's input from a strong leaf. Closed for
       the clusters that change used. The flow change to the spare
       placement is left to the next all-layer release.
   * - M3
     - low
     - A register with reset added by ``spare_west`` or ``spare_east`` must
       take "the same net that resets the registers around it", but every
       register nearer holds ``RESET_B`` on a tie-hi net. The nearest
       register on the core reset is 555 um from ``spare_west`` and 475 um
       from ``spare_east``, beyond the 432 um that the specification's BUF2
       figure covers.
     - The specification, section Spare cells, states both distances. A
       spare flip-flop of ``spare_west`` or ``spare_east`` takes its reset
       from the nearest register on the core reset through spare BUF2 cells
       of the clusters on the way, at most 432 um of wire each. Open: a flow
       change to the spare placement that puts a core-reset register or
       reset leaf within one BUF2's reach of the edge clusters.
     - Figures from a query of the reset nets of ``7_eco_1.def``. The
       chained reset is untried. Release 1.2.1's registers with reset stand
       in ``spare_n0_1``, ``spare_n1_2`` and ``spare_n1_1`` on APB reset
       leaves up to 900 um away with no BUF2, and no change has yet used a
       flip-flop with reset in ``spare_west`` or ``spare_east``. Open.
   * - M4
     - low
     - Every load of a touched net fails setup. The first round puts them all
       behind a spare buffer, on the buffer's new net, but marks only the old
       net as mended once. The next round finds them failing on the new net
       and puts a second buffer in series, then a third, where the
       specification allows one buffer a net and then a stop.
     - A net gets one spare buffer and the stage stops if it still fails
       (ca95ac0). The buffer's new net is now marked like the net it came
       from, which that commit had left out for the case of every load
       failing.
     - Read, not run: no change has failed setup behind a buffer since. The
       earlier chain is in the run record *Metal-change stage*.
   * - M5
     - low
     - The change's checksum covers the base's ``7_eco.def``, but the stage
       starts from ``7_eco.odb`` in the same folder. The ECO writes the
       database before the DEF, so a run stopped between the two, or a
       database copied in by hand, leaves a new database beside an old DEF
       whose checksum still matches.
     - The change file carries ``base odb_sha256`` beside
       ``def_sha256``, and make compares both before the stage reads the
       database. A rebuild gives the same database bytes, as it gives the
       same DEF.
     - Run record *Metal-change stage*, section Base checksums: both sums
       match on the trial's base, and the base's DEF beside another layout's
       database stops the target.
   * - M6
     - low
     - A change wires a spare MUX2, or the stage takes a spare buffer or
       delay cell for timing. Once the rule report runs on a change (M1), it
       fails on that spare unless it is in ``spare_in_use`` in the layout
       settings. Listing it there
       edits a release script, which the specification forbids for a change,
       and changes the release layout's stamp, so make rebuilds the release.
       The spares that the stage picks for timing are named only in its log.
     - The rule report of a change reads the change's ``spare``
       statements and the stage's ``8_metal_spares.txt``. A spare in use
       still counts in its cluster's mix and must stay fixed. ``spare_in_use``
       is gone from the layout settings.
     - Run record *Metal-change stage*, section Spares in use: a spare BUF2
       wired into a copy of the trial DEF fails the report unlisted and
       passes listed. The stage has not yet written a list on a real
       change.
   * - M7
     - low
     - The integration notes say that the block has full scan in eight
       chains and that the chip takes a change's GDS and netlists in place of
       the release's. A change that uses a spare flip-flop adds a register
       outside every chain, and the notes do not say so.
     - The integration notes, section Metal-only changes, say that spare
       flip-flops in use stay outside the chains and that the change's
       record lists them, and the specification, section Spare cells, says
       it once.
     - Documents only. No change has used a spare flip-flop yet.

Review of the superlayer mask
-----------------------------

Release 1.2.1's superlayer mask (*Shama-3DF interface*, sections Superlayer
mask, Commands, Resets and Requests that can meet; specification, sections
Spare cells and Metal-only changes) was reviewed by a reviewer who had no
part in it. The review read the RTL change against release 1.2 (``d34c794``),
the change file, the release 1.2 netlist that it edits (``7_eco.v``) and the
change's layout netlist (``8_metal.v``), where all 404 ``connect``
statements, the masters and the revision step were found as written. Pin functions were taken from the kit's Liberty, and each net
that the change taps was traced back to registers and ports by a script:

- ``_037675_`` is 1 unless ``apb_paddr[15:2]`` addresses ``FORMAT``, so the
  two spare inverters give the decode.
- ``_016552_`` is the complement of ``decoding`` (``apb_psel``, state idle,
  ``settle[3]``) and ``net108368`` is ``apb_pwrite``, so each readback MUX2
  passes the old ``D`` of ``apb_prdata[16+i]`` except in the first cycle of a
  ``FORMAT`` read, where the RTL loads ``register_data``.
- ``_072596_`` is the ``D`` of ``armed`` (``arm_command || arm_automatic``),
  ``_001687_`` is ``load_constants`` (the enable of the shadow's clock
  gate), ``net94232`` is a buffer of ``header_valid``'s output, and
  ``net108433`` and ``net108434`` are ``seg_data[60]`` and ``seg_data[61]``.
- The buffer trees of ``word[19]`` and ``word[39]`` are two inverters deep,
  so every load sees the true bit. The masking MUX2 cells take the
  registers' outputs, and all nine present loads of each bit (the AND2 of
  three x-t ports and ``segment[k]`` bit 1 of three lanes) moved, while
  curvature bit 19, ``phi0`` bit 7 of lanes 0 and 2 and the scan hops
  stayed. Lane 1's two ``phi0[7]`` registers take the true bit from
  ``net94503`` through two BUF2.

The APB register clocks from leaves of ``u_store_gate`` (four of them
through one BUF2) and resets from the synchronized ``rst_apb_n``. The copy,
shadow, one-cycle-old, event and segment registers clock from free leaves of
their own clock and hold ``RESET_B`` at 1 through a spare inverter, as their
RTL has no reset. No new or tapped net has more than eight loads, the
revision reads 0x21, the rule report on the change's DEF passes with 96
spares in use, and every unrouted net of that DEF is without loads.

Worked cycle by cycle on the RTL, an event uses the shadow of its header's
cycle. A shadow load in the header's cycle is seen by the next event only,
as with ``event_seq``'s copies of the other constants, and the earliest
segment word, two cycles after the header, meets the event mask loaded the
cycle before. The last segment word before a header, an abandoned event, a
dropped header (no free context or shadow invalid), an empty event followed
at once by a header, a ``COMMIT`` while an event loads, and each reset alone
with a mask set, with a ``FORMAT`` read in the first cycle after it, give the
outcomes that the interface states (a ``FORMAT`` write there is row E4). In shift mode the new
registers stay outside every chain and feed only ``D`` pins of chain
registers, which ignore them. The APB register loads ``apb_pwdata`` whenever
``apb_paddr`` addresses ``FORMAT``, as in the RTL. The shadow loads only on
``load_constants``, where the RTL's transparent clock gate loads it in every
shift cycle, and no output shows the difference. The bench runs ``mask``
and ``mask_reset`` pass at three lanes on this commit. Not checked: the
change's netlist against the patched RTL by the equivalence check, the bench
at other lane counts and on the netlist, timing beyond the change's own
reports, and the test coverage that the new registers cost, since they hold
no known value after a shift.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - medium
     - ``make metal`` on the change fails its clock report. The register
       skew of ``clk_core`` at fast is 0.151 ns against 0.15 (release 1.2:
       0.149). The latest register,
       ``g_lane[0].u_fit_lane.u_geometry.entry[3].word[29]``, arrives
       1.1177 ns instead of 1.1151, and the earliest is unchanged. Its clock
       path is untouched, but the stage rerouted ``net95875`` beside
       ``clknet_2_1__f__001048_``, which adds 4.7 fF of coupling to that
       0.18 pF net, and the leaf buffer's input arrives 1.9 ps later with a
       slower slew. Make stops there, so the rule report is not made on the
       final layout (run by hand it passes), and ``signoff/pending`` does not
       list the miss.
     - Partly fixed. The stage's timing repair now times the base and every
       round in both modes at three corners and takes in every endpoint
       that the change took more than 5 ps from and left below 0.05 ns.
       Where a changed net couples 1 fF or more onto such a path, the
       shorter of the two nets is routed again with two free tracks on each
       side. Open: the stage does not judge clock skew, so a neighbour
       moved beside a clock net is still found only by the clock report,
       and the untouched reroutes are not held down (1,310 against 768).
     - The clock report of ``make metal``. A trial after release 1.2.1 held
       the neighbours' wires during the stage's detailed route (record
       *Metal change with held neighbour wires*): 511 untouched nets moved
       against 768, but a new net coupled 23.8 fF onto a weak register's
       output and functional setup failed by 0.016 ns. With the new repair
       (record *Metal-change stage: repair of coupling victims*) the
       superlayer mask reaches +0.027 ns of functional setup against 1.2.1's
       +0.019 ns, ``operand_z[0]`` to ``product_b[37]`` +0.113 ns, skew
       0.259 / 0.149 ns, with 1,531 nets rerouted (1,310 untouched).
   * - E2
     - low
     - The specification's table in section Metal-only changes names
       ``u_apb_regs.cross_superlayer_mask`` as the APB register reset by
       ``rst_apb_n``. In the RTL that register is ``superlayer_mask``, and
       ``cross_superlayer_mask`` is the copy without reset that the core
       samples. Built from the table, the core would sample a register that
       ``rst_apb_n`` clears, the fault of case R7. The table also has no row
       for the copy (nine flip-flops in ``spare_n1_3``, ``spare_n0_1`` and
       ``spare_n1_1``, two BUF2 on ``clk_apb``, two BUF2 for the arm enable
       and a delay cell before shadow bit 8), and the readback takes one
       NOR2 and two NAND2.
     - The table follows the change file, with a row for the copy
       (specification, section Metal-only changes).
     - Documents only.
   * - E3
     - low
     - ``signoff/pending`` lists ``mask_reset`` as failing on an RTL fault
       and coverage as unmeasured because of it, and row R7 and the
       verification plan's Results say the same. The fault was mended by
       the copy without reset, and ``mask`` and ``mask_reset`` both end in
       ``BENCH PASS`` on this commit (``scripts/lanes_regression.sh`` at
       three lanes).
     - Both rows have left ``signoff/pending``. Sign-off's bench and
       coverage checks passed on ``9868285``, and R7 and the Results say so.
     - Bench runs ``mask`` and ``mask_reset``.
   * - E4
     - low
     - ``rst_core_n`` alone with a mask set, then a ``FORMAT`` write whose
       setup phase comes at the first ``clk_apb`` edge after the reset ends.
       ``core_wants_constants`` reaches the APB side later
       (*Shama-3DF interface*, section STATUS bits), so the write is stored
       first and clears ``committed``, the automatic transfer never starts,
       and every event is dropped until the next ``COMMIT``. The
       interface's row for this reset says that the automatic transfer
       brings the committed mask back and that a ``FORMAT`` write during it
       waits. The general rule
       in section Commands gives the outcome, but the row does not.
     - The interface's row now states that a constant write stored before
       the transfer starts leaves the shadow invalid until the next
       ``COMMIT``. The logic stays, since a set rewritten after the reset
       must not reach the core half old.
     - None yet. In ``mask_reset`` the first access after the core reset
       is a ``FORMAT`` read, and its writes come during the transfer.

Review of release 1.3's clock root, margins and spares
------------------------------------------------------

The layout changes for release 1.3 since release 1.2.1 (``55c6463``) were
reviewed against the requirements and the specification, sections Clock
tree, Floorplan, Spare cells and Metal-only changes. These are the scripted
clock root, the move of sinks off the wrong band tree, the clock balance's
early-register pass, the ECO's margins and weak-driver rule, the corner
keep-outs, the spare reach check and the metal-change stage's repair of
coupling victims. The scripts were read line by line and the cases worked by
hand on this design (nine SRAMs in three rows, two band taps in the middle
row's east gap, about 17,400 registers behind 358 clock gates, fanout limit
8), with the figures of the records *Clock root, band trees and margin for
release 1.3*, *Timing margin and clock root for release 1.3* and
*Metal-change stage: repair of coupling victims*. No run was made. The root
buffer and its repeater stand where section Clock tree puts them, each is
sized among the three buffers and then fixed and dont-touch with both trunk
nets, and every later step that resizes clock cells stops at fixed or
dont-touch cells. A moved sink hangs on a band-tree net before and after, so
its clock passes the same clock gates and no loop can form. The load count of
a new leaf's driver is read from the live net, so two moves can not take it
past eight, and the removal of emptied cells skips fixed and dont-touch cells
and stops at the taps. The trunk rule, the rule report, the clock report and
the floorplan check find clock cells by structure, not by name, so the new
leaves and the root's nets fall under the right rules. The early-register
pass times every register that a step can move, never goes below size 2,
restores a rejected step and runs before the ECO's setup and hold repairs.
The reset-tree walk holds the buffers, inverters and bypass multiplexers back
to the synchronizers and the port buffers, leaves spares and tie nets alone,
and releases exactly the cells that it held. It also holds the few buffers
from ``scan_mode`` to the multiplexers' select, which costs nothing. The 1.55
ns shift margin acts on the reset paths alone, since every other shift path
has tens of nanoseconds in hand. The spare grid matches section Spare cells.
The four keep-outs take 11,200 um2 (0.19% of the core), and no cluster,
revision pair, tap or root cell stands in them. Not checked: how often the
tree builder places band-tree cells across the row as in row N1, the signal
type that the database gives the root's trunk nets (the metal-change stage
keeps clock nets off its rerouting by that type alone), sign-off's clock
slew at typical after the early-register pass, and the rule report on run
F's layout, since the record gives it on run E's.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - N1
     - medium
     - The move after the tree builder (``flow/cts.tcl``) looks at sinks
       only. Every band-tree cell is skipped as a load, and of the leaf that
       a moved group joins, the leaf's own side is checked but not that of
       its driver, whose net the new leaf is connected to. On the layout of
       revision 0x30 the south tree had a leaf north of the row
       (``clkbuf_leaf_45_clk_core_south`` at (246, 1308) um), so south-tree
       cells do stand there. Where such a cell drives a south-side leaf
       within 150 um of x-t port 3's gates, their new leaf hangs on a net
       that crosses the row, and a band-tree buffer whose own input crosses
       the row is never moved. The 0.10 ns check uses placement estimates,
       which leave out the way round the row, and the fast skew has 3 ps
       left.
     - Take a leaf only where its driver also stands on the sink's side of
       the row or in the gap, and log every band-tree net with its driver
       and a load on opposite sides, tree cells included. Open.
     - Not covered. Only the clock report's skew would show the result.
   * - N2
     - low
     - The clock balance now also moves early registers later: each clock
       cell above a register more than the aimed spread before the latest
       one steps down, never below size 2, while no register of the cell
       passes the latest and the slew at its loads stays within 0.20 ns.
       Section Clock tree still describes only the steps above late
       registers and gives neither the slew bound nor the size floor. The
       pass also moves the mean register arrival later, which is open at
       2.197 ns against 2.00 ns.
     - Describe the pass in section Clock tree with its slew bound, its
       size floor and its cost in mean arrival. Made in section Clock tree.
     - Documents only. Run F of record *Clock root, band trees and margin
       for release 1.3* (17 cells sized down in the first ECO round, fast
       skew 0.154 to 0.147 ns against run E).
   * - N3
     - medium
     - Where a weak driver has no size 2 (``sg13g2_a22oi_1``,
       ``sg13g2_nand4_1``, ``sg13g2_xor2_1``, ``sg13g2_o21ai_1`` and
       others), ``flow/weak_drivers.tcl`` puts an ``sg13g2_buf_4`` at the
       driver's origin and counts it as mended. Nothing times the path
       afterwards or takes the buffer out again. The rule runs after the
       last functional setup repair of each ECO round, so in the second
       round a path left at +0.10 ns through such a cell gets one more
       buffer stage, and only hold repair, the shift repairs and routing
       follow.
       The trial of record *Timing margin and clock root for release 1.3*
       found two such cells in its second round.
     - Time the worst path through the driver before and after each change
       and undo a change that loses slack, then repair functional setup to
       the 0.15 ns margin once more after the rule. Open.
     - Not covered. Runs B to F found no weak driver, so the buffer has
       never been inserted.
   * - N4
     - low
     - Section Metal-only changes, subsection Timing, states as a property
       of the base that no net on a path within 0.15 ns of its setup limit
       is driven by a size-1 cell with more than 0.30 ns of slew. The ECO
       only counts such drivers into its log after hold repair. The shift
       repairs and the ECO's routing come after that count, and no report
       or gate fails on a weak driver left in ``7_eco``.
     - Count weak drivers on the final database with sign-off's parasitics
       in the ECO's reports, and fail the flow's gate unless
       ``signoff/pending`` lists them. Open.
     - Not covered.
   * - N5
     - medium
     - Row M2 left the flow change to the spare placement to the next
       all-layer release. Release 1.3 keeps ``flow/spares.tcl`` as it was
       and adds only the check. On run F's layout seven clusters have a free
       flip-flop over 100 um from a ``clk_core`` leaf with room
       (``spare_west`` 218 um, ``spare_apb`` 200 um, ``spare_clock`` 173 um,
       ``spare_east`` 136 um, ``spare_s0_0`` and ``spare_s0_5`` 115 um,
       ``spare_s1_0`` 111 um), so a register added there in metal still
       needs the spare BUF2 or the long clock wire of section Spare cells.
     - After the tree builder, for each cluster without a leaf with room
       within 100 um, move one register of the nearest free leaf onto a
       neighbouring leaf of the same driver that has room. Open.
     - ``make spare-reach`` on run F's layout, open in ``signoff/pending``
       as ``spare_clock_reach``.
   * - N6
     - low
     - ``scripts/spare_reach.tcl`` counts as a leaf every net with a
       register clock pin and fewer than eight loads whose driver carries
       ``clk_core``, so the leaves below a clock gate count too. Section
       Spare cells lets only a register under that gate's enable join such
       a leaf, and a free-running register must take a free leaf. A cluster
       beside an x-t port's gated context registers therefore passes while
       its nearest free leaf with room can lie far beyond 100 um, and the
       seven clusters of row N5 are a lower bound.
     - Count a leaf as free only where no clock gate stands between it and
       its tap, and report the distance to a free leaf beside that to any
       leaf. Open.
     - Not covered.
   * - N7
     - low
     - On run F's layout ``spare_west`` reads 431.8 um from a register on
       the core reset against 432 um, and the ``spare_reset_reach`` row
       left ``signoff/pending``. No flow change brought it there (the
       layout before read 466 um), the figure runs from the flip-flop's
       clock pin to the register's centre rather than between the reset
       pins, and section Spare cells still gives 555 and 475 um and the
       chained BUF2 for the edge clusters. The next placement can take it
       past the bound, and ``make spare-reach`` then fails with no pending
       row.
     - Measure between the reset pins, keep the row in
       ``signoff/pending`` until a flow change puts a core-reset register
       within reach with margin, and give section Spare cells the current
       figures. Open.
     - ``make spare-reach`` on run F's layout (431.8 um).
   * - N8
     - low
     - The metal-change stage's respacing refuses a clock net, a net that
       already has a rule and a net spaced before, and then gives the rule
       to the other net of the pair. In round 2, a victim whose shorter net
       (``operand_z[0]``, 279 um) was spaced in round 1 and still takes
       1 fF or more from ``mask_copy_7`` gets the rule on the changed net,
       which can be 800 um long. Subsection Timing routes the shorter net
       only, and record *Metal-change stage: repair of coupling victims*
       dropped the rule on the changed net because it moved 1,568 to 1,832
       nets, each of which can couple onto a clock net as in row E1.
     - Give the rule to the shorter net only and stop on a victim whose
       shorter net already has it, or state in subsection Timing when the
       longer net may take it (a clock net as the shorter one). Open.
     - Not covered. The record's run mended its victims in one round.
   * - N9
     - low
     - A hold victim is any hold check that the change takes more than 5 ps
       from and leaves below 0.05 ns, and each one with 1 ns of setup in
       hand gets a spare delay cell. Subsection Timing gives a delay cell to
       a load that fails hold. A scan hop in shift that a moved neighbour
       wire takes from +0.06 to +0.04 ns thus uses one of the block's 56
       spare delay cells where no repair is needed.
     - Insert a delay cell only for negative hold slack and list the others
       as the setup victims are listed, or give the 0.05 ns hold margin in
       subsection Timing. Open.
     - Not covered. No run has needed the hold repair.
   * - N10
     - low
     - The floorplan check does not hold the four corner keep-outs. Its
       ``keepouts`` verdict covers only the SRAM halos, so a changed
       ``sram_corner_keepout`` or a cell left in a corner passes CI. The
       boxes also differ from section Floorplan. Each runs from 5 to 45 um
       beside the SRAM's edge and from 30 um below to 40 um above its top
       edge, the halo counted, where the specification gives 40 um across
       the gap and 30 um above and below the top edge.
     - Add a verdict that no cell overlaps the four boxes and that the
       setting keeps its values, and give the boxes in section Floorplan as
       they are drawn. Section Floorplan now gives the boxes as drawn; the
       verdict is open.
     - Not covered. The utilization figure is unaffected, since it divides
       by the whole core.
