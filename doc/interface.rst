Shama-3DF interface
===================

Shama-3DF receives, for each event, up to ``LANES`` 2D track candidates with
their nine superlayer segments on the west port, and sends one result word per
candidate on the east port. Constants and the x-t tables are written over APB.
This document gives everything that is seen at the ports and in the registers.
The arithmetic behind the result fields, and the cycle schedule, are in the
specification (*Shama-3DF specification*).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 127.22 MHz (7.86 ns)
   * - ``clk_apb``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``rst_apb_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``seg_valid``
     - in
     - 1
     - ``clk_core``
     - West word valid
   * - ``seg_data``
     - in
     - 64
     - ``clk_core``
     - West word
   * - ``trk_valid``
     - out
     - 1
     - ``clk_core``
     - East word valid
   * - ``trk_data``
     - out
     - 64
     - ``clk_core``
     - East word
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``clk_apb``
     - APB control
   * - ``apb_paddr``
     - in
     - 16
     - ``clk_apb``
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``clk_apb``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``clk_apb``
     - Read data, valid while ``apb_pready`` is high
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``clk_apb``
     - Transfer done, transfer failed
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs, 0 while ``scan_mode`` is 0

Both streams have no backpressure. A word is transferred in every
``clk_core`` cycle in which its valid is high at the rising edge. A word
belongs to the cycle that ends with the rising edge that samples it.

West segment stream
-------------------

An event is one header word followed by ``n`` candidate records. A record is one
candidate word and three segment words, in this order, for segments of
superlayers 0 to 2, 3 to 5 and 6 to 8. Record ``k`` (0 to ``n - 1``) is fitted
by lane ``k``. Words of one event may come with idle cycles between them. The
source must keep the first words (headers) of two events at least 48 cycles
apart. An event with ``n = 0`` is an empty event and is one word long.

Bits 63:62 give the word type.

.. list-table:: Header word (type ``01``)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - ``01``
   * - 58:56
     - ``n``, number of candidate records (0 to ``LANES``)
   * - 61:59, 55:0
     - reserved, ignored

