Table path reset and automatic transfer on all layers
=====================================================

Two defects of the APB crossing and the SRAM pins were mended in the RTL of
commit 9ccb92d and laid out together on all layers. This record gives the
cause of each, the tests that show them, the three layouts that led to the
flow and RTL of commit 9fc3f11, and the sign-off of that commit from a clean
clone.

The automatic transfer behind back-to-back commands
---------------------------------------------------

After a core reset with ``committed`` set, the APB side sends the constant
set by itself. It armed that transfer only between transfers
(``TRANSFER_DONE``, or idle with ``apb_psel`` low) and only with the channel
idle. In ``TRANSFER_DONE`` the previous command's acknowledge is still high
through its synchronizer, and in the next cycle the next command is decoded
and wins as soon as the channel is free. A master that polled
``CORE_STATUS`` back to back therefore kept the shadow invalid for as long
as it polled, and every event was dropped.

The automatic transfer now arms whenever it is due, also ahead of a command
that waits in its access phase, which is carried after it. The interface
(section Commands) states the bound that follows: the shadow is valid
within 32 ``clk_apb`` cycles after the core leaves reset, however the
master keeps the bus busy, unless a constant write clears ``committed``. In
RTL simulation ``core_ready`` and ``core_wants_constants`` reach the APB side
together, so no command goes first. The figure also covers a table command
that the crossing took one cycle before it saw the core ask, with a cycle of
synchronizer resolution at each crossing.

The bench run ``core_reset_busy`` (the ``core_reset`` case followed by 17
core resets, each with a stream of 40 back-to-back counter and
``CORE_STATUS`` reads starting at a quarter ``clk_apb`` cycle from 0 to 4
after the core leaves reset) fails on the RTL before the mend, at LANES 3
and 7, at every start point::

    error: cycle 28412: APB read of 0000005c (stimulus line 831) returned 00000000,
      expected 00000001 under mask ffffffff, setup 1020.05 ns after the core left
      reset, past the bound of 32 clk_apb cycles

With the error limit lifted in a scratch copy of the bench, every read of a
stream was carried with 5 to 7 wait states, ``CORE_STATUS`` read 0 for the
whole stream, and ``DROPPED`` read 10 after it. On 9ccb92d and later the run
passes at LANES 3, 4 and 7.

A core reset as a table command issues
--------------------------------------

In each x-t port, ``issue`` decides a table access in one cycle, and four
places sample it at the next edge: the enable flip-flops ``sram_enable``,
``sram_write`` and ``table_select``, which take the synchronously asserted
reset, and the latch of ``u_command_gate``, which loads the reset-free
``table_address`` and ``write_data``. ``issue`` came from ``table_request``
(``core_link``), ``table_step`` and ``table_done`` (the port) and
``ahead_free`` (the sequencer), all cleared asynchronously by the core
reset. A ``rst_core_n`` falling late in a cycle could move ``issue`` inside
that edge's window, so that the enables took 1 and the gate 0, and the macro
wrote the previous command's word to its bin. RTL simulation cannot show
this.

Every source of ``issue`` now takes the synchronously asserted reset
(``rst_table_sync_n``, formerly ``rst_sram_sync_n``). In ``core_link`` the
whole handshake and the counters take it too, and the request synchronizer
has none, so a command's start never changes between edges and the
acknowledge, the answer, the shadow and the table command always agree. A
counter read cut by the reset returns the counts of one edge. On the APB
side, ``cross_op``, ``cross_superlayer_mask`` and the held registers loaded
on enables that a ``rst_apb_n`` assertion could raise for a moment while the
core might still take the request. The channel is now also not idle in the
cycle after a request was armed or up, by a flag that the reset sets, so
such a reset can only stop those loads.

The SRAM pin reset check now follows every macro pin back to its first
registers and through the enables of the clock gates that load them. On the
netlist of 2bc08bb it fails::

    PASS sram_trace    9 SRAMs, 2556 input pins, 0 faults
    PASS sram_pins     684 registers at level 1, 0 with a reset or set not tied off
    FAIL sram_gates    9 clock gates load the level 1 registers, 33 registers at level 2, 29 with a reset or set not tied off
    FAIL   u_core_link.table_request (1) RESET_B from sg13g2_mux2_1 _106947_, enables
           g_sl[0].u_xt_port.u_command_gate.u_cell, which clocks g_sl[0].u_xt_port.table_address[0]
           at g_sl[0].u_xt_port.u_sram.u_macro/A_ADDR[0] and 656 more pins

and on the layout of 9fc3f11 it passes with ``sram_gates`` at 0 of 33.

Layouts
-------

All three runs used the flow at eight threads in the main build folder.

Run A, the RTL of 9ccb92d with the flow of 2bc08bb. Timing closed, and the
clock report failed one item::

    PASS register skew of clk_core at slow: 0.228 ns, at most 0.30
    OPEN mean register arrival of clk_core at slow: 2.182 ns, at most 2.00
    FAIL register skew of clk_core at fast: 0.157 ns, at most 0.15

