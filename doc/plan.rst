Shama-3DF specification
=======================

Shama-3DF is the event-time and z-vertex track fitter at the core of each
Level-1 drift-chamber trigger chip. The trigger has four such chips, one per
azimuthal quadrant. For every event the fitter takes up to one 2D track
candidate per fit lane from the track finder on the west, with the nine
superlayer segments of each candidate, fits the event time T0 and, for each
track, z0, cot theta and chi-square, and sends the results east to the
decision logic. The block runs at 127.22 MHz (the collider RF divided by four,
7.86 ns) and accepts one event every 48 cycles (377 ns).

The port formats, registers and reset behaviour seen from outside are in
*Shama-3DF interface*. This document gives the arithmetic, the schedule, the
clocking and the floorplan.

Data flow
---------

The west stream is decoded by ``seg_unpack``. It writes each candidate into
the loading context of its fit lane, and each segment's drift time and
left/right bit into the loading context of the x-t port of its superlayer.
While an event loads, each lane computes everything that depends on the
candidate and the wire alone: the expected distance of each axial hit from its
wire, the two coefficients that turn a stereo hit's drift distance into z,
the arc length of each stereo hit, and the linear coefficients of the z fit.

The event then iterates three times. In each iteration every x-t port reads
its SRAM once for every lane, turning the drift time, corrected by the
current T0, into a drift distance and velocity. The lanes form the axial
residuals and their products with the velocity, and the stereo z positions.
``t0_solver`` sums the products over all lanes, divides, and returns the next
T0. After the third iteration each lane finishes its z fit and chi-square,
and ``trk_format`` sends the results east.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Function
   * - ``seg_unpack``
     - 1
     - West stream decoding, framing, protocol errors
   * - ``event_seq``
     - 1
     - Contexts, the frame counter, the three-phase schedule, slot and context
       tags, the event's copy of the constants
   * - ``xt_port``
     - 9
     - Drift times of its superlayer, table address, SRAM read, interpolation,
       read bus, table accesses in free slots
   * - ``xt_sram``
     - 9
     - Wrapper of ``RM_IHPSG13_1P_512x64_c2_bm_bist``
   * - ``fit_lane``
     - ``LANES``
     - Candidate geometry, hit units, lane sums, z fit, chi-square
   * - ``t0_solver``
     - 1
     - Sums over lanes, divider, T0 update and broadcast
   * - ``trk_format``
     - 1
     - Result words in event order
   * - ``apb_regs``
     - 1
     - APB slave, constant and table registers, commands
   * - ``core_link``
     - 1
     - Core side of the APB crossing, constant shadow, core counters
   * - ``sync_2ff``, ``reset_sync``, ``clock_gate``
     - many
     - Synchronizers and clock gates behind wrappers

Notation
--------

All quantities are integers. ``x >> k`` with ``k > 0`` is an arithmetic
shift. ``rshr(x, k)`` rounds half up: ``(x + 2^(k-1)) >> k`` for ``k > 0`` and
``x * 2^(-k)`` for ``k <= 0``. ``sat(x, n)`` clips to the signed ``n``-bit
range ``[-2^(n-1), 2^(n-1) - 1]`` and ``usat(x, n)`` to ``[0, 2^n - 1]``.
``wrap(x, n)`` is the signed ``n``-bit two's complement value of the low ``n``
bits of ``x``. The unit of z and of the pseudo-point is u = 1/16 mm.

Chamber geometry
----------------

Superlayers 0, 2, 4, 6 and 8 are axial. Superlayers 1, 3, 5 and 7 are stereo,
with the stereo angles below (U positive, V negative). The geometry is fixed
in ``shama3df_pkg``. Each constant is derived from the radius R (mm), the
number of wires N and the stereo angle alpha as shown, and rounded to the
nearest integer.

- ``WP = 2^24 / N``, the azimuth of one wire step in 2^-24 turn
- axial ``GA = R * 2 pi * 1000 * 2^16 / 2^24``, um of distance per 2^-16 of
  2^-24 turn
- stereo ``GZ = R * 2 pi * 16 * 2^16 / (2^24 * tan alpha)``, u of z per 2^-16
  of 2^-24 turn
- stereo ``BM = 16 * 2^14 / (1000 * tan alpha)``, u of z per um of drift
  distance, times 2^14
- stereo ``CM = R * (2 pi / 2^16)^2 / 6 * 2^32``, arc length correction

.. list-table::
   :header-rows: 1

   * - s
     - kind
     - R
     - N
     - tan alpha
     - WP
     - GA or GZ
     - BM
     - CM
   * - 0
     - axial
     - 250
     - 160
     -
     - 104858
     - 6136
     -
     -
   * - 1
     - stereo
     - 355
     - 160
     - +0.050
     - 104858
     - 2788
     - 5243
     - 2336
   * - 2
     - axial
     - 460
     - 192
     -
     - 87381
     - 11290
     -
     -
   * - 3
     - stereo
     - 565
     - 224
     - -0.055
     - 74898
     - -4034
     - -4766
     - 3718
   * - 4
     - axial
     - 670
     - 256
     -
     - 65536
     - 16444
     -
     -
   * - 5
     - stereo
     - 775
     - 288
     - +0.060
     - 58254
     - 5072
     - 4369
     - 5099
   * - 6
     - axial
     - 880
     - 320
     -
     - 52429
     - 21598
     -
     -
   * - 7
     - stereo
     - 985
     - 352
     - -0.065
     - 47663
     - -5951
     - -4033
     - 6481
   * - 8
     - axial
     - 1090
     - 384
     -
     - 43691
     - 26753
     -
     -

Arithmetic
----------

Present segments
~~~~~~~~~~~~~~~~

A segment is present when its ``present`` bit is set and its superlayer is
not masked in the event's ``SL_MASK`` (*Shama-3DF interface*, section
Superlayer mask). Every rule below that speaks of a present segment, hit or
stereo hit counts only these. A masked superlayer's segment is thus absent in
every record of the event, in the geometry and z fit coefficients at load
time, in the lookups and T0 sums of all three iterations, in the z fit, the
chi-square and ``hit_saturated``. With ``SL_MASK`` 0 every result is that of
release 1.2, bit for bit.

Candidate geometry
~~~~~~~~~~~~~~~~~~

For each present segment of superlayer s (wire ``w``, left/right bit ``lr``)
of a candidate (``phi0``, ``curv``), the lane computes at load time:

.. code-block:: text

   bend  = rshr(curv * R, 4)                  azimuth change from the origin to R
   phi_t = phi0 - bend  (mod 2^24)            track azimuth at R
   phi_w = w * WP       (mod 2^24)            wire azimuth
   delta = wrap(phi_t - phi_w, 24)            track minus wire

   axial:   x      = sat(rshr(delta * GA, 16), 18)         um
            d_exp  = sat(lr ? x : -x, 18)                  expected drift distance
   stereo:  a_z    = sat(rshr(delta * GZ, 16), 18)         u
            b_z    = lr ? -BM : BM                         u per um, times 2^14
            turn   = sat(rshr(bend, 8), 16)                azimuth change in 2^-16 turn
            s      = usat(R + rshr(rshr(turn * turn, 14) * CM, 18), 12)   arc length, mm

``d_exp`` is signed: a track on the other side of the wire than ``lr`` says
gives a negative expected distance. The arc length uses
``s = R * asin(x) / x``, approximated as ``R * (1 + x^2 / 6)``, where x is the
azimuth change ``turn`` in radians.

z fit coefficients
~~~~~~~~~~~~~~~~~~

The lane fits ``z = z0 + cot * s`` to its present stereo hits with weights
``w_i`` (``WEIGHTS``) and to the pseudo-point ``(s = 0, z = z_ip)`` with weight
``w_p`` (``PSEUDO``). The solution is linear in the z values, so the lane
computes its coefficients once per event, during loading:

.. code-block:: text

   Sw  = w_p + sum(w_i)
   Ss  = sum(w_i * s_i)
   Sss = sum(w_i * s_i * s_i)                 sums over present stereo hits
   det = Sw * Sss - Ss * Ss                   exact, 0 <= det < 2^46

   singular = (det == 0)
   e = bitlength(det) - 16                    bitlength(1) = 1
   m = rshr(det, e) if e > 0 else det * 2^(-e)     here rshr means plain >> e
   r = floor(2^32 / m)                        2^16 < r <= 2^17

   for each present stereo hit i:
       na_i = w_i * (Sss - Ss * s_i)
       nb_i = w_i * (Sw * s_i - Ss)
       a_i  = sat(rshr(na_i * r, 16 + e), 20)    z0 weight, times 2^16
       b_i  = sat(rshr(nb_i * r, 8 + e), 20)     cot weight, per mm, times 2^24
   a_p = sat(rshr(w_p * Sss * r, 16 + e), 20)
   b_p = sat(rshr(-(w_p * Ss) * r, 8 + e), 20)

Note that ``m`` is ``det`` shifted so that it has exactly 16 significant bits
(``m = det >> e`` truncates when ``e > 0``). With ``singular`` set the
coefficients are not used.

x-t lookup
~~~~~~~~~~

In iteration k the x-t port of superlayer s looks up each present hit of each
lane with the current ``T0_k`` (signed 16-bit, units of 1/64 ns):

.. code-block:: text

   t = drift * 64 - T0_k
   saturated = (t < 0) or (t > 32767)
   t = min(max(t, 0), 32767)                  clipped to the table range
   bin  = t >> 6
   frac = t & 63
   word = table_s[bin]
   d = (lr ? d_right : d_left) + rshr(v * frac, 14)     um, 0 <= d < 2^17
   v_eff = saturated ? 0 : v

Because t is clipped before it is split, a corrected time of -0.25 ns reads
bin 0 with fraction 0, and one of 515.59375 ns (t = 32998) reads bin 511 with
fraction 63/64.
A clipped hit does not move with T0, so it enters the T0 sums with ``v_eff =
0``.

T0 solve
~~~~~~~~

Each lane sums over its present axial hits, and ``t0_solver`` sums the lane
sums over all lanes:

.. code-block:: text

   res = sat(d_exp - d, 18)                   axial residual, um
   Srv = sum(res * v_eff)                     over all present axial hits of the event
   Svv = sum(v_eff * v_eff)

   if Svv == 0:
       step = 0                               no_axial for this solve
   else:
       q = floor(abs(Srv) * 2^14 / Svv)
       if q > 4095: q = 4095                  step clipped
       step = -q if Srv > 0 else q
   T0_(k+1) = sat(T0_k + step, 16)            clipped if sat changes it

The step is ``dT0 = -sum(res * v) / sum(v * v)``, in units of 1/64 ns, which
is where the factor ``2^14`` comes from (``v`` has 8 fraction bits). The minus
sign matters. If T0 is too low by e, every corrected time is too long by e,
every distance is too long by ``v * e``, every residual is ``-v * e``, and the
step is ``+e``. A step is limited to 4095/64 = 64 ns.

z fit and chi-square
~~~~~~~~~~~~~~~~~~~~

In iteration 3 each lane forms the z of each present stereo hit, then the fit
and the chi-square from the stored z values:

.. code-block:: text

   z_i   = sat(a_z_i + rshr(b_z_i * d_i, 14), 18)          u
   z0    = sat(rshr(sum(a_i * z_i) + a_p * z_ip, 16), 24)   u
   cot   = sat(rshr(sum(b_i * z_i) + b_p * z_ip, 12), 20)   times 2^16
   e_i   = sat(z_i - z0 - rshr(cot * s_i, 12), 16)
   e_p   = sat(z_ip - z0, 16)
   chi2  = sum(w_i * e_i * e_i) + w_p * e_p * e_p

