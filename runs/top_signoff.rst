Top sign-off
============

Whole sign-off runs of ``capella_ssd``, each after the tile's whole run had
passed on the same tile GDS and RTL (run ``tile_signoff``).

First whole run
---------------

On the layout of run ``top_route``, D, with four jobs. It was stopped after
1 h 58 min, during the drc check, when 107 of the 308 windows that it drew had run
(about 2.2 windows a minute): the drc check alone would have taken about
another 90 minutes, and the items already failed called for a second run
on a new layout. The checks after drc in the run's order (ir, routing,
clocks, sdc, constrained, exceptions, levels, goals, record) did not report
in this run. What had reported, in the order printed:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  design       14 of 14 items passed, 80 s
   FAIL  structure    5 of 6 items passed, 81 s
   PASS  bench        13 of 13 items passed, 124 s
   PASS  coverage     4 of 4 items passed, 183 s
   PASS  equiv        6 of 6 items passed, 356 s
   FAIL  gatesim      0 of 18 items passed, 605 s
   FAIL  crossings    1 of 2 items passed, 1052 s
   FAIL  rtl          5 of 6 items passed, 1153 s
   PASS  mutants      2 of 2 items passed, 1423 s
   PASS  placement    4 of 4 items passed, 1538 s
   PASS  grid         7 of 7 items passed, 2896 s
   PASS  power        4 of 4 items passed, 3296 s
   PASS  lvs          7 of 7 items passed, 4264 s
   FAIL  electrical   12 of 13 items passed, 4346 s
   PASS  parasitics   3 of 3 items passed, 4346 s
   OPEN  slack        41 of 42 items passed, 4352 s
   PASS  corners      11 of 11 items passed, 4352 s
   PASS  macros       11 of 11 items passed, 6142 s

Worst slack by the run's timer: functional mode +29.8 ps setup at SS and
+8.4 ps hold at FF; shift mode +4.68 ns and +8.4 ps.

==============  ======================================  ==========================================
item            what failed                             what was done
==============  ======================================  ==========================================
structure       30 unread inputs: ``apb_paddr[1:0]``    listed under [[allow]]: the interface note
                and ``apb_pwdata[31:4]``                says both are ignored; structure then
                                                        passed 7 of 7 alone
gatesim         0 of 18: the tile's RTL assertions,     the assertions start after four edges of
                run as the tile's model at the top,     reset in a row; gatesim then passed 18 of
                judged power-up values before the       18 alone, on the layout of run D
                reset pipeline reached the tile
crossings       8 crossings with no entry               the four synchronizers, both reset
                                                        synchronizers and the held snapshot data
                                                        listed; crossings then passed 6 of 6 alone
rtl             1,136 prescale registers in unpacked    ``u_prescale.*`` under [[retimed]], the
                arrays left unpaired, 3,145 behind      synthesized netlist being proved equal to
                them differing                          the RTL by ``make top-equiv``; rtl then
                                                        passed 6 of 6 alone
electrical      port_buffers: 22 ports into logic, 7    a buffer at every port (run ``top_route``,
                into tile pins, no buffer between       E and F)
slack           shift-mode recovery at SS, ``rst_n``    the shift SDC's reset input delays from
                to ``u_core_reset.stage1``, -117.1      the ideal edge, as in the functional SDC
                ps: the 500 ps bound also carried the
                tree's 427 ps
==============  ======================================  ==========================================

