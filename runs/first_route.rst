First routed block
==================

The RTL at commit 86c383a (``LANES`` 3, 135,884 cells after synthesis) went
from the band placement of *Lanes held in their band* (run 7) through
``make cts grt route final equivalence early`` on eight threads. This run set the
clock tree's early tap, the order of repair and routing on the global
routes, and the equivalence job.

Early tap of the SRAM clocks
----------------------------

The tree builder balances every sink, the SRAM clock pins included, so a
plain tree put them only 0.085 ns ahead of the register mean. The layout's
copies of the SRAM Liberty now give ``A_CLK`` an internal latency of 0.4 ns
(``SRAM_CLOCK_TAP``), which the builder balances against while the timer
leaves it out of every path. Without a skew bound the builder also spent
0.9 ns of skew on data paths, which moves the port registers off the mean
that the port budgets count from, so the tree is bounded at 0.15 ns.

.. list-table::
   :header-rows: 1

   * - Tree, placement estimates
     - Register skew, slow (ns)
     - SRAM offset, slow / fast (ns)
   * - No bound, plain views
     - 0.90 (builder's figure)
     - not measured
   * - 0.15 ns bound, plain views
     - 0.13
     - 0.085 / 0.027
   * - 0.15 ns bound, 0.4 ns internal latency
     - 0.14
     - 0.505 / 0.218

Global route
------------

An incremental update after repair sent the repaired nets round the
congested edges beside the middle row's gaps, and a derated capacity left
edges over it, all with free tracks. The flow now routes in full after the
first repair, repairs again in an incremental session, and holds no capacity
back.

.. list-table::
   :header-rows: 1

   * - Global route
     - Edges over capacity
     - Slow setup WNS (ns), failing
   * - 10% derate, repair, incremental update
     - 25, then 280
     - -0.35, 8
   * - 5% derate, repair, full route
     - 20
     - -0.81, 14
   * - No derate, repair, full route, repair, incremental update
     - 0
     - +0.24, 0

Result
------

Detailed routing took 52 s and ended with no violation and no antenna
violation, with no wire on Metal1, TopMetal1 or TopMetal2. On extracted
wires::

    6_final: slow   setup       0.417        0.000        0
    6_final: slow   hold        0.180        0.000        0
    6_final: fast   setup       2.798        0.000        0
    6_final: fast   hold        0.076        0.000        0

The register leaves of ``clk_core`` lay 0.357 ns apart at the slow corner
(insertion 1.877 to 2.234 ns, mean 2.014 ns) and the SRAM pins 0.505 ns
ahead of the mean. The routed netlist was proved equal to the RTL in 6 min
(the placed one in 28 s). A copy with one NAND2 changed into a NOR2 failed
after 13 min with exit 2, since the checker found neither a proof nor a
trace without a named reset. The early sign-off run on the placed DEF passed
lock, sdc, constrained and exceptions.

The project's rule report failed on this layout: 3,213 clock-trunk shapes
below Metal4 lay outside its 1.5 um pin access. The clock layer range covers
only nets that reach no register, and nets that feed registers and clock
gates together were left out. The last run fixes that (see *Routed block at
the reworked lane*).

Not checked: the whole sign-off run, the GDS against the kit's decks.