The chi-square is summed from the residuals of the fitted line, not formed as
``S_zz - z0 * S_z - cot * S_sz``. That difference cancels almost completely for
a good track, so a rounding of cot by 2^-14 gives an error of about 30 in it,
while the direct sum keeps the rounding of z0 and cot small against the
residuals themselves.

Output fields
~~~~~~~~~~~~~

.. code-block:: text

   t0 field   = sat(rshr(T0_4, 4), 12)       clips only for T0_4 >= 32760
   z0 field   = sat(z0, 15)
   cot field  = sat(rshr(cot, 4), 16)
   chi2 field = usat(rshr(chi2, CHI2_SHIFT), 12)     rshr with shift 0 is the value itself

A record with ``singular`` set gives ``z0 = z_ip``, ``cot = 0`` and ``chi2 =
0``. ``value_saturated`` is set on a result word of a non-empty event when one of
its field clips (``t0``, ``z0``, ``cot``, ``chi2``) changes the value, and on every word of the event
when any of its three solves clipped its step or its T0 update. The clips
inside the arithmetic (``x``, ``d_exp``, ``a_z``, ``res``, ``z``, ``z0`` to 24
bits, ``cot`` to 20 bits, ``e``) set no flag. An empty event's word carries
``t0 = sat(rshr(T0_INIT, 4), 12)`` and never sets ``value_saturated``.

Worked example
~~~~~~~~~~~~~~

A one-track event with T0_INIT = 0 and a flat table (``d_left = d_right = 40 *
bin``, ``v = 40 * 256``) has every axial drift time 10 ns longer than the
track's expected distance says. Iteration 1 then gives residuals of -400 um,
``step = 640`` (10 ns), and iterations 2 and 3 give steps of 0, so the word
carries ``t0 = 40`` (10 ns). The model's test set contains this case.

Schedule
--------

Frame and phases
~~~~~~~~~~~~~~~~

The iteration period is ``P = LANES + 18`` cycles and the phase spacing is
``Q = floor(P / 3)``. A frame counter counts ``0 .. P - 1`` in every cycle. It
is 0 in the first cycle after the core leaves reset, that is, in the cycle
that ends with the third rising edge of ``clk_core`` at which ``rst_core_n`` is
high. The cycles at which the frame counter is 0, Q and 2Q are the starts of
phases 0, 1 and 2.

.. list-table::
   :header-rows: 1

   * - LANES
     - P
     - Q
     - SRAM windows (frame)
     - Free SRAM slots per frame
   * - 3
     - 21
     - 7
     - 0-2, 7-9, 14-16
     - 12
   * - 4
     - 22
     - 7
     - 0-3, 7-10, 14-17
     - 10
   * - 5
     - 23
     - 7
     - 0-4, 7-11, 14-18
     - 8
   * - 6
     - 24
     - 8
     - 0-5, 8-13, 16-21
     - 6
   * - 7
     - 25
     - 8
     - 0-6, 8-14, 16-22
     - 4

Event start
~~~~~~~~~~~

An event becomes ready 12 cycles after its last west word (``ready = last + 12``).
Empty events are not iterated. A non-empty event starts at the first cycle
``c0`` that

- is at or after its ready cycle,
- is later than the start of the previous non-empty event,
- is the start of a phase, and
- finds that phase free, that is, the event previously started on it started
  at or before ``c0 - 3P``.

Iteration i (1 to 3) of the event begins at ``c0 + (i - 1) * P``. In slot j
(0 to ``LANES - 1``) of an iteration, cycle ``c0 + (i - 1) * P + j``, the x-t
port of superlayer s presents to its SRAM the address for lane ``(s + j) mod
LANES``. Every lane thus meets every superlayer exactly once per iteration and
receives ``ceil(9 / LANES)`` hits or fewer in one slot. Only axial hits
enter the lane sums in the slot pipeline, and a stereo hit's distance is kept
for the z fit, so a lane has as many hit units as the most axial hits that one
slot can bring it: two at three lanes (superlayers 0 and 6, or 2 and 8), three
at four lanes (superlayers 0, 4 and 8), one at five and seven lanes and two
at six. Phase windows are ``LANES <= Q`` cycles long and
``Q`` apart, so two phases never meet on an SRAM. The SRAM cycles outside the
three windows serve APB table commands, whether a phase is in use or not.

Result timing
~~~~~~~~~~~~~

A non-empty event's result words are ready at ``c0 + 3P + 6``, one word per
cycle, and an empty event's word at its ready cycle. ``trk_format`` sends
events in arrival order: an event's first word leaves at its ready cycle, or
in the cycle after the previous event's last word if that is later, and its
other words follow in consecutive cycles.

Cycle table
~~~~~~~~~~~

The steps of one iteration at six lanes, counted from the iteration's first
cycle. The rows before the solver are those of slot 0; slot j is j cycles
later.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - x-t port: drift time of the slot's lane minus T0, clip, SRAM address
   * - 1
     - SRAM read, capture flip-flops at the macro pins
   * - 2
     - select left or right, interpolate, read bus register
   * - 3
     - lane input register (bus across the die)
   * - 4
     - residual (axial); a stereo hit's distance is kept for the z fit
   * - 5
     - products ``res * v`` and ``v * v``
   * - 6
     - lane sums
   * - 11
     - lane sums of the last slot (5) complete
   * - 12
     - lane sums into the solver
   * - 13
     - sum over lanes
   * - 14 - 20
     - divider, two quotient bits per cycle
   * - 21
     - T0 update, clip, T0 register
   * - 22 - 23
     - T0 broadcast to the x-t ports, margin
   * - 24
     - next iteration, slot 0

After the third iteration the z fit and the chi-square take cycles 3P - 12
to 3P + 5, and the first result word is ready at 3P + 6.

Latency
~~~~~~~

Headers are at least 48 cycles apart and an event's last word comes before
the next header, so event n - 3 became ready at least 85 cycles before the
header of event n, started at most ``P - 1`` cycles later and freed its phase
``3P`` cycles after that, at most ``4P - 86`` cycles after event n's header.
Event n is ready at least 12 cycles after its header, so for ``P <= 24`` only
events n - 1 and n - 2 can hold a phase when event n is ready. This argument
alone does not give the bound, and it fails at seven lanes, so the wait is
bounded by search: ``model/check_schedule.py`` explores every state of the
schedule under legal traffic and finds the worst wait and latency below. The
``bunched`` bench run replays the worst sequence.

.. list-table::
   :header-rows: 1

   * - LANES
     - P
     - Worst wait (bound P - 1)
     - Worst latency
   * - 3
     - 21
     - 16
     - 97
   * - 4
     - 22
     - 20
     - 104
   * - 5
     - 23
     - 22
     - 109
   * - 6
     - 24
     - 23
     - 113
   * - 7
     - 25
     - 24
     - 118

The budget below adds the largest value of each step, so it lies above the
worst case that the search finds.

.. list-table::
   :header-rows: 1

   * - Step after the event's last west word
     - Cycles at six lanes
     - At seven lanes
   * - load and geometry (ready)
     - 12
     - 12
   * - wait for a free phase, at most P - 1
     - 23
     - 24
   * - three iterations, 3P
     - 72
     - 75
   * - z fit, chi-square and T0 into the formatter
     - 6
     - 6
   * - result words, one per cycle, LANES - 1 after the first
     - 5
     - 6
   * - worst case, against 128
     - 118
     - 123

Contexts
~~~~~~~~

Four event contexts per lane and per x-t port hold the hit data, and
``event_seq`` holds each context's copy of the constants. A context is taken
at an accepted header and freed in the cycle after the event's last result
word leaves (or when the event is abandoned). With headers 48 cycles apart,
an event's context lives at most 47 cycles of loading plus 128 cycles of
latency, so four contexts hold every event that the source may send. A
header that finds no free context drops its event.

Memories
--------

Nine ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros (784.48 x 191.34 um, pins on
the bottom edge), one per superlayer, hold the x-t tables. ``xt_sram`` ties
the BIST inputs off (``A_BIST_EN = 0``), ties ``A_DLY`` to 1 and writes with
the full bit mask.

The read path binds. At the slow corner the macro's clock to output is 6.42
to 6.72 ns, which leaves about 0.5 ns of the 7.86 ns period after the 5%
derate, the uncertainty and setup. The 64 capture flip-flops therefore sit at
the macro's pins with no logic in front of them, and the SRAM clock pins are
fed from an early tap of the clock tree, planned 0.4 ns ahead of the register
leaves. The routed block has them 0.54 ns ahead at the slow corner and
0.24 ns at the fast one (record *Routed timing against sign-off*). Address setup is negative, and address hold (0.85 ns at the slow
corner) is helped by the early SRAM clock. Data and address hold into the
SRAM is met by the early clock and, where that is not enough, by delay cells,
since those paths have over 5 ns of setup slack.

Everything that reaches the macro's pins in one cycle comes from one
sampling that no asynchronous clear can split. The flip-flops that drive the
SRAM's enables (``A_MEN``, ``A_WEN``, ``A_REN``) are cleared by a reset whose
assertion as well as its release is synchronous to ``clk_core``, and so is
every register that decides a table access: the handshake and table request
in ``core_link``, the table steps of each x-t port and the sequencer's
free-slot flag. The address and data flip-flops have no reset and are loaded
through a clock gate whose enable is the port's ``issue``, which is made from
those registers alone. The enables and the gate therefore always see the same
``issue``, and a ``rst_core_n`` asserted during a table write either stops
the write at a clock edge or lets it complete at its own bin. With an
asynchronous clear among the sources of ``issue``, the enable flip-flops and
the gate could take different values at one edge, and the macro would write
a stale word to a bin nobody addressed, which survives the reset because the
tables are never reloaded after it.

Clocks, resets and crossings
----------------------------

``clk_core`` runs the fitter and ``clk_apb`` the APB slave and the constant
registers. The two are asynchronous. All crossings go through ``core_link``
and ``apb_regs``:

- One request/acknowledge channel, four-phase, carries commands from APB to
  core: a constant transfer, a table write, a table read or a counter fetch.
  The APB side holds the command, address, data and constants stable from
  before the request rises until the acknowledge falls. The core side holds
  its answer (64 bits) stable from the rise of its acknowledge until it has
  seen the request fall.
- ``core_ready`` and ``core_wants_constants`` cross to APB through
  ``sync_2ff``.

The shadow is loaded in the cycle after the core sees a constant transfer's
request, and a header copies the shadow, ``SL_MASK`` included, into its
context in the header's cycle, so an event sees exactly one constant set and
one mask.

A reset never changes a register that the other domain may be sampling.
``rst_apb_n`` clears only the APB protocol state, ``committed``,
``SL_MASK``, the request flip-flop and the APB side's synchronizers.
``rst_core_n`` clears the core's state, including the acknowledge flip-flop,
but not the SRAM contents. Each reset is asserted asynchronously and released
through a ``reset_sync`` of two flip-flops in its own domain. The core side of
the channel, the counters and the table path use the fully synchronous reset
described under Memories, and the core's request synchronizer has no reset,
so a core reset never splits the start of a command between the acknowledge,
the answer, the shadow and the table command. A core reset clears the
acknowledge while the request may still be high and the APB side may be
taking the answer. A flag without reset therefore marks a request that the
core has answered, until the core sees it low. That request is not started
again, so its answer is not reloaded, and the acknowledge rises again with
the same answer once the reset has ended. A request that the reset cut before
its answer is started again if it is still high. On the APB side the channel is
not idle in the cycle after a request was armed or up, and the flag that
marks this is set by ``rst_apb_n``. A reset asserted while the core may still
take a request can then only stop the loading of the op, the mask copy and
the held registers, never start it.

