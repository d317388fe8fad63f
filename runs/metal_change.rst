Metal-change stage
==================

The metal-change stage (``flow/metal_change.tcl``, ``metal.mk``) was
developed on the routed release 1.1.1 layout and then on the first layout
with spare cells and revision pairs. That layout was copied at 09:05 into
``build/metal-spares-base`` (``7_eco.def`` SHA-256 ``dcec2fd3...c9a98``). Its
sources were those of commit 2b4c6eb with the spare-cell flow, which was not
yet committed, so it stands in for the 1.2 base and is not one. All runs used
three threads, and the base rebuild four.

Revision step
-------------

::

    make metal-signoff METAL_BUILD=build/metal-trial METAL_BASE_DIR=build/metal-spares-base \
        METAL_BASE_COMMIT=2b4c6eb04b0b365cc319b0f28132b0f36180cb5c METAL_BASE_SHA256=dcec2fd3... \
        THREADS=3 METAL_SIGNOFF_JOBS=3 METAL_ONLY=design,bench,frozen,equiv,structure

and a second run with ``METAL_ONLY=slack,drc,lvs,routing,antenna``. The stage
moved the one load and changed no cell::

    metal change: _168109_/A2 from u_apb_regs.u_revision.g_bit\[0\].low to u_apb_regs.u_revision.g_bit\[0\].high
    metal change: timing round 1, 0 load pins of the touched nets with negative slack
    metal change: 0 cells added, removed, moved or resized
    metal change: 11 nets with other wires, 9 of them not touched by the change

Sign-off, from the root of the patched copy::

    PASS  design       14 of 14 items passed
    PASS  bench        14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       3 of 3 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=11
    PASS  antenna      1 of 1 items passed
    PASS  slack        39 of 39 items passed
    PASS  lvs          10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed

The router moved nine nets that the change did not touch, two clock nets
among them (``clknet_3_0__f_clk_core_south112681``,
``clknet_4_1__f_clk_core_south112681``), and none left the trunk layers. A
second run of the stage gave a DEF of the same SHA-256.

