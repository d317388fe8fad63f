Release 1.0
===========

Release 1.0 is one ``make signoff`` on eight threads from a clean clone of
commit 337f254, with ``build/`` linked to an empty folder. It rebuilt
synthesis, the layout through both ECO rounds and the GDS, ran the project's
own checks, sign-off's whole run and the hand-off views with their two checks,
and ended with exit code 0 in 38.5 minutes (17:37:53 to 18:16:23 on
2026-12-22). The verdict is **SIGNOFF PASS**.

.. image:: release_1_0.png

The release layout: the nine SRAMs in three rows, the logic in the two bands
between them, Metal5 in red.

The commits after 337f254 up to the release commit change documents, run
records and the run table, and make the Makefile keep the corner SPEFs
(which ``make`` had deleted as intermediate files at the end of this run).
None of them changes a source of the flow, the RTL or the constraints.

Sign-off
--------

Every check, as printed (notes left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        14 of 14 items passed, 19 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  placement    3 of 3 items passed, 48 s
    PASS  structure    7 of 7 items passed, 71 s
    PASS  grid         7 of 7 items passed, 103 s
    PASS  antenna      1 of 1 items passed, 121 s
    PASS  macros       7 of 7 items passed, 145 s
    PASS  crossings    6 of 6 items passed, 191 s
    PASS  coverage     3 of 3 items passed, 198 s
    PASS  equiv        6 of 6 items passed, 204 s
    PASS  parasitics   3 of 3 items passed, 332 s
    PASS  electrical   19 of 19 items passed, 333 s
    PASS  slack        39 of 39 items passed, 336 s
    PASS  corners      12 of 12 items passed, 337 s
    PASS  clocks       16 of 16 items passed, 607 s
    PASS  constrained  19 of 19 items passed, 607 s
    PASS  exceptions   3 of 3 items passed, 607 s
    PASS  sdc          23 of 23 items passed, 607 s
    PASS  power        4 of 4 items passed, 965 s
    PASS  drc          3 of 3 items passed, 1278 s
    PASS  rtl          7 of 7 items passed, 1286 s
    PASS  lvs          10 of 10 items passed, 1389 s
    PASS  gatesim      20 of 20 items passed, 1478 s
    PASS  mutants      2 of 2 items passed, 1532 s
    PASS  routing      6 of 6 items passed, 1588 s
    PASS  ir           2 of 2 items passed, 1636 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS shama3df: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func slow / typical / fast (ns)
     - +0.054 / +2.135 / +2.828
   * - Hold slack, func slow / typical / fast (ns)
     - +0.251 / +0.153 / +0.088
   * - Setup slack, shift slow / typical / fast (ns)
     - +1.194 / +3.765 / +5.239
   * - Hold slack, shift slow / typical / fast (ns)
     - +0.251 / +0.153 / +0.088
   * - ``clk_core`` mean register arrival slow / typical / fast (ns)
     - 2.355 / 1.507 / 1.012
   * - Port skew, worst (ns); clock slew at typical (ps)
     - 0.076; 78.9
   * - Synthesized cells, placed cells, utilization
     - 124,873; 146,629; 63.2%
   * - Die
     - 3072.48 x 1920.24 um, 5,899,899 um2, 1.60
   * - Wire length, vias, router violations
     - 10.39 m; 1,234,361; 0
   * - Power on the workload (typical), clock share
     - 69.98 mW, 21.31 mW
   * - Static IR drop, VDD / VSS
     - 0.718 mV (0.060%) / 0.967 mV (0.081%)
   * - Coverage, lines / branches; mutants, all / control
     - 98.3% / 97.1%; 93.3% / 90.0%
   * - Bench latency, worst; cycles per event
     - 103; 48

The figures are also in ``runs/signoff.csv``.

The project's own checks
------------------------

All passed in this run:

- floorplan check: outline 1.600, 5,899,899 um2, utilization 62.3% by the
  specification's count, SRAM rows, keep-outs, pin sides, routing layers,
  Metal5 tracks, 1,144 reserved-track blockages, 8 chains holding all 17,605
  scan flip-flops (2,200 or 2,201 each);
- clock report: ``clk_core`` register skew 0.220 ns slow (at most 0.30) and
  0.111 ns fast (at most 0.15), SRAM early tap 0.538 to 0.597 ns slow and
  0.201 to 0.272 ns fast;
- scan shift through all eight chains of the routed netlist, 96 bits a chain
  compared, 0 wrong;
- four-state runs on the RTL and the synthesized netlist, and the RTL from a
  random start state at three seeds, with no unknown control output;
- SRAM pin resets: 585 flip-flops at the SRAM pins and 27 in the enables'
  logic, none with a reset that is not tied off;
- rule report: 0 on all four items (record *Rule report of the release
  layout*);
- flow gate: every mode and corner met, 0 router violations, with the flow's
  slack within 2 ps of sign-off's (func slow setup +0.052 ns in the flow).

Hand-off views
--------------

``make views`` ran inside ``make signoff`` and wrote, into
``build/shama3df/views/``: the GDS, the LEF abstract, the routed netlist and
the LVS netlist, Liberty models at slow, typical and fast, SPEF at the three
corners, and the resolved SDC of ``func`` and ``shift``, with a README that
lists each file's corner and checksum. Both view checks passed:

- LEF check: 0 failed on all ten items; 40,282 parts of narrow Metal5 wires
  beside reserved lines reach up to 0.030 um into the 0.68 um envelope, as
  *Shama-3DF integration notes* states;
- model check: 848 port slacks a corner, the model minus the block -0.0095 to
  +0.0001 ns at slow, -0.0092 to +0.0001 ns at typical and -0.0073 to +0.0001
  ns at fast, against -0.010 to +0.001 ns allowed.

The mode SDCs read back alone at each corner with the same clocks, path-group
and port slacks as the project's constraints.

Not run in this release
-----------------------

- The kit's extra DRC rules and the density rules: sign-off leaves them out of
  a run of a block over 10,000 cells. The extra rules ran on their own on
  this layout after it, with no marker (record *The kit's extra DRC rules*).
  The density rules were not run.
- ``[[rebuilt]]`` views, ``[frozen]``, levels and faults are not applicable
  to this flat block, as sign-off printed.
- Sign-off's ``rtl`` check compared 1,837 of 55,416 points on 20,000 random
  cycles rather than by proof (the lane sums); the project's equivalence
  proof of the routed netlist runs in CI.