Clock gates (``clock_gate``, around ``sg13g2_slgcp_1``) gate the context
registers of the lanes and x-t ports, which are written only while an event
loads. Their test enable is ``scan_en``.

Clock tree
~~~~~~~~~~

``clk_core`` enters on the north edge, in the north SRAM row's east gap, and
reaches about 17,300 register clock pins, 358 clock gates and the nine SRAM
clock pins. The middle SRAM row blocks Metal1 to Metal4, and the clock trunks
keep to Metal4 and Metal5 by the physical rules, so a trunk can cross that
row only through a gap. The clock therefore runs straight down to the middle
row's east gap, where two taps stand. One drives every sink north of the
row's centre line and the other every sink south of it, and the layout builds
a tree of its own for each band below its tap. ``clk_apb`` has a small tree
beside the APB pins.

The root above the taps is built by the clock tree step itself, before the
tree builder runs: a buffer 25 um below the clock pin, 3 um from the ``VSS``
stripe nearest the pin, and a repeater halfway from it to the taps, which
drives both taps from one net. Each of the two takes the size of
``sg13g2_buf_4``, ``sg13g2_buf_8`` or ``sg13g2_buf_16`` that brings the taps'
outputs earliest at the slow corner. Both cells and both trunk nets are then
marked dont-touch, so neither the builder nor the routed tree repair nor the
ECO resizes, moves or buffers them. Left to the builder and to the routed
tree repair, the root of release 1.2 ended with one ``sg13g2_buf_1`` for 919
um of trunk, which made every register 0.19 ns later at slow (record *Clock
root of release 1.2*); with the root cells alone kept, the builder buffered
the trunk net again and put an ``sg13g2_buf_4`` and an ``sg13g2_buf_1`` in
front of the north tap (record *Timing margin and clock root for release
1.3*).

The builder clusters sinks by straight distance across both band trees, and
can hang a sink on a clock cell on the other side of the middle row, with its
wire across the row, or on the other band's tree. Right after the builder,
every such sink of one driver moves to a new leaf beside it, which hangs on
the driver of a leaf of its own band's tree and takes that leaf's size. That
leaf must stand on the sink's side of the row, above every clock gate and
within 150 um, its driver must be below the fanout limit, and its output must
arrive within 0.10 ns of the old driver's at slow; a sink with no such leaf
stays and is named in the log. A moved sink's clock therefore passes the
same clock gates as before. Clock cells left without loads are removed. On
the layout of revision 0x30 six clock gates moved, whose registers had come
0.17 ns after the earliest at fast through every later repair (record
*Clock root, band trees and margin for release 1.3*).

The SRAM clock pins are tapped early. The layout's views of the SRAM give
``A_CLK`` an internal latency of 0.4 ns, which the tree builder balances
against the register leaves, so at the slow corner each SRAM is clocked about
that much ahead of its registers.

The tree builder balances the trees on placement estimates, and the routes
move each clock gate's subtree by their own amount: about 0.03 ns as a rule,
and far more where weak inverters drive long, crowded wires. Each ECO round
therefore balances the routed tree once more on the extracted latencies at
the slow and the fast corner: each clock buffer or inverter above a late
register, up to the band taps and through clock gates, tries one drive step
up and one down, and keeps the step that brings the latest register below
its driver earliest without taking any register before the earliest, until
every register of ``clk_core`` lies within 0.26 ns of the earliest at slow
and 0.13 ns at fast, the limits below less 0.04 and 0.02 ns for the routes
of the resized nets (``flow/clock_balance.tcl``; records *Clock gating* and
*Spare cells in the base*). A step down serves where a clock gate, which has
one drive, drives large leaf buffers. Where late registers are left whose
cells are all at their largest size, the balance closes the spread from the
other end. A register that lies more than the aimed spread before the latest
one gets each clock buffer or inverter above it one size smaller, never below
the second size, as long as none of that cell's registers comes after the
latest register and the slew at the cell's loads stays within 0.20 ns. This
moves the mean arrival a little later. Cells only change size, so the tree
keeps its shape.

Register skew is the spread of the clock arrivals at the register clock pins
of ``clk_core``, each arrival taken midway between its early and late value,
with the clock gates and SRAMs left out. The early tap of an SRAM is the mean
arrival at the registers less the arrival at its ``A_CLK``. Both are measured
on the routed block with each corner's parasitics (``make clock-report``),
and they must stay within these limits:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Register skew of ``clk_core``, at most
     - 0.30 ns
     - 0.15 ns
   * - Early tap of each SRAM
     - 0.10 to 0.70 ns
     - 0.03 to 0.33 ns
   * - Mean register arrival of ``clk_core``, at most
     - 2.00 ns
     - no limit

The mean arrival is what the block's timing models give the chip as the
clock's latency, and the chip's clock spine must make up every picosecond of
it against the chip's own registers. Release 1.1.1's tree reached 1.925 ns at
slow, and the limit keeps the tree there with a few levels of slack for later
layouts. The fast corner follows the slow one at about 0.45 times.

The limits are derived below, with figures from the routed blocks of the
record *Clock skew of clk_core*. The fast corner's limit comes from hold. The shortest register paths in the
block are the scan hops, on which one flip-flop's ``Q`` drives the next one's
``SCD`` directly. On the routed block's tightest hops at the fast corner,
``sg13g2_sdfrbpq_1`` takes 0.14 ns from clock to ``Q`` and holds ``SCD`` at
-0.09 ns, so with the 0.05 ns hold uncertainty a hop has 0.18 ns before skew.
The 5% derates apply to the clock paths below the two registers' common
point. Chains are stitched by location, so the two registers of a hop share
the tree down to its last two or three levels, about 0.3 ns at the fast
corner, and the derates take 0.03 ns. Registers whose clocks arrive less than
0.15 ns apart therefore meet hold on a direct hop without a delay cell. This
holds for hops between registers of one gate's subtree or of the free
branches. A hop from one gate's subtree into another's shares the tree only
above both gates, whose cell takes 0.13 to 0.20 ns at the fast corner, so its
derates take about 0.05 ns and such a hop can need a delay cell at a skew
below the limit. Those hops are left to the hold repair of the shift mode.

At the slow corner hold has about 0.4 ns in hand on the same hops, and setup
sets the limit. A register path gives up at most the skew from its setup
budget, which the specification otherwise spends on the logic, 0.24 ns of
uncertainty and the flip-flops' own 0.7 ns. We give the tree 0.30 ns, about 4%
of the 7.86 ns period, and the repair after the tree closes the register paths
against it. The two limits bind the tree alike, because its delays at the
slow corner are 2.2 times those at the fast corner and the routed tree of
this block reads about twice its fast corner skew at the slow corner.

The early tap is 0.4 ns at the slow corner by construction. The tree's delays
at the fast corner are about 0.45 times those at the slow corner, so there the
same tap reads about 0.18 ns. An SRAM clock pin is a sink of the same tree
and can stray from its place as far as a register can, so each window is the
tap give or take that corner's skew limit. Neither end is tight for the SRAM's
own paths. The read path has about 0.5 ns of slack at the slow corner without
the tap, and the paths into the SRAM have over 5 ns of setup slack. The lower
end keeps each SRAM from being clocked after its registers.

Sign-off's clock check asks for less, every register on a port path within
300 ps of the mean, which a spread of 0.30 ns always meets. The timer's own
``report_clock_skew`` pairs late launch with early capture and adds derates
and uncertainty, so it reads far more than the spread and is not held to
these limits.

Clock gating
~~~~~~~~~~~~

At sustained load most of the block's power goes into clocking registers that
hold nothing new. On the 1.0 layout about 8,500 flip-flops of ``clk_core`` and
``clk_apb`` see a clock edge in every cycle: pipeline registers of the lanes'
coefficient engines, z fits, hit units, geometry and arc-length units, the x-t
ports, the T0 solver, ``core_link`` and ``apb_regs``, and about 1,900
registers that hold their value through a recirculating multiplexer
(``if (enable) q <= d``). Release 1.1 puts these registers behind clock gates.
The function, the latency and every port's timing stay as they are.

Every gate is a ``clock_gate`` (``sg13g2_slgcp_1``, test enable on
``scan_en``), and one gate serves one register group of one unit that loads
under one condition. There are two kinds of group:

- Registers that already load under an enable. The enable drives the gate and
  the hold multiplexer goes away, so the register takes the same value in
  every cycle as before.
- Pipeline registers that load in every cycle, whether their stage carries
  valid data or not. The gate's enable is the valid of the data that enters
  the stage. Such a register now differs from 1.0 only in cycles in which its
  stage is not valid, so each group below names the logic that reads it and
  the valid that qualifies that read. Where no such valid exists yet, a
  one-bit valid pipeline with a reset is added beside the data.

A group of fewer than eight bits is not gated, because the gate itself costs
about as much as three clocked flip-flops. Gate enables come from flip-flops
through a few levels of logic, never from an SRAM output or a multiplier,
because a gate's clock pin is reached about 0.3 to 0.5 ns before its
registers' at the slow corner and its latch must be set up before that edge.
The placer pulls each gate towards the registers it drives, and the tree
builder builds a subtree below each gate, so the tree's skew limits
(section Clock tree) hold gated and free registers alike.

Registers at the block's ports are not gated: those that take ``seg_data``
straight from the west port, the east port's ``trk_data`` and ``trk_valid``, and
``apb_prdata``, ``apb_pready`` and ``apb_pslverr``. Their clock arrival sets the
port timing that the chip budgets from the 1.0 views, so it stays on the same
branches of the tree.

In ``shift`` every gate is transparent, so the chains shift as before. In
capture (``scan_en`` low) the gates follow their functional enables, as the
context registers' gates already do.

The stereo superlayers (1, 3, 5 and 7) enter the fit only in the third
iteration, through the z fit. Their x-t ports therefore skip the lane reads of
iterations 1 and 2, which saves 8 of every 27 lane reads of the SRAMs. The
event sequencer passes the iteration's final bit with the slot tag, and an
axial superlayer reads in every iteration as before.

Gated groups of the fit lane
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each fit lane has about 1,760 flip-flops that see ``clk_core`` in every cycle
(release 1.0 synthesis at three lanes, per lane). The rows below cover every
such group in ``fit_lane`` and its units. Bits are those kept by synthesis
for one instance at three lanes (one lane, or one hit unit, of which a lane
has two). Duty is the share of cycles in which the gate opens for one event
every 48 cycles. Every event runs one candidate, three segment words, nine
geometry issues, four stereo items, one coefficient job, three iterations of
three slots and one z fit through each lane. ``slot_valid[1..6]`` is the
lane's existing valid pipeline beside ``tag[1..6]``, and ``stage`` is the
existing one-hot step register of the z fit and of the coefficient engine.
``slot(n)`` stands for the engine's decode of step ``3i + 7 + n`` over its
items (``slot(stage, n, items)`` in the RTL).

