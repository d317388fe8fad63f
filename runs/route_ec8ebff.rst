Routed block at the reworked lane
=================================

The RTL at commit ec8ebff (``LANES`` 3, the lane reworked to about 35,000
cells) went through the whole flow on eight threads, ``make final`` from
synthesis in 6.5 min, then ``make equivalence clock-report check-floorplan
rule-report early``.

.. image:: route_ec8ebff.png
   :width: 100%

Metal5 (red) carries most of the long wiring, and is the only signal layer
over the SRAMs. Supply nets, fill and the reserved-track blockages are left
out of the picture.

Cause and fix
-------------

The first pass at this RTL missed setup on extracted wires by 0.066 ns at
one endpoint, a z-fit output of lane 0 loaded from the sequencer's copy of a
constant::

    Startpoint: u_event_seq.g_context[2].copy[20]$_DFF_P_
    Endpoint: g_lane[0].u_fit_lane.u_z_fit.fit_z0[4]$_DFFE_PP_
       1.61    8.18 v _126141_/Y (sg13g2_nand2_1)
          -0.07   slack (VIOLATED)

After the second repair on the global routes, the incremental update sent a
few repaired nets round the gaps (771 tracks over capacity, rerouted away),
and a NAND2 was left driving the detour across the middle row. Detailed
routing is now followed by a repair on extracted wires that routes its
changes again, which closed it.

The rule report also failed, with 2,110 clock-trunk shapes below Metal4
outside pin access. The clock layer range of the router covers only clock
nets that reach no register, and leaf nets that feed a clock gate besides
their registers were left out. The flow now names every net that feeds a
clock buffer, inverter or gate, from both clock ports down, and holds those
1,355 nets to Metal4 and Metal5.

The floorplan check failed too, on a die 1143 reserved pitches high::

    FAIL reserved_tracks  1143 die-wide Metal5 blockages, 1 reserved lines without one

The floorplan summed the pitch in floating point and ran past the top line
at the die edge. It now counts lines in whole pitches, and blocks 1,144.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Routed repair
     - Trunk nets held
   * - Slow setup WNS, extracted (ns)
     - -0.066 (1 endpoint)
     - +0.071
     - +0.036
   * - Slow hold WNS (ns)
     - +0.151
     - +0.151
     - +0.131
   * - Fast setup / hold WNS (ns)
     - +2.772 / +0.056
     - +2.772 / +0.056
     - +2.770 / +0.048
   * - Global route slow setup WNS (ns), failing
     - -1.21, 5
     - -1.21, 5
     - -2.03, 25
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - Clock-trunk shapes below Metal4
     - 2,110
     - not checked
     - 0

The global-route figures come before the detailed route, and are worse than
the extracted ones because the last incremental update leaves its detours
unrepaired. Every failing endpoint there was closed after routing.

Figures of this run
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis, after routing
     - 124,515, 145,974 (9 SRAMs and 11 antenna diodes included, no filler)
   * - Die, core
     - 3072.48 x 1920.24 um (5.90 mm2), 3057.12 x 1905.12 um
   * - Cell and SRAM area, utilization at placement
     - 3,671,978 um2, 62.2% without padding
   * - Setup WNS slow / fast (ns)
     - +0.036 / +2.770, TNS 0
   * - Hold WNS slow / fast (ns)
     - +0.131 / +0.048, TNS 0
   * - Global route overflow
     - 0 (final congestion table)
   * - Router violations
     - 0
   * - ``clk_core`` insertion slow / fast (ns)
     - 1.521 to 1.947, mean 1.618 / 0.732 to 0.917, mean 0.778
   * - ``clk_core`` register skew slow / fast (ns)
     - 0.426 / 0.185
   * - ``clk_apb`` insertion, skew slow (ns)
     - mean 0.622, 0.014
   * - SRAM early tap, mean offset slow / fast (ns)
     - 0.519 / 0.220 (0.456 to 0.541 at slow)
   * - Wire, vias
     - 10.19 m, 1,228,407

The tree was built with 0.15 ns of register skew on placement estimates.
Repair behind the tree moves some clock pins, so routed skew is 0.43 ns,
which the worst path reads through the SRAM's early pin::

    Clock clk_core
      1.844 source latency u_t0_solver.t0_phase[24]$_DFFE_PP_/CLK ^
     -1.029 target latency g_sl[5].u_xt_port.u_sram.u_macro/A_CLK ^

The routed netlist was proved equal to the RTL in 137 s (scan outputs off,
``scan_en`` held low). The floorplan check and the rule report passed every
item, and the early sign-off run on the placed DEF passed lock, sdc,
constrained and exceptions::

    PASS clock_layers            0  clock-trunk shapes below Metal4 outside pin access (1355 trunk nets, 66495 shapes)
    PASS reserved_tracks         0  Metal5 shapes in a reserved envelope of 0.62 um
    PASS  sdc          23 of 23 items passed, 76 s

Not run: the whole sign-off run (timing on its own extraction, power, IR
drop, DRC and LVS on the GDS). The GDS (197 MB) was merged but not read by
the kit's decks.
