Top floorplan and placement
===========================

These runs reworked the floorplan and placement of ``capella_ssd``: eight
tiles, twelve ``fakeram7_256x256`` macros in the central band and the top's
own logic, about 66,000 cells after the top was re-pipelined. Every figure
below is setup at SS with an ideal clock, from the placement's own estimate
of the wires, unless a global route is named. Overflow is that of the
global route of the placed design.

Starting point
--------------

The first placement missed setup by 1354 ps, and its global route
overflowed by 119,393 tracks, 95% of them on M2, M4 and M6. Placed
utilization was 66.3% against 62%, and repair had added 42% to the cell
area. From its reports::

   start                end                  endpoints  worst ps
   u_prescale           u_prescale                1538   -1354.0
   port                 u_cload                    891   -1202.8
   u_writer             u_sram_cw1                 253   -1196.4
   port                 u_exp_store               4820   -1170.7

   u_prescale.u_scaler.out_data[220]  ... load_slew56049/A  (BUFx3)  227.6 ps slew
   [INFO GPL-0107] Timing-driven: repair_design delta area: 3347.845 um^2 (+35.73%)

Cause
-----

* Prescale, the ingress and the writer (about 30,000 cells with their
  logic) had no room near the operand ports. The 12 um strip along the south
  edge held a fraction of them, and the central gaps were held to 40%
  density, so they spread over the whole die. Their own register-to-register
  paths then carried up to 1 ns of wire, and every placement repair added
  buffers for it.
* The functional SDC gave ``scan_en`` the operand budget (430 ps) into about
  18,000 SE pins. Those paths made up most of the rows that start at a port.
* The place-and-route tool's repair also buffered nets into and over the
  tiles against coupling noise, which no limit asks for.

Fixes
-----

Run 1 moved both tile pairs of each row to the die's east and west edges,
which widens each central gap from 48 to 114 um, dropped the south strip,
and fenced prescale with the ingress, the writer and the drain into the
southern gap and the row exponent store into the northern one. ``scan_en``
and the scan ports took no outside delay in functional mode, and the noise
cures were turned off. The result was worse (-2709 ps, and a global route
that did not converge, so it was stopped). The fences held only registers,
since the combinational cells carry no module name after synthesis, and the
placer keeps every cell that is not in a group out of the group's boxes.
The logic between the fenced registers was pushed outside the gaps, and the
placer's own repair buffers, which join no group, were pushed out as well.

Run 2 added to each group the logic whose outputs reach only that group's
registers, left the netlist alone during global placement, and removed the
soft regions before repair and legalization. The sequencer and the rest of
the feeder joined the store in the northern gap. Setup at placement went
to +17.7 ps and the global route overflowed by 295 tracks. This run read
the re-pipelined netlist, which had landed by then. Its SRAM port
registers were not fenced, because the instance names keep the escapes of
the netlist and the pattern missed them, so they stood in the southern gap.

Run 3 fenced the port registers of each macro into a 10 um strip of the
south band channel under the macro, as planned. Setup at placement was
-2.6 ps and overflow 704 tracks, but the global route read -613 ps: the
beat buses now cross up to 200 um from the gap to the port strips, and
their drivers were sized on placement estimates.

Runs 4 and 7 tried repair with a fifth of the slew and load limits in hand,
and run 7 also estimated placement wires with the RC of M2. Neither moved
the global route's reading much (-614 and -534 ps), and M2 estimates made
placement read 41 ps worse, so only the margins were kept.

Run 5 (the first full flow from the new SDC) read -71.8 ps from the root to
leaf 3. Repair had met the path, but legalization moved the buffers that
repair had put into the fenced root column and pin channels, by up to
194 um. Run 6 repairs setup once more after legalization, which then moves
nothing, and read +19.6 ps, with 1,423 tracks of overflow on M2 at the
upper corners of the southern gap, where every east-west wire between the
gap and the band channel turns.

Runs 8 and 9 capped density in those corners during global placement, at
40% in 20 um and at 30% in 30 um, which took the overflow to 935 and then
500 tracks. Every hot spot left lay in the south band channel, which
carries the beat buses and C data to the port strips, the south leaves and
the drain's data, while the north one carries the north leaves alone. Run 10
kept the caps of run 8 and gave the south channel 60% of the spare height
(34.02 um against 27.56 um in the north, the outline unchanged), and the
overflow fell to 52 tracks. Its worst placed paths were in the scaler's
product stage, about 900 ps of cells with almost no wire (-51.8 ps). Run 11,
the final one, takes the caps of run 9 and has the setup repair aim 20 ps
past the clock.

