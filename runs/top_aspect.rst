Top outline at 1.6:1
====================

These runs take ``capella_ssd`` from the outline of run ``top_route`` F
(474.012 x 317.52 um, aspect 1.49) to a landscape outline at 1.6:1 with the
same area, 490.590 x 306.720 um (aspect 1.599), as the plan
("Top floorplan") derives it. The SRAM band keeps its pairs and pin
channels, the root column takes the 16.58 um of extra width, and the band
channels lose 10.80 um of height, 6.48 um in the south and 4.32 um in the
north. Each run starts from the floorplan and was judged at placement and
global route before any detailed route. Figures come from the flow's own
reports, as in the run record "Top clock tree, detailed routing and ECO".

Every run here also carries three changes that do not depend on the
outline:

* The pin-channel and root fences reach over the halo rows at both ends of
  the band. In run F these free pockets filled with repair and clock
  buffers and held the die's worst static drop (2.38% on VDD at (357.0,
  119.6) um and 2.56% on VSS at (361.9, 204.7) um, whole sign-off run 2).
* A chain that is ordered again by clock leaf keeps the buffer at its
  ``scan_out`` port; run F tied ``scan_out[19]`` straight to its last flop.
* The aspect joins ``make top-check``. Run F's outline fails it:

  ::

     FAIL  aspect         474.012 x 317.520 um, 1.493:1, target 1.60:1 +- 2 %

====  ==================================================================
run   what changed
====  ==================================================================
G1    outline at 1.6:1, south channel share of the spare height 60%
G2    as G1, south share 70%
G3    as G1, hold repair pads only the ends that miss, M7 straps every
      10.8 um
G4    as G3, the root fence 15 um as before, a 40% density cap under the
      root column, M6 straps in pairs at the SRAMs' edges
G5    as G4, M7 straps every 21.6 um as before
====  ==================================================================

Runs G1 and G2
--------------

=====================  ==========  ==========  ==========  ==========
stage                  G1 setup    G1 hold     G2 setup    G2 hold
=====================  ==========  ==========  ==========  ==========
placement, ideal       +73.1       +15.4       +72.2       +18.3
clock tree             +19.0       +6.1        +12.0       +6.6
global route           -93.2       -7.4        -99.0       +1.5
=====================  ==========  ==========  ==========  ==========

Global route overflowed on 21 edges in G1 and 39 in G2, against 293 in run
F, and the congestion map shows the south band channel as the busiest part
of the die in both. G2 gave the south channel more of the spare height and
did worse on both counts, so the share stayed at 60%. G1's global-route
misses were a few long broadcasts from prescale into the far port strips
(``u_prescale.u_scaler.out_bx_half[9]`` into ``u_writer.g_port[6].data[82]``
at -93.2 ps, through an AO32x1 with 487 ps of slew into 30 fF), 10
endpoints with TNS -316.0 ps. Once routed and extracted, G1 met setup and
hold at both corners with no failing endpoint.

Hold repair took 3,896 cells at the tree and 3,380 at global route, where
only 224 ends missed. The repair pads every end near the margin unless it
is told to keep nothing in hand at the ends that meet it; from G3 on it
pads only the ends that miss.

G1's detailed route took far longer than run F's and ended with 30 markers,
23 of them under the root column's south end (x 226 to 263 um, y 100 to
116 um), where 801 of the writer's beat and C stage registers stood at 76%
density across the wires that pass north and south by the root. G4 caps the
density there.

Run G3
------

Hold cells fell to 2,446 at the tree and 785 at global route (7,276 in G1),
and global route read -49.9 ps (TNS -295.4 ps, 16 endpoints) with 18 edges
over. With M7 straps every 10.8 um its first detailed route converged more
slowly than G1's (3,637 markers after the second pass, against 2,186), and
the run was stopped for G4 and G5.

Runs G4 and G5
--------------

=====================  ==========  ==========  ==========  ==========
stage                  G4 setup    G4 hold     G5 setup    G5 hold
=====================  ==========  ==========  ==========  ==========
placement, ideal       +44.7       +17.3       +40.3       +17.2
clock tree             +37.3       +5.1        +5.4        +5.0
global route           -84.6       -5.6        -123.9      -4.3
=====================  ==========  ==========  ==========  ==========

G4 took 2,657 hold cells at the tree and 776 at global route, with 8 edges
over and TNS -235.3 ps on 12 endpoints, again the broadcasts from prescale
into the far port strips. G5, with M7 straps every 21.6 um, took 1,222 and
1,484 hold cells but read TNS -1,044.4 ps at global route, and its first
detailed route began with 57,327 markers and kept 39,177 after the second
pass, against 42,665 and 1,216 for G4. G5 was stopped, and G4's grid, with
M7 straps every 10.8 um, goes on.

Run G4, routed
--------------

=====================  =========  =========  ===========  ==================
stage                  setup ps   hold ps    hold cells   notes
=====================  =========  =========  ===========  ==================
placement, ideal       +44.7      +17.3
clock tree             +37.3      +5.1       2,657
global route           -84.6      -5.6       776          8 edges over;
                                                          TNS -235.3 ps
detailed route,        -44.2      -0.6                    first extraction,
extracted                                                 TNS -682.8 ps
detailed route and     +8.7       +5.1       48           no marker, no
ECO                                                       unrouted net
=====================  =========  =========  ===========  ==================

The first detailed route fell from 42,665 markers to none, and the route
stage's repair on the extracted wires mended the setup misses before the
second detailed route, which left no marker, so the ECO stage had nothing
to do. The layout holds 99,522 placed cells with taps (15,174 um2 of
standard cells) at 70% of the core, and 3,752 hold cells by ``make
hold-classes``, against 6,803 in run F. After routing, at SS, the SRAM
clock pins stand 78 to 111 ps before the registers' mean of 385.8 ps (aim
100 ps) and the tile pins 125 to 157 ps (aim 150.8 ps). The whole top, from
the floorplan through GDS and both views, took 32 minutes, 17 of them in
the two detailed routes, beside other runs.

On the routed layout the project's checks passed: the floorplan check with
the aspect (1.599:1, 63.3% placed), the routed slack and router check, the
bump sources, the scan flush of all 20 chains, the SLVT share (0%), the
tile fanout rule (two tiles at most), and equivalence of the routed netlist
against the RTL.

Electrical ECO
--------------

Sign-off's electrical check on G4 found one pin over its slew limit at SS,
which the route stage's last repair had left behind the second detailed
route:

::

   fail slew/func/SS: 1 pins over; worst rebuffer89422/A 0.3303 ns (at most 0.32)

The ECO stage now extracts the routed layout, sizes up the driver of every
net with a pin over its slew or capacitance limit to at least twice its
drive, legalizes it with every other cell locked and routes its nets again.
On G4 it sized ``load_slew102900`` from BUFx2 to BUFx4 and rerouted two
nets, with no marker after, setup +8.7 ps and hold +5.1 ps unchanged. The
flow's own report still shows ``_100372_/A1`` at 330.1 ps, driven straight
from a pin of ``u_tile3``, which the ECO leaves as it is and sign-off did
not flag. The routed netlist was proved equal to the RTL again.
