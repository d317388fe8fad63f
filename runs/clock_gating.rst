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

The tree builder's balance of gated subtrees is the limit here, and none of
these changes holds it within 0.30 and 0.15 ns. Both limits are listed in
``signoff/pending`` with the release layout's figures. Sign-off's setup and
hold pass in both modes at every corner on that layout, including hold in
``shift`` at the fast corner, which the fast limit was derived to protect
without delay cells (*Shama-3DF specification*, section Clock tree): the
shift mode's hold repair covers the scan hops between gated subtrees.
