Closure of setup, shift hold and load by the ECO stage
======================================================

The second whole sign-off run (record *Whole sign-off on a layout from
committed files*) left three misses: setup at the slow corner from an x-t
port's ``table_done`` to ``core_link``'s held answer (-0.079 ns, 3
endpoints), hold in scan shift at the fast corner from the APB constant
registers into the core's shadow (-0.055 ns, 9 endpoints), and one repair
buffer driving 311.6 fF against 300 fF. The record *Flow timing against
sign-off's* shows that all three came from the flow repairing on its own
extraction, which read setup 0.35 ns better than sign-off on the worst path.

.. image:: eco_3fa766a.png

The layout after both ECO rounds on the registered table answer (commit
3fa766a).

Causes
------

*Capacitance.* ``rebuffer72150`` was sized by repair after routing with a
load margin of 10% on the layout tool's nominal extraction. Sign-off reads
the slow corner with the capacitance scaled by 1.12, on top of an extraction
that differs net by net. The margin was smaller than the corner scale alone,
so it could not hold for a net near the limit.

*Shift hold.* The repair after routing times only the functional
constraints. In scan shift both clock ports carry one clock, and the paths
from the APB constant registers into the shadow get a hold check that the
functional mode cuts as a crossing. The tree step's shift pass repairs them
on placement estimates, which read 0.1 ns more hold than the fast corner's
extraction.

*Setup on the table answer.* Synthesis merged the capture enable of the 64
answer flip-flops into the nine-way read multiplexer, so the enable ran out to
the multiplexer's terms by the SRAM rows and back (path in the record *Flow
timing against sign-off's*: a ``buf_1`` driving 103 fF and a ``nand4_1``
with 0.72 ns of slew on it).

Fixes
-----

- The read word is registered where the nine read buses meet, and
  ``core_link`` closes a table access one cycle after the port's done
  (commit 3fa766a, RTL change after the freeze listed in *Shama-3DF
  specification*, section RTL freeze). Bench, coverage, mutants, four-state
  and lane regression were rerun on it, and sign-off's equivalence and rtl
  checks passed on the release run.
- A new ECO stage (``flow/eco.tcl``, databases ``7_eco_1`` and ``7_eco``)
  reads the three corner SPEFs that the flow now extracts as sign-off does,
  repairs slew, load, setup and hold in the functional mode and hold in scan
  shift, and routes the changed nets again. Its margins are 0.05 ns of setup,
  0.03 ns of hold, 10% of slew and 5% of load. The second round starts from
  the first one's extraction, because rerouting moved some neighbours: on the
  registered table answer one round left -0.071 ns on 2 endpoints, the second
  met every mode and corner.
- Each round also finds clock trunk nets that the router's antenna cure has
  routed again below Metal4, drops their wires and routes them on the trunk
  layers. On the block with the band taps one such net
  (``clknet_1_0_0_clk_apb``, 577 shapes in the rule report) was found and
  put back in the first round.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Before (second whole run)
     - ECO on the same layout
     - Release run
   * - Setup, func slow (ns)
     - -0.079 (3 endpoints)
     - all met (sign-off slack check)
     - +0.054
   * - Hold, shift fast (ns)
     - -0.055 (9 endpoints)
     - all met
     - +0.088
   * - Hold, func fast (ns)
     - +0.061
     - all met
     - +0.088
   * - Capacitance misses at the slow corner
     - 1 (311.6 fF)
     - 0
     - 0
   * - Router violations after the ECO
     - not run
     - 0
     - 0

The middle column is sign-off's slack and electrical checks on the first ECO
(one round, on the RTL before the table answer was registered), which passed
every item and failed only on the three pending rows that nothing failed
under any more. The flow's own timing report of the same database read setup
+0.053 ns and hold +0.080 ns. On the release run the flow read +0.052 ns and
+0.088 ns where sign-off read +0.0538 ns and +0.0879 ns.

The ECO takes about 30 s a round and the extraction about 70 s a database, on
eight threads. Not checked: an ECO round after a layout that misses by more
than the 0.1 ns seen here.
