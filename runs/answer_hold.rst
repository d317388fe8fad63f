Answer held through a core reset
================================

A core reset just after the core answered a counter read could reload the
answer while the APB side was taking it. The RTL of commit 2323134 mends
this, and this record gives the cause, the test that shows it, the layouts of
that RTL and the sign-off of commit 666c704 from a clean clone.

The defect
----------

In ``core_link`` the handshake registers (``cross_acknowledge``,
``table_request``, ``table_closed``) take the synchronously asserted reset of
the table path, which clears them at the third ``clk_core`` edge of a core
reset, while the request synchronizer has no reset. A core reset therefore
cleared the acknowledge of a request that was still high, and ``start``
(``request && !cross_acknowledge && !table_request && !table_closed``) was
true again at every later edge. For a counter fetch each new start loaded
``cross_answer`` through ``u_answer_gate`` with the cleared counts and
``shadow_valid`` at 0, while the APB side, whose synchronizer had caught the
first acknowledge, could be loading ``apb_prdata`` from it. Zero-delay
simulation always shows a whole value, but on silicon the reload can meet the
setup and hold window of the ``apb_prdata`` flip-flops, and the read returns
some bits of the count and some of 0. This breaks the rule of the
specification, section Clocks, resets and crossings, that a reset never
changes a register that the other domain may be sampling.

The monitor ``tb/answer_hold_monitor.sv``, bound into ``core_link``, fails
when ``cross_answer`` changes between the rise of ``cross_acknowledge`` and
the fall of the synchronized request. The bench run ``reset_edges`` now ends
with 33 counter reads, each cut by a core reset of three cycles, at every
cycle from the core's start of the fetch until the request has fallen, at two
``clk_apb`` phases. On the RTL of 92afe23 ``make monitors`` failed in
``reset_edges`` with 19 errors at every lane count from 3 to 7, the other
eleven runs passing; the first at three lanes was::

    [206729790] %Error: answer_hold_monitor.sv:28: Assertion failed in
      shama3df_tb.dut.u_core_link.u_answer_hold_monitor: cross_answer changed
      from 0000000000000001 to 0000000000000000 while the request of its
      acknowledge is high
    note: shama3df_tb.dut.u_core_link.u_answer_hold_monitor: counter fetches
      cut by rst_core_n, cycles after the start: 0 1 2 3 4 5 6 7 8 9 0 1 2 3 4 5 6 7 8 9 3 3 3

Fetches cut at offsets 0 to 6 failed at both phases, and the other three
addresses at offset 3. From offset 7 on the request fell before the fetch
could start again.

The mend
--------

A flag without reset, ``answered``, now marks a request that the core has
acknowledged, until the core sees it low. It keeps ``start`` false, so the
answer is not reloaded, and it raises the acknowledge again once the reset
has ended, with the same answer. A request that the reset cut before its
answer is still started again. A plainer flag that kept every started request
from starting again (no reset, set by ``start``, cleared while the request
is low) also passed the monitor in a copy of ``core_link``, but it would leave
the APB side waiting for ever where ``clk_apb`` runs slowly enough to miss
both the short acknowledge and the ``core_ready`` pulse of a three-cycle core
reset, since the integration notes allow any ``clk_apb`` rate up to 50 MHz.
That case was reasoned, not simulated.

With the mend, ``make monitors`` passes all twelve runs at three lanes and
``reset_edges`` at four to seven, with the same offset lines. The mutants
check of the sign-off run below kept the same three survivors as before
(10, 108 and 110), so no mutant of the new flag survives. No run cuts a
table read after its acknowledge (verification plan, section Mutants).

Layouts
-------

All runs used the flow at eight threads in the main build folder unless
noted.

Run A, the RTL of 2323134 with the flow of 92afe23. Timing closed (setup
+0.150 ns, hold +0.089 ns) but the clock report failed::

    clk_core  slow     17401    2.038    2.184    2.298    0.260
    clk_core  fast     17401    0.893    0.954    1.020    0.127
    FAIL mean register arrival of clk_core at slow: 2.184 ns, at most 2.00

Against the layout of 9fc3f11 (mean 1.922 ns) every register came later by
about the same amount, on both bands. Two causes add up.

- The tree builder made the band trees one level deeper (``Max level of the
  clock tree: 13`` against 11, latency 1395 to 2006 ps against 1262 to 1851
  ps on placement estimates). The clock gates with the largest subtrees bind
  the latency, since about 0.75 ns lies below each gate (the gate and three
  buffer levels for 77 to 224 registers spread over up to 1,000 um): the four
  contexts of the sequencer and the solver's capture gate. On 9fc3f11 they
  hung from a level-2 branch of the south tree through one leaf, with their
  clock pins at 1.02 ns; here the south tree's root buffer stood 450 um further west and they hung
  one level lower, at 1.20 ns. The north tree gained a single-fanout root
  buffer below its tap. The netlist changed by one flip-flop and a few gates,
  and placement moved about ten sinks across the band line.
- The routed tree repair, judged by skew alone, kept a round that took skew
  from 448.6 to 351.2 ps and setup slack from 138.3 to 71.0 ps and made every
  register about 0.1 ns later (routed mean 2.185 ns, 2.080 ns with the round
  left out).

Trial of gate cloning at four threads, letting the tree builder copy the
integrated clock gates: the tree came out identical, with no gate copied.

