Congestion map of the placed block
==================================

The placed block of the last flow run (flow at ee37eaa, RTL ec8ebff,
``LANES`` 3), drawn with the router's estimated congestion (RUDY) by
``make congestion-map``. Red is the highest estimated demand against the
tracks, blue the lowest. The SRAM rows show as full, since Metal1 to Metal4 are
blocked over them.

.. image:: placement_congestion.png
   :width: 100%

The demand gathers in two places. One is the west gap of the middle SRAM
row, where the APB side's and the north-band lanes' links to the south band
pass, and the other is the strip above the middle SRAM, where the x-t ports of
the middle row, the solver's T0 broadcast and the lane sums meet. Both stay
within the tracks: global routing of this placement ended with no edge over
capacity, and the detailed router left no violation (record *Routed timing
against sign-off*). The west and east end zones of the south band, where the
SRAM rows leave no wiring demand, are nearly empty, which is room for the
shrinking lanes to spread into.