Results
-------

=====  ============================================  ========  ==========  ========  ======  ===========
run    change                                        WNS ps    TNS ps      overflow  util %  groute WNS
=====  ============================================  ========  ==========  ========  ======  ===========
0      first placement                               -1354.0   -7369543    119,393   66.3
1      pairs at the edges, register fences           -2708.5   -1509820    stopped
2      logic joins its group, regions for placement   +17.7         0          295   63.1    -73.6
       only, setup repair
3      port strips under the macros                    -2.6        -4.7        704   63.5    -612.7
4      repair margins of 20%                           -0.1        -0.1        424   63.4    -614.4
5      new SDC, full flow                             -71.8       -90.3
6      setup repair after legalization                +19.6         0        1,423   63.4    -606.5
7      wires estimated as M2                          -41.0      -714.0        983   63.9    -534.1
8      density caps at the gap's corners, 20 um       -20.5       -63.3        935   63.3    -528.1
9      caps of 30 um at 30%                           -33.0      -425.6        500   63.3    -446.0
10     larger south channel                           -51.8      -565.1         52   63.2    -296.0
11     setup repair aims 20 ps past the clock          -4.3        -4.3         52   63.3    -280.4
=====  ============================================  ========  ==========  ========  ======  ===========

Run 11 is the flow's result in ``build/capella_ssd``. Its floorplan check
passes every item, with 20 chains traced from ``scan_in`` to ``scan_out``,
and the early sign-off run on its placed DEF ends SIGNOFF PARTIAL with lock,
placement, sdc, constrained and exceptions passed. Its one failing endpoint
at placement::

   start                end                  endpoints  worst ps
   port                 u_tile5                      1      -4.3

   100.0  100.0 ^ input external delay
     3.3  479.7 ^ u_tile5/scan_en (ssd_tile)
  -313.0  475.4   library setup time

This is ``scan_en``, which is static in functional mode, from its port on
the west edge through a 19-level tree to the far east tile, whose own tree
behind the pin takes 313 ps. The scaler paths met with the repair's aim.
From run to run of the placer they lie between -50 and +20 ps, as runs 3,
5, 6 and 8 to 10 show, because the product stage is nearly all cells.

The global route's worst paths are the beat buses from the writer and
prescale to the port strips (501 endpoints, down to -280 ps), the result
outputs (-98 ps) and ``scan_en`` into the tiles. Their drivers are sized on
placement estimates, and the global route puts the long nets on M2 to M4.
Repair after the global route, or routing the beat buses on M6 and M7, is
the next step.

What was not run
----------------

* No clock tree, detailed route or whole sign-off run. Hold was read with
  ideal clocks only.
* Runs 2 to 4, 7 and 9 reused netlists synthesized from an earlier SDC
  (``scan_en`` at 430 ps or 0 ps), and runs 4, 7 and 9 the power grid of an
  earlier run. Every run is a single draw of the placer.
* The 52 tracks of overflow left in run 11 lie at the east corner of the
  southern gap, on M2 and M3. Their cause was not traced further.
* The tile's flow writes SS and FF views only. Sign-off's typical corner
  reads the SS view, so the SDC derates the tile by 10% each way, as for a
  typical-only view. A typical view from the tile's flow would remove that.

Pictures
--------

``doc/images/capella_ssd_place.png`` is the placement of run 11, and
``doc/images/capella_ssd_congestion.png`` its congestion map, from the
one-pass global route that draws the map. That route reads hotter than the
flow's own global route (52 tracks of overflow), so the map shows where the
demand lies rather than where the router fails. The hot rows are the band
channels beside the port strips and the band itself on M6.
``doc/images/ssd_tile_place.png`` is the placed tile, pins on its north
edge. ``make doc-images`` redraws all three from the latest layouts.

Equivalence of the placed top
-----------------------------

The equivalence check of the placed top (``make top-equiv`` with
``TOP_EQUIV_NETLIST`` set to the netlist written from ``place.odb``) ended
after 15 minutes without an answer (exit 2): the checker found no relation
between the registers and asked for the reset to be named, since the
candidate might start in a state that the reference lacks. The synthesized
top passes the same check in about a minute, and the routed tile, which has
the same scan flops, in 14 s. The cause was not traced: the top's placed
netlist differs from its synthesized one in the scan flops, the stitched
chains, the reset synchronizers' place in no chain, and repair buffers. CI
therefore proves the synthesized top, and the placed top's check is a
listed miss.
