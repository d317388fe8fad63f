Power of release 1.0 by window
==============================

Release 1.0 gave 69.98 mW on the workload at typical, averaged by sign-off's
power check over the whole run of the bench's ``workload`` test as it then
stood. About 92% of that run loads the x-t tables over APB with the lanes
idle, so the release figure is mostly the power of table loading. The
workload now sends 240 events after the loading, and sign-off averages over
the sustained window alone. We measured the release layout (record *Release
1.0*, commit 337f254) in both windows and broke each figure down by cell
class, by unit and by register group with ``scripts/power_breakdown.py``.

Windows and runs
----------------

The case generator writes both windows into the workload's expected
results::

    # power window table_load: cycles 30 to 36173, 231.87 to 284323.71 ns
    # power window sustained: cycles 36174 to 47747, 284323.71 to 375295.35 ns

The bench's cycle ``c`` starts at ``(c - 0.5) * 7.86`` ns, so the sustained
window holds 11,574 cycles (90,971.64 ns) from the first west word to the
last east word, and the table-load window 36,144 cycles (284,091.84 ns) from
the first APB command to the cycle before the first west word. Both runs read
the release layout's own database, netlist and parasitics::

    signoff run signoff/shama3df.toml --only power -j 4 -D layout=/var/cache/shama3df/rel/shama3df --out build/power-v1_0-sustained
    signoff run signoff/shama3df_table_load.toml --only power -j 4 -D layout=/var/cache/shama3df/rel/shama3df --out build/power-v1_0-table_load

    PASS  power        4 of 4 items passed, 417 s
            note: activity is counted from 284324 to 375295 ns of the run's 376172
    figures: power_mw=95.408
    PASS  power        4 of 4 items passed, 410 s
            note: activity is counted from 231.87 to 284324 ns of the run's 376172
    figures: power_mw=68.562

.. list-table::
   :header-rows: 1

   * - Window
     - Length (ns)
     - Power (mW)
   * - Whole run of the release 1.0 workload (60 events)
     - 284,869.98
     - 69.98
   * - Table load
     - 284,091.84
     - 68.56
   * - Sustained, 240 events
     - 90,971.64
     - 95.41

The sustained power is 36% above the release figure, and table loading alone
is 2% below it.

Power by class
--------------

``scripts/power_breakdown.py`` reads a sign-off output folder
(``report.json``, ``power/instances.tsv``, ``activity/activity.tcl``) and the
routed netlist. Clock-tree cells are the cells that the walk from
``clk_core`` and ``clk_apb`` passes through on its way to the clock pins of
flip-flops, latches, clock gates and SRAMs. On this layout they are 3,570
buffers. Physical cells are fill, tie and antenna cells. In both windows the
classes add up to ``power_mw`` within 0.0001 mW, and they match the report's
own groups (``clock_power_mw`` is the tree and the gates,
``sequential_power_mw`` the flip-flops and latches).

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Table load (mW)
     - Sustained (mW)
     - Sustained share
     - Leakage (mW)
   * - Flip-flops and lockup latches
     - 17,609
     - 45.313
     - 53.367
     - 55.9%
     - 0.012
   * - Clock-tree buffers
     - 3,570
     - 20.588
     - 21.101
     - 22.1%
     - 0.001
   * - Clock gates (``sg13g2_slgcp_1``)
     - 358
     - 0.680
     - 0.744
     - 0.8%
     - 0.000
   * - Combinational
     - 123,219
     - 1.961
     - 17.524
     - 18.4%
     - 0.015
   * - SRAMs
     - 9
     - 0.020
     - 2.672
     - 2.8%
     - 0.004
   * - Physical
     - 220,803
     - 0.000
     - 0.000
     - 0.0%
     - 0.000
   * - Total
     - 365,568
     - 68.562
     - 95.408
     - 100%
     - 0.033

