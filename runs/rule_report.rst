Rule report of the release layout
=================================

``make rule-report`` reads the ECO stage's DEF (``7_eco.def``), from which
the hand-off GDS is streamed, and reports the product's three
manufacturability rules: no clock-trunk wire below Metal4 outside pin access,
one free site beside every cell with five or more signal pins, and no block
shape on a reserved Metal5 track (with 0.24 um between wide shapes and the
reserved wire). On the release run (record *Release 1.0*, commit 337f254)::

    Rule report on build/shama3df/7_eco.def (147328 of 147331 signal nets routed)
         pin access: shapes below Metal4 within 1.500 um of a pin of the same net
    PASS clock_layers            0  clock-trunk shapes below Metal4 outside pin access (1174 trunk nets, 64302 shapes)
    PASS padding                 0  of 35958 cells with 5 or more signal pins lack a free site beside them
    PASS reserved_tracks         0  Metal5 shapes in a reserved envelope of 0.62 um (pitch 1.680, offset 0.000, 234593 shapes, 1144 reservation blockages left out)
    PASS reserved_wide           0  Metal5 shapes over 0.39 um wide and 1 um long closer than 0.24 um to a reserved wire
    0 failed

Failure on a bad database
-------------------------

A copy of the DEF of the two-round ECO at commit 3fa766a was given one
Metal3 segment and one Metal5 segment on the clock trunk net
``clknet_2_0_0_clk_core``, the second on the reserved line at y = 1134.00
um. The report failed on both, with the target's exit code::

    Rule report on build/r1/bad/7_eco_bad.def (150321 of 150324 signal nets routed)
         pin access: shapes below Metal4 within 1.500 um of a pin of the same net
    FAIL clock_layers            1  clock-trunk shapes below Metal4 outside pin access (1233 trunk nets, 62540 shapes)
         clknet_2_0_0_clk_core Metal3 (499.900 1133.060) (520.100 1133.260)
    PASS padding                 0  of 35958 cells with 5 or more signal pins lack a free site beside them
    FAIL reserved_tracks         1  Metal5 shapes in a reserved envelope of 0.62 um (pitch 1.680, offset 0.000, 234123 shapes, 1144 reservation blockages left out)
         clknet_2_0_0_clk_core wire (599.900 1133.900) (620.100 1134.100), line at 1134.000
    PASS reserved_wide           0  Metal5 shapes over 0.39 um wide and 1 um long closer than 0.24 um to a reserved wire
    2 failed

The same failure was seen on the routed block of the band-tap run before the
ECO guard existed: 577 clock-trunk shapes below Metal4 on
``clknet_1_0_0_clk_apb``, which the router's antenna cure had routed again
on Metal2 and Metal3 (records *Clock skew of clk_core* and *Closure of setup,
shift hold and load by the ECO stage*).

The padding rule's failure was not repeated here. It was seen when the
report was written (commit 37d2f75), on a copy with a cell moved against its
neighbour.
