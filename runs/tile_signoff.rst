Tile sign-off
=============

This was the whole sign-off run of ``ssd_tile`` on the layout of the run
``tile_first_route``, after one RTL change. The earlier whole run had failed
gate-level simulation in all 16 items: from an all-ones start, the SRAM
writer's overflow assertions fired at time 0, before any reset had acted,
because the top's synchronized reset and the writer's hold flags both
started at one. The tile is tested where it stands, inside the top's RTL, so
the top's assertions ran in the tile's gate-level runs too.

The overflow checks moved from the RTL into the prescale unit testbench,
which watches the same signals after reset, and the writer's RTL no longer
holds a block guarded by a synthesis define. Gate-level simulation alone
then passed 16 of 16 items, and the whole run gave:

::

   PASS  slack        30 of 30 items passed, 500 s
   PASS  routing      5 of 5 items passed, 618 s
   PASS  gatesim      16 of 16 items passed, 1626 s
   PASS  drc          3 of 3 items passed, 1639 s
   PASS  ir           2 of 2 items passed, 1645 s
   PASS  mutants      2 of 2 items passed, 1755 s
   SIGNOFF PASS ssd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

==========================  ==============  ================
figure                      first run       this run
==========================  ==============  ================
verdict                     SIGNOFF FAIL    SIGNOFF PASS
gatesim items passed        0 of 16         16 of 16
setup slack at SS           +45.0 ps        +45.0 ps
hold slack at FF            +8.2 ps         +8.2 ps
IR drop                     0.30%           0.30%
lines and branches covered  not recorded    100% and 100%
mutants caught              not recorded    90% and 80%
==========================  ==============  ================

Not covered by this run: the top level, which has its own run still to
come, and flat timing across both levels. The drc check reads the kit's
deck as the sign-off command runs it. The RTL is not frozen, so a later RTL
change at the top needs this run again, because the tile's bench and
gate-level runs include the top's RTL.

Second whole run
----------------

The tile was routed again after both global routes were made full ones
(run ``top_route``, C, changed ``flow/tile_groute.tcl``), and the top's RTL
gained the writer's select copies. The first whole run on that layout failed
gate-level simulation in all 18 items, for the same kind of reason as
before: the new ``select_copies_agree`` assertion in the writer judged
power-up values at the first edge. With the property judged one edge after
each attempt starts, gate-level simulation alone passed 18 of 18, and the
whole run gave (excerpt, in the order printed):

::

   PASS  slack        30 of 30 items passed, 258 s
   PASS  ir           2 of 2 items passed, 1158 s
   PASS  bench        12 of 12 items passed, 1268 s
   PASS  rtl          6 of 6 items passed, 1278 s
         note: not a full proof: 200 of 22211 compare points rest on 20000 random cycles
   PASS  gatesim      18 of 18 items passed, 1608 s
   PASS  drc          3 of 3 items passed, 1639 s
         note: the deck ran on 36 of the die's 81 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1745 s
   SIGNOFF PASS ssd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

==========================  ================
figure                      second run
==========================  ================
setup slack at SS           +46.3 ps
hold slack at FF            +8.0 ps
IR drop                     0.30% (2.07 mV)
power at TT                 10.59 mW
routed cells                27,284
utilization, routed         74.1%
clock insertion at SS, FF   165.1 ps, 97.5 ps (mean), skew 20.1 ps at SS
lines and branches covered  100% and 100%
mutants caught              90% and 80%
==========================  ================

The run took 29 min 13 s with four jobs. The drc check reads 36 of 81
windows of the die, as the sign-off command draws them; the other 45 were
not checked in this run.

Third whole run
---------------

The tile's assertions were then gated by four edges of reset in a row
(their first gating, by any low reset, still let random pipeline values
through in the top's gate-level runs). The tile's synthesized netlist and
layout stayed the same byte for byte, and the whole run on that RTL gave
SIGNOFF PASS again, 27 checks passed, with the same figures as the second
run (setup +46.3 ps at SS, hold +8.0 ps at FF, IR drop 0.30%), in 39 min 35
s with four jobs beside the top's first whole run.
