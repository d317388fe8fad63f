Shama-3DF verification plan
===========================

The top-level testbench (``tb/shama3df_tb.sv``) runs the RTL of ``shama3df``
against cases written by the reference model. Each case is a stimulus file,
which the bench plays cycle by cycle on the west port, the APB port and the
two resets, and a file of the east words that the model expects. The bench
compares every east word with the model, and it also checks by itself the
rules of *Shama-3DF interface* that need no arithmetic, so that a fault shared
by the model and the RTL still has a chance to show.

The bench was written from the interface and the specification alone,
without reading the RTL. It builds with Verilator (``--binary --timing``) and
with the four-state simulator, and uses no DPI, writes no file and never looks
inside ``dut``.

Structure
---------

The bench is one module. It instantiates ``shama3df`` with its default
``LANES`` (``shama3df_pkg::DEFAULT_LANES``) and reads its case from
``tests/cases/lanes<LANES>/<test>/``.

.. list-table::
   :header-rows: 1

   * - Part
     - Function
   * - Clocks
     - ``clk_core`` at ``+period_ns`` (7.86 ns by default), ``clk_apb`` at
       20 ns with its first rising edge 3.3 ns into the simulation, so the two
       never keep a fixed phase
   * - Case reader
     - Reads ``stimulus.txt`` and ``expected.txt`` at time 0 and fails the run
       on a missing file, an unreadable line or a stimulus out of cycle order
   * - Core driver
     - Drives ``seg_valid``, ``seg_data``, ``rst_core_n`` and ``rst_apb_n``
       1 ns after each ``clk_core`` edge, and queues APB commands
   * - APB master
     - APB3 master on ``clk_apb``: takes queued commands in order, one at a
       time, and checks ``apb_pslverr`` and the read data
   * - West framing
     - Frames the west words as the unpacker must, to find the last west word
       of each event for the latency
   * - East monitor
     - Samples ``trk_valid`` and ``trk_data`` in the middle of each cycle and
       hands every word to the scoreboard
   * - Scoreboard
     - Compares words and cycles with ``expected.txt``, checks framing and
       latency, and prints the figures
   * - Watchdog
     - Fails the run if the ``END`` cycle is not reached within 2000 cycles
       of the last stimulus line

The scan inputs (``scan_en``, ``scan_mode``, ``scan_in``) are held at 0.
Every input and every bench variable is set at time 0, so the bench does not
depend on the simulator's start values, and no output is judged before a
reset has been applied at a clock edge. The same bench therefore runs on
netlists from random start states.

A run ends at the ``END`` cycle with ``BENCH PASS``, or with ``BENCH FAIL``
and the first error as the last line. Up to ten errors are printed as
``error:`` lines, and the run stops at the tenth.

Case files
----------

Both files are plain text. Numbers are hexadecimal without prefix, cycles and
lengths are decimal, and a line that starts with ``#`` is a comment.

Cycles count the rising edges of ``clk_core`` from 0. Cycle ``c`` is the
period that begins with edge ``c``. The bench drives the inputs of cycle
``c`` 1 ns after edge ``c``, so the design samples them at edge ``c + 1``, and
an output "in cycle c" is the value that edge ``c + 1`` would sample. Because
east outputs come from flip-flops, the bench takes that value in the middle of
cycle ``c``, which avoids any race with the design's updates at the edge.

.. list-table:: Stimulus lines, sorted by cycle
   :header-rows: 1

   * - Line
     - Meaning
   * - ``<cycle> W <word>``
     - ``seg_valid`` high with ``seg_data = word`` in that cycle. In other
       cycles ``seg_valid`` is low and ``seg_data`` keeps its last word.
   * - ``<cycle> RC <length>``
     - ``rst_core_n`` low from that cycle for ``length`` cycles. Both resets
       are low when the simulation starts.
   * - ``<cycle> RA <length>``
     - The same for ``rst_apb_n``, still counted in core cycles.
   * - ``<cycle> AW <addr> <data> <err>``
     - APB write queued in that cycle, with the expected ``apb_pslverr``.
   * - ``<cycle> AR <addr> <expected> <mask> <err> <alternative>``
     - APB read, passed when ``prdata & mask`` equals ``expected`` or
       ``alternative``.
   * - ``<cycle> END``
     - The last cycle of the run.