.. list-table:: Candidate word (type ``10``)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - ``10``
   * - 55:32
     - ``phi0``, unsigned, azimuth at the origin in units of 2^-24 turn
   * - 19:0
     - ``curv``, signed, azimuth change per mm of radius in units of 2^-28 turn
       (the track's azimuth at radius R mm is ``phi0 - curv * R / 16``)
   * - 61:56, 31:20
     - reserved, ignored

.. list-table:: Segment word (type ``11``)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - ``11``
   * - 61:60
     - ``m``, segment word index (0, 1 or 2)
   * - 59:40
     - segment of superlayer ``3m + 2``
   * - 39:20
     - segment of superlayer ``3m + 1``
   * - 19:0
     - segment of superlayer ``3m``

.. list-table:: Segment (20 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 19
     - ``present``: 1 if the superlayer has a segment
   * - 18
     - ``lr``: 1 if the track passes on the side of larger azimuth (right)
   * - 17:9
     - ``wire``, wire index in the superlayer
   * - 8:0
     - ``drift``, drift time in ns, unsigned

Framing and errors
~~~~~~~~~~~~~~~~~~

After reset, and after each complete event, the unpacker expects a header. A
header is accepted when the constant shadow is valid and a free event context
exists. Otherwise the event is dropped: its records are read and discarded,
and ``DROPPED`` counts it once. A header with ``n > LANES`` is a protocol error:
``PROTOCOL`` counts it and the unpacker waits for the next header.

Any word whose type, or segment word index, is not the expected one is a
protocol error and ``PROTOCOL`` counts it once. While the unpacker waits for
a header (after reset, a complete event or an error) every other word is
such an error and is counted. The records of a dropped event are framed like
any others, and an unexpected word in them is a protocol error. A header with
``n > LANES`` is a protocol error whether or not the shadow is valid or a
context is free, and is not counted in ``DROPPED``. ``PROTOCOL`` counts each
word at most once. ``ACCEPTED`` counts accepted headers, including events that
are abandoned later. The event being read is then abandoned: it gives no
result and its context is freed. If the unexpected word
is a header, it starts a new event, otherwise the unpacker waits for the next
header. Words with ``seg_valid`` low are ignored. While ``rst_core_n`` is
asserted, and while the core is still in reset after its release, the west port
ignores every word.

The last word of an event is the header for an empty event, and the third
segment word of record ``n - 1`` otherwise. The event's latency counts from
the cycle of that word.

East track stream
-----------------

Each accepted event gives its result words in arrival order, one word per
candidate record in record order (lane 0 first), or one word for an empty
event. Results of different events never interleave. Bit 63 marks the
event's last word.

.. list-table:: Result word
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - ``last``, 1 on the event's last word
   * - 62:60
     - ``lane``, record index (0 for an empty event)
   * - 59
     - ``value_saturated``: ``z0``, ``cot`` or ``chi2`` of this word was
       clipped to its field, or a T0 step or T0 update of this event was
       clipped in any of the three solves
   * - 58
     - ``hit_saturated``: a present hit of this record had its corrected time
       clipped to the table range in the third iteration
   * - 57
     - ``no_axial``: the event had no axial hit in the third solve (the sum of
       squared velocities was zero), so T0 was not moved by it
   * - 56
     - ``singular``: the record has no usable stereo lever arm (for example no
       stereo hit), so ``z0`` is the interaction point and ``cot`` and
       ``chi2`` are 0
   * - 55
     - ``empty``: an empty event
   * - 54:43
     - ``t0``, signed, the event's T0 after the third solve, in units of
       0.25 ns
   * - 42:31
     - ``chi2``, unsigned, chi-square scaled by ``2^-CHI2_SHIFT``
   * - 30:16
     - ``z0``, signed, in units of 1/16 mm
   * - 15:0
     - ``cot``, signed, cot theta in units of 2^-12

An empty event's word has ``last``, ``empty`` and ``t0`` set from its
constants and every other field 0. ``no_axial`` and the T0 part of
``value_saturated`` are the same on every word of an event.

Timing
~~~~~~

The latency of every event, from its last west word to its last east word, is
at most 128 cycles for any traffic that keeps the 48-cycle header spacing. The
exact cycle of each result word follows from the schedule in the
specification (section *Schedule*). At one event every 48 cycles the block
gives one event's results every 48 cycles on average.

APB register map
----------------

APB3 slave on ``clk_apb``, 32-bit registers at word-aligned byte addresses
(``apb_paddr[1:0]`` is ignored). Access types: RW read and write, RO read
only, WO write only. A write to an RO register, a read of a WO register, and
any access to an unlisted address end with ``apb_pslverr`` and change nothing.
A read of a WO register returns 0.

Simple registers answer in the access phase with no wait state, except that
an access whose access phase falls in the five ``clk_apb`` cycles after the
APB side leaves reset, or in the four after a command was refused mid-way,
waits until they have passed, while the crossing's synchronizers settle. The
second window is five cycles long when ``core_ready`` falls at the ``clk_apb``
edge at which the crossing takes the command, one cycle before its request
rises. An access that ends with ``apb_pslverr`` without being carried to the
core also answers with no wait state, unless it is a command that was refused
after its setup phase because ``core_ready`` fell before the crossing took it.
The slave decodes each transfer in its setup phase, so ``apb_penable`` is not
needed to tell the phases apart. Commands (``COMMIT``, ``TBL_CMD`` and the
reads of the core counters) are carried to the core and hold ``apb_pready`` low
until the core has answered.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Type
     - Bits
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 31:16 = 0x3DF0, 15:8 = revision, 7:0 = ``LANES``
     - Identification, see below
   * - 0x004
     - ``STATUS``
     - RO
     - 0 ``committed``, 1 ``core_ready``, 2 ``core_wants_constants``,
       3 ``busy``
     - APB-side status, see below
   * - 0x010
     - ``T0_INIT``
     - RW
     - 15:0 signed, units of 1/64 ns
     - Start value of T0 (T0 of the first iteration)
   * - 0x014
     - ``WEIGHTS``
     - RW
     - 7:0 superlayer 1, 15:8 superlayer 3, 23:16 superlayer 5,
       31:24 superlayer 7, unsigned
     - Relative weights of the stereo hits in the z fit
   * - 0x018
     - ``PSEUDO``
     - RW
     - 7:0 weight, unsigned, 31:16 z in units of 1/16 mm, signed
     - Interaction-region pseudo-point at arc length 0
   * - 0x01C
     - ``FORMAT``
     - RW
     - 4:0 ``CHI2_SHIFT``, 24:16 ``SL_MASK``
     - Scale of the ``chi2`` field, superlayers left out of the fit
   * - 0x020
     - ``COMMIT``
     - WO
     - any value
     - Sends the constant set to the core
   * - 0x030
     - ``TBL_ADDR``
     - RW
     - 8:0 bin, 19:16 superlayer
     - Table word address
   * - 0x034
     - ``TBL_WDATA_LO``
     - RW
     - 31:0
     - Table write data, bits 31:0
   * - 0x038
     - ``TBL_WDATA_HI``
     - RW
     - 31:0
     - Table write data, bits 63:32
   * - 0x03C
     - ``TBL_CMD``
     - WO
     - 0: 1 write, 0 read
     - Starts a table access at ``TBL_ADDR``
   * - 0x040
     - ``TBL_RDATA_LO``
     - RO
     - 31:0
     - Data of the last completed table read, bits 31:0
   * - 0x044
     - ``TBL_RDATA_HI``
     - RO
     - 31:0
     - Same, bits 63:32
   * - 0x050
     - ``ACCEPTED``
     - RO, command
     - 15:0
     - Events accepted since core reset
   * - 0x054
     - ``DROPPED``
     - RO, command
     - 15:0
     - Events dropped (shadow invalid or no free context)
   * - 0x058
     - ``PROTOCOL``
     - RO, command
     - 15:0
     - Protocol errors on the west port
   * - 0x05C
     - ``CORE_STATUS``
     - RO, command
     - 0 shadow valid
     - Core-side status

Unused bits read as 0 and are ignored on write. The three counters are 16-bit,
stop at 0xFFFF and are cleared only by the core reset.

``T0_INIT``, ``WEIGHTS``, ``PSEUDO``, ``FORMAT``, ``TBL_ADDR`` and the two
``TBL_WDATA`` registers are not reset by either reset. They are undefined after
power-up until written. ``TBL_RDATA_LO`` and ``TBL_RDATA_HI`` are also not
reset. The one exception is ``SL_MASK``, which ``rst_apb_n`` clears to 0, so
that after an APB reset every superlayer is used.

Revision
~~~~~~~~

``ID`` bits 15:8 give the revision of the block. Bits 15:12 are the base
revision, which changes with the base layers, and bits 11:8 the metal
revision, which a change made in metal alone steps from 0. Every bit is wired
in metal to one of two tie cells, so a metal-only change can set any value.

.. list-table::
   :header-rows: 1

   * - Release
     - ``ID`` bits 15:8
   * - 1.0, 1.1, 1.1.1
     - 0x01, a fixed value from before the field was split
   * - 1.2
     - 0x20, base revision 2, metal revision 0
   * - 1.2.1
     - 0x21, base revision 2, metal revision 1
   * - 1.3
     - 0x30, base revision 3, metal revision 0

STATUS bits
~~~~~~~~~~~

- ``committed`` is set when a constant set reaches the core (a ``COMMIT`` or an
  automatic transfer after a core reset completes), and cleared by any write to
  ``T0_INIT``, ``WEIGHTS``, ``PSEUDO`` or ``FORMAT`` and by ``rst_apb_n``.
- ``core_ready`` is 1 while the core is out of reset, as seen through a
  synchronizer. It reads 1 within four ``clk_apb`` cycles after the core
  leaves reset, and 0 within three ``clk_apb`` cycles after ``rst_core_n``
  falls.
- ``core_wants_constants`` is 1 while the core is out of reset and its shadow
  is invalid, as seen through a synchronizer. It follows each change of that
  state within four ``clk_apb`` cycles.
- ``busy`` is 1 from the start of a transfer to the core until its
  acknowledge has fallen again, which is within three ``clk_apb`` cycles after
  the APB transfer that carried it has ended, or after ``committed`` is set by
  an automatic transfer.

Superlayer mask
~~~~~~~~~~~~~~~

A superlayer can fail while the experiment runs, for example after a
high-voltage trip, and the trigger must then fit without it. Bit ``s`` of
``SL_MASK`` takes superlayer ``s`` out of the fit. In an event fitted under a
mask, every segment of a masked superlayer is treated as absent (``present``
0) in every record of the event: in each lane's residuals and fits, in the
chi-square, in ``hit_saturated`` and in the T0 sums of all three iterations.
The rules for absent segments then decide every result. For example, with
superlayers 1 and 3 masked and a ``PSEUDO`` weight of 0, a record whose only
other stereo hit is in superlayer 5 has one stereo hit left, too few for a z
fit, and its word is ``singular``. With all nine masked every word of the
event is ``singular`` and ``no_axial``, and ``t0`` is that of an empty event.
With ``SL_MASK`` 0 every result is exactly that of release 1.2.

``SL_MASK`` is a constant like the others. It reaches the core only through
a ``COMMIT`` or the automatic transfer after a core reset, and each event uses
the mask that was in the shadow at its header's cycle. A ``FORMAT`` read
returns ``SL_MASK`` as written.

Table word
~~~~~~~~~~

Table ``s`` (superlayer ``s``, 0 to 8) holds 512 words. Word ``b`` describes
drift times from ``b`` ns to ``b + 1`` ns.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ``d_left``, drift distance at the start of the bin on the left side, um,
       unsigned
   * - 31:16
     - ``d_right``, the same on the right side
   * - 47:32
     - ``v``, drift velocity, unsigned, units of 2^-8 um/ns
   * - 63:48
     - unused by the fit, stored and read back

Commands
--------

``COMMIT`` copies ``T0_INIT``, ``WEIGHTS``, ``PSEUDO`` and ``FORMAT``, with
``SL_MASK``, into the core's constant shadow and sets ``committed``. The
shadow is loaded before the ``COMMIT`` ends. ``TBL_CMD`` with bit 0 set
writes the 64-bit word ``TBL_WDATA_HI:TBL_WDATA_LO`` to bin ``TBL_ADDR[8:0]``
of table ``TBL_ADDR[19:16]``. ``TBL_CMD`` with bit 0 clear reads that word into
``TBL_RDATA_HI:TBL_RDATA_LO``. A read of ``ACCEPTED``, ``DROPPED``,
``PROTOCOL`` or ``CORE_STATUS`` returns the core's values of one ``clk_core``
cycle between the command's setup phase and its end, and the counts of that
cycle include every west word sampled two or more cycles before it.

A command ends with ``apb_pslverr`` and is not carried to the core when the
core is not ready at its access phase (``core_ready`` is 0), or when
``TBL_ADDR[19:16]`` is 9 or more for ``TBL_CMD``. A command otherwise ends
when the core answers, which takes at most 60 ``clk_apb`` cycles at the
stated clock rates. While a command or an automatic constant transfer is in
flight, a write to ``T0_INIT``, ``WEIGHTS``, ``PSEUDO``, ``FORMAT``,
``TBL_ADDR`` or ``TBL_WDATA_*`` waits (``apb_pready`` low) until it is done.

After a core reset the shadow is invalid and the core asks for constants.
When ``committed`` is 1, the APB side then sends the constant registers by
itself, ``SL_MASK`` included, as for a ``COMMIT``. It starts this automatic
transfer as soon as no command is in flight, ahead of a command that waits in
its access phase, which is carried after it. The shadow is therefore valid
within 32 ``clk_apb`` cycles after the core leaves reset at the stated clock
rates, however the master keeps the bus busy, unless a constant write clears
``committed`` first. If ``committed`` is 0 the shadow stays invalid until the
next ``COMMIT``, so a set that was never committed, or only partly rewritten
since, never reaches the core.

Resets
------

Each reset may be asserted alone, at any time.

``rst_core_n`` clears the whole fitter: every event in flight is lost without
a result, the counters are cleared, the shadow becomes invalid and the east
port is idle (``trk_valid`` 0). The shadow's registers themselves are not
reset, and the automatic transfer reloads them with the committed set, its
``SL_MASK`` included. The x-t tables keep their contents. Release
is synchronized, and the core leaves reset at the second rising edge of
``clk_core`` at which ``rst_core_n`` is high. The west port ignores words until
then, and drops events (counted in ``DROPPED``) until the shadow is valid
again. A core reset must last at least three rising edges of a running
``clk_core``, because the command handshake, the counters and the table path
down to the SRAM enables take the reset synchronously and are cleared only at
the third edge.

``rst_apb_n`` clears the APB protocol state, ``committed``, ``SL_MASK``, the
request flip-flop of the crossing and the APB side's synchronizers, and nothing
else. Its release is synchronized in the same way, and the APB side leaves
reset at the second rising edge of ``clk_apb`` at which ``rst_apb_n`` is high.
The acknowledge flip-flop belongs to the core and is cleared only by
``rst_core_n``. A register write cut by ``rst_apb_n`` may or may not have
taken effect. While it is
asserted, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0 and no
transfer completes. The fitter keeps running on its shadow, with the mask that
was committed, until the next ``COMMIT``. The other constant registers and the
table registers keep their values.

Requests that can meet
----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table write and lane reads of the same table
     - Never in one cycle. A lane read sees every table write whose SRAM write
       cycle came before it, so a write during data taking changes the results
       of those later reads only. Which iteration of an event in flight sees a
       write is free.
   * - Table read and a write to the same bin
     - APB commands are carried one at a time, in APB order.
   * - ``COMMIT`` while an event loads
     - Each event uses the set that was in the shadow at its header's cycle.
       A shadow load in the same cycle as a header is seen by the next event
       only.
   * - ``COMMIT`` that changes ``SL_MASK`` while an event loads
     - The event is fitted with the mask of its header's cycle in all three
       iterations and in its z fits, even when the new mask reaches the
       shadow before its last record arrives. Later headers get the new
       mask, so events under the old and the new mask are in flight together.
   * - Automatic constant transfer and an APB command
     - One at a time. Once the transfer is due it goes first, also ahead of a
       command that waits in its access phase, which is then carried after
       it. A register write that waits is stored first, and the transfer
       starts when it has ended.
   * - APB access in the first cycle after ``rst_apb_n`` ends
     - Handled normally. A command then waits for any acknowledge still high
       from before the reset to fall. A ``FORMAT`` read gives ``SL_MASK`` 0.
   * - ``rst_apb_n`` alone with ``SL_MASK`` set
     - ``SL_MASK`` and ``committed`` read 0 after the reset. The core goes on
       fitting with the mask in its shadow until the next ``COMMIT``, which
       carries the cleared mask unless ``FORMAT`` is written first. A core
       reset before that ``COMMIT`` leaves the shadow invalid, since
       ``committed`` is 0.
   * - ``rst_core_n`` alone with ``SL_MASK`` set
     - Events in flight are lost, and the automatic transfer brings the
       committed set back with its mask. A ``FORMAT`` write during that
       transfer waits until it is done, so the shadow gets the committed mask
       and the written one takes effect at the next ``COMMIT``. A constant
       write stored before the transfer starts (for example one whose setup
       phase comes in the first ``clk_apb`` cycles after the reset ends)
       clears ``committed``, so no transfer starts and the shadow stays
       invalid, with every event dropped, until the next ``COMMIT``.
   * - APB command in the first cycle after ``rst_core_n`` ends
     - Ends with ``apb_pslverr`` until ``core_ready`` reads 1, which it does
       within four ``clk_apb`` cycles after the core leaves reset, and is
       handled normally after that.
   * - ``rst_core_n`` while a command is in flight
     - The command ends normally if its answer arrives first, and with
       ``apb_pslverr`` once ``core_ready`` reads 0 otherwise. An answer that
       the core gave before the reset is kept, and offered again once the core
       leaves reset, so a read returns the values of one ``clk_core`` cycle,
       whole. A command that the reset cut before its answer is started again
       after the reset while the APB side still waits for it. A table write or
       commit that it carried is then done in full or not at all. A ``COMMIT``
       that ends with ``apb_pslverr`` does not set ``committed``, even if the
       core loaded the set, and a table read that ends so leaves
       ``TBL_RDATA_*`` as they were.
   * - ``rst_apb_n`` while a command is in flight
     - The command is abandoned. The core completes it in full or not at all,
       and acknowledges it only if its request is still high when it is done,
       so an old acknowledge never completes a newer command. After the reset
       the APB side waits for its synchronizers to settle (section APB
       register map), and then for any acknowledge still high to fall, before
       it starts a command.
       A ``COMMIT`` that the core completes carries ``SL_MASK`` as it was
       written, although the reset clears the register.
   * - Two events at the 48-cycle limit, with bunched words
     - Both are accepted and fitted, each within 128 cycles.
   * - Command started while ``rst_core_n`` has just fallen
     - ``core_ready`` still reads 1 for up to three ``clk_apb`` cycles, so the
       command may be carried. It then ends with ``apb_pslverr`` once
       ``core_ready`` reads 0. The automatic constant transfer is never started
       while the core is in reset, because ``core_wants_constants`` is 0 then.
   * - West word during core reset
     - Ignored, not counted.
   * - Header while the shadow is invalid, or with no free context
     - Event dropped and counted in ``DROPPED``.
