Size of the first synthesis
===========================

``LANES`` is set to the lane count whose synthesized cell count comes
nearest the planned 104,000. Every count below is the synthesis script's
``cells`` figure at the slow corner, registers kept by name, before scan and
layout.

First synthesis
---------------

RTL at commit cdd0550, the whole block at each lane count (from the trial
placement record):

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Area with SRAMs (mm2)
   * - 3
     - 156,873
     - 3.65
   * - 4
     - 204,033
     - 4.31
   * - 5
     - 238,763
     - 4.83
   * - 6
     - 284,746
     - 5.49

A lane was about 43,000 cells against 14,500 planned: multipliers about
20,000, context and pipeline registers about 4,800 flip-flops. Three lanes
came nearest the plan but stood at the edge of what sign-off fits on this
machine (about 150,000 cells), so the lane was reworked before the count was
taken as final.

After the lane rework
---------------------

One geometry unit instead of two (events now ready 12 cycles after their last
word, which the latency budget allows), a coefficient engine with three
multipliers over 26 cycles, hit units for axial hits only, the stereo z formed
in the z fit, and per-context chains for arc lengths and coefficients. One
lane, synthesized alone with the block's settings:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Lane before (cells)
     - Lane after (cells)
   * - 3
     - 43,755
     - 34,915
   * - 4
     - 43,665
     - 37,227
   * - 7
     - 40,924
     - 32,646

The whole block at three lanes went from 152,459 to 124,515 cells. At four
lanes it would be about 170,000 (estimated from the lane count, not
synthesized), so ``LANES`` is 3. Multipliers are still about 19,500 of a
lane's cells, and each further cut runs into a rate of the schedule (two
records of one lane 5 cycles apart, fits 7 cycles apart), so the planned size
is corrected to about 125,000 cells and the function is kept.
