Clock gating
============

Release 1.0 drew 95.41 mW in the sustained window, and 8,577 flip-flops that
are clocked in every cycle took 47.67 mW of it (record *Power of release 1.0
by window*). Release 1.1 puts them behind clock gates as the specification's
section Clock gating plans, after the review of that plan (*Shama-3DF design
review*, section Review of the clock gating plan). This record follows the
gated RTL through the layout: its power, its timing, and the register skew
of ``clk_core``, which the gates put outside the specification's limits.

Power and timing of the gated block
-----------------------------------

The first layout of the gated RTL (commit 71a5de2, the flow of release 1.0,
eight threads) closed as 1.0 did. Sign-off's power, slack, electrical and
clock checks on its ECO database (``--only power,slack,electrical,clocks``)
passed, and its power in the sustained window fell to 43% of 1.0's::

    PASS  electrical   19 of 19 items passed, 447 s
    PASS  slack        39 of 39 items passed, 447 s
    PASS  power        4 of 4 items passed, 503 s
            note: activity is counted from 284324 to 375295 ns of the run's 376172

.. list-table::
   :header-rows: 1

   * - Figure (sustained window, typical)
     - 1.0 layout
     - Gated, first layout
   * - Power (mW)
     - 95.41
     - 41.28
   * - Sequential (mW)
     - 53.37
     - 16.64
   * - Clock network (mW)
     - 21.85
     - 10.27
   * - Combinational (mW)
     - 17.52
     - 12.74
   * - SRAMs (mW)
     - 2.67
     - 1.62
   * - Clock gates in the netlist
     - 358
     - 576
   * - Setup at slow, hold at fast (ns)
     - +0.054, +0.088
     - +0.056, +0.085