While the tables load, the logic is idle (1.96 mW combinational), yet the
flip-flops and the tree take 65.9 mW. That is the clock reaching the 8,577
flip-flops that no gate stops. Each of them draws 5.28 uW while idle and 5.56
uW at sustained load, against 0.63 uW for each of the 9,032 flip-flops behind
the existing gates in the sustained window, so a flip-flop's power is almost
all its clock pin. In the sustained window the ungated flip-flops take 47.67
mW, half the block's power.

Power by unit at sustained load
-------------------------------

Registers, gates and SRAMs belong to the unit in their name. A clock buffer is
a unit's own where every clock pin behind it lies in that unit, and the rest
of the tree is shared. A combinational cell goes to the unit that holds most
of the registers it feeds. Flip-flops clocked in every cycle have a
clock-pin transition density within 2% of their clock port's (2.54453e+08 for
``clk_core``, 9.99982e+07 for ``clk_apb``). Lanes and x-t ports are summed;
``runs/power_baseline_sustained.txt`` has each one.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Clocked every cycle
     - Their mW
     - Behind a gate
     - Their mW
     - Gates mW
     - Own tree mW
     - Logic mW
     - SRAM mW
     - Total mW
   * - ``u_coefficients``, 3 lanes
     - 1,269
     - 1,269
     - 7.558
     - 0
     - 0
     - 0
     - 1.616
     - 3.285
     - 
     - 12.459
   * - ``u_z_fit``, 3 lanes
     - 2,424
     - 1,788
     - 9.310
     - 636
     - 0.285
     - 0.074
     - 2.265
     - 2.620
     - 
     - 14.555
   * - ``unit[*].u_hit``, 3 lanes
     - 804
     - 804
     - 4.909
     - 0
     - 0
     - 0
     - 0.524
     - 2.180
     - 
     - 7.614
   * - ``u_geometry``, 3 lanes
     - 936
     - 516
     - 2.803
     - 420
     - 0.310
     - 0.032
     - 0.613
     - 1.458
     - 
     - 5.217
   * - ``u_arc_length``, 3 lanes
     - 450
     - 450
     - 3.085
     - 0
     - 0
     - 0
     - 0.438
     - 2.741
     - 
     - 6.264
   * - ``context_store[*]``, 3 lanes
     - 5,760
     - 0
     - 0
     - 5,760
     - 4.020
     - 0.375
     - 0.629
     - 1.442
     - 
     - 6.466
   * - rest of ``fit_lane``, 3 lanes
     - 729
     - 465
     - 2.679
     - 264
     - 0.165
     - 0.012
     - 0.136
     - 0.659
     - 
     - 3.651
   * - ``u_xt_port``, 9 ports
     - 2,978
     - 1,790
     - 10.141
     - 1,188
     - 0.825
     - 0.219
     - 2.175
     - 2.026
     - 2.672
     - 18.057
   * - ``u_t0_solver``
     - 479
     - 479
     - 2.563
     - 0
     - 0
     - 0
     - 0.456
     - 0.601
     - 
     - 3.620
   * - ``u_event_seq``
     - 487
     - 179
     - 0.994
     - 308
     - 0.022
     - 0.008
     - 0.029
     - 0.069
     - 
     - 1.123
   * - ``u_seg_unpack``
     - 103
     - 103
     - 0.585
     - 0
     - 0
     - 0
     - 0.100
     - 0.055
     - 
     - 0.740
   * - ``u_trk_format``
     - 570
     - 114
     - 0.560
     - 456
     - 0.068
     - 0.024
     - 0.115
     - 0.087
     - 
     - 0.854
   * - ``u_core_link``
     - 276
     - 276
     - 1.511
     - 0
     - 0
     - 0
     - 0.196
     - 0.025
     - 
     - 1.732
   * - ``u_apb_regs`` (``clk_apb``)
     - 270
     - 270
     - 0.585
     - 0
     - 0
     - 0
     - 0.335
     - 0.000
     - 
     - 0.920
   * - reset synchronizers
     - 6
     - 6
     - 0.027
     - 0
     - 0
     - 0
     - 0.000
     - 0.000
     - 
     - 0.027
   * - top level (``table_rdata``, lockup latches, scan outputs)
     - 68
     - 68
     - 0.361
     - 0
     - 0
     - 0
     - 0.007
     - 0.274
     - 
     - 0.643
   * - shared clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - 11.467
     - 
     - 
     - 11.467