The slack item printed as OPEN because an old row of signoff/pending (the
placed top's slack) matched it; that row no longer described the layout
and was removed.

Second whole run
----------------

On the layout of run ``top_route``, F (port buffers, south pins clear of
the tiles), with the configuration and RTL of the mends above, eight jobs,
started at 18:13 after the tile's third whole run had passed. The first
part of its report, in the order printed:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 102 s
   PASS  structure    7 of 7 items passed, 116 s
   PASS  design       14 of 14 items passed, 134 s
   PASS  bench        13 of 13 items passed, 156 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     4 of 4 items passed, 218 s
   PASS  equiv        6 of 6 items passed, 284 s
   PASS  crossings    6 of 6 items passed, 320 s
   PASS  placement    4 of 4 items passed, 435 s
   PASS  gatesim      18 of 18 items passed, 663 s
   PASS  mutants      2 of 2 items passed, 913 s
   PASS  rtl          7 of 7 items passed, 1764 s
   PASS  power        4 of 4 items passed, 2292 s
   PASS  lvs          7 of 7 items passed, 3371 s
   FAIL  electrical   12 of 13 items passed, 3942 s
   PASS  parasitics   3 of 3 items passed, 3947 s
   PASS  slack        42 of 42 items passed, 3953 s
   PASS  corners      11 of 11 items passed, 3953 s

Worst slack by the run's timer: functional mode +24.5 ps setup at SS and
+9.5 ps hold at FF; shift mode +4.67 ns and +9.5 ps. All six items that
failed in the first run pass here but one item of electrical:
``scan_out[19]`` meets logic with no buffer, because the leaf ordering of
the scan chains after the tree ties the port straight to its last flop's
output net, behind the port buffer that placement put there; it stands in
signoff/pending as ``capella_ssd:electrical:port_buffers``.

Later in the same run (excerpt, in the order printed):

::

   PASS  grid         7 of 7 items passed, 4108 s
   PASS  drc          3 of 3 items passed, 5732 s
   PASS  exceptions   3 of 3 items passed, 7528 s
   PASS  constrained  19 of 19 items passed, 7529 s
   PASS  clocks       16 of 16 items passed, 7530 s
   PASS  sdc          21 of 21 items passed, 7531 s
   PASS  macros       11 of 11 items passed, 7538 s
   FAIL  ir           0 of 2 items passed, 8008 s
         fail drop/VDD: 2.3786 % (at most 2), 16.6 mV at load_slew97477 (356.994, 119.61)
         fail drop/VSS: 2.556 % (at most 2), 17.9 mV at load_slew102600 (361.854, 204.66)
   PASS  routing      5 of 5 items passed, 8546 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv must have the columns name, figure and value
   figures: bench_segment_cycles=33895 synth_cells=67398 die_area_um2=1.5051e+05
     core_area_um2=1.5051e+05 cell_area_um2=15075 wire_length_um=2.3036e+06 power_mw=182.9
     period_ns=0.952 setup_slack_ns=0.024457 hold_slack_ns=0.009496 timed_endpoints=1.082e+05
     exceptions=14 excepted_endpoints=344 max_delays_ns=11.452
   SIGNOFF FAIL capella_ssd (not signed off): 27 passed; failed: ir, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The run took 2 h 23 min with eight jobs; the drc check ran its deck on 308
of the die's 1,536 windows, as the sign-off command draws them; the others
were not checked. The verdict is FAIL, not OPEN, because the rows for ir and
electrical went into signoff/pending while the run was under way, after it
had read the list. The drop misses 2% on both rails at the edges of the
SRAM band by the east X pair, fed at the assumed bumps. The record check
refused runs/signoff.csv, which a project script had rewritten with every
figure and a verdict row during the run; the file is back to the sign-off
command's own record of the tile, the script is gone, and ``make signoff``
now runs both levels with ``--record``. signoff/pending lists all three
items (capella_ssd:ir, capella_ssd:electrical:port_buffers and
capella_ssd:record) with their figures.

Run 3
-----

The third whole run (eight jobs, 2 h 15 min, ``--record``) read the layout
of run ``top_aspect`` G4 after its electrical ECO: the outline at 1.6:1
(490.590 x 306.720 um) with the lock's die-area goal.

::

   PASS  gatesim      18 of 18 items passed, 826 s
   PASS  mutants      2 of 2 items passed, 1142 s
   PASS  drc          3 of 3 items passed, 3752 s
   PASS  electrical   13 of 13 items passed, 4292 s
   PASS  slack        42 of 42 items passed, 4299 s
   FAIL  ir           0 of 2 items passed, 7792 s
         fail drop/VDD: 2.701 % (at most 2), 18.9 mV at rebuffer87881 (125.847, 110.43)
         fail drop/VSS: 2.9669 % (at most 2), 20.8 mV at load_slew72783 (123.174, 111.24)
   PASS  routing      5 of 5 items passed, 8087 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_segment_cycles=33895 synth_cells=67398 die_area_um2=1.5047e+05
     core_area_um2=1.5047e+05 cell_area_um2=14889 wire_length_um=2.2897e+06 power_mw=183.86
     period_ns=0.952 setup_slack_ns=0.008915 hold_slack_ns=0.004478 timed_endpoints=1.082e+05
     exceptions=14 excepted_endpoints=344 max_delays_ns=11.452
   SIGNOFF FAIL capella_ssd (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The electrical miss of run 2 (``scan_out[19]``) and the slew miss that the
record run before it found on G4 are gone, and the die-area goal holds.
The drc check ran its deck on 310 of the die's 1,550 windows; the others
were not checked. The static drop got worse than in run F, and moved: the
worst points are now the top rows of the south band channel under
``u_sram_x1``, where the port strips stand, no longer the pin channels'
mouths. G4's M6 straps stand in VDD and VSS pairs just inside each SRAM's
edge, where the channel's M5 straps do not reach, so those rows draw their
current along 18.6 um of M5 from the pair below. The fix is a second pair
just outside each band edge, over the channels' last rows; it was not run,
and the drop stands in signoff/pending with run F's 2.38% and 2.56% as the
best figures so far. The verdict is FAIL, not OPEN, because the ir row was
taken out of signoff/pending before the run, on the expectation that the
new grid would pass.

A record run of the same layout with a subset of the checks, made before
this one, was stopped after 1 h 50 min so that the whole run would end in
time; it had found the one slew miss that the electrical ECO then mended.
No release run of the top was made (run record "Release runs").

Run 4
-----

The fourth whole run (eight jobs, 2 h 15 min, ``--record``) read the
layout of run ``top_grid`` E4: G4's placement, tree and routes with one
more M6 pair over the last rows outside each band edge, the nets that the
pairs met routed again, and the electrical ECO's two passes (run record
"Top grid at the band edges"). ``signoff/pending`` was empty.

::

   PASS  gatesim      18 of 18 items passed, 590 s
   PASS  mutants      2 of 2 items passed, 844 s
   PASS  lvs          7 of 7 items passed, 1943 s
   PASS  electrical   13 of 13 items passed, 3448 s
   PASS  slack        42 of 42 items passed, 3459 s
   PASS  drc          3 of 3 items passed, 4224 s
         note: the deck ran on 310 of the die's 1550 windows; --seed draws others
   PASS  power        4 of 4 items passed, 5304 s
   PASS  ir           2 of 2 items passed, 7367 s
   PASS  routing      5 of 5 items passed, 8057 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_segment_cycles=33895 synth_cells=67398 die_area_um2=1.5047e+05
     core_area_um2=1.5047e+05 cell_area_um2=14892 wire_length_um=2.2814e+06 power_mw=183.85
     period_ns=0.952 setup_slack_ns=0.005572 hold_slack_ns=0.004406 timed_endpoints=1.082e+05
     exceptions=14 excepted_endpoints=344 max_delays_ns=11.452
   SIGNOFF PASS capella_ssd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The static drop fell from 2.70% to 1.54% on VDD (10.8 mV at
``rebuffer87628``, (120.7, 110.4) um) and from 2.97% to 1.45% on VSS
(10.2 mV at ``load_slew75836``, (229.8, 119.9) um). Setup at SS is +5.6 ps
(run 3: +8.9 ps) and hold at FF +4.4 ps (+4.5 ps); the shift mode met by
+321.3 ps and +4.4 ps. The drc check ran its deck on 310 of the die's 1,550
windows; the others were not checked. No release run of the top was made
(run record "Release runs").

Run 5: ``make signoff`` from a clean checkout
---------------------------------------------

``make signoff`` ran as one command at commit 50d031e, on a fresh machine
with ``build/`` empty, from 16:40 to 18:19. It rebuilt both levels from
synthesis and ran the two groups side by side. The tally, with each
target's time:

::

   === latency (34 s)          --- latency passed
   === latency-lanes4 (33 s)   --- latency-lanes4 passed
   === xcheck (3 s)            --- xcheck passed
   === signoff-tile (1464 s)   SIGNOFF PASS ssd_tile: 27 passed
   === balance-tile (34 s)     --- balance-tile passed
   === scan-tile (3 s)         --- scan-tile passed
   === top-gds (4059 s)        --- top-gds passed
   === signoff-top (1311 s)    make[1]: *** [tests/checks.mk:265: signoff-top] Killed
   === figures (103 s)         --- figures passed
   === flat-timing (81 s)      --- flat-timing passed
   === scan-top (16 s)         --- scan-top passed
   === slvt (25 s)             --- slvt passed
   === fanout-top (42 s)       --- fanout-top passed
   === hold-classes (13 s)     --- hold-classes passed
   === handoff (168 s)         --- handoff passed
   failed: signoff-top
   14 passed, 1 failed

The tile's whole run with ``--record`` gave SIGNOFF PASS with the figures
of its record (setup +46.3 ps, hold +8.0 ps, 10.59 mW); the file
``runs/signoff.csv`` came out unchanged. The top's flow took 4,059 s
from synthesis to the checked GDS beside the tile's whole run (synthesis
to placement 2 min, tree and its global route 6 min, detailed route 18
min, ECO stage 34 min, GDS merge and check 5 min).