``err`` is 0 or 1, or 2 where either is right (a command that a reset may
cut). Read data is checked whenever ``apb_pslverr`` is 0.

Each line of ``expected.txt`` is ``<word> <cycle> <latency>``: the east word,
the cycle in which it must appear (-1 where the model cannot tell, for
example after a core reset, whose constant transfer depends on the APB clock
phase) and, on an event's last word, the event's latency (else -1). Lines
that start with ``C`` hold counter values that the stimulus also reads back
over APB, and the bench skips them.

APB master
~~~~~~~~~~

A queued command starts at the next rising edge of ``clk_apb`` at which
``rst_apb_n`` is high and no transfer is under way. The setup phase is driven
1 ns after that edge, the access phase one edge later, and ``apb_pready`` is
sampled in the middle of each access cycle. A command that ``rst_apb_n`` cuts
is dropped at the next edge, as the bus master of a chip that shares the APB
reset would do, and must have ``err`` 2 in the stimulus.

Runs
----

Each run is named by its ``+test`` plusarg. R1 to R13 are the findings of the
first review of the plan, the second review's cases are named by number, and
S1 to S6 are the findings of the review of the specification (*Shama-3DF
design review*). Every run loads the x-t tables
over APB, but only the bins that its hits can reach, plus bins 0 and 511 of
every table, since table loading is the slow part of a run.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic
     - Covers
   * - ``workload``
     - About 60 events, one every 48 cycles, most with ``LANES`` candidates
       and all nine segments
     - Sustained throughput (``FIGURE event_cycles``) and the activity for
       power
   * - ``arith``
     - Directed events, then far hits and a spread of fit determinants
     - The sign of the T0 step with T0 offsets of +10 and -10 ns (R1), equal
       z sums with different spread (R2), corrected times of -0.25, 0, 511.5,
       512.0 and 515.6 ns (R11), a record with no stereo hit (singular), an
       event with no axial hit, empty events, the worked example of the
       specification, the largest z (saturation), a clipped T0 step, and the
       chi-square of four hits on a straight line (second review, case 3).
       Far hits of 16.5 to 24.5 mm from flat table bins with a slow
       velocity, one axial hit per event for every lane and axial
       superlayer, move T0 by unclipped steps of about 62 ns. Stereo-only
       records give ``det`` every bit length from 16 to 41 in every lane,
       under weights of 1, 16 and 255.
   * - ``bunched``
     - Headers exactly 48 cycles apart: an event spread over its whole
       window, a one-word event, contiguous events, one-candidate events and
       gaps
     - The phase schedule at its worst wait and the latency bound (R4)
   * - ``commit``
     - Sustained traffic with a ``COMMIT`` of new constants every few events
     - Each event fitted with the set in force at its header, commits
       completing during data taking, constant readback (R5)
   * - ``table``
     - Table writes during traffic to bins that no event in flight reads,
       then events that read them
     - Table writes in free SRAM slots, readback of the written bins. A free
       bin of every table is written and read back as ``a55ac33c5aa53cc3``
       and as its complement, so every bit of a table word is read as 1 and
       as 0.
   * - ``core_reset``
     - ``rst_core_n`` alone in mid-traffic, a west event and an APB command
       in the first cycle after release
     - Events in flight lost, the early event dropped, the early command
       ending with ``apb_pslverr``, the automatic constant transfer, traffic
       fitted again, tables kept (R6, S4)
   * - ``apb_reset``
     - ``rst_apb_n`` alone in mid-traffic, an APB access in the first cycle
       after release
     - The fitter running on through the reset, ``committed`` cleared,
       constants and tables kept (R6, S5)
   * - ``reset_edges``
     - Resets placed just before the core samples a held request, and a
       constant set half rewritten before a core reset
     - ``rst_apb_n`` before the core samples a held table write and a commit
       (R7), and the command after it (S3), ``rst_core_n`` before the SRAM
       write edge of a table write (second review, case 1, and S2) and under
       a command in flight (S4), the shadow staying invalid after a core reset
       with an uncommitted set (second review, case 2), then readback of every
       constant and touched bin
   * - ``protocol``
     - Wrong word types, a wrong segment index, a header inside a record,
       ``n > LANES``, abandoned events, empty events back to back until no
       context is free. Then four bursts of four events, each header ten
       cycles after the previous event's last word, and records of every
       lane cut after one, two or three segment words, with the next header
       1 to 6 cycles later at either cycle parity (96 cuts at three lanes).
     - Framing and error recovery, drops for lack of a context, the three
       counters. The bursts hold all four contexts at once, with one stereo
       hit missing in each record, so the weight of an absent stereo hit is
       used in every lane and context. A cut frees its context while
       segments of the cut record may still be on their way into the lane's
       z-fit sums, and the next header takes that context.
   * - ``random``
     - Random legal traffic: random ``n``, random present bits and random
       gaps within the 48-cycle windows
     - Cases that no directed run thought of

