The kit's extra DRC rules
=========================

Sign-off leaves the kit's extra rules out of a whole or release run of a block
over 10,000 cells, and out of CI. ``make extra-rules`` runs them alone, by
``signoff/shama3df_extra_rules.toml`` with ``--only drc`` and eight cores, on
the release layout (the GDS of ``7_eco`` from the record *Release 1.0*,
commit 337f254). The run started at 18:17.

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
     - not finished: still running after 78 minutes at the time of this
       record

An earlier run on the layout of commit 3fa766a (before the band taps) gave
the same result on the same eight decks and was stopped in its extra0 deck
after about 65 minutes, to keep memory free for the release run.

IHP allows no waiver, so a marker would be a fault of the layout to fix. No
marker has been found. The extra0 deck, and so the run as a whole, has no
verdict yet: this item is open.