.. list-table::
   :header-rows: 1
   :widths: 12 24 6 6 18 24 10

   * - Unit
     - Register group (names)
     - Bits
     - Kind
     - Gate enable
     - Read by and qualified by
     - Duty
   * - fit_lane
     - ``loaded_context``, ``segment_word``, ``segment``,
       ``abandoned_context``
     - 12
     - 2
     - ``load_candidate || load_segments || load_abandon``
     - context store gates and sums (``candidate_here``, ``segment_here``),
       under ``candidate_load``, ``segment_load``, ``abandon``
     - 8%
   * - fit_lane
     - ``tag[1]``, ``tag[2]``
     - 20
     - 2
     - ``tag_valid || slot_valid[1]``
     - next tag stage only
     - 25%
   * - fit_lane
     - ``tag[3]``, ``tag[4]``
     - 20
     - 2
     - ``slot_valid[2] || slot_valid[3]``
     - hit unit selection and stereo capture under ``slot_valid[3]``
       (``capture_slot``), expected distance into hit stage 2 under
       ``slot_valid[4]``
     - 25%
   * - fit_lane
     - ``tag[5]``, ``tag[6]``
     - 14
     - 2
     - ``slot_valid[4] || slot_valid[5]``
     - lane sums, ``sum_valid`` and z-fit ``start``, all under
       ``slot_valid[6]``
     - 25%
   * - fit_lane
     - ``sum_phase``, ``sum_rv``, ``sum_vv``
     - 76
     - 1
     - ``slot_valid[6]``
     - ``t0_solver`` under ``sum_valid`` (unchanged values)
     - 19%
   * - fit_lane
     - ``newest``, ``candidate_load``, ``segment_load``, ``abandon``,
       ``pending``, ``slot_valid``, ``sum_valid``
     - 15
     - left
     - 
     - control with reset, each group under 8 bits
     - 
   * - hit_unit
     - ``in_present``, ``in_distance``, ``in_velocity``
     - 34
     - 2
     - ``slot_valid[3]``
     - hit stage 2, loaded under ``slot_valid[4]``
     - 19%
   * - hit_unit
     - ``operand_residual``, ``operand_velocity``
     - 34
     - 2
     - ``slot_valid[4]``
     - hit stage 3, loaded under ``slot_valid[5]``
     - 19%
   * - hit_unit
     - ``product_rv``, ``product_vv``
     - 66
     - 2
     - ``slot_valid[5]``
     - ``slot_rv``, ``slot_vv`` into the lane sums under ``slot_valid[6]``
     - 19%
   * - geometry_unit
     - ``bend_context``, ``bend_superlayer``, ``bend_lr``, ``bend_value``,
       ``bend_base``
     - 59
     - 2
     - ``issue``
     - delta and turn stages, ``busy``, under ``bend_valid``
     - 19%
   * - geometry_unit
     - ``delta_context``, ``delta_superlayer``, ``delta_lr``,
       ``delta_value``, ``delta_gain``
     - 47
     - 2
     - ``bend_valid``
     - product stage, ``busy``, under ``delta_valid``
     - 19%
   * - geometry_unit
     - ``turn_context``, ``turn_index``, ``turn``
     - 20
     - 2
     - ``bend_valid && stereo(bend_superlayer)``
     - arc-length unit input under ``turn_valid``
     - 8%
   * - geometry_unit
     - ``product_context``, ``product_superlayer``, ``product_lr``,
       ``product``
     - 32
     - 2
     - ``delta_valid``
     - geometry word gates in ``fit_lane`` under ``write_valid``, ``busy``
       under ``product_valid``
     - 19%
   * - geometry_unit
     - ``queued``, ``dead``, ``position``, four stage valids
     - 14
     - left
     - 
     - control with reset, each group under 8 bits
     - 
   * - arc_length_unit
     - ``held_context``, ``held_index``, ``held_turn``
     - 20
     - 2
     - ``item_valid && odd``
     - start multiplexer and ``busy`` under ``held``
     - 0 or 8%
   * - arc_length_unit
     - ``square_context``, ``square_index``, ``square``
     - 21
     - 2
     - ``start``
     - multiplier (odd cycles) and product stage under ``square_valid``
     - 8%
   * - arc_length_unit
     - ``product``
     - 32
     - 2
     - ``square_valid || weighted_valid``
     - arc length under ``product_valid``, ``moment`` under
       ``moment_valid``
     - 17%
   * - arc_length_unit
     - ``product_context``, ``product_index``, ``product_radius``
     - 16
     - 2
     - ``square_valid``
     - arc stage, ``busy``, under ``product_valid``
     - 8%
   * - arc_length_unit
     - ``arc_stage_context``, ``arc_stage_index``, ``arc_stage_length``
     - 16
     - 2
     - ``product_valid``
     - weight look-up, weighted stage, ``busy``, under ``arc_stage_valid``
     - 8%
   * - arc_length_unit
     - ``weighted_context``, ``weighted_last``, ``weighted_arc``,
       ``weighted``
     - 35
     - 2
     - ``arc_stage_valid``
     - lane sums and arc chain under ``arc_valid``, multiplier (even
       cycles) under ``weighted_valid``
     - 8%
   * - arc_length_unit
     - ``odd``, ``moment_context``, ``moment_last``, five valids
     - 9
     - left
     - 
     - ``odd`` toggles every cycle, the rest under 8 bits
     - 
   * - coefficient_engine
     - ``stage``
     - 26
     - 1
     - ``eligible != 0 || busy`` (derived)
     - whole engine
     - 56%
   * - coefficient_engine
     - ``a_multiplicand``
     - 22
     - 1
     - ``pick || slot(-1) || slot(0)`` (items 0 to 3)
     - multiplier A
     - 19%
   * - coefficient_engine
     - ``a_multiplier``
     - 12
     - 1
     - ``pick || stage[0] || slot(-1)`` (items 0 to 3)
     - multiplier A
     - 13%
   * - coefficient_engine
     - ``product_a``
     - 34
     - 2
     - ``stage[0] || stage[1] || slot(0) || slot(1)`` (items 0 to 3)
     - ``det`` at steps 1 and 2, ``c_multiplicand`` at ``slot(1)``,
       ``d_multiplicand`` at ``slot(2)``, items 0 to 3
     - 21%
   * - coefficient_engine
     - ``det``
     - 47
     - 1
     - ``stage[1] || stage[2]``
     - normalization and ``singular`` at step 3
     - 4%
   * - coefficient_engine
     - ``divisor``, ``shift``, ``exact_power``
     - 23
     - 1
     - ``stage[3]``
     - divider, rounder, r at step 9
     - 2%
   * - coefficient_engine
     - ``remainder``, ``quotient``
     - 33
     - 2
     - ``stage[4]`` to ``stage[8]``
     - next divider step, ``d_multiplier`` at step 9
     - 10%
   * - coefficient_engine
     - ``d_multiplicand``
     - 24
     - 1
     - ``pick || slot(2) || slot(3) || slot(4)``
     - multiplier D
     - 33%
   * - coefficient_engine
     - ``d_multiplier``
     - 18
     - 1
     - ``pick || stage[0] || stage[9]``
     - multiplier D
     - 6%
   * - coefficient_engine
     - ``product_d``
     - 42
     - 2
     - ``stage[0] || stage[1] || slot(3) || slot(4) || slot(5)``
     - ``det`` at steps 1 and 2, multiplier C at ``slot(4)``, ``low_part``
       at ``slot(5)``, ``numerator_a`` at ``slot(6)``
     - 35%
   * - coefficient_engine
     - ``c_multiplicand``, ``c_multiplier``
     - 50
     - 1
     - ``slot(1)``
     - multiplier C
     - 10%
   * - coefficient_engine
     - ``product_c``
     - 50
     - 2
     - ``slot(2) || slot(3) || slot(4)``
     - ``d_multiplicand`` at ``slot(3)`` and ``slot(4)``, cot weight at
       ``slot(5)`` under ``coefficient_write``
     - 31%
   * - coefficient_engine
     - ``low_part``
     - 40
     - 2
     - ``slot(5)``
     - z0 weight at ``slot(6)`` under ``coefficient_write``
     - 10%
   * - coefficient_engine
     - ``job_context``
     - 2
     - left
     - 
     - under 8 bits
     - 
   * - z_fit
     - ``drift_item``, ``drift_buffer``, ``drift_offset``,
       ``drift_product``, ``drift_negative``
     - 54
     - 2
     - ``pending != 0``
     - z store gates under ``drift_valid``
     - 8%
   * - z_fit
     - ``stage``
     - 16
     - 1
     - ``start || stage != 0`` (derived)
     - whole fit
     - 35%
   * - z_fit
     - ``operand_z``
     - 18
     - 2
     - ``stage[0]`` to ``stage[4]``
     - products, loaded at ``stage[1]`` to ``stage[5]``
     - 10%
   * - z_fit
     - ``product_a``, ``product_b``
     - 76
     - 2
     - ``stage[1]`` to ``stage[5]``
     - sums at ``stage[2]`` to ``stage[6]``
     - 10%
   * - z_fit
     - ``sum_a``, ``sum_b``
     - 82
     - 2
     - ``stage[2]`` to ``stage[5]``
     - next sum at ``stage[3]`` to ``stage[6]``, ``z0`` and ``cot`` at
       ``stage[6]``
     - 8%
   * - z_fit
     - ``z0``, ``cot``
     - 44
     - 1
     - ``stage[6]``
     - line stage, output fields at ``stage[11]``
     - 2%
   * - z_fit
     - ``residual_z``, ``residual_weight``
     - 26
     - 2
     - ``stage[6]`` to ``stage[10]``
     - line stage at ``stage[7]`` to ``stage[11]``
     - 10%
   * - z_fit
     - ``line_product``, ``line_offset``, ``line_weight``
     - 55
     - 2
     - ``stage[7]`` to ``stage[11]``
     - error stage at ``stage[8]`` to ``stage[12]``
     - 10%
   * - z_fit
     - ``error``, ``error_weight``
     - 24
     - 2
     - ``stage[8]`` to ``stage[12]``
     - square stage at ``stage[9]`` to ``stage[13]``
     - 10%
   * - z_fit
     - ``error_squared``, ``square_weight``
     - 39
     - 2
     - ``stage[9]`` to ``stage[13]``
     - ``weighted_square`` at ``stage[10]`` to ``stage[14]``
     - 10%
   * - z_fit
     - ``weighted_square``
     - 39
     - 2
     - ``stage[10]`` to ``stage[14]``
     - chi-square sum at ``stage[11]`` to ``stage[15]``
     - 10%
   * - z_fit
     - ``chi2_sum``
     - 42
     - 2
     - ``stage[11]`` to ``stage[14]``
     - next sum at ``stage[12]`` to ``stage[15]``, ``fit_chi2`` at
       ``stage[15]``
     - 8%
   * - z_fit
     - ``fit_z0``, ``fit_cot``, ``fit_line_clipped``
     - 32
     - 1
     - ``stage[11]``
     - ``trk_format`` under ``fit_valid``
     - 2%
   * - z_fit
     - ``fit_phase``, ``fit_context``, ``fit_chi2``, ``fit_singular``,
       ``fit_hit_saturated``, ``fit_value_saturated``
     - 19
     - 1
     - ``stage[15]``
     - ``trk_format`` and the context clear under ``fit_valid``
     - 2%
   * - z_fit
     - ``fill``, ``buffer_of_phase``, ``hit_saturated``, ``pending``,
       ``pass_context``, ``pass_buffer``, ``drift_valid``, ``sum_*``,
       ``residual_*``, ``output_*`` (job fields), ``fit_valid``
     - 30
     - left
     - 
     - each group under 8 bits
     - 