Lane counts
~~~~~~~~~~~

Sign-off runs the bench at the default ``LANES`` only. The script
``scripts/lanes_regression.sh`` (``make regression``) builds the bench against
a copy of the package with another ``DEFAULT_LANES`` in ``build/tb/lanes/``
and runs ``arith``, ``bunched``, ``random`` and ``workload`` at 3, 4 and 7
lanes and at the default, each lane count once. A lane has hit units for
axial hits only, as many as one slot can bring it. Four lanes is the count
that needs the most, three, because one slot brings superlayers 0, 4 and 8
(R3). Three lanes needs two, and seven is the largest schedule.
The variables ``LANES_LIST``, ``RUNS`` and ``CASES`` choose other lane counts,
runs or a case folder. The script prints a table of verdicts and exits with 1
when a build or a run fails, a run prints no verdict, or a case folder is
missing. It was seen to fail on a copy of the three-lane cases with one bit of
one expected word inverted.

Checks
------

The bench checks these rules by itself, in every run.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - East framing
     - An event's words come in consecutive cycles, lanes 0, 1, 2 and so on,
       with ``last`` on the final word only, so words of two events never
       interleave. The word count equals the event's ``n`` (one word for an
       empty event).
   * - Word contents
     - ``lane`` is below ``LANES``. An empty event's word has only ``last``,
       ``empty`` and ``t0`` set. A ``singular`` word has ``chi2`` and
       ``cot`` at 0. ``t0`` and ``no_axial`` are equal on every word of an
       event.
   * - Latency
     - At most 128 cycles from the event's last west word to its last east
       word, while the headers keep their 48-cycle spacing
   * - Reset
     - ``trk_valid`` is 0 during ``rst_core_n``, and ``apb_pready``,
       ``apb_pslverr`` and ``apb_prdata`` are 0 during ``rst_apb_n``
   * - Unknowns
     - ``trk_valid``, ``apb_pready`` and ``apb_pslverr`` are never X or Z once
       the first reset has been released
   * - APB timing
     - Reads of the simple registers answer in the access phase with no wait
       state, unless the transfer starts within four ``clk_apb`` cycles of the
       end of ``rst_apb_n`` or of a command that was refused after waiting.
       Every transfer ends within 60 ``clk_apb`` cycles of its access phase.
   * - Scan
     - ``scan_out`` is 0 while ``scan_mode`` is 0

From the model the bench takes every east word bit for bit, its cycle, each
event's latency, the ``apb_pslverr`` of every command and the read data with
its mask. The model's latency also ties a result to its west event where the
cycle alone would not, for example after a core reset or a dropped event.

Figures
~~~~~~~

Every run prints ``FIGURE latency_cycles N``, the worst latency it measured.
The ``workload`` run also prints ``FIGURE event_cycles N``, the mean spacing
of events at the east port: the cycles from the first event's first word to
the last event's last word, divided by the number of events less one, rounded
to an integer. Both are printed only when the run reaches its ``END`` cycle.

Results
-------