The top's whole run was killed by the kernel for want of memory 1,311 s in,
after mutants had passed (11 checks, all PASS): beside it ran the top's
release run (below) and a clean-build ``make test`` of the next commit in
another checkout, and the kernel log reads ``Out of memory: Killed process
14533 (python3) ... anon-rss:18080340kB``. The machine has 47 GB. That is
a fault of the run's surroundings, not of the design; the checks that read
the whole run's parasitics (figures, flat timing, hand-off) had what they
needed, since the parasitics item had ended before the kill, and they
passed: flat timing met at SS and FF in both modes with the figures of E4
(SS func setup met with under 0.1 ps in hand, hold +16.6 ps; FF func hold
+4.3 ps).

The same build was then run through ``make signoff-top`` (whole run
with ``--record`` and eight jobs, from 19:39), beside the end of the
release run and the tile's second release run. When this record was
written, 2 h 27 min into the run, 24 checks had reported, all PASS, and
power, ir, routing, levels, goals and record had not; the run was stopped
at the end of the working session, before its verdict, so it gave none
and did not renew ``runs/signoff.csv``. The checks that had reported:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  bench        13 of 13 items passed, 108 s
   PASS  coverage     4 of 4 items passed, 186 s
   PASS  equiv        6 of 6 items passed, 232 s
   PASS  gatesim      18 of 18 items passed, 727 s
   PASS  mutants      2 of 2 items passed, 1102 s
   PASS  placement    4 of 4 items passed, 1131 s
   PASS  crossings    6 of 6 items passed, 1200 s
   PASS  lvs          7 of 7 items passed, 1355 s
   PASS  rtl          7 of 7 items passed, 1546 s
   PASS  grid         7 of 7 items passed, 3124 s
   PASS  drc          3 of 3 items passed, 3555 s
   PASS  electrical   13 of 13 items passed, 4449 s
   PASS  parasitics   3 of 3 items passed, 4461 s
   PASS  slack        42 of 42 items passed, 4474 s
   PASS  corners      11 of 11 items passed, 4474 s
   PASS  exceptions   3 of 3 items passed, 8237 s
   PASS  constrained  19 of 19 items passed, 8239 s
   PASS  clocks       16 of 16 items passed, 8239 s
   PASS  sdc          21 of 21 items passed, 8240 s
   PASS  macros       11 of 11 items passed, 8245 s