Run B, commit b3904c7: the routed tree repair holds each round against the
worst slack too, and the round above is undone (``tools/README.rst``)::

    clk_core  slow     17401    2.006    2.105    2.260    0.253
    clk_core  fast     17401    0.891    0.938    1.026    0.134

Run C, run B without the root's repeater, so that the root buffer drives
both taps. On placement estimates the built trees came 0.06 ns earlier
(latency 1331 to 1950 ps), but the routed tree repair kept two rounds this
time, since the setup slack stayed above 370 ps, and the mean came to
2.163 ns (skew 0.272 / 0.145 ns).

Run D, run C without the routed tree repair: the routed trees spread from
1.867 to 2.338 ns, and the ECO's balance brought them to a mean of 2.033 ns,
but fast skew failed at 0.151 ns and setup fell to +0.013 ns.

Trial E, at four threads from run C's tree without the repair: a wider
rule (0.38 um with 0.42 um spacing on Metal4 and Metal5) on the 110 clock
nets that the builder gives a non-default rule made the routed mean 2.053 ns
against 2.010 ns. The wider wires carry more capacitance, which the lower
resistance did not make up for here; this was not traced further.

Run F, run B with the band roots taken out: right after the builder, each
tap drives the loads of the single root buffer that the builder had put below
it. On placement estimates the trees came 0.10 ns earlier (mean 1.861 ns
against 1.964 ns) but spread twice as wide (0.27 ns), since the branches
near the tap gained more than the far ones. The routed tree repair kept two
rounds, and the layout ended with a mean of 2.135 ns and fast skew 0.167 ns.
Trial G, run F without the repeater at four threads, gave a routed mean of
2.007 ns spread from 1.772 to 2.178 ns before the ECO, and was not taken
further.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, hold (flow)
     - Mean arrival slow
     - Skew slow / fast
   * - 9fc3f11
     - +0.193, +0.080 ns
     - 1.922 ns
     - 0.270 / 0.134 ns
   * - A (2323134)
     - +0.150, +0.089 ns
     - 2.184 ns
     - 0.260 / 0.127 ns
   * - B (b3904c7)
     - +0.153, +0.082 ns
     - 2.105 ns
     - 0.253 / 0.134 ns
   * - C, no repeater
     - +0.151, +0.084 ns
     - 2.163 ns
     - 0.272 / 0.145 ns
   * - D, C without tree repair
     - +0.013, +0.080 ns
     - 2.033 ns
     - 0.259 / 0.151 ns
   * - F, B without band roots
     - +0.186, +0.083 ns
     - 2.135 ns
     - 0.259 / 0.167 ns

Run B is kept, since it alone meets both skew limits. Its mean arrival misses the specification's 2.00 ns and is
listed in ``signoff/pending`` (``clock_mean_slow``). The seven spare
clusters over 100 um from a clock leaf with room and ``spare_west`` at
581 um from the core reset are listed there as well (review rows M2 and M3).
The cause of the deeper band trees lies inside the tree builder and was not
traced further.

Sign-off
--------

``make signoff`` in a clean clone of 666c704 at eight threads, with an empty
HOME, rebuilt the flow from synthesis to run B's layout (the same slack and
clock figures), ran the project's checks and sign-off's whole run with
``--record``, and built the views. It took 54 minutes, with CI running beside
it for the first 26, and passed::

    PASS  slack        39 of 39 items passed, 469 s
    PASS  power        4 of 4 items passed, 1194 s
    PASS  lvs          10 of 10 items passed, 1359 s
    PASS  drc          3 of 3 items passed, 1528 s
    PASS  mutants      2 of 2 items passed, 1879 s
    PASS  ir           2 of 2 items passed, 1917 s
    PASS  rtl          7 of 7 items passed, 2111 s
    figures: ... synth_cells=1.2245e+05 ... cell_area_um2=2.3535e+06
      power_mw=45.358 setup_slack_ns=0.15405 hold_slack_ns=0.081592
    SIGNOFF PASS shama3df: 28 passed; not applicable: lock, frozen, rebuilt,
      levels, faults, record

The clone has no lock folder beside it, so ``lock`` was not applicable
there; ``signoff lock`` in the working checkout passed. The project's checks
gave run B's figures, with the mean arrival and the two spare reach items
OPEN as listed, and passed the rest: the scan shift through all eight chains
(2,211 or 2,212 registers), the unknowns after reset from X and from three
random starts, the SRAM pin reset check and the rule report. The IR drop is
0.068% (0.82 mV) on VDD and 0.048% (0.58 mV) on VSS. The sustained power is
45.36 mW against 43.95 mW on 9fc3f11, mostly in the clock tree, which has
4,233 buffers from the builder against 3,916. ``make views`` passed the LEF
check, the timing model check at the three corners (848 slacks each, model
minus block within -0.003 to +0.001 ns), the drop-in check against release
1.0's pins and the chip-side test of the abstract. ``runs/signoff.csv``
holds the recorded figures.

.. image:: answer_hold.png

The picture is run B's final layout from the clean clone (SRAM rows in light
green, Metal5 in red).

Not run
-------

The kit's extra DRC rules, a metal trial on this layout, and the hand-off
views' comparison against release 1.2.1's port figures at each corner were
not run for this layout.