The runs below are from commit ``c1487be``, with the cases as written at
``314fdbc``. At the default of three lanes the sign-off bench check
(``signoff run --only design,bench``) passed 14 of 14 items in each of its
two checks, and the ten runs took 12.7 s together. Sign-off records
``bench_latency_cycles`` 96 and ``bench_event_cycles`` 48 from ``workload``.
The lane regression on the same commit ran all ten runs at 4, 5, 6 and 7
lanes (``LANES_LIST="4 5 6 7"`` and ``RUNS`` set to every run), and every run
passed. The table gives each run's ``latency_cycles``.

.. list-table::
   :header-rows: 1

   * - Run
     - 3 lanes
     - 4 lanes
     - 5 lanes
     - 6 lanes
     - 7 lanes
   * - ``workload``
     - 96
     - 101
     - 106
     - 108
     - 115
   * - ``arith``
     - 96
     - 101
     - 106
     - 109
     - 115
   * - ``bunched``
     - 97
     - 104
     - 109
     - 113
     - 118
   * - ``commit``
     - 92
     - 101
     - 105
     - 107
     - 114
   * - ``table``
     - 96
     - 100
     - 104
     - 107
     - 115
   * - ``core_reset``
     - 95
     - 101
     - 106
     - 105
     - 114
   * - ``apb_reset``
     - 94
     - 99
     - 106
     - 108
     - 114
   * - ``reset_edges``
     - 91
     - 99
     - 102
     - 109
     - 114
   * - ``protocol``
     - 103
     - 103
     - 100
     - 102
     - 107
   * - ``random``
     - 88
     - 97
     - 105
     - 109
     - 115

``workload`` gave ``event_cycles`` 48 at every lane count. At every lane
count ``bunched`` meets the worst latency that the schedule search finds.
At three lanes ``protocol`` goes above it, to 103 cycles, in its bursts,
whose headers come 23 cycles apart. The interface does not allow that
spacing, so the bench has stopped judging the latency limit by then (it
notes the first short spacing, at the empty events), and it still checks
every latency against the model.

At ``bf83290`` the ten runs also passed in the four-state simulator (see
``tools/``) with the same figures. They have not been repeated there since
the lane was reworked.

Coverage
~~~~~~~~

``signoff run --only coverage`` on ``864c64e`` (the gated RTL of release
1.1, in CI from a clean clone) passed all three items. No pragma switches
coverage off, and lines and branches are as below, with release 1.0's
(``3fa766a``) beside them.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Release 1.0
     - Bar
   * - Lines
     - 97.8% (1351 of 1381)
     - 98.3% (1351 of 1375)
     - 90%
   * - Branches
     - 96.5% (519 of 538)
     - 97.1% (542 of 558)
     - 90%

The gates took away branches that the bench reached only in idle cycles,
when the ungated registers loaded whatever their inputs held: a kill of the
coefficient engine's running job (``else if (killed)``) and both clips of a
stereo hit's z in the z fit. No run of the bench kills a running job or
sends a valid stereo hit whose z clips, so these are now untested. The kill
was compared outside the bench, old engine against new over 400,000 random
cycles with 2,187 kills of a running job, with no mismatch (a throwaway
harness, not kept).

Mutants
~~~~~~~

The mutants check was run on ``314fdbc``, on ``ec8ebff`` and on ``3fa766a``
(the registered table answer) with the same result each time, and on the
gated RTL of release 1.1 (``71a5de2`` and ``864c64e``, the second in CI from a
clean clone), again with one result.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught, 1.1
     - Caught, 1.0
     - Bar
   * - All modules
     - 29 of 30
     - 28 of 30
     - 26
   * - Control logic
     - 18 of 20
     - 18 of 20
     - 14

In the draw on ``864c64e``, one mutant over all modules and two in control
logic were proved equivalent and replaced, and three over all modules were
set aside by rule (SRAM pins while idle, unused reads or scan mode). Before,
one in each draw was proved equivalent, and two were set aside.
The mutants check has had no open item since ``c1487be``, and the one list of open items is ``signoff/pending``.