The six that had not reported passed on the same rebuilt layout in the
release run below.

The top's release run (``--release``, seven jobs, 17:50 to 20:41) read the
same rebuilt layout and gave SIGNOFF PASS with 30 checks, its record check
finding all 16 figures equal to run 4's (run record "Release runs").

A clean-build ``make test`` of the next commit on the same machine, at the
lowest priority beside these runs, gave the same files byte for byte at
every stage of both levels (the top's synthesized netlist, placement, tree,
route and final database, DEF and netlist; the tile's final database, DEF
and GDS).

Run 6: release 1.0.1
--------------------

``make signoff`` ran as one command at commit 45d664c from a clean
checkout with ``build/`` empty, from 04:31 to 06:27, beside two-core drc
runs of the tile (run record "DRC coverage") and short simulations, and
in its last ten minutes the two release runs. The tally:

::

   === latency (19 s)          --- latency passed
   === latency-lanes4 (17 s)   --- latency-lanes4 passed
   === xcheck (2 s)            --- xcheck passed
   === signoff-tile (614 s)    SIGNOFF PASS ssd_tile: 26 passed
   === balance-tile (19 s)     --- balance-tile passed
   === scan-tile (2 s)         --- scan-tile passed
   === top-gds (1442 s)        --- top-gds passed
   === signoff-top (5211 s)    SIGNOFF OPEN capella_ssd: 27 passed; open: rtl
   === figures (55 s)          --- figures passed
   === flat-timing (54 s)      --- flat-timing passed
   === scan-top (8 s)          --- scan-top passed
   === slvt (14 s)             --- slvt passed
   === fanout-top (27 s)       --- fanout-top passed
   === hold-classes (8 s)      --- hold-classes passed
   === handoff (118 s)         --- handoff passed
   15 passed, 0 failed
   MAKE SIGNOFF rc=0 seconds=7002