All enables come from existing valids, so no valid pipeline and no reset is
added. In the hit units, geometry unit and arc-length unit each stage takes
the valid of the stage before it, which is also the D input of its own valid
flip-flop. The geometry unit's delta and turn stages open on ``bend_valid``
rather than on ``bend_live``, and the arc-length unit's later stages on the
plain stage valids, so a stage may also load a segment that is being
abandoned. Its valid drops then, and nothing reads it. The hit unit keeps its
zeroing of an absent hit, so every valid slot gives exactly the products it
gave before.

The z fit and the coefficient engine run from their one-hot ``stage``
registers. Each gate opens in exactly the steps in which its register takes a
value that a later step reads, derived from the step at which that value is
read. Two fits in flight (starts at least seven cycles apart) and a job picked
at its predecessor's last step only widen the enables. ``stage`` itself in both
units gets an enable derived from its own update, under which it takes the
same value in every cycle as before (it only holds zero while idle). A kill
clears the engine's ``stage`` while its gate is open because ``busy`` is then
set. The engine's ``product_c`` is loaded at ``slot(3)`` in 1.0 with the same
value as at ``slot(2)``, and the gate keeps that load.

The ``tag`` stages are gated in pairs, since ``tag[5]`` and ``tag[6]`` keep
only 7 bits each after synthesis. A pair opens while either of its stages
takes a valid tag (four cycles of each iteration).

Stereo buses. The lane reads ``xt_distance`` of superlayers 1, 3, 5 and 7 only
through ``capture_distance``, which the z fit loads under ``capture[i]``,
and ``capture[i]`` holds only in ``capture_slot`` (``slot_valid[3]`` in the
third iteration). ``xt_saturated`` of every superlayer is read only through
``capture_saturated`` into ``hit_saturated``, under ``capture_slot``. The
lane never reads ``xt_velocity`` of a stereo superlayer. The hit units select
axial superlayers only. Nothing else in the lane reads the stereo buses, so
their stale values in iterations 1 and 2 are never used.

Scan. In shift every new gate is transparent through ``scan_en``. In capture
the gated registers take their functional enables, as the context registers
already do. New gates per lane: 5 in ``fit_lane``, 3 in each hit unit, 4 in
the geometry unit, 6 in the arc-length unit, 13 in the coefficient engine and
14 in the z fit, 48 in all (144 at three lanes). They put about 1,700 of the
lane's 1,760 free flip-flops behind a gate.

Gated groups of the x-t ports, the solver and the crossing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The rows below cover every register group of ``xt_port``, ``t0_solver``,
``core_link``, ``apb_regs``, ``event_seq``, ``seg_unpack``, ``trk_format`` and
the top level that sees a clock edge in every cycle in 1.0. Duties are for
three lanes at one event every 48 cycles, with full events (three candidates,
13 west words) and APB idle, as in the sustained window of the workload. In
that window every x-t port of an axial superlayer reads 9 times per event
(three iterations of three slots) and every stereo port 3 times.

.. list-table::
   :header-rows: 1
   :widths: 9 22 7 6 16 26 14

   * - Unit
     - Register group (names)
     - Bits (per instance)
     - Kind
     - Gate enable
     - Read by and qualified by
     - Duty at sustained load
   * - ``xt_port`` (9)
     - hit stage: ``present``, ``lr``, ``drift``
     - 11
     - 2
     - ``lane_read`` = ``ahead_valid`` and (axial or ``ahead_final``)
     - ``lane_bin`` at the SRAM address (sampled only under ``sram_enable``
       and not ``table_select``), interpolation stage 0 (under
       ``lane_read_stage[0]``)
     - 19% axial, 6% stereo
   * - ``xt_port``
     - table command: ``table_address``, ``write_data``
     - 73
     - 2
     - ``issue``
     - SRAM address under ``table_select``, SRAM data under
       ``sram_write_pin``; both are ``issue`` one cycle later
     - 0 (table accesses only)
   * - ``xt_port``
     - ``captured`` (plain register at the SRAM outputs, gate on its clock
       only)
     - 64
     - 2
     - ``read_done``, new flip-flop: the SRAM read enable (``sram_enable``
       and not ``sram_write_pin``) one cycle later, same synchronous reset as
       the enable flip-flops
     - interpolation into the read bus under ``lane_read_stage[2]``; ``table_rdata`` of the
       top level under ``table_done``
     - 19% axial, 6% stereo
   * - ``xt_port``
     - interpolation stage 0: ``fraction[0]``, ``right[0]``,
       ``present_stage[0]``, ``saturated_stage[0]``
     - 9
     - 2
     - ``lane_read_stage[0]`` (new, ``lane_read`` one cycle later, reset)
     - stage 1 under ``lane_read_stage[1]``
     - 19% axial, 6% stereo
   * - ``xt_port``
     - interpolation stage 1: ``fraction[1]``, ``right[1]``,
       ``present_stage[1]``, ``saturated_stage[1]``
     - 9
     - 2
     - ``lane_read_stage[1]``
     - read bus registers under ``lane_read_stage[2]``
     - 19% axial, 6% stereo
   * - ``xt_port``
     - read bus: ``xt_distance``, ``xt_velocity``, ``xt_saturated``
     - 34
     - 2
     - ``lane_read_stage[2]``
     - lanes: axial hit units under ``slot_valid[3]`` and the hit's present
       bit, z fit capture under ``capture_slot`` (third iteration)
     - 19% axial, 6% stereo
   * - ``xt_port``
     - ``sram_enable``, ``sram_write``, ``table_select``, ``table_step``,
       ``table_done``; new ``lane_read_stage``, ``read_done``
     - 10
     - none
     - 
     - control flip-flops with reset, one bit each
     - every cycle
   * - ``t0_solver``
     - lane sums: ``captured_phase``, ``captured_rv``, ``captured_vv``
     - 224
     - 2
     - ``sum_valid[0]`` (lane flip-flop)
     - adder tree into the sum stage, under ``captured``
     - 6%
   * - ``t0_solver``
     - sum stage: ``summed_phase``, ``total_rv``, ``total_vv``
     - 80
     - 2
     - ``captured``
     - divider set-up under ``summed``
     - 6%
   * - ``t0_solver``
     - divider operands: ``divide_phase``, ``positive``, ``no_axial``,
       ``step_clipped``, ``divisor``
     - 43
     - 1
     - ``summed``
     - divider and update under ``dividing``
     - 6%
   * - ``t0_solver``
     - ``remainder``
     - 39
     - 2
     - ``summed`` or ``dividing``
     - next division step under ``dividing``
     - 50%
   * - ``t0_solver``
     - ``quotient``
     - 12
     - 2
     - ``dividing``
     - T0 update under ``update`` (``dividing`` and count 6)
     - 44%
   * - ``t0_solver``
     - ``t0_phase[p]``, one group per phase
     - 16
     - 1
     - start of phase ``p`` or ``update`` of phase ``p``
     - x-t ports every cycle; the value is unchanged from 1.0
     - 4 loads per event over three phases, about 3% each
   * - ``t0_solver``
     - results: ``result_phase``, ``result_t0``, ``result_no_axial``,
       ``result_t0_clipped``
     - 20
     - 1
     - ``update``
     - formatter under ``result_valid``
     - 6%
   * - ``t0_solver``
     - ``captured``, ``summed``, ``dividing``, ``divide_count``, ``solves``,
       ``clipped``, ``result_valid``
     - 16
     - none
     - 
     - valids and counters with reset, at most 3 bits under one condition
     - every cycle
   * - ``core_link``
     - table command: ``table_write``, ``table_superlayer``, ``table_bin``,
       ``table_wdata``
     - 78
     - 1
     - ``start_table`` (from the synchronized request)
     - x-t ports under ``issue`` while ``table_request``
     - 0
   * - ``core_link``
     - ``cross_answer`` (crossing)
     - 64
     - 1
     - ``fetch_counters`` or (``table_closed`` and not ``table_write``)
     - ``apb_regs`` under the synchronized acknowledge
     - 0
   * - ``core_link``
     - ``shadow``
     - 77
     - none
     - 
     - sequencer (``shadow_previous``); loads under ``load_constants`` (from
       the synchronized request) on the free clock
     - every cycle
   * - ``core_link``
     - ``counts``
     - 48
     - 1
     - any of ``count_accepted``, ``count_dropped``, ``count_protocol``;
       each counter keeps its own increment select and its saturation, and
       only the hold of the idle cycles goes
     - ``cross_answer`` under ``fetch_counters``
     - 2%
   * - ``core_link``
     - ``cross_acknowledge``, ``table_request``, ``table_closed``,
       ``abandoned``, ``shadow_valid``, ``core_ready``,
       ``core_wants_constants``, request synchronizer
     - 9
     - none
     - 
     - handshake and synchronizer, one bit each, names kept
     - every cycle
   * - ``apb_regs``
     - held registers: ``cross_constants``, ``cross_superlayer``,
       ``cross_bin``, ``cross_wdata``
     - 154
     - 1
     - ``store`` (the address still selects the field inside)
     - APB read data; core under the synchronized request
     - 0
   * - ``apb_regs``
     - ``table_rdata``
     - 64
     - 1
     - ``answered`` and ``cross_op`` is a table read (from the synchronized
       acknowledge)
     - APB read data
     - 0
   * - ``apb_regs``
     - ``apb_prdata`` (port)
     - 32
     - left
     - 
     - at the APB port
     - 
   * - ``apb_regs``
     - ``cross_op``, ``cross_request``, ``armed``, ``settle``,
       ``transfer_state``, ``command_carried``, ``committed``,
       ``apb_pready``, ``apb_pslverr``, three synchronizers
     - 20
     - none
     - 
     - control with reset and synchronizers, at most 4 bits under one
       condition
     - every cycle
   * - ``event_seq``
     - ``shadow_previous``
     - 77
     - left
     - 
     - on both sides of the middle SRAM row (see below)
     - 
   * - ``event_seq``
     - slot tag, ahead: ``ahead_phase``, ``ahead_context``, ``ahead_slot``,
       ``ahead_iteration``, new ``ahead_final``
     - 10
     - 2
     - ``window_valid``
     - x-t hit stage under ``lane_read``; tag registers under ``ahead_valid``
     - 19%
   * - ``event_seq``
     - slot tag: ``tag_phase``, ``tag_context``, ``tag_slot``,
       ``tag_iteration``
     - 9
     - left
     - 
     - on both sides of the middle SRAM row (see below)
     - 
   * - ``event_seq``
     - ``frame``, ``allocated``, ``countdown``, ``empty_event``, queue,
       phase state, ``start_*``, ``finish_*``, ``ahead_valid``,
       ``ahead_free``, ``tag_valid``, ``empty_ready_*``
     - 84
     - none
     - 
     - counters, pulses and per-context or per-phase state, at most 8 bits
       under any one condition and most of it under two or more
     - every cycle
   * - ``seg_unpack``
     - framing state (``expecting``, ``record``, ``word_index``, ``count``,
       ``event_context``, ``dropping``) with the load fields (``word``,
       ``load_lane``, ``abandon_context``, ``load_context``)
     - 82
     - left
     - 
     - at the west port: they take ``seg_data`` and ``seg_valid`` straight
       from it
     - 
   * - ``seg_unpack``
     - ``header_valid``, ``done_valid``, ``load_abandon``,
       ``load_candidate``, ``load_segments``, ``load_hit``, ``count_*``
     - 21
     - none
     - 
     - pulses with reset, which must fall in the next cycle
     - every cycle
   * - ``trk_format``
     - event ``queue``
     - 36
     - 1
     - ``done_valid``, ``empty_ready_valid``, ``finish_valid`` or ``pop``
       (derived: without them the queue keeps its value)
     - word selection every cycle; the value is unchanged from 1.0
     - 6%
   * - ``trk_format``
     - word: ``trk_data`` (port), ``current_context``, ``current_count``,
       ``current_phase``, ``following_word``, ``release_context``
     - 76
     - left
     - 
     - ``trk_data`` is at the east port, and the other 12 bits go with it
     - 
   * - ``trk_format``
     - ``trk_valid``, ``release_valid``
     - 2
     - none
     - 
     - valids with reset
     - every cycle
   * - ``shama3df``
     - table answer: ``table_rdata``
     - 64
     - left
     - 
     - on both sides of the middle SRAM row (see below)
     - 


