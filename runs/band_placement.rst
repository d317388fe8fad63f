Lanes held in their band
========================

These runs took the RTL at commit 86c383a (``LANES`` 3, 135,884 cells after
synthesis) through ``make place cts grt`` on eight threads, changing only the
placement and its guides between runs. Placement figures are on estimated
wires with ideal clocks, the later ones behind the clock tree on placement
and global-route estimates.

.. image:: band_placement_units.png
   :width: 100%

The map is run 7: lanes 0 and 1 fill the north band, lane 2 the south band
around the solver (black), and no lane crosses an SRAM row.

Cause
-----

The first run through the clock tree missed setup by 2.18 ns on lane 0's z
fit, with ideal-clock placement showing no miss at all. The net behind the
worst stage ran from the north band to the south band across the middle SRAM
row. Placement had estimated it at 0.04 pF as a straight wire, but Metal1 to
Metal4 are blocked over the SRAMs, so the real route goes round through a gap
(0.18 pF once the estimate knew the layers). With the router's layers set for
every estimate, placement showed the truth::

    wns max -4.47
    tns max -94.87

The unit map showed why. The second global placement runs without regions,
and the lanes spread through the gaps of the middle row into the other band,
so their own nets crossed the SRAMs. Two errors of the unit vote made it
worse. The sequencer's copies of the constants feed every lane through wide
selects, and the vote gave the sequencer 2,543 cells, much of it lane logic,
which then sat in the solver's zone. The formatter's per-lane result stores
load each lane's last fit logic directly, and drew it to the east end of the
south band.

Fix
---

The layer range now goes into every estimate (``flow/layers.tcl``). The
sequencer casts no vote, and the formatter's stores of lane N count as lane
N's. After the first placement the unit regions give way to one region per
band, which holds its lanes (and in the south band the solver and both end
units) and lets every other cell in. A fence that kept other cells out
failed, because buffers that timed placement adds belong to no region and
were pushed to the far side of a row (run 5). The first placement therefore
leaves the netlist alone, and the second, inside the band regions, may buffer.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS / TNS (ns)
     - Global route WNS / TNS (ns), failing
   * - 1
     - Flow as committed, router layers in the estimates
     - -4.47 / -94.87
     - not run
   * - 2
     - Exclusive band fences, members by position
     - -3.18 / -95.42
     - -3.39 / -74.24, 81
   * - 3
     - Sequencer without a vote, band members by name
     - -4.08 / -118.03
     - not run
   * - 4
     - Two-pass flow as committed, sequencer without a vote
     - -2.85 / -63.57
     - -1.12 / -45.02, 87
   * - 5
     - Exclusive bands, no buffering in either placement
     - -9.08 / -876.09
     - not run
   * - 6
     - As 5, formatter stores counted as their lane's
     - -3.09 / -397.39
     - -0.90 / -7.20, 24
   * - 7
     - Inclusive band regions, second placement buffers
     - -0.10 / -1.01
     - -0.35 / -0.88, 8

Every run that went on to the clock tree met setup and hold there on
placement estimates, because repair behind the tree is strong. The global
route is where the runs part.
Run 7 went on to routing (see *First routed block*).

Not checked in these runs: detailed routing, equivalence and the sign-off
command.