The top's layout is that of run ``top_margin`` D (the final DEF's MD5 is
the same), and its flow took 23 minutes from synthesis to the checked GDS
beside the tile's whole run: placement 1, tree 1.3, global route 1.4,
detailed route with the route stage's repairs 14.5, ECO stage 2.9, GDS
merge and check 2.2. The tile's whole run wrote the figures of release
1.0's record again, and the top's renewed its own:

::

   OPEN  rtl          5 of 6 items passed, 1087 s
   PASS  drc          3 of 3 items passed, 1902 s
   PASS  electrical   13 of 13 items passed, 1975 s
   PASS  slack        42 of 42 items passed, 1980 s
   PASS  power        4 of 4 items passed, 3609 s
   PASS  ir           2 of 2 items passed, 4838 s
   PASS  routing      5 of 5 items passed, 5190 s
   figures: ... cell_area_um2=14967 wire_length_um=2.3166e+06 power_mw=184.19
            period_ns=0.952 setup_slack_ns=0.022553 hold_slack_ns=0.004131 ...
   SIGNOFF OPEN capella_ssd (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, faults, record

The rtl item is the ``tool:`` row of ``signoff/pending`` (run record "RTL
check of the top"). The static drop is 1.61% on VDD at ``load_slew77508``
(120.42, 110.43) and 1.42% on VSS at ``_089806_`` (229.716, 124.74). The
lock check was not applicable in the clean checkout, which has no locked
copies beside it; the release runs, made from the working checkout on the
same build, ran it. Flat timing met at SS and FF in both modes (functional
setup +23.7 ps at SS, hold +4.2 ps at FF; shift setup +367.8 ps, hold +4.2
ps), and the scan flush passed through all 20 chains of the routed top.