.. list-table::
   :header-rows: 1

   * - Figure (flow timing, sign-off's extraction)
     - Base
     - Revision step
   * - Setup, func, slow (ns)
     - 0.036
     - 0.036
   * - Setup, func, typ / fast (ns)
     - 2.050 / 2.764
     - 2.044 / 2.760
   * - Hold, func, fast / slow (ns)
     - 0.082 / 0.264
     - 0.082 / 0.264
   * - Router violations
     - 0
     - 0

With the synthesis of the unpatched RTL as ``files.synth``, ``equiv`` failed
on the same layout (``u_apb_regs.apb_prdata[8]`` differs), so the check sees
the change.

Timing repair with spare cells
------------------------------

Three practice changes (in ``build/metal-dev``, not committed) joined a far
spare NAND input to a net on a setup-critical path.

.. list-table::
   :header-rows: 1

   * - Change
     - First timing
     - After a spare buffer
     - Result
   * - 900 um load on a ``buf_2`` net, nearest spare buffer 264 um away
     - -0.275 ns
     - -0.133 ns, then -0.129 and -0.224 with chained buffers
     - stage stopped after three rounds
   * - 550 um load on a ``nor2_1`` net, spare buffer within 40 um
     - -1.516 ns
     - -0.118 ns
     - stage stopped (one buffer a net)
   * - 515 um load on a ``buf_2`` net, spare buffer within 40 um
     - -0.179 ns
     - met
     - gate passed, setup func slow 0.041 ns, ``frozen`` 0 cells changed,
       32 nets rerouted

The chained buffers of the first change made the path slower, so the stage
now gives a net one buffer and stops if it still fails. The hold repair was
never needed and is untried.

Checks seen to fail
-------------------

The checksum comparison failed on a wrong sum. Change files with ``resize``,
``place``, an unknown instance, pin or net, a spare of another master and a
second driver each stopped the stage at its line. A copy of the stage that
moved one cell by a site stopped with ``the base layers changed`` and wrote
nothing.

Base rebuild
------------

``make metal-base`` on commit b0871ca (release 1.1.1) unpacked its sources
and ran their own ``make eco`` on four threads. The DEF matched release
1.1.1's layout, SHA-256 ``aaae1dfb...f5f4b``, so a rebuild on another thread
count gave the same bytes.

Reports on the change's layout
------------------------------

``make metal`` now ends with ``make metal-reports``: the clock report on the
change's database and parasitics (``8_metal.odb``, ``8_metal_%.spef``) and
the rule report on its DEF, both written into the change's build folder. It
was run alone on the trial layout, with the stage's list of timing spares
stood in by an empty file, since the trial ran before the stage wrote one and
its log shows no timing spare (``timing round 1, 0 load pins``)::

    make metal-reports METAL_BUILD=build/metal-trial \
        METAL_SPARE_LIST=build/metal-fix/trial_spares.txt THREADS=3

The clock report took about 20 s and failed, so the target failed::

    FAIL register skew of clk_core at slow: 0.626 ns, at most 0.30
    OPEN register skew of clk_core at fast: 0.280 ns, at most 0.15 (listed in signoff/pending as clock_skew_fast)
    PASS SRAM early tap at slow: 0.563 to 0.631 ns, within 0.10 to 0.70
    PASS SRAM early tap at fast: 0.218 to 0.265 ns, within 0.03 to 0.33
    make: *** [metal.mk:105: metal-reports] Error 2

The miss is the base's, not the change's. The same report on the base
(``build/metal-spares-base``, report in ``build/metal-fix/base-report``)
gives 0.626 ns at slow and 0.272 ns at fast, the figures that the record
*Spare cells in the base* gives for that first spares layout. The change's
rerouted clock nets add 8 ps of skew at fast. The rule report on the trial
DEF passes (``build/metal-trial/layout/checks``)::

    PASS spare_cells             0  faults in 1120 spare cells of 28 clusters (mix, fixed, inputs tied, outputs open; 0 in use)
    PASS revision_ties           0  of 8 revision tie pairs broken (both cells, fixed, side by side, one reader)
    0 failed

To see the target pass, it was run on a folder whose ``8_metal`` files are
links to the second spares layout (``build/spares``), with no change on it:
register skew 0.293 ns at slow (PASS), 0.206 ns at fast (OPEN, listed), the
early tap within its windows, and every rule PASS, exit 0
(``build/metal-fix/second``).

.. list-table::
   :header-rows: 1

   * - Register skew of ``clk_core``, slow / fast (ns)
     - Base
     - Revision step
   * - Clock report, limits 0.30 / 0.15
     - 0.626 / 0.272
     - 0.626 / 0.280

Spares in use
-------------

The rule report takes the spares in use from the change's ``spare``
statements and the stage's ``8_metal_spares.txt``. On a copy of the trial
DEF in which ``spare_west_36`` (BUF2) was wired by hand from
``u_seg_unpack.abandon_context[0]`` onto a new net, the report fails while
the spare is unlisted and passes once the list names it
(``build/metal-fix/used``)::

    FAIL spare_cells             1  faults in 1120 spare cells of 28 clusters (mix, fixed, inputs tied, outputs open; 0 in use)
         spare_west_36 sg13g2_buf_2: input A not on a tie of its cluster
    PASS spare_cells             0  faults in 1120 spare cells of 28 clusters (mix, fixed, inputs tied, outputs open; 1 in use)

A list naming a spare of the wrong master and a cell that is no spare fails
with both named, and a list that can not be read fails as not computed.

Base checksums
--------------

``make metal-base`` now compares the database's SHA-256 as well as the
DEF's. On ``build/metal-spares-base`` both matched (``7_eco.odb``
``95119e1b...09009``). A folder holding that DEF beside the database of the
second spares layout stopped the target::

    metal: base build/metal-fix/mismatch/7_eco.odb has SHA-256 03c0111c...6eff6
    metal: the change expects odb_sha256 '95119e1b...09009'

The database is as reproducible as the DEF: release 1.1.1's rebuild gave a
``7_eco.odb`` of the same SHA-256 as the release layout's
(``bd7e9e5f...c447b``). A change file with all three ``base`` lines was read
by the stage, which stopped at the ``resize`` on the next line.

A first dry run of ``make metal`` on the trial regenerated the cases of the
trial's patched copy, because the makes in the copies drop make's flags and
with them ``-n``. The cases came out the same as a fresh generation into
another folder, file for file. ``metal.mk`` now passes ``-n`` on, and a
second dry run left the copy untouched.

Not run
-------

No whole sign-off was run, nor ``rtl``, ``gatesim``, ``coverage``,
``mutants``, ``power``, ``ir``, ``clocks`` and the other checks that only the
whole run covers. The scan shift and ``make views`` were not run on a
change's layout. The stage was not run again after its changes (the base
checksum line, the list of timing spares, the mark on a spare buffer's net),
so no list was written by it yet and the second-buffer stop is untried. The
revision step's base fields stayed ``pending`` until the 1.2 base existed.
The stage's whole sign-off on release 1.2's own layout, with those fields
set, is in record *Metal-only change on release 1.2: the revision step*.
