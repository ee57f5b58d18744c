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

The top's layout is that of run ``top_grid`` E4, rebuilt from a clean
checkout by ``make signoff`` (run record "Top sign-off", run 5). Its
record is that of whole run 4 on E4 (SIGNOFF PASS, 29 checks), which the
rebuilt layout meets figure for figure. The release run read the rebuilt
layout with seven jobs, beside the whole runs of run 5, and took 2 h 51
min:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 87 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  structure    7 of 7 items passed, 110 s
   PASS  bench        13 of 13 items passed, 147 s
   PASS  coverage     4 of 4 items passed, 192 s
   PASS  equiv        6 of 6 items passed, 320 s
   PASS  gatesim      18 of 18 items passed, 963 s
   PASS  mutants      2 of 2 items passed, 1381 s
   PASS  lvs          7 of 7 items passed, 1447 s
   PASS  rtl          7 of 7 items passed, 1481 s
   PASS  placement    4 of 4 items passed, 1941 s
   PASS  crossings    6 of 6 items passed, 4123 s
   PASS  drc          3 of 3 items passed, 4141 s
         note: the deck ran on 310 of the die's 1550 windows; --seed draws others
   PASS  power        4 of 4 items passed, 4525 s
   PASS  grid         7 of 7 items passed, 4819 s
   PASS  electrical   13 of 13 items passed, 5295 s
   PASS  parasitics   3 of 3 items passed, 5302 s
   PASS  slack        42 of 42 items passed, 5310 s
   PASS  corners      11 of 11 items passed, 5310 s
   PASS  exceptions   3 of 3 items passed, 8615 s
   PASS  clocks       16 of 16 items passed, 8616 s
   PASS  constrained  19 of 19 items passed, 8616 s
   PASS  sdc          21 of 21 items passed, 8617 s
   PASS  ir           2 of 2 items passed, 8932 s
   PASS  macros       11 of 11 items passed, 9104 s
   PASS  routing      5 of 5 items passed, 9787 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_segment_cycles=33895 synth_cells=67398 die_area_um2=1.5047e+05
     core_area_um2=1.5047e+05 cell_area_um2=14892 wire_length_um=2.2814e+06 power_mw=183.85
     period_ns=0.952 setup_slack_ns=0.005572 hold_slack_ns=0.004406 timed_endpoints=1.082e+05
     exceptions=14 excepted_endpoints=344 max_delays_ns=11.452
   SIGNOFF PASS capella_ssd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

No item failed. The record check compared 16 figures with run 4's record
and found them equal. The drc check ran its deck on 310 of the die's 1,550
windows; the others were not checked. Not applicable: the configuration
freezes nothing, the kit has no antenna rules, no view is listed as
rebuilt and no fault is planted.

