Release 1.2.1
=============

Release 1.2.1 is release 1.2 with the superlayer mask (``SL_MASK`` in
``FORMAT`` bits 24:16), made in the metal and via layers alone from the base's
spare cells (record *Superlayer mask in metal on release 1.2*). It is ``make
metal-signoff`` on eight threads of sources commit c8e8325 in a clean clone
with an empty HOME, whose whole sign-off gave **SIGNOFF PASS** with 29
checks passed and ``frozen`` passing.

.. image:: metal_superlayer_mask.png

The release 1.2.1 layout.

The run
-------

The clone rebuilt release 1.2 from commit d34c794 in its own folder, and the
base's checksums matched the change file::

    metal: base build/metal-superlayer_mask/base/src/build/shama3df/7_eco.def has SHA-256 0216ab8ad157ffd725a3e6bc3bd024ca084f0f2576320ada34a6bb102b34b14f
    metal: base build/metal-superlayer_mask/base/src/build/shama3df/7_eco.odb has SHA-256 38c0278230af001d4086e69345bf3094262646c24542a9f10741430f4d9752bf

It then applied ``rtl.patch`` to a copy of d34c794, regenerated the cases,
synthesized the copy (122,273 cells), made the change, extracted it, timed
both modes at three corners (the flow's gate passed: setup +0.019 ns, hold
+0.077 ns, shift setup +1.080 ns, no router violation), ran the clock report
(0.258 / 0.149 ns) and the rule report (96 spares in use, no fault), and
started sign-off's whole run. The change's DEF was byte-equal to the one
built in the project's checkout (SHA-256 ``4d4418c4...``).

The first ``make metal-signoff`` in that clone ran from 00:52 to 01:30 on
2026-12-24. It built everything and passed every check that had ended when
the kernel stopped sign-off for lack of memory (``Killed``, make's error
137), while this machine also ran the CI run and the kit's extra rules. With
the layout and reports of that clone in place, ``make metal-signoff`` was
run again in the same clone from 01:46 to 02:23. It went straight to the
flow's gate, the clock and rule reports and sign-off's whole run, which
gave::

    PASS  frozen       3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    SIGNOFF PASS shama3df_metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock check is not applicable in a clone outside the project's folder,
and ``signoff lock`` passed in the project's checkout. The commits after
c8e8325 up to the release commit change documents, run records and
``runs/signoff.csv`` only.

Sign-off's figures, from its report::

    frozen: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 1082
    power_mw 42.292 (41.99 on release 1.2), of it clock 10.44, macros 1.62, leakage 0.03
    drop/VDD 0.051417 % (at most 3), 0.617 mV at _138851_ (996.241, 1425.39)
    drop/VSS 0.060583 % (at most 3), 0.727 mV at clkbuf_0_clk_core (1937.24, 1754.22)
    setup_slack_ns 0.019269, hold_slack_ns 0.077248, bench_latency_cycles 96, bench_event_cycles 48
    lvs: compared 364223 instances, 144454 nets and 239 ports; 0 opens, 0 shorts

Sustained power is 0.30 mW (0.7%) above release 1.2's, within the goal of
81.09 mW. The run has no breakdown of that rise; the 48 new registers and
their clocks, which load every cycle, are the likely part of it. IR drop is
1.2's to within 0.001 mV.

Views
-----

``make metal-views`` in the same clone (2.7 minutes) wrote every view from
the change's layout and passed its checks: the LEF check (0 failed), the
timing models against the block at the three corners (848 slacks each,
model minus block -0.0030 to 0.0001 ns), the drop-in check against release
1.0's pin table (0 missing, 0 new) and the chip-side test of the abstract
(nominal: 0 markers).

The kit's extra DRC rules
-------------------------

``make metal-extra-rules`` ran on the same layout in the project's checkout
(its DEF is byte-equal to the clone's, ``4d4418c4...``; GDS SHA-256
``29711fe5...``), alone on the machine, from 03:43 to 05:30 on 24 December
(an earlier run was stopped while sign-off's LVS needed the memory, and a
second one by the end of a working session; neither is counted here). Every
deck ended with no marker, read from the run's ``drc/*.lyrdb`` and logs:

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Markers
     - Time (s)
   * - front, back, wells
     - the main rules, as in every whole run
     - 0
     - front about 3,600 (to 04:49), 966, 619
   * - extra1 to extra4
     - latch-up (``LU.*``)
     - 0
     - 633, 1,505, 1,760, 3,251
   * - extra5
     - metal and via rules beyond the main set
     - 0
     - 1,127
   * - extra0
     - front-end rules beyond the main set, one thread, flat
     - 0
     - 5,973

Sign-off's verdict on the check (``signoff run ... --only drc``)::

    PASS  drc          3 of 3 items passed, 6381 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The run's overall line is ``SIGNOFF PARTIAL`` (drc alone, as asked). Not run:
the kit's density rules, which need metal fill that the block leaves to the
chip.

What is not in this release
---------------------------

The three surviving mutants stay listed (record *Surviving mutants 9, 108
and 110*). Review rows M3 and E1 stay open (``doc/design_review.rst``).
Density is left to the chip. The scan shift simulation and the floorplan
check on the change's layout passed (record *Superlayer mask in metal on
release 1.2*). The netlist four-state bench, run on the change's netlist after the release, passed (same record).