Each SRAM draws 0.30 mW at sustained load, on the kit's typical model.

Load duty
---------

For the flip-flops clocked in every cycle, the Q change rate is Q's
transition density over the clock frequency, the fraction of cycles in which
the register changes. Where synthesis kept a recirculating multiplexer
(``$_DFFE_`` in the name), the script evaluates D's input cone as a truth
table and looks for the one net that gives D = Q at one value and leaves D
free of Q at the other. The load duty is the fraction of time that net
selects new data. It found that select for 1,225 of the 1,927 such
flip-flops. The rest (counters, and holds merged into adders such as
``c_multiplicand`` or into the read multiplexer of ``cross_answer``) have the
change rate only, which is a lower bound on their load duty.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clocked every cycle
     - Their mW
     - With a hold multiplexer
     - Select found
     - Mean load duty
     - Mean Q change
     - Max Q change
   * - ``u_coefficients``
     - 1,269
     - 7.558
     - 588
     - 356
     - 0.104
     - 0.106
     - 0.546
   * - ``u_z_fit``
     - 1,788
     - 9.310
     - 354
     - 327
     - 0.021
     - 0.072
     - 0.641
   * - ``unit[*].u_hit``
     - 804
     - 4.909
     - 0
     - 
     - 
     - 0.089
     - 0.218
   * - ``u_geometry``
     - 516
     - 2.803
     - 6
     - 3
     - 0.172
     - 0.084
     - 0.197
   * - ``u_arc_length``
     - 450
     - 3.085
     - 0
     - 
     - 
     - 0.191
     - 1.000
   * - rest of ``fit_lane``
     - 465
     - 2.679
     - 239
     - 130
     - 0.180
     - 0.097
     - 0.286
   * - ``u_xt_port``
     - 1,790
     - 10.141
     - 0
     - 
     - 
     - 0.050
     - 0.267
   * - ``u_t0_solver``
     - 479
     - 2.563
     - 121
     - 80
     - 0.047
     - 0.086
     - 0.494
   * - ``u_event_seq``
     - 179
     - 0.994
     - 73
     - 10
     - 0.006
     - 0.034
     - 0.952
   * - ``u_seg_unpack``
     - 103
     - 0.585
     - 15
     - 3
     - 0.174
     - 0.083
     - 0.191
   * - ``u_trk_format``
     - 114
     - 0.560
     - 2
     - 2
     - 0.963
     - 0.022
     - 0.041
   * - ``u_core_link``
     - 276
     - 1.511
     - 270
     - 124
     - 0.000
     - 0.000
     - 0.021
   * - ``u_apb_regs``
     - 270
     - 0.585
     - 259
     - 190
     - 0.000
     - 0.000
     - 0.000

No unit changes its registers in more than a fifth of the cycles on average.
The register groups of most power whose bits change in fewer than 5% of the
cycles that clock them, over all lanes, contexts and ports:

.. list-table::
   :header-rows: 1

   * - Register group
     - Flip-flops
     - mW
     - Load duty
     - Mean Q change
     - Max Q change
   * - ``u_xt_port.write_data``
     - 576
     - 3.212
     - 
     - 0.000
     - 0.000
   * - ``u_coefficients.det``
     - 141
     - 0.746
     - 0.032
     - 0.018
     - 0.028
   * - ``u_coefficients.c_multiplicand``
     - 126
     - 0.665
     - 0.095
     - 0.041
     - 0.077
   * - ``u_z_fit.chi2_sum``
     - 126
     - 0.661
     - 
     - 0.033
     - 0.132
   * - ``u_z_fit.weighted_square``
     - 117
     - 0.644
     - 
     - 0.019
     - 0.083
   * - ``u_z_fit.error_squared``
     - 93
     - 0.487
     - 
     - 0.018
     - 0.061
   * - ``u_xt_port.table_address``
     - 81
     - 0.452
     - 
     - 0.000
     - 0.000
   * - ``u_coefficients.stage``
     - 78
     - 0.450
     - 
     - 0.038
     - 0.040
   * - ``u_z_fit.drift_product``
     - 90
     - 0.437
     - 
     - 0.041
     - 0.063
   * - ``u_core_link.shadow``
     - 77
     - 0.426
     - 0.000
     - 0.000
     - 0.000
   * - ``u_event_seq.shadow_previous``
     - 77
     - 0.424
     - 
     - 0.000
     - 0.000
   * - ``u_coefficients.a_multiplicand``
     - 66
     - 0.371
     - 0.170
     - 0.040
     - 0.156

The x-t ports' held table write (``write_data``, ``table_address``), the
constant shadows and the command channel (``core_link.table_wdata`` and
``cross_answer``) never change in the sustained window, because their
sources change only on table and constant accesses. The fit results (``z0``, ``cot``,
``fit_*``) load once per event (load duty 0.020, one cycle in 48). The largest
groups clocked in every cycle, the x-t ports' SRAM capture (``captured``,
576 flip-flops, 3.197 mW, 5.2% change) and the hit units' products
(``product_rv`` and ``product_vv``, 2.415 mW, 9.7% and 7.7%), change more
often but still in few of their cycles. The arc-length unit's ``odd`` flips in
every cycle, also while the tables load, and the logic of the three
arc-length units draws 1.455 mW in the table-load window, while every other
lane unit's logic draws under 0.1 mW there.

IR drop at sustained power
--------------------------

Sign-off's static IR check on the release layout at the sustained window's
power::

    signoff run signoff/shama3df.toml --only power,ir -j 4 -D layout=/var/cache/shama3df/rel/shama3df --out build/power-v1_0-sustained-ir

    PASS  ir           2 of 2 items passed, 862 s
    drop/VDD  0.06775 % (at most 3), 0.813 mV at _141639_ (875.04, 1144.85)
    drop/VSS  0.086 % (at most 3), 1.03 mV at _196833_ (1646.38, 1421.57)

.. list-table::
   :header-rows: 1

   * - Net
     - Release 1.0, whole run (69.98 mW)
     - Sustained window (95.41 mW)
   * - VDD
     - 0.060% (0.718 mV)
     - 0.068% (0.813 mV)
   * - VSS
     - 0.081% (0.967 mV)
     - 0.086% (1.032 mV)

The worst VSS point is the same cell in both runs.

Not checked
-----------

The activity comes from a run without cell delays, so glitch power is left
out in every window. Power is at the typical corner only. The attribution of
logic to units by the registers it feeds puts broadcast nets (reset and scan
enable trees, the T0 broadcast) into the unit with the most registers on
them. The script stops with an error on a missing or truncated input, seen
on a copy of the sustained folder with ``instances.tsv`` cut at 9,000,000
bytes::

    FAIL: /tmp/pb/bad/power/instances.tsv:196734: unparsed line 'FILLER_67_5735\tsg1'

and on the same file with one cell's power raised by 1 mW::

    FAIL: classes sum to 96.408 mW against power_mw 95.408

The three outputs are ``runs/power_baseline_sustained.txt``,
``runs/power_baseline_table_load.txt`` and ``runs/power_baseline_whole.txt``
(the release's own sign-off folder), each made with the routed netlist
``7_eco.v`` of the release layout.