The latest registers at both corners were the 88 registers of the constant
shadow, behind their own clock gate, ``u_shadow_gate``, at (1246, 1130) um.
They followed their one-cycle-old copies in the sequencer and lay from
(415, 873) to (1727, 1054) um, with one at (1557, 298) um, behind three
buffer levels, and the latest came at 1.048 ns at fast against a mean of
0.941 ns. The first ECO round sized two of the subtree's buffers up to
``sg13g2_buf_16``, and neither round then found a step that helped. The earliest
registers, x-t port 6's contexts at 0.891 ns, sit under ``sg13g2_buf_2``
leaves, below which the balance never steps.

Run B held the shadow and its gate in the APB side's gap by an inclusive
region in the second placement. Global routing stopped with 154 tracks of
overflow on 150 gcell edges, up to 161% of capacity near (936, 1152) um, at
the middle row's west gap, which the shadow's 88 outputs had to cross. The
change was not kept.

Run C, commit 7b5bfdf: the shadow on the free clock with a load enable, as
its copy in the sequencer already was. It adds 88 multiplexers (122,661
cells synthesized against 122,300 on 2bc08bb) and one clock gate less. The
tree builder then gave a lower tree everywhere, since it had balanced the
band trees to the shadow's late subtree::

    clock     corner   leaves   min_ns  mean_ns   max_ns  skew_ns
    clk_core  slow     17400    1.840    1.922    2.110    0.270
    clk_core  fast     17400    0.789    0.849    0.923    0.134
    PASS mean register arrival of clk_core at slow: 1.922 ns, at most 2.00

.. list-table::
   :header-rows: 1

   * - Figure
     - Run G of 8fb713f
     - Run A
     - Run C (7b5bfdf)
   * - Setup at slow, hold at fast (flow)
     - +0.161, +0.083 ns
     - +0.142, +0.081 ns
     - +0.193, +0.080 ns
   * - Shift setup at slow (flow)
     - +1.559 ns
     - +1.570 ns
     - +1.554 ns
   * - Register skew slow / fast
     - 0.251 / 0.120 ns
     - 0.228 / 0.157 ns
     - 0.270 / 0.134 ns
   * - Mean register arrival slow / fast
     - 2.184 / 0.961 ns
     - 2.182 / 0.941 ns
     - 1.922 / 0.849 ns
   * - SRAM early tap slow
     - 0.518 to 0.659 ns
     - 0.553 to 0.668 ns
     - 0.577 to 0.631 ns

On run C's layout the project's checks pass except the spares' reset reach.
Two clusters have a free flip-flop beyond one BUF2's reach (432 um) of a
register on the asynchronously asserted core reset, ``spare_n0_5`` at 494 um
and ``spare_west`` at 477 um, where run G met it with ``spare_west`` at
431.8 um. Six clusters stay over 100 um from a clock leaf with room. Both are
listed in ``signoff/pending`` (review rows M2 and M3). Neither miss was
traced further.

.. image:: table_path_reset.png

The picture is run C's final layout (SRAM rows in light green, Metal5 in
red).

Sign-off
--------

``make signoff`` in a clean clone of 9fc3f11 at eight threads, with an empty
HOME, rebuilt the flow from synthesis to a final DEF byte-equal to run C's
(SHA-256 097b05a0...), ran the project's checks and sign-off's whole run
with ``--record``, and built the views. It took 48 minutes and passed::

    PASS  equiv        6 of 6 items passed, 281 s
    PASS  slack        39 of 39 items passed, 469 s
    PASS  crossings    6 of 6 items passed, 211 s
    PASS  power        4 of 4 items passed, 910 s
    PASS  drc          3 of 3 items passed, 1528 s
    PASS  ir           2 of 2 items passed, 1776 s
    PASS  lvs          10 of 10 items passed, 1988 s
    PASS  rtl          7 of 7 items passed, 2020 s
    figures: ... synth_cells=1.2265e+05 ... cell_area_um2=2.347e+06
      power_mw=43.951 setup_slack_ns=0.19396 hold_slack_ns=0.080518
    SIGNOFF PASS shama3df: 28 passed; not applicable: lock, frozen, rebuilt,
      levels, faults, record

The clone has no lock folder beside it, so ``lock`` was not applicable
there; ``signoff lock`` in the working checkout passed. The project's
checks gave the figures of run C above, with the two spare reach items OPEN
as listed, the scan shift through all eight chains (2,211 or 2,212
registers), the SRAM pin reset check and the rule report passing. The IR
drop is 0.066% (0.80 mV) on VDD and 0.059% (0.70 mV) on VSS at the
sustained power of 43.95 mW (run G: 43.61 mW, release 1.2.1: 42.29 mW).
``make views`` passed the LEF check, the timing model check at the three
corners (848 slacks each, model minus block within -0.003 to +0.001 ns),
the drop-in check against release 1.0's pins and the chip-side test of the
abstract. ``runs/signoff.csv`` holds the recorded figures.

Not run
-------

The kit's extra DRC rules, a metal trial on this layout, and the hand-off
views' comparison against release 1.2.1's port figures at each corner were
not run for this layout.
