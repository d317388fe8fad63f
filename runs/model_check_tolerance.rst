Model check tolerance
=====================

The model check of release 1.0 passed at all three corners, but the slow
corner read 9.5 ps of pessimism against the limit of 10 ps, which had been set
from an earlier layout. This run finds where the pessimism comes from, changes
the check so that it compares like with like, and derives the limits from the
terms that remain.

The run used the release database, its three corner SPEFs and the release
SRAM views, copied into ``build/modelcheck``, with ``make model-check-views``
on four threads (about 30 s for the three corners). The release's
``7_eco.odb`` in the cache had been overwritten by a layout run, and was
rebuilt from the release's ``7_eco_1`` with the ECO round of tag ``v1.0``.
Its DEF and netlist equal the release files byte for byte, and the three
models written from it equal the release models byte for byte.

Cause
-----

Hold matched to 0.1 ps at every input, and the input setup did not, so the
error lay in the late data path. The late slack of ``apb_paddr[13]`` rising
(slow) came out 5.9917 ns on the model, 6.0012 ns on the block. Timing the
block again with every other input at the kit's ``max_transition`` of
2.5074 ns, and ``apb_paddr[13]`` at 0, gave 5.9917 ns. The same held for every
input at every corner::

    slow  226 input setup slacks, model minus block (others at 2.5074 ns) -0.0001 to +0.0001 ns
    typ   226 input setup slacks, model minus block (others at 2.5074 ns) -0.0001 to +0.0001 ns
    fast  226 input setup slacks, model minus block (others at 2.5074 ns) -0.0001 to +0.0001 ns

The model writer times each input's setup with the other inputs at the top of
its slew tables. Where two ports share a gate, the timer keeps the larger
slew at its output, so the APB address decode (the ``sg13g2_or4_1``
``_109540_`` and ``sg13g2_nor3_1`` ``_109541_`` on ``apb_paddr[13]``) passes
on the slow slew of the other address bits. Without the derates the
difference scaled by 1/1.05, without the clock exceptions it stayed, and the
input's own slew moved both sides alike.
Other outputs' loads and input slews do not change any output arc.

.. list-table:: Effect of the other inputs' slew on input setup (release check)
   :header-rows: 1

   * - Corner
     - Worst slack
     - ``apb_paddr`` slacks over 0.5 ps
     - ``seg_data`` slacks over 0.5 ps
     - Worst ``seg_data``
   * - slow
     - -9.5 ps, ``apb_paddr[13]`` rise
     - 28
     - 6
     - -6.2 ps, ``seg_data[62]`` rise
   * - typical
     - -9.2 ps, ``apb_paddr[13]`` rise
     - 28
     - 9
     - -5.4 ps, ``seg_data[61]`` fall
   * - fast
     - -7.3 ps, ``apb_paddr[13]`` rise
     - 28
     - 9
     - -3.5 ps, ``seg_data[61]`` fall

The output errors come from the load axis. The writer times each arc at the
pin's own capacitance and at 0.0234, 0.039, 0.0648, 0.108, 0.18 and 0.3 pF,
and keeps three or four of these points. With derates and uncertainty off,
its early table equals the block at every kept point, and its late table is
the early one plus a fixed allowance (``apb_prdata[7]`` rising at slow: early
3.90329 ns at 5.5 fF and 4.66957 ns at 180 fF, the block's own values, late
7.66 ps above). At the check's 25.5 fF total the early chord lies 3.8 ps
below the block's curve and the late one 3.9 ps above it.

Fix
---

The block side of ``scripts/model_check.tcl`` now times each listed input's
setup with every other input at ``MODEL_CHECK_INPUT_SLEW`` (2.5074 ns, in
``views.mk``) and that input at 0. It still writes the effect of that slew
into its report, so the 9.5 ps stays visible. Timing the resets one by one too
took over three minutes a corner, so only the listed ports are stepped.

Derivation
----------

.. list-table::
   :header-rows: 1

   * - Term
     - Bound on this block
   * - Input checks, looked up at slew 0 on both pins
     - 0 (hold and setup within 0.1 ps)
   * - Other inputs' slew, reproduced on the block side
     - 0 (within 0.1 ps)
   * - Derates, applied whole to the output arcs
     - 0 (the same differences with derates off, scaled by 1.05)
   * - Driving cell, removed on both sides
     - 0
   * - Output load axis, allowance x 1.05
     - 8.0 ps slow, 2.6 ps typical, 1.7 ps fast
   * - Rounding of tables and slacks
     - 0.1 ps either way

The largest allowance is 7.66 ps (slow), 2.51 ps (typical) and 1.64 ps (fast),
at most 0.2% of its arc. The pessimism bound is 8.1 ps at slow, so the limit
of 10 ps stays and leaves 1.9 ps. The optimism bound is 0.1 ps, and the limit
of 1 ps leaves 0.9 ps.

Before and after
----------------

.. list-table:: Model minus block (ps)
   :header-rows: 1

   * - Corner
     - Input setup, before
     - Input setup, after
     - Input hold
     - Output setup
     - Output hold
     - Least, after
   * - slow
     - -9.5 to +0.1
     - -0.1 to +0.1
     - -0.1 to +0.1
     - -4.1 to +0.1
     - -3.6 to 0.0
     - -4.1 (``apb_prdata[7]`` rise setup)
   * - typical
     - -9.2 to +0.1
     - -0.1 to +0.1
     - -0.1 to +0.1
     - -1.9 to +0.1
     - -2.3 to +0.1
     - -2.3 (``apb_prdata[6]`` rise hold)
   * - fast
     - -7.3 to +0.1
     - -0.1 to +0.1
     - -0.1 to +0.1
     - -1.2 to 0.0
     - -1.4 to +0.1
     - -1.4 (``apb_prdata[6]`` rise hold)

From ``build/modelcheck/views/checks/model_check_slow.txt``::

    block: other inputs at 2.5074 ns take up to 0.0095 ns of input setup slack (apb_paddr[13] rise)
    model check at slow: 848 slacks compared, model minus block -0.0041 to 0.0001 ns against -0.0100 to 0.0010 ns, 0 failed

Bad inputs
----------

The typical model checked against the slow block failed 847 of 848 slacks,
from -1.4787 to +2.2324 ns. A copy of the slow model with the rising setup
table of ``apb_paddr[13]`` lowered by 2 ps failed on that slack::

    apb_paddr[13]      rise setup     5.9917     5.9937    0.0020 FAIL

The release check passed the same copy with -0.0075 ns on that slack. The
block side stops with an error when ``MODEL_CHECK_INPUT_SLEW`` is not set.

Not checked
-----------

The shape of the delay against load was read on three outputs
(``trk_data[26]``, ``trk_data[28]``, ``apb_prdata[7]``), not on all 107. The
writer's rule for the allowance is inferred from its tables, not documented.
A ``make views`` from a clean checkout was not run.