Stereo read skip. ``event_seq`` gives ``ahead_final`` (the iteration is the
third) beside ``ahead_valid``, and the x-t port of a stereo superlayer (1, 3,
5, 7) starts a lane read only when both are high. The table schedule is
untouched, since ``issue`` still waits for ``ahead_free``, which never
coincides with ``ahead_valid``, and the enable flip-flops keep their
synchronous reset. In a skipped slot the SRAM is not enabled and its outputs
hold, ``read_done`` stays low, and the hit stage, both interpolation stages
and the read bus registers do not load. The read bus of a stereo port
therefore keeps, through iterations 1 and 2, the result of that port's last
lane read: the last slot of the most recent third iteration it served, which
belongs to another event (or another phase's event). A table access in the
meantime changes ``captured`` but not the bus. After power-up the bus is
unknown until that port's first third-iteration read, and a core reset does
not clear it. The lanes take stereo buses only in ``capture_slot`` (third
iteration); ``capture_saturated`` is formed from every superlayer in every
cycle but the z fit reads it only under ``capture_slot``. An axial port's bus
likewise now holds its last slot's result between windows, where 1.0
recomputed it from the held ``captured`` every cycle.

``captured`` keeps exactly the 1.0 value in every cycle after the first read,
because the macro's outputs change only after an edge with its read enable
high, and ``read_done`` is that enable one cycle later. Its D pin stays
straight on the macro's output.

New valid pipelines. ``lane_read_stage[2:0]`` in every port (3 flip-flops,
asynchronous core reset), ``read_done`` (1 flip-flop, the SRAM enables'
synchronous reset) and ``ahead_final`` (1 flip-flop in the sequencer).

Groups across the middle row. Four groups were gated at first and then put
back on the free clock: the top's table answer, the sequencer's slot tag, its
shadow copy and the constant shadow. Their registers lie on both sides of
the middle SRAM row, so a gate's subtree had to cross the row through a gap,
and on the routed block their far registers came 0.11 to 0.28 ns off the
mean clock arrival, which alone broke the skew limits of section Clock tree
(records *Clock gating* and *Table path reset and automatic transfer on all
layers*). They load rarely (the answer, the shadow and its copy never at
sustained load).

Enables from ports. The APB enable ``store`` comes from the APB inputs at
9.0 ns of the 20 ns cycle through the address decode, which leaves over 9 ns
for the gate's earlier clock and its latch setup.

Crossings. The qualified capture registers in ``core_link`` (``table_*``,
``cross_answer``) and in ``apb_regs`` (``table_rdata``) are gated with
exactly the condition that selected them in 1.0, and the shadow loads under
that condition as an enable, so each still loads only under the synchronized
request or acknowledge. The sending registers keep
their names, and their values are unchanged.

Register read outside its load valid. ``t0_phase`` and the ``trk_format``
queue are read in every cycle, but both are kind 1 with their exact enables,
so they never differ from 1.0.

Scan. Every new gate is a ``clock_gate`` with its test enable on ``scan_en``.
Registers with an asynchronous reset behind a gate (``counts`` and the tag
registers) still clear without a clock.


Test
----

Full scan in eight chains of nearly equal length, stitched by location after
global placement. A chain stays within one clock domain or carries a lockup
latch where it crosses, and no chain ends on a synchronizer's first stage. In
shift mode both clock ports carry the 25 MHz shift clock, ``scan_en`` and
``scan_mode`` are 1, clock gates are transparent, and the reset synchronizers
are bypassed so that the resets come from the ports. Each stitched
``scan_out`` leaves through an AND gate with ``scan_mode``, so in functional
mode it is constant and needs no budget. Spare flip-flops stay outside the chains
(section Spare cells).

Sizes and margins
-----------------

Size
~~~~

``LANES`` sets the size. Six lanes were planned and three to seven are
accepted, and ``LANES`` is set to the value whose cell count comes nearest
104,000. The first synthesis gave 284,746 cells at six lanes and 156,873 at
three, because a lane came to about 43,000 cells against 14,500 planned. The
exact arithmetic of this specification needs about 25 multiplies per stereo
hit and event, and about 4,000 flip-flops of context per lane. Sharing the
multipliers over the schedule's idle cycles (one geometry unit, a slower
coefficient engine, hit units for axial hits only) brought a lane to about
34,900 cells and the block to 124,515 cells at three lanes, against about
170,000 at four (estimated from the lane's own count). ``LANES`` is therefore 3, and the planned size is corrected
to about 125,000 cells rather than the function. The counts for each lane
count are in the run records (*Size of the first synthesis*).

Outline
~~~~~~~

At the planned sizes, cells of about 1.9 mm2 and SRAMs of 9 x 0.150 mm2 give
3.25 mm2, so 62% utilization (placement padding not counted) needs a core of
about 5.24 mm2. At 1.6:1, long side east-west, that is about 2896 x 1810 um.
The SRAMs stand in three rows of three, each row flush with the west and east
core edges and with two inner gaps of at least 100 um, so the core must be at
least 3 x 784.48 + 2 x 100 = 2553.4 um wide. That holds down to about 1.2 mm2
of cells. The whole outline stays within 7 mm2.

Release 1.0 fixed the outline at a core of 3057.12 x 1905.12 um (die 3072.48 x
1920.24 um), and release 1.1 keeps it, with every signal pin at its 1.0
place, so that the chip can take 1.1 in place of 1.0. The floorplan reads
the core size from ``core_size`` and the pins from the 1.0 abstract's pin
table (``runs/v1_0_abstract_pins.txt``). The gated netlist of 1.1 has a
little less cell area, so its utilization is about 62.0% in place of 62.3%. Release 1.2's spare
cells add 0.35 points (section Spare cells).

Floorplan
~~~~~~~~~

Metal5 runs east-west and Metal1 to Metal4 are blocked over the SRAMs, so an
SRAM row is a wall for north-south wiring and only its gaps pass it. The rows
are:

- north row, superlayers 0 to 2, against the north core edge, R0, pins facing
  south;
- middle row, superlayers 3 to 5, across the middle of the core, R0, pins
  facing south;
- south row, superlayers 6 to 8, against the south core edge, MX, pins facing
  north.

The two bands between the rows, about 600 um high each, hold the lanes, west
to east. The north band holds one strip of x-t ports and the south band two,
with the solver and both end units, so the north band takes half the lanes
rounded up: at three lanes, lanes 0 and 1 stand in the north band and lane 2
in the south band. Each
x-t port stands along its SRAM's pin edge, with the 64 capture flip-flops at
the pins. ``t0_solver`` and ``event_seq`` stand in the south band just below
the centre of the middle row, because every T0 broadcast and every lane sum
passes there and the middle row's x-t ports face that band. ``seg_unpack``
stands at the west edge and ``trk_format`` at the east edge, each in the band
that holds its pins, with their links to the other band through the nearest
gap of the middle row. ``apb_regs`` and ``core_link`` stand near the north
row's gap where the APB pins are, held there by a region guide in the first placement so
that the revision tie pairs stand beside the ID read logic (section Spare
cells). Lanes are placed in region guides, not fences. The spare cell
clusters stand on a grid in both bands and beside each group of pins.

North-south wiring turns into the middle row's gaps at the row's top
corners, where Metal1 to Metal4 end at the SRAM's edge. Beside each of the
four top corners a placement keep-out 40 um wide stands in the gap next to
the SRAM's halo, from 30 um below the SRAM's top edge to 30 um above its
halo. Without it, the layout of revision
0x30 packed registers there, the router's last violations stayed in those
corners, and the route took over an hour (record *Clock root, band trees and
margin for release 1.3*).

Physical rules
~~~~~~~~~~~~~~

The product's manufacturability rules are applied to the stock kit as
placement and routing restrictions only.

.. list-table::
   :header-rows: 1

   * - Rule
     - How it is applied
   * - Signals on Metal1 to Metal5, power grid on Metal5 and TopMetal1,
       nothing on TopMetal2
     - Router layer range, grid script
   * - Clock nets from the root to the inputs of the last buffer stage on
       Metal4 and Metal5, lower layers only for pin access
     - Layer range on those nets before routing
   * - One free site on each side of every cell with five or more signal pins
     - Placement padding on those standard-cell masters (LEF class CORE),
       found from the LEF. The SRAMs are macros with their own halo and stand
       flush with the core edges, so the rule does not apply to them
   * - One Metal5 track in four, evenly spaced, left empty for the chip
     - A 0.20 um Metal5 blockage on each reserved centre line over the whole
       die, the project's own Metal5 tracks at 0.42 um on the reserved grid

The reserved tracks are every fourth Metal5 track, 1.68 um apart, so three
tracks in four stay usable. A reserved track is its minimum-width wire (0.20
um) plus 0.21 um of Metal5 spacing on each side (0.62 um). The chip will route
its decision bus on these tracks, and the kit's Metal5 spacing to a shape
wider than 0.39 um with a parallel run over 1 um is 0.24 um, so Metal5 grid
stripes and wide via pads are at most 1.00 um wide and centred between two
reserved tracks: ``(1.68 - 0.20 - 1.00) / 2 = 0.24`` um of space on each side.

Power
~~~~~

Metal1 rails, Metal5 stripes and TopMetal1 stripes, with the block's supply
pins on TopMetal1. The SRAM supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``,
on Metal4) are crossed by Metal5 stripes. Static IR drop must stay within 3%
per rail, counted from the chip's pads. Drops add across levels, so the
block's own drop from its feed points and the chip's drop down to them share
the 3%. Sign-off feeds the grid at the points where the chip's TopMetal2
straps will cross the block's TopMetal1 stripes, and the block's figure with
the share left for the chip is in *Shama-3DF integration notes*, section IR
drop.

Power figures
~~~~~~~~~~~~~

The block's power is given for two windows of the bench's ``workload`` run,
at the typical corner, on the routed block with its extracted parasitics, as
sign-off's power check measures it. The run loads the x-t table bins that its
events read over APB, with the fitter idle, and then sends 240 events, one
every 48 cycles, most of them with three candidates. That is the trigger's
sustained rate, and the figure that the chip budgets is the power in it.

The bench's cycle ``c`` starts on the rising edge at ``(c - 0.5) * 7.86`` ns,
since the clock starts low and rises at half a period. A window from the start
of cycle ``a`` to the end of cycle ``b`` therefore runs from ``(a - 0.5)`` to
``(b + 0.5)`` periods. The case generator writes both windows into the
workload's expected results, and the model check holds sign-off's two
configurations to them.