The SRAM figure falls with the stereo ports' read skip (13,224 lane reads
in the window against 18,792), and the combinational one with the pipeline
registers that no longer toggle their fan-out in idle cycles. The mutants
check on this RTL caught 29 of 30 mutants over all modules and 18 of 20 in
control logic, and the proof of its ECO netlist against the RTL ended
EQUIVALENT after 12 minutes on four threads (1.0's took about one).

Register skew
-------------

The clock report failed both skew limits on that layout::

    clk_core  slow     17371    2.105    2.225    2.502    0.397
    clk_core  fast     17371    0.892    0.968    1.131    0.239
    FAIL register skew of clk_core at slow: 0.397 ns, at most 0.30
    FAIL register skew of clk_core at fast: 0.239 ns, at most 0.15

Grouping every register's arrival by the gate above it showed two causes.
The late tail belonged to gates whose registers lie on both sides of the
middle SRAM row (the top's table answer +0.25 ns, the sequencer's slot tag
+0.28 ns and shadow copy +0.16 ns from the mean), whose subtrees cross the
row through a gap, as the ungated tree did before the band taps (record
*Clock skew of clk_core*). The early tail belonged to small gates of 11 to 16
registers, up to 0.12 ns before the mean. On placement estimates the tree
builder had every gate within 0.05 ns of the median, so the spread comes from
the routes. With 576 gates and only 596 registers left on free branches, the
spread between gated subtrees sets the skew.

We tried four changes, each from the same placed block unless stated:

.. list-table::
   :header-rows: 1

   * - Change
     - Skew slow / fast (ns)
     - Result
   * - Tree step copies each gate whose registers lie on both sides of the
       middle row into the band of its fewer registers (9 gates)
     - 0.297 / 0.142 routed, 0.301 / 0.147 after the ECO
     - Still at the limit. The proof of the netlist against the RTL had not
       ended after 25 minutes on the routed netlist, against 12 without the
       copies, since each copy holds a latch that the RTL does not name.
       Dropped, because CI must prove every landing.
   * - Copies as above, the tree built to 0.10 ns in place of 0.15 ns, and
       the routed tree's repair held to that bound in three rounds
     - 0.319 / 0.149 after the ECO
     - Worse at slow. Dropped.
   * - The three straddling groups taken off their gates in the RTL
       (commit 1977510), with and without the copies; a new synthesis and
       placement
     - 0.362 / 0.244 with copies, 0.446 / 0.296 without, both routed
     - The straddlers' own tail went, and the spread between the other
       gates' subtrees on the new placement was as wide. Kept in the RTL,
       since a subtree across the row is a fault of its own.
   * - The ECO stage buffers the clock input of every gate whose registers
       arrive 0.04 ns before the median gate's at the slow corner, on the
       extracted routes (180 buffers in the first round, 203 in the second)
     - 0.626 / 0.318 after the ECO
     - The median moved with every buffer and the repairs around it, and
       the tree came out worse. Dropped.

After these four, release 1.1 went out with the slow corner's 0.342 ns
listed in ``signoff/pending``, and the fast corner at 0.145 ns within its
limit (record *Release 1.1*).

Where the release 1.1 skew came from
------------------------------------

Each register's clock arrival on the release 1.1 layout at the slow corner,
with sign-off's parasitics, was grouped by the clock gate above it and set
beside the same figure on the tree step's placement estimates. The spread
was 0.124 ns on the estimates and 0.342 ns routed. Between the two, the
groups' mean arrivals moved by 0.031 ns (one standard deviation), with one
exception: the 64 capture registers of ``g_sl[1].u_xt_port``, spread over
750 um along the SRAM's data pins below one gate, moved from the mean to
0.20 ns after it, and alone made the late tail beyond +0.15 ns. Their
subtree has two ``sg13g2_inv_2`` stages on 248 um and 90 um of Metal5, which
took 0.20 ns and 0.23 ns routed against 0.12 ns and 0.09 ns estimated (the
first one's output slew 0.23 ns against 0.14 ns). The 248 um net carries
51 fF routed at the slow corner, 40% of it coupling, where the estimate's
0.145 fF per um gives about 37 fF; the median clock net of the block
carries 0.142 fF per um routed, as estimated. A weak driver
on a long wire is what turns the coupling of a crowded route into delay.

Two more attempts
-----------------

Both start from the release 1.1 placement (commit 40e5ae2), with the tree
step and everything after it run again at four threads; the spread is taken
on the routed block before the ECO (``6_final``) and after it.

.. list-table::
   :header-rows: 1

   * - Change
     - Skew slow / fast (ns)
     - Result
   * - The tree builder given only cells of drive 4 and more
       (``-buf_list`` of ``sg13g2_buf_4`` to ``_16`` and ``sg13g2_inv_4`` to
       ``_16``)
     - 0.378 / 0.224 routed, before the ECO
     - The insertion delay fell by 0.15 ns, but the late tail moved to the
       registers of ``g_sl[4]`` and the T0 solver, 0.21 to 0.26 ns after the
       mean, under one branch of the band tree. Dropped.
   * - Clock balance in each ECO round (``flow/clock_balance.tcl``): on the
       routed latencies at the slow corner, a clock cell whose registers are
       all later than the earliest register plus 0.26 ns less 0.06 ns is
       sized up by one drive step, until every register is within 0.26 ns of
       the earliest. The tree keeps its shape.
     - 0.339 / 0.145 before the ECO, 0.250 / 0.114 after it
     - Kept. The first round sized up 8 cells (five of them the capture
       subtree's ``sg13g2_inv_2``, to ``_4``), the second one more. Setup
       +0.064 ns at slow and hold +0.081 ns at fast on the flow's timing,
       as before.

In the second row the tree step was run with ``-sink_buffer_max_cap_derate
0.5``, which the tree builder left without effect: its figures (0.204 ns of
estimated skew, latencies 1.266 to 1.871 ns) equal the release's.

The clock balance is part of the ECO stage from commit d2a98c4. Release
1.1.1 carries it, and its run (record *Release 1.1.1*), on eight threads
from a clean clone, gave the same figures: 0.250 ns at slow and 0.114 ns at
fast, with sign-off's setup and hold met in both modes at every corner.
