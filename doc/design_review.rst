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
     - Bench run ``commit``.
   * - R6
     - high
     - After ``rst_core_n`` alone the shadow holds reset values while APB
       reads back the programmed set.
     - Constant registers are not reset; after its reset the core asks for
       the committed set and drops events until it has it.
     - Bench run ``core_reset``.
   * - R7
     - high
     - ``rst_apb_n`` just before the core samples a held table write clears
       address and data while the request is still seen, and writes a bin
       nobody addressed.
     - Held address, data and constants have no reset; only request,
       acknowledge and protocol state are reset.
     - Bench run ``reset_edges``.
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
     - Bench run ``reset_edges``.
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