The survivors of earlier draws were answered with new stimulus rather than
new bench checks. The far hits of ``arith`` are aimed at bit 14 of a hit's
drift distance and at the velocity bits, and its determinant spread at the
constants of the bit-length step in the coefficient engine. The ``table``
readback is aimed at bit 62 of the table read data, the ``protocol`` bursts
at the weight of an absent stereo hit, and its cut records at an arc-length
unit that starts a segment of a killed context. In the draw at ``ec8ebff``
the bit 62 mutant is caught by ``table`` and the arc-length one by
``protocol``.

The three survivors left change no port value that the interface defines.
The bench is held unchanged while release 1.1 recovers power, so none of
them has a new test. Release 1.0's fourth survivor, ``ahead_context`` never
reset in ``event_seq``, is no longer drawn, since that register now sits
behind a gate.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run can show it
   * - ``t0_solver``: ``result_valid`` never reset
     - It shows only in ``trk_data`` while ``trk_valid`` is 0, which the
       interface leaves undefined.
   * - ``apb_regs``: ``store`` stuck at 1 (control)
     - It zeroes ``apb_prdata`` earlier, and only while ``apb_pready`` is
       low.
   * - ``xt_port``: busy term ``table_step != 0`` stuck at 0 (control)
     - A table command is repeated in the following free slots with the same
       address and data, which leaves the same table contents. The RTL's own
       assertion in ``core_link`` (``table_done`` only while
       ``table_request``) catches it, but the mutants check runs without
       assertions.

Checks beside the bench
-----------------------

The project's own checks (``checks.mk``, ``make checks``) look at what the
bench cannot see. CI runs them after the flow, together with the sign-off
function checks and the lane regression.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - ``scan-sim``
     - Walks the chains of the stitched netlist for their lengths, then
       shifts a marked pattern through all eight chains in the simulator
   * - ``xcheck``, ``xcheck-netlist``
     - Four-state runs on the RTL and on the synthesized netlist, with APB
       commands, two events and each reset alone. ``trk_valid``,
       ``apb_pready`` and ``apb_pslverr`` must never be unknown after both
       resets.
   * - ``sram-reset-check``
     - The registers at the SRAM pins, and every register in the logic of
       the enable pins, have no asynchronous reset (second review, case 1,
       and S2)
   * - ``rule-report``
     - Reads the layout DEF for the manufacturability rules. It reports a
       clock trunk below Metal4 away from pin access, a pin-dense cell
       without its free site, and Metal5 shapes inside a reserved track's
       envelope or too close to its wire.

Each was seen to fail on a broken copy of its input when it was written
(``5e95509``, ``ed12d03``, ``9f7ca9f`` and ``37d2f75``). None of them was run
for the results above.

Not covered
-----------

- Scan capture and the test-mode paths. The bench holds ``scan_mode`` and
  ``scan_en`` at 0, and ``scan-sim`` checks shifting only.
- Timing, the SRAM's own setup and hold, and the hazard of an asynchronous
  reset edge inside the SRAM's window (second review, case 1). RTL simulation
  clears every flip-flop at once, so the ``reset_edges`` run shows only that
  no bin is written by mistake in zero-delay simulation. The netlist
  structure that avoids the hazard is checked by ``sram-reset-check``.
- The physical findings (R8 to R10, R12, R13, the second review's case 4 and
  S6), which the timing, floorplan and rule checks cover.
- A T0 of 32760 or more, whose ``t0`` field clips (S1). No case reaches it.
- Code that no run reaches, listed by the coverage run. It includes the
  upper clip of the T0 update, the clip of the ``t0`` field, the 18-bit clip
  of an axial residual, the 24-bit clip of z0, the lower clip of the cot
  field, a write to a constant or table register that waits for a transfer
  to the core to end, and the reciprocal of an exact power of two in the
  coefficient engine.
- The APB clock phase. It is fixed in every run, so crossings are seen at one
  phase only. The model's alternatives and the ``err`` value 2 allow for the
  outcomes that depend on it.
- ``STATUS`` bits that cross through synchronizers are checked only where the
  model can tell their value.
- Header spacing below 48 cycles. The bench notes it and stops judging the
  latency limit until the next core reset.
