Release runs
============

A release run (``signoff run NAME.toml --release``) makes every check and
lets nothing stand open, so a pending row fails it as any other miss. It
compares its figures with the record that a run of its own wrote before
(``runs/signoff.csv``).

ssd_tile
--------

The tile's layout is that of run ``tile_signoff`` (frozen RTL). Its record
came from a whole run with ``--record`` and the die-area goal of the
locked limits (SIGNOFF PASS, 27 checks), and the release run followed with
four jobs in 37 minutes:

::

   PASS  slack        30 of 30 items passed, 341 s
   PASS  drc          3 of 3 items passed, 2023 s
   PASS  ir           2 of 2 items passed, 2049 s
   PASS  gatesim      18 of 18 items passed, 2058 s
   PASS  mutants      2 of 2 items passed, 2198 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS ssd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

No item failed. Not applicable: the configuration freezes nothing, the kit
has no antenna rules, the tile holds no macro and no hardened block, no
view is listed as rebuilt and no fault is planted.

capella_ssd
-----------

No release run of the top was made. Its record came from whole run 4 on
the layout of run ``top_grid`` E4, with SIGNOFF PASS (29 checks, 2 h 15
min; run record "Top sign-off"), which ended 4 h 12 min into the working
session that made it. A release run of the same length would have ended
after that session's time for landing, so it was not started. The top's
release verdict stays open until a release run follows that record.