.. list-table::
   :header-rows: 1

   * - Window
     - From
     - To
     - Cycles
     - Time (ns)
   * - Sustained
     - first west word of the first event
     - last east word of the last event
     - 36,174 to 47,747
     - 284,323.71 to 375,295.35
   * - Table load
     - first APB command
     - the cycle before the first west word
     - 30 to 36,173
     - 231.87 to 284,323.71

The sustained window holds 11,574 cycles. The pipeline fills during the
first event's latency and drains during the last one's, about 100 cycles
each, so 1.7% of the window runs below full load. With the 60 events of
release 1.0's workload that share was 6.5%, which is why the run was
lengthened. Release 1.0 gave a power averaged over the whole run, of which
table loading took 92%.

The sustained power may be at most 85% of the release 1.0 layout's in the
same window, which sign-off measured at 95.41 mW (record *Power of release
1.0 by window*). The goal, 81.09 mW, is in the sign-off configuration.

Spare cells
-----------

Release 1.2 is the base for late fixes made in metal alone. A metal change
can only rewire cells that the base layers already hold, so the base carries
spare cells: small clusters of flip-flops and gates, fixed in place before
global placement, with every input tied low and every output open. Spare
cells are the one kind of cell in the block that serves no function of this
release. They are there because a fault found after the base masks are made
would otherwise need a new set of every mask, while a fix in the spares needs
only the metal and via masks. Every figure of the block counts them apart from
the function's cells (cells, cell area, utilization, scan registers).

Where fixes fall
~~~~~~~~~~~~~~~~

Fixes follow the data flow, and most of the logic is in the lanes' datapath
in both bands. The other likely places are the T0 solver below the centre of
the middle row, ``core_link`` and ``apb_regs`` in the north row's gap below
the APB pins, the unpacker by the west edge and the formatter by the east
edge. A typical fix in any of them needs the cells below.

