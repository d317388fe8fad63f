Metal-only change on release 1.2: the revision step
===================================================

The smallest real metal-only change, made on release 1.2's own layout with
the metal-change stage and judged by sign-off's whole run: the metal
revision in ``ID`` bits 11:8 steps from 0 to 1, so ``ID`` bits 15:8 read
0x21 in place of 0x20 (*Shama-3DF interface*, section Revision). The trial
is not a release. The main branch keeps release 1.2's revision, and the
change lives in ``eco/revision_step/`` (``change.txt`` and ``rtl.patch``,
specification, section Metal-only changes).

.. image:: metal_trial_1_2.png

The trial's layout (``8_metal.def``), drawn as the release pictures are. At
this scale it can not be told from release 1.2's: one load moved between two
tie cells 2 um apart.

The run
-------

The base is release 1.2's layout from its clean-clone run of commit d34c794
(record *Release 1.2*), given to the stage as ``METAL_BASE_DIR``. The stage
compared both files with the checksums that ``change.txt`` holds::

    metal: base /var/cache/shama3df/rel12/build/shama3df/7_eco.def has SHA-256 0216ab8ad157ffd725a3e6bc3bd024ca084f0f2576320ada34a6bb102b34b14f
    metal: base /var/cache/shama3df/rel12/build/shama3df/7_eco.odb has SHA-256 38c0278230af001d4086e69345bf3094262646c24542a9f10741430f4d9752bf

That layout is the same, byte for byte, as the one that ``make eco`` of
d34c794 gave in the project's checkout (``build/vote``), so the base's own
rebuild through ``make metal-base`` was not run again for this trial; the
rebuild of release 1.1.1 from its commit matched its record in the same way
(record *Metal-change stage*). The commands::

    make metal METAL_BASE_DIR=/var/cache/shama3df/rel12/build/shama3df THREADS=4
    make metal-signoff METAL_BASE_DIR=/var/cache/shama3df/rel12/build/shama3df THREADS=8

``make metal`` exported d34c794 into ``build/metal-revision_step/src``,
applied ``rtl.patch`` (``REVISION`` 8'h20 to 8'h21 in the RTL package and the
model), regenerated the cases and synthesized the copy (121,820 cells against
the base's 122,102: the new constant folds differently). The stage moved the
one load and changed no cell::

    metal change: _168109_/A2 from u_apb_regs.u_revision.g_bit\[0\].low to u_apb_regs.u_revision.g_bit\[0\].high
    metal change: 1 pins on 2 nets
    metal change: timing round 1, 0 load pins of the touched nets with negative slack
    metal change: 0 cells added, removed, moved or resized
    metal change: 2 nets with other wires, 0 of them not touched by the change
    metal change: 0 spare cells taken for timing

The flow's timing of the change equals the base's to the picosecond (setup
+0.054 ns at slow, hold +0.077 ns at fast, shift setup +1.083 ns), with no
router violation. The clock report and the rule report on the change's
layout pass, with the base's figures::

    PASS register skew of clk_core at slow: 0.257 ns, at most 0.30
    PASS register skew of clk_core at fast: 0.149 ns, at most 0.15
    PASS spare_cells             0  faults in 1120 spare cells of 28 clusters (mix, fixed, inputs tied, outputs open; 0 in use)
    PASS revision_ties           0  of 8 revision tie pairs broken (both cells, fixed, side by side, one reader)

Sign-off
--------

The second whole run of ``signoff/shama3df_metal.toml`` from the patched
copy's root, from 18:29 to 19:04, gave **SIGNOFF PASS** with 29 checks
passed, ``frozen`` among them, the base's final database as its ``start``
and ``keep`` of ``base_layers``, ``pins`` and ``outline``. Every check, as
printed (notes left out)::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  bench        14 of 14 items passed, 38 s
    PASS  placement    3 of 3 items passed, 74 s
    PASS  structure    7 of 7 items passed, 98 s
    PASS  grid         7 of 7 items passed, 162 s
    PASS  antenna      1 of 1 items passed, 187 s
    PASS  crossings    6 of 6 items passed, 270 s
    PASS  equiv        6 of 6 items passed, 326 s
    PASS  coverage     3 of 3 items passed, 436 s
    PASS  macros       7 of 7 items passed, 442 s
    PASS  parasitics   3 of 3 items passed, 470 s
    PASS  electrical   19 of 19 items passed, 472 s
    PASS  corners      12 of 12 items passed, 482 s
    PASS  slack        39 of 39 items passed, 483 s
    PASS  frozen       3 of 3 items passed, 673 s
    PASS  exceptions   3 of 3 items passed, 780 s
    PASS  constrained  19 of 19 items passed, 781 s
    PASS  clocks       16 of 16 items passed, 781 s
    PASS  sdc          23 of 23 items passed, 782 s
    PASS  power        4 of 4 items passed, 1242 s
    PASS  drc          3 of 3 items passed, 1486 s
    PASS  lvs          10 of 10 items passed, 1596 s
    PASS  routing      6 of 6 items passed, 1644 s
    PASS  gatesim      20 of 20 items passed, 1714 s
    PASS  ir           2 of 2 items passed, 1796 s
    PASS  mutants      2 of 2 items passed, 1815 s
    PASS  rtl          7 of 7 items passed, 1980 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_cycles=96 bench_event_cycles=48 synth_cells=1.2182e+05 die_area_um2=5.8999e+06 core_area_um2=5.8242e+06 cell_area_um2=2.3123e+06 wire_length_um=1.0481e+07 power_mw=41.993 period_ns=7.86 setup_slack_ns=0.053117 hold_slack_ns=0.077248 timed_endpoints=74667 exceptions=14 excepted_endpoints=2148 max_delays_ns=7.86 die_aspect=1.6
    SIGNOFF PASS shama3df_metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The frozen check's items and figures, from the run's ``report.json``::

    base_layers  pass  0 changes
    pins         pass  0 changes
    outline      pass  0 changes
    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

``equiv`` compares the change's netlist with the synthesis of the patched
RTL and passes (6 of 6), and ``bench`` and ``gatesim`` run the regenerated
cases, which expect 0x21 in ``ID`` bits 15:8. The figures equal the base's
(setup +0.053 ns, hold +0.077 ns, 41.99 mW), but for the synthesized cells of
the patched RTL (121,820). ``rtl`` rests 1,822 of 55,527 compare points on
random cycles (1,830 on the base).

The first whole run, from about 17:51 to 18:28, passed 29 checks, ``frozen``
among them, and failed ``record``::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for shama3df_metal: run once with --record, and commit it
    SIGNOFF FAIL shama3df_metal (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

``make metal-signoff`` now passes ``--record`` to a whole run, as ``make
signoff`` does, and the second whole run above is the trial's result. Its
rows for ``shama3df_metal`` are in ``runs/signoff.csv``.

Not run
-------

- ``make views`` on the change's layout, and the scan shift through its
  chains. The change moves no cell and no scan connection.
- The stage's timing repair with spare cells and its stop at a second
  buffer: the change broke no timing, so neither was needed.
- The base rebuild from d34c794 inside ``make metal`` (see above).
