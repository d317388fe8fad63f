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
that follows the second rising edge of ``clk_core`` at which ``rst_core_n`` is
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

The flip-flops that drive the SRAM's enables (``A_MEN``, ``A_WEN``,
``A_REN``) are cleared by a reset whose assertion as well as its release is
synchronous to ``clk_core``, and the address and data flip-flops have no
reset. An asynchronous assertion of ``rst_core_n`` during a table write would
otherwise change the address and the write enable at unrelated times inside
the macro's setup and hold window and write a bin nobody addressed, which
survives the reset because the tables are never reloaded after it.

Clocks, resets and crossings
----------------------------

``clk_core`` runs the fitter and ``clk_apb`` the APB slave and the constant
registers. The two are asynchronous. All crossings go through ``core_link``
and ``apb_regs``:

- One request/acknowledge channel, four-phase, carries commands from APB to
  core: a constant transfer, a table write, a table read or a counter fetch.
  The APB side holds the command, address, data and constants stable from
  before the request rises until the acknowledge falls. The core side holds
  its answer (64 bits) stable while its acknowledge is high.
- ``core_ready`` and ``core_wants_constants`` cross to APB through
  ``sync_2ff``.

The shadow is loaded in the cycle after the core sees a constant transfer's
request, and a header copies the shadow into its context in the header's
cycle, so an event sees exactly one constant set.

A reset never changes a register that the other domain may be sampling.
``rst_apb_n`` clears only the APB protocol state, ``committed``, the
request flip-flop and the APB side's synchronizers. ``rst_core_n`` clears the core's state, including the
acknowledge flip-flop, but not the SRAM contents. Each reset is asserted
asynchronously and released through a ``reset_sync`` of two flip-flops in its
own domain. The SRAM enables use the fully synchronous reset described under
Memories.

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

The SRAM clock pins are tapped early. The layout's views of the SRAM give
``A_CLK`` an internal latency of 0.4 ns, which the tree builder balances
against the register leaves, so at the slow corner each SRAM is clocked about
that much ahead of its registers.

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
0.15 ns apart therefore meet hold on a direct hop without a delay cell.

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

Test
----

Full scan in eight chains of nearly equal length, stitched by location after
global placement. A chain stays within one clock domain or carries a lockup
latch where it crosses, and no chain ends on a synchronizer's first stage. In
shift mode both clock ports carry the 25 MHz shift clock, ``scan_en`` and
``scan_mode`` are 1, clock gates are transparent, and the reset synchronizers
are bypassed so that the resets come from the ports. Each stitched
``scan_out`` leaves through an AND gate with ``scan_mode``, so in functional
mode it is constant and needs no budget.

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
row's gap where the APB pins are. Lanes are placed in region guides, not
fences.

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

RTL freeze
----------

The RTL is frozen from commit ec8ebff, the RTL of the first whole sign-off
run. From there on, an RTL change needs a reason from a sign-off report, a
review finding or a failing test, named in its commit message, and the
design is taken through the flow and sign-off again.

Two changes followed the freeze:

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

A table access now takes one core cycle more. The APB side sees no change
beyond that, since a command ends when the acknowledge arrives through the
synchronizer (*Shama-3DF interface*, section Commands).

Verification
------------

The reference model (``model/``) implements this document bit for bit,
including the schedule, and writes the bench's stimulus and expected results
to ``tests/cases/``. The self-checking testbench (``tb/``) runs the RTL against
them. Its runs and what each covers are listed in the testbench's plan
(*Shama-3DF verification plan*).
