Top sign-off
============

Whole sign-off runs of ``capella_ssd``, each after the tile's whole run had
passed on the same tile GDS and RTL (run ``tile_signoff``).

First whole run
---------------

On the layout of run ``top_route``, D, with four jobs. It was stopped after
1 h 58 min, during the drc check, when 107 of the deck's 308 windows had run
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
started at 18:13 after the tile's third whole run had passed. Reported at
the time of this record (1 h 6 min in; the drc check had run 77 of its 308
windows, and grid, macros, drc, ir, routing, clocks, sdc, constrained,
exceptions, levels, goals and record had not reported):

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

Later in the same run, before this record was last written: ``PASS  grid
7 of 7 items passed, 4108 s`` and ``PASS  drc  3 of 3 items passed, 5732
s`` (all 308 windows of the deck). The drop analysis of VDD (the run's
``ir/VDD.log``) reported a worst drop of 16.7 mV, 2.38% of 0.7 V, and 5.0
mV on average, against the 2% limit, fed at the 544 source points under
the 48 VDD pads; signoff/pending lists it as ``capella_ssd:ir``. The ir
check itself, routing, clocks, sdc, constrained, exceptions, macros,
levels and goals had not reported when the record was written.
