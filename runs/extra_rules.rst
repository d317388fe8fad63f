The kit's extra DRC rules
=========================

Sign-off leaves the kit's extra rules out of a whole or release run of a block
over 10,000 cells, and out of CI. ``make extra-rules`` runs them alone, by
``signoff/shama3df_extra_rules.toml`` with ``--only drc`` and eight cores, on
the release layout (the GDS of ``7_eco`` from the record *Release 1.0*,
commit 337f254). The run started at 18:17, with a CI run beside it.

Sign-off splits the rules into decks. Their reports, read from the run's
``drc/*.lyrdb``:

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Markers
   * - main rules, front and back end, wells
     - as in every whole run
     - 0
   * - extra1 to extra4
     - latch-up (``LU.a``, ``LU.c``, ``LU.c1``, ``LU.d``, ``LU.d1``)
     - 0
   * - extra5
     - 88 metal and via rules beyond the main set (``M1.c`` and on)
     - 0
   * - extra0
     - 179 front-end rules (``NW.*``, ``PWB.*``, ``Act.*``, ``Gat.*``,
       ``pSD.*``, ``Cnt.*``, ``CntB.*`` and on), one thread, flat
     - 0

Sign-off's verdict on the check (``signoff run ... --only drc``)::

    PASS  drc          3 of 3 items passed, 4908 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The whole target took 82 minutes, most of it in the extra0 deck on one
thread, which finished at 19:40. An earlier run on the layout of commit
3fa766a (before the band taps) gave 0 markers on the same eight other decks
and was stopped in its extra0 deck after about 65 minutes, to keep memory
free for the release run.

IHP allows no waiver, so a marker would be a fault of the layout to fix. The
release layout has none. Not run: the kit's density rules, which need metal
fill that the block leaves to the chip.
