Cell growth from synthesis to the ECO
=====================================

The RTL at commit 3fa766a (the registered table answer) was taken through
the flow and both ECO rounds on eight threads. ``scripts/cell_growth.py``
counted the cells of each stage's DEF by kind, by the instance names that the
tree builder and the repair commands give (fill cells are not counted), and
the hold buffers of each repair call from the step logs::

.. image:: eco_3fa766a.png

The layout counted here, after both ECO rounds.

    python3 scripts/cell_growth.py --synth 1_synth.v --stage place 3_place.def \
        --stage final 6_final.def --stage eco 7_eco.def \
        --hold-log cts func,func logs/4_cts.log --hold-log cts_shift shift logs/4_cts_shift.log \
        --hold-log grt func,func,func,func logs/5_1_grt.log --hold-log route func logs/5_2_route.log \
        --hold-log eco func,shift logs/7_eco.log

.. list-table::
   :header-rows: 1

   * - Kind
     - Placed
     - Routed (``6_final``)
     - After the ECO
   * - Synthesized cells still present (124,882 written)
     - 124,378
     - 121,987
     - 121,987
   * - Tie cells
     - 1,871
     - 1,869
     - 1,869
   * - Clock tree buffers
     - 0
     - 3,568
     - 3,568
   * - Repair: ``rebuffer``
     - 17,098
     - 15,128
     - 15,128
   * - Repair: slew, load and fanout buffers
     - 1,787
     - 2,575
     - 2,576
   * - Port buffers
     - 228
     - 227
     - 227
   * - Hold buffers
     - 0
     - 3,554
     - 4,242
   * - Scan lockup latches and output gates
     - 12
     - 12
     - 12
   * - Antenna diodes
     - 0
     - 2
     - 2
   * - Other
     - 8
     - 18
     - 18
   * - All cells but fill
     - 145,382
     - 148,940
     - 149,629

Hold buffers by step, from the logs:

.. list-table::
   :header-rows: 1

   * - Step
     - Mode
     - Inserted
   * - Clock tree, two repairs
     - functional with scan ports free
     - 9 and 801
   * - Clock tree, shift pass
     - shift
     - 67
   * - Global route, four repairs
     - functional with scan ports free
     - 76, 110, 2,232 and 282
   * - Detailed route
     - functional
     - 1
   * - ECO, second round
     - functional, then shift
     - 90, then 3

In this run the first ECO round wrote the log that the second round later
overwrote (the Makefile now names them ``7_eco_1`` and ``7_eco``). Read from
it before that, the first round inserted 244 hold buffers in the functional
mode; its shift count was not read. The DEF totals above count both rounds.

Where the cells come from
-------------------------

The growth is 19.8% over the synthesized netlist (149,629 against 124,882).
Most of it is there before the clock tree: the layout tool's timing-driven
global placement grows the cell area by 15.9% (``GPL-1013``), and keeps
17,098 ``rebuffer`` cells. Repair after the tree and on the global routes
then takes out and sizes about 2,000 of them. They are single load-isolating
buffers, not chains: on the ECO's netlist the longest run of ``rebuffer``
cells in which each drives only the next is six cells, and there are 22 runs
of four to six, 22 of three and 476 of two. No long rebuffer chain on a side
path was found, so none was removed. The longest chain of buffers of any
kind (17 cells) is the repair's slew buffering of the core reset's fan-out
to the x-t ports, whose recovery check has 0.68 ns in hand.

Hold repair adds 4,242 cells, and 2,232 of them in one repair on the global
routes, after the full second route. Its worst endpoint is a scan input
(``u_event_seq.g_context[2].copy[54]/SCD``, -0.330 ns): the flow's
constraints leave scan enable free, so the chain's shift paths are timed at
the core period, and neighbouring flip-flops in a chain hang on branches of
the clock tree whose arrivals differ by up to 0.6 ns. The record of the clock
tree covers that skew. The tree itself is 3,568 buffers, and the ECO adds
fewer than 700 cells.

Not done: a count by stage of the databases between placement and final
(the clock tree and route stages keep only their databases, which the script
does not read), and a split of the hold buffers by endpoint kind (scan input
or data input) beyond the worst one of each call.

Release run
-----------

The release run (record *Release 1.0*, commit 337f254, with the band taps of
the record *Clock skew of clk_core* and the two-round ECO) gave:

.. list-table::
   :header-rows: 1

   * - Kind
     - Placed
     - Routed
     - After the ECO
   * - Synthesized cells still present (124,882 written)
     - 124,378
     - 121,867
     - 121,867
   * - Tie cells
     - 1,871
     - 1,869
     - 1,869
   * - Clock tree buffers
     - 0
     - 3,570
     - 3,570
   * - Repair: ``rebuffer``
     - 17,098
     - 15,241
     - 15,241
   * - Repair: slew, load and fanout buffers
     - 1,787
     - 2,721
     - 2,721
   * - Port buffers
     - 228
     - 228
     - 228
   * - Hold buffers
     - 0
     - 806
     - 1,107
   * - Scan lockups and gates, diodes, other
     - 20
     - 35
     - 35
   * - All cells but fill
     - 145,382
     - 146,337
     - 146,638

Growth over synthesis fell from 19.8% to 17.4%, all of it in hold buffers
(4,242 to 1,107): with one tree per band, neighbouring flip-flops of a scan
chain no longer sit on branches whose arrivals differ by 0.6 ns. The tree
step's functional repair inserted 6 and 738, its shift pass 1, global routing
20, 33 and 8, and the two ECO rounds 103 and 6 in the functional mode and 183
and 9 in shift. Detailed routing's own repair inserted none.

A hold repair that inserts nothing prints no count, so the script's list of
modes for a log must name only the calls that printed one. It stops with an
error when the two disagree, as it did on the first try at this run's global
routing log.