The tile's release run above was made on the tile's layout as built before
run 5. A second release run of the tile (four jobs, 20:42 to 21:22, beside
the top's whole run) read the tile as run 5 rebuilt it from the clean
checkout:

::

   PASS  slack        30 of 30 items passed, 898 s
   PASS  routing      5 of 5 items passed, 952 s
   PASS  drc          3 of 3 items passed, 2211 s
   PASS  ir           2 of 2 items passed, 2245 s
   PASS  gatesim      18 of 18 items passed, 2315 s
   PASS  mutants      2 of 2 items passed, 2431 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS ssd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

No item failed; the record check found all 15 figures equal to the
tile's record.

Release 1.0.1
-------------

Both release runs read the build of run 6 (``make signoff`` at commit
45d664c from a clean checkout, run record "Top sign-off"), from the working
checkout, whose configurations, RTL, benches and constraints were those of
45d664c, so that the lock check compared the locked files. They ran side by side, with four jobs for the tile and eight for the
top, and began as run 6's last project checks ran.

The tile, 06:23 to 06:44:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        30 of 30 items passed, 222 s
   PASS  routing      5 of 5 items passed, 278 s
   PASS  rtl          6 of 6 items passed, 561 s
   PASS  bench        12 of 12 items passed, 806 s
   PASS  ir           2 of 2 items passed, 1060 s
   PASS  gatesim      18 of 18 items passed, 1068 s
   PASS  drc          3 of 3 items passed, 1142 s
   PASS  mutants      2 of 2 items passed, 1210 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS ssd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

No item failed, and the record check found all 15 figures equal to the
record, which is release 1.0's. At a release the mutants are judged by the
top-level testbench alone, so the notes still list survivor 17, which the
stream bench catches in a whole run (run record "Mutant runs").

The top, 06:23 to 07:53, beside the tile's release run and, from 06:56,
CI's run of a clean checkout:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        13 of 13 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 175 s
   PASS  crossings    6 of 6 items passed, 240 s
   PASS  gatesim      18 of 18 items passed, 480 s
   PASS  mutants      2 of 2 items passed, 745 s
   PASS  lvs          7 of 7 items passed, 830 s
   FAIL  rtl          5 of 6 items passed, 1080 s
         fail registers: 4281 of 23225 registers' next states differ from the RTL: u_prescale.delay_valid[1], ... [open: tool: the rtl check reads prescale's delay_valid ...]
   PASS  drc          3 of 3 items passed, 2064 s
   PASS  electrical   13 of 13 items passed, 2764 s
   PASS  slack        42 of 42 items passed, 2771 s
   PASS  ir           2 of 2 items passed, 4013 s
   PASS  macros       11 of 11 items passed, 5006 s
   PASS  routing      5 of 5 items passed, 5362 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... cell_area_um2=14967 wire_length_um=2.3166e+06 power_mw=184.19
            period_ns=0.952 setup_slack_ns=0.022553 hold_slack_ns=0.004131 ...
   SIGNOFF FAIL capella_ssd (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, faults

Every check but rtl passed, and the record check found all 16 figures
equal to run 6's record. A release run lets nothing stand open, so the rtl
check's ``tool:`` row of ``signoff/pending`` (run record "RTL check of the
top") fails it, and the top's release verdict is FAIL on that row alone.
``make top-equiv`` stands in for the row and passed in CI's run.

Release 1.2
-----------

The tile's layout is that of 1.0.1 (its GDS has the same MD5). Its release
run read the working checkout's build with four jobs, 02:21 to 02:42:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        30 of 30 items passed, 492 s
   PASS  bench        12 of 12 items passed, 929 s
   PASS  rtl          6 of 6 items passed, 1054 s
   PASS  ir           2 of 2 items passed, 1100 s
   PASS  gatesim      18 of 18 items passed, 1161 s
   PASS  drc          3 of 3 items passed, 1180 s
   PASS  mutants      2 of 2 items passed, 1252 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS ssd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

A. The 1.2 top's first release run read the working checkout's build,
   whose 1.2 top has the DEF and GDS of the clean ``make signoff`` run,
   with eight jobs, 01:19 to 02:46. That build held no whole run of the
   tile in ``build/signoff/ssd_tile`` (its tile release run wrote to a
   folder of its own and began later), and two checks failed on that
   alone besides the rtl check's ``tool:`` row:

::

   FAIL  rtl          5 of 6 items passed, 750 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail ssd_tile: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       15 of 16 items passed, 0 s
         fail power_mw: 99.467, recorded as 184.19 (within 3.68)
   SIGNOFF FAIL capella_ssd_busy (not signed off): 28 passed; failed: rtl, levels, record; not applicable: antenna, rebuilt, faults

   Without a run of the tile, the power check counted no power for the
   eight tiles (184.19 - 8 x 10.59 = 99.47 mW). The other 28 checks
   passed, and the other 15 figures equal the record. The run says nothing
   about the design beyond that, and is not the release run of 1.2.

B. A second release run of the 1.2 top read the clean ``make signoff``
   build, which holds the tile's whole run, with twelve jobs from 02:50.
   It had not ended when this record was written at 04:05: by then the
   rtl check had failed on its ``tool:`` row as in run A, and size,
   structure, bench, equiv, design, coverage, frozen, gatesim, mutants,
   placement, grid, parasitics, electrical, slack, corners, macros, power
   and lvs had passed. crossings, drc, sdc, constrained, exceptions,
   clocks, ir, routing, levels, goals and record had not reported, and the
   run ends with the session unfinished. Release 1.2 therefore has no
   complete release run of the top.