.. list-table::
   :header-rows: 1

   * - Fix
     - Cells it needs
   * - A few registers more, on either clock
     - Up to four scan flip-flops with reset
   * - An enable on an existing register of four bits
     - Four MUX2 (on a gated register, one AND-OR term on the gate's enable)
   * - A clear on an existing register of four bits
     - Two AND-OR-invert and two OR-AND-invert gates, or NOR2 with inverters
   * - An extra term in a compare
     - An XOR2 for each bit of the term and NAND3 or NOR2 to merge it
   * - Glue logic of a few dozen gates
     - NAND2, NOR2, inverters, AND-OR gates
   * - A long wire to the fix, or a hold miss that the fix makes
     - BUF2, delay cells

One cluster holds one such fix, 40 cells in all:

.. list-table::
   :header-rows: 1

   * - Cell
     - In a cluster
     - In the block
     - Area in the block (um2)
   * - ``sg13g2_sdfrbpq_1`` (scan flip-flop with reset)
     - 4
     - 112
     - 7,112.4
   * - ``sg13g2_mux2_1``
     - 4
     - 112
     - 2,032.1
   * - ``sg13g2_xor2_1``
     - 4
     - 112
     - 1,625.7
   * - ``sg13g2_nand2_1``
     - 6
     - 168
     - 1,219.3
   * - ``sg13g2_nor2_1``
     - 6
     - 168
     - 1,219.3
   * - ``sg13g2_inv_1``
     - 4
     - 112
     - 609.6
   * - ``sg13g2_a21oi_1`` (AND-OR-invert)
     - 2
     - 56
     - 508.0
   * - ``sg13g2_o21ai_1`` (OR-AND-invert)
     - 2
     - 56
     - 508.0
   * - ``sg13g2_a22oi_1`` (AND-OR-invert, two terms)
     - 2
     - 56
     - 609.6
   * - ``sg13g2_nand3_1``
     - 2
     - 56
     - 508.0
   * - ``sg13g2_buf_2``
     - 2
     - 56
     - 508.0
   * - ``sg13g2_dlygate4sd3_1`` (delay cell)
     - 2
     - 56
     - 914.5
   * - ``sg13g2_tielo``, tying the inputs
     - 14
     - 392
     - 2,845.1
   * - Total
     - 54
     - 1,512
     - 20,219.7

A tie cell drives at most eight spare inputs, the library's fanout limit, so
a cluster of 98 inputs in four rows needs 14 of them. The mix is set in the
layout settings (``spare_cluster``).

Grid and clusters
~~~~~~~~~~~~~~~~~

Each band holds two rows of six clusters, at the centres of equal cells of a
grid over the band's height between the SRAM rows (with their halos) and over
the core's width. The column pitch is 3057.12 / 6 = 509.5 um and the row
pitch 292 um in the north band (584 um high) and 354 um in the south band
(707 um high). No point of a band is then further than 255 + 177 = 432 um,
measured along x and y, from a cluster. A wire of that length carries about
75 fF on Metal2 or Metal3, which one of the cluster's BUF2 cells drives. Four
more clusters stand beside the groups of pins, 30 um inside the core edge
opposite the middle of each group: the segment stream on the west, the track
stream on the east, the APB pins and the core clock, reset and scan pins on
the north. That makes 28 clusters.

A cluster stands in four rows of about 60 um. Every row begins and ends with
one of its tie cells, and a pin-dense spare (the flip-flop with six signal
pins and the two-term AND-OR with five) has a free site on each side, so the
padding rule of section Physical rules holds whatever the placer puts against
a cluster.

The pool takes 20,220 um2, 0.86% of the 2,356,095 um2 of standard cells of
the routed block (0.74% without its tie cells), and 0.35 points of
utilization. The placed block stands at 62.4% against the bound of 62 +- 2%
(record *Spare cells in the base*).

Clock and reset of a spare flip-flop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal change that takes a spare flip-flop into use moves its ``CLK`` pin
from the tie cell to a leaf net of the clock tree of its domain, a net from a
last-stage clock buffer or a clock gate to registers. Only a leaf with fewer
than eight loads can take it, because eight is the library's fanout limit and
the tree builder's leaf size. The spare adds its clock pin (2.75 fF at the
slow corner) and the wire to it, about 0.17 fF per um, so 50 um of wire add
about 11 fF to a leaf that carries 20 to 40 fF. That delays every register of
the leaf by a few picoseconds, and the spare itself arrives a little after
them. A leaf of the right clock gate must be taken (a register under an
enable joins the leaf of that enable's gate, a free-running one a free leaf).
A register with an enable can also take a free leaf and hold its value
through its own scan multiplexer, with ``SCE`` on the enable, ``SCD`` on the
new value and ``D`` on its own output. That needs no MUX2, and it serves
where no leaf of the enable's gate with room lies near a cluster with free
flip-flops (the shadow copy of the superlayer mask in section Metal-only
changes).

The register skew of ``clk_core`` in the base has little margin (0.30 ns
allowed at slow, 0.15 ns at fast), so the leaf is chosen from those whose
registers lie near the mean arrival, and the metal-change stage must check
afterwards, on its extracted routes at both corners: the clock report (skew
and early tap within section Clock tree's limits), the leaf's fanout, slew
and load, and setup and hold of every path into and out of the leaf's
registers and the spare, in both modes.

The reset pin moves from the tie to the nearest leaf of its domain's reset
tree, the same net that resets the registers around it. Where the fix wants
a register without reset, ``RESET_B`` goes to the output of a spare inverter
whose input stays on its tie-lo cell. ``D`` takes the fix's logic. Unless
the scan multiplexer holds an enable as above, ``SCE`` and ``SCD`` stay tied
low.

The base does not give every cluster such a leaf nearby. On the second
layout of the record *Spare cells in the base*, after its first ECO round,
seven clusters have their nearest ``clk_core`` leaf with fewer than eight
loads about 100 um away or further, and the two edge clusters have no
register on the core reset within the 432 um that one BUF2 drives (from a
query of the leaf and reset nets of that layout):

.. list-table::
   :header-rows: 1

   * - Cluster
     - Nearest ``clk_core`` leaf with room (um)
     - Nearest register on ``rst_core_n``'s tree (um)
   * - ``spare_west``
     - 313
     - 555
   * - ``spare_clock``
     - 177
     - not measured
   * - ``spare_s0_0``
     - 127
     - not measured
   * - ``spare_east``
     - 111
     - 475
   * - ``spare_s0_5``
     - 111
     - not measured
   * - ``spare_s1_0``
     - 102
     - not measured
   * - ``spare_apb``
     - 97 (a ``clk_apb`` leaf with room at 31)
     - not measured

Joined directly, the 313 um at ``spare_west`` would add about 56 fF to a leaf
of 20 to 40 fF. A change that takes a flip-flop of one of these clusters
therefore clocks it through a spare BUF2 of the same cluster, whose input
joins the nearest leaf with room and whose output drives the flip-flop's
``CLK`` pin and no more than the cluster's other flip-flops. The buffer makes
that register late by its own delay, so the clock report that ``make metal``
runs on the change judges the result, and the change fails if the register
skew or the early tap leaves the limits of section Clock tree. Of the 571
clock gates, 19 have eight loads on every leaf (``u_core_link.u_answer_gate``
and the capture gates of x-t ports 0, 1, 2 and 5 among them). A register that
belongs under one of them joins a free-running leaf instead, and a spare MUX2
in front of ``D`` feeds its own output back while the gate's enable is low.
A spare flip-flop of ``spare_west`` or ``spare_east`` takes its reset from
the nearest register on the core reset through spare BUF2 cells of the
clusters on the way, at most 432 um of wire for each. Both are stopgaps until
the spare placement gives every cluster a leaf with room and a reset within
one buffer's reach.

Scan
~~~~

Spare flip-flops are not stitched into the scan chains, and a metal change
does not stitch the ones it uses. With ``SCE`` tied low such a register loads
``D`` in both modes, so it is an ordinary register that the chains neither
load nor observe, and the change's run record lists every spare flip-flop
that the change uses. The scan checks count the chains' registers without
the spares. The spares in use are named by the change itself, in its
``spare`` statements and in the list of spares that the metal-change stage
took for timing repair (``8_metal_spares.txt``), and the rule report of the
change's layout reads both. No release script is edited for them.

Revision tie pairs
~~~~~~~~~~~~~~~~~~

``ID`` bits 15:8 come from eight pairs of tie cells (``u_apb_regs.u_revision``,
*Shama-3DF interface*, section Revision). Each pair stands in one row, tie-hi
west and tie-lo east, abutting, and the eight pairs stand in eight rows below
one another, from 100 um below the north core edge down, at the mean x of the
pins ``apb_prdata[15:8]``. They are fixed before global placement, and the
first placement holds ``apb_regs`` and ``core_link`` in the north row's gap
around them, so the gate that reads each bit is placed 29 to 63 um from its
pair, measured along x and y (record *Spare cells in the base*). A metal change then moves that gate's wire from one cell to the
other, 1.92 um away.

In the flow
~~~~~~~~~~~

The floorplan creates and places the clusters and the revision pairs
(``flow/spares.tcl``), ahead of the power grid, and marks the cells and their
tie nets dont-touch. Placement and legalization work round fixed cells, the
tie-fanout repair leaves dont-touch nets whole, and repair, the clock tree,
the ECO and its power recovery neither size, buffer nor remove dont-touch
cells. The scan stitch leaves out every instance named ``spare_*``. The rule
report checks the final database: every cluster with its mix, fixed, every
input on a tie of its own cluster and every output open, and every revision
pair present, fixed, side by side and read exactly once.

RTL freeze
----------

The RTL is frozen from commit ec8ebff, the RTL of the first whole sign-off
run. From there on, an RTL change needs a reason from a sign-off report, a
review finding or a failing test, named in its commit message, and the
design is taken through the flow and sign-off again.

These changes followed the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Assertions in ``fit_lane``, ``t0_solver``, ``z_fit``,
       ``arc_length_unit`` and ``geometry_unit`` are disabled in reset. No
       logic changed.
     - They fired in a two-state run from a random start state while the
       block was held in reset.
   * - The table read's word is registered where the nine read buses meet
       (``table_rdata`` in the top level), and ``core_link`` closes a table
       access one cycle after the port's done (``table_closed``), taking the
       word and setting the acknowledge then.
     - Sign-off's setup check at the slow corner missed by 0.079 ns from an
       x-t port's ``table_done`` to the 64 enables of ``core_link``'s held
       answer, because synthesis merged the enable into the nine-way read
       multiplexer, whose terms lie by the SRAM rows.
   * - Clock gates on the register groups of section Clock gating, and
       the stereo x-t ports read only in the third iteration. The function,
       latency and ports are unchanged.
     - Sign-off's power check on the release 1.0 layout gave 95.41 mW in the
       sustained window, half of it in 8,577 flip-flops clocked in every
       cycle that load in a small share of them (record *Power of release
       1.0 by window*). Release 1.1 must draw at most 85% of that.
   * - The top's table answer, the sequencer's slot tag and its shadow copy
       go back to the free clock.
     - The clock report on the routed block: their gated subtrees crossed
       the middle SRAM row, and the skew limits failed (record *Clock
       gating*).

A table access now takes one core cycle more. The APB side sees no change
beyond that, since a command ends when the acknowledge arrives through the
synchronizer (*Shama-3DF interface*, section Commands).

Metal-only changes
------------------

From release 1.2 on, a fix can be made after the base layers of a release
are frozen, in the metal and via layers alone. Every cell, fill cell and pin
then stays where the release put it, and only wires and vias change. The
release provides for this with spare cells, whose inputs are tied low until
a change uses them, and with the revision field, whose every bit has a
tie-hi and a tie-lo cell side by side (*Shama-3DF interface*, section
Revision).

A change starts from the release's final database and a written change,
and is made by the metal-change stage (``flow/metal_change.tcl``). The
stage may move a pin from its net to another net, give a spare cell a
function by wiring its pins, make new nets, and route the nets that it
touched. It never adds, removes, resizes or moves a cell, fill cell or pin,
and never changes the outline. The router's antenna cure is held to metal
bridges, since a diode or a repeater would be a new cell. The stage stops
with an error on a statement that needs a base-layer edit, on an unknown
instance, pin or net, on a net that would get a second driver or lose its
only one, and whenever its own comparison with the base finds a cell moved,
resized, added or removed.

Written change
~~~~~~~~~~~~~~

A change lives in ``eco/NAME/``. ``change.txt`` holds one statement a line,
with ``#`` starting a comment. ``rtl.patch`` holds the same fix in the RTL,
and in the model where the bench's expected results change, as a patch for
``patch -p1`` on the release's sources. The release's own RTL and scripts
are never edited for a change, so that make still rebuilds its database.

.. list-table::
   :header-rows: 1

   * - Statement
     - Meaning
   * - ``base commit HASH``
     - The release's commit, whose sources rebuild the base
   * - ``base def_sha256 SUM``
     - SHA-256 of the release's final DEF (``7_eco.def``), as its release
       record gives it
   * - ``base odb_sha256 SUM``
     - SHA-256 of the release's final database (``7_eco.odb``), which the
       stage reads. Make compares both sums before it builds anything on the
       base, since a database written after the DEF, or copied in, would
       otherwise go unseen
   * - ``spare INSTANCE MASTER FUNCTION``
     - The free spare cell INSTANCE takes on FUNCTION, a name for the
       record. It must be of MASTER, drive nothing, and have every input on
       a tie cell
   * - ``net NAME``
     - A new net
   * - ``connect INSTANCE/PIN NET``
     - The pin leaves its net and joins NET
   * - ``move_loads FROM TO``
     - Every input pin on net FROM joins net TO

Names are those of the routed netlist, written plainly
(``u_apb_regs.u_revision.g_bit[0].low``). Any other statement fails, and
``add``, ``remove``, ``resize``, ``move``, ``place``, ``swap`` and the like
fail as base-layer edits. The trial change ``eco/revision_step`` steps the
metal revision from 0x20 to 0x21. Only bit 0 changes, so beside its three
``base`` lines its ``change.txt`` holds one statement, which moves the one
load of the bit's tie-lo net onto its tie-hi net::

    move_loads u_apb_regs.u_revision.g_bit[0].low u_apb_regs.u_revision.g_bit[0].high

Its ``rtl.patch`` sets ``REVISION`` to ``8'h21`` in ``shama3df_pkg`` and to
0x21 in the model.

Release 1.2.1 is the first change with new function: the superlayer mask
(``SL_MASK``, *Shama-3DF interface*, section Register map), in
``eco/superlayer_mask``. Its ``change.txt`` is written by
``make_change.py`` beside it from a gate-level patch that names each new
gate's type and cluster, and the script gives it the next free spare of that
type there. The patch follows the RTL register for register, so that the
equivalence proof can match every new register by its function.

.. list-table::
   :header-rows: 1

   * - Part
     - Registers (RTL)
     - Spares, clusters
     - Clock and enable
   * - APB register
     - ``u_apb_regs.superlayer_mask``, reset by ``rst_apb_n``
     - 9 flip-flops in ``spare_n0_1``, ``spare_n1_2``, ``spare_n1_1``
     - Leaves of the store gate through a spare BUF2 (``spare_n0_1`` and
       ``spare_n1_2``) or directly, the address decode of ``FORMAT``, made
       again by two spare inverters from its complement, on ``SCE``
   * - Readback
     - ``apb_prdata`` bits 24:16
     - A NOR2 and two NAND2 for a read of ``FORMAT`` in its first cycle, a
       MUX2 in front of each of the nine ``D`` pins
     -
   * - Copy for the core
     - ``u_apb_regs.cross_superlayer_mask``, no reset
     - 9 flip-flops in ``spare_apb``, ``spare_n1_3``, ``spare_n1_1``, and a
       delay cell where copy and shadow share ``spare_n1_1``
     - Free leaves of ``clk_apb`` (a spare BUF2 for ``spare_n1_3``), the
       ``D`` input of ``armed`` on ``SCE`` through two BUF2
   * - Shadow
     - ``u_core_link.shadow_superlayer_mask``
     - 9 flip-flops in ``spare_n0_2``, ``spare_n0_3``, ``spare_n1_1``
     - Free leaves, ``load_constants`` on ``SCE`` through a BUF2
   * - One-cycle-old shadow
     - ``u_seg_unpack.shadow_mask_previous``
     - 9 flip-flops in ``spare_s1_2``, ``spare_s1_3``, ``spare_s1_0``
     - Free leaves
   * - Event mask
     - ``u_seg_unpack.event_mask``
     - 9 flip-flops in ``spare_s0_1``, ``spare_s1_1``, ``spare_s0_0``
     - Free leaves, ``header_valid`` on ``SCE`` through a BUF2
   * - Segment mask
     - ``u_seg_unpack.segment_masked``
     - 3 flip-flops in ``spare_s1_0`` behind six MUX2 on ``seg_data`` bits
       60 and 61
     - Free leaf
   * - Masked present bits
     -
     - Three MUX2 in ``spare_west``, each on a word register's present bit
       (bits 19, 39 and 59), and BUF2 cells
     -

The copy for the core is taken as a transfer is armed and has no reset, so
that an APB reset that cuts a ``COMMIT`` never changes what the core may be
sampling. The masking MUX2 of bits 39 and 59 take over the buffer trees that fed the
present bits alone. The tree of bit 19 also feeds the candidate's
curvature, and that of bit 39 feeds lane 1's ``phi0`` bit 7, so for bit 19
the ports' present gates and the lanes' present registers are moved onto the
masked net, and lane 1's two ``phi0`` registers get the unmasked bit again
through two BUF2 cells. Registers without reset take ``RESET_B`` from a
spare inverter of their cluster. The new registers stay outside the scan
chains.

Timing
~~~~~~

The base keeps room for a change's new wires. Its ECO repairs functional
setup at slow to 0.15 ns and stops power recovery at that slack. It repairs
reset paths in shift to 1.55 ns at slow, and its power recovery, which sees
only the functional mode, leaves every buffer, inverter and bypass
multiplexer of the reset trees at its size (record *Shift setup of release
1.2*). No net on a path within 0.15 ns of its setup
limit at slow is driven by a size-1 cell with more than 0.30 ns of output
slew. Such a driver takes the next size, or an ``sg13g2_buf_4`` beside it
where the library has none (``sg13g2_a22oi_1``, ``sg13g2_nand4_1``).

Before it makes any edit, the stage extracts the base as sign-off extracts
it and times both modes at the three corners, and it does the same after
every routing round of the change. An endpoint is a victim when the change
takes more than 5 ps from its slack and leaves it below 0.05 ns, or when a
path that the change made fails; the 5 ps keep the repair away from the
small shifts that a moved neighbour wire gives a strong driver. Along the
worst path of a late victim, a net that the change touched gets the free
spare buffer nearest its driver for the loads that meet setup, and
otherwise, for the largest coupling of 1 fF or more from a net that the round
routed, the shorter of the two nets is routed again with two free tracks on
each side. A load that fails hold gets the nearest free spare delay cell
(``sg13g2_dlygate4sd3_1``) in front of it, where it has 1 ns of setup to
spare. The stage routes these and times again, for three rounds at most, and
stops when a victim still fails (record *Metal-change stage: repair of
coupling victims*). Make then extracts the result
again and times both modes at the three corners, and the flow's gate fails on
any negative slack or router violation that ``signoff/pending`` does not
list. Timing that a change breaks is therefore mended by routing or by more
spare cells, or the change does not pass.

Last, ``make metal`` runs the clock report on the change's database and
parasitics at slow and fast, and the rule report on its DEF, both into the
change's build folder, and fails when either fails. A spare flip-flop joined
to a leaf can move the register skew of ``clk_core`` out of the limits of
section Clock tree, and the rule report holds the change to the
manufacturability rules and the spare pool. It leaves out the spares that the
change uses, which it reads from the change's ``spare`` statements and the
stage's list (section Spare cells).

Sign-off of a change
~~~~~~~~~~~~~~~~~~~~

A change has its own sign-off configuration, ``signoff/shama3df_metal.toml``,
with the release's locked limits and every check of the release. Sign-off
runs from the root of the patched copy of the release's sources, so that the
bench, coverage, mutants and the RTL check read the changed RTL and the cases
regenerated from the changed model.

.. list-table::
   :header-rows: 1

   * - Check
     - Judged against
   * - ``frozen``
     - The base's final DEF, keeping ``base_layers``, ``pins`` and
       ``outline``. ``cells_added``, ``cells_removed``, ``cells_resized`` and
       ``cells_moved`` must be 0, and ``nets_rerouted`` is recorded
   * - ``equiv``
     - The synthesis of the patched RTL
   * - ``rtl``, ``bench``, ``coverage``, ``mutants``, ``gatesim``
     - The patched RTL and its cases
   * - Every other check
     - As for a release

Verification
------------

The reference model (``model/``) implements this document bit for bit,
including the schedule, and writes the bench's stimulus and expected results
to ``tests/cases/``. The self-checking testbench (``tb/``) runs the RTL against
them. Its runs and what each covers are listed in the testbench's plan
(*Shama-3DF verification plan*).
