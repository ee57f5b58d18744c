Top grid at the band edges
==========================

Whole sign-off run 3 (run record "Top sign-off") read the top's static drop
on the layout of run ``top_aspect`` G4 at 2.70% on VDD and 2.97% on VSS,
against 2%. These runs feed the rows at the band's edges and keep G4's
placement. Figures come from the flow's own reports and, for the drop,
from the sign-off runs.

Drop map of G4
--------------

The worst points of whole run 3, read from its ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` as the worst pin in each 20 x 10 um bin:

==========  =====================================  =======================
rail        worst bins (drop, x um, y um)          outside y 109 to 112 um
==========  =====================================  =======================
VDD         2.70% (125.8, 110.4); 2.65% (367.5,    1.88% (125.7, 201.2)
            111.0); 2.60% (363.1, 109.9); 2.55%
            (126.3, 109.9); 2.39% (141.3, 110.4);
            2.33% (180.3, 110.4)
VSS         2.97% (123.2, 111.2); 2.82% (128.0,    1.81% (122.6, 98.8)
            109.6); 2.73% (366.3, 111.2); 2.65%
            (359.9, 110.2); 2.38% (182.7, 110.2);
            2.22% (307.7, 110.2)
==========  =====================================  =======================

Every bin over 2% lies in the top rows of the south band channel (y 109.6
to 111.2 um), under the SRAMs x1, b0, b1, b3 and x2. Those rows' M5 straps
end at the last row under the SRAM halo, 113.52 um less 2 um, and their
nearest M6 strap of either net is the pair at 93.08 and 93.82 um: the
pairs at 113.72 and 114.46 um lie inside the SRAMs, beyond the core grid,
and the channel's M5 straps do not reach them. The north channel's first
rows read up to 1.88%.

========  ================================================================
run       what changed, from G4
========  ================================================================
H1        one more M6 pair over the last rows outside each band edge (110.26
          and 111.00 um south, 200.04 and 200.78 um north), drawn by the grid
          stage; placement and everything after it run again
E1        G4's routed layout; the ECO stage draws the grid again with one
          more M6 pair in each band-edge halo (112.34 and 113.08 um south),
          and routes again the nets that the router's check finds on the
          new shapes
E2        as E1, the pairs over the last rows outside each band edge, as in
          H1
E3        as E2; a driver over its slew limit that is the largest of its
          family gets a buffer after it
E4        as E3; the electrical ECO extracts and repairs up to three times
========  ================================================================

Run H1
------

With the pairs drawn at the grid stage, the placement came out another
draw: the clock tree took 3,412 hold cells (G4 2,657) and global route
1,940 more (G4 776), and global route left 100 tracks over on 95 edges
(G4: 8 on 6), 102 of its 109 congested boxes in the south band channel
between x 80 and 160 um, under the west X pair. The first detailed route
still held 687 markers after 18 passes (G4: 27 after 12) and was stopped
after 22 minutes. The pairs themselves met the channel's M5 straps of both
nets (91 M5 to M6 vias on each strap); the placement, not the straps'
tracks, was the cause, since the busy boxes filled the whole channel
height. The pairs therefore go onto the routed G4 in the ECO stage, where
the placement stays as it is.

Runs E1 and E2, and the choice of place
---------------------------------------

The grid of the routed layout is taken up and drawn again (``pdngen
-ripup``, then ``pdngen``); with no new pair this gave exactly G4's supply
wiring, shape for shape. The router's check (``detailed_route
-check_only``) on the new shapes then named the nets to route again:

==============================================================  =======  =====
place of the new shapes                                         markers  nets
==============================================================  =======  =====
E1: a pair in each halo; channel M5 straps run on to it         4,084    3,054
channel M5 straps run on into the SRAMs' inner pairs (not run)  952      865
E2: a pair over the last rows at both edges                     2,739    1,924
a pair over the last rows, south edge alone                     2,288    1,567
as E2, 0.096 um between the straps of a pair                    2,628    1,729
==============================================================  =======  =====

Running the channel's M5 straps on into the SRAMs meets no M6 track, but
under four SRAMs (x0, b1, b3 and ce0) each channel strap lies 0.06 um off
one of the SRAM's own M5 straps, and the layer's rectangle-only rule bars
joining them (48 markers): 96 straps stayed short, among them those under
b1 and b3, where the drop reached 2.1 to 2.2%. In the routed G4, M6 holds
about 1,000 nets in every 1.1 um of the south channel's height and 1,750
to 1,970 in its top rows (from the routed DEF), so any pair across the
die's width meets about that many. E1 was stopped in its first reroute.
E2's pairs take no more nets than the others that feed every SRAM, and
need no new M5.

Runs E2 to E4
-------------

E2 routed the 1,924 nets again with no marker left. The electrical ECO
then found 37 pins over the slew limit at SS, up to 407 ps against 320, on
rerouted broadcasts from prescale into the writer's port strips, and
stopped on ``_075141_``, an AO32x2, which has no larger size. E3 puts a
BUFx6f after such a driver: 35 cells were sized up or buffered and 86 nets
routed again, with no marker, but the routes of that pass pushed 8 other
pins over (up to 388 ps). E4 repeats the extraction and repair up to three
times.

Run E4
------

=====================  =========  =========  ===============================
step                   setup ps   hold ps    notes
=====================  =========  =========  ===============================
G4, routed and ECO     +8.7       +5.1       before these runs
grid drawn again       n/a        n/a        2,739 markers on 1,924 nets
                                             (M6 only)
routing round 1        n/a        n/a        1,924 nets routed again, no
                                             marker left
electrical pass 1      n/a        n/a        35 cells sized up or buffered,
                                             86 nets routed again
electrical pass 2      n/a        n/a        6 cells, 18 nets
electrical pass 3      n/a        n/a        no pin over its limit
extracted              +7.1       +4.5       no marker, no unrouted net
=====================  =========  =========  ===============================

The ECO stage took 25 minutes beside other runs, and the GDS and both views
5 more. The supply wiring of E4 equals G4's but for the two pairs and their
vias (91 M5 to M6 vias on each strap); check_power_grid finds every shape
of both nets connected. The layout keeps G4's 3,752 hold cells (``make
hold-classes``), and these checks passed on it: the floorplan check with
the aspect, the routed slack and router check, the bump sources (M9 is
unchanged), the scan flush of all 20 chains, the SLVT share (0%), the tile
fanout rule, and equivalence of the routed netlist against the RTL.

A clean checkout of this commit's flow, built from synthesis beside the
whole run below (51 minutes for the top), gave files equal to these byte
for byte at every stage: synthesized netlist, floorplan, grid, placement,
clock tree, global and detailed route, the final database, DEF and
netlist, the GDS, the LEF and both Liberty views. The tile's clean build
was equal too.

Drop map of E4
--------------

Whole sign-off run 4 (run record "Top sign-off") read the layout of E4
with SIGNOFF PASS. Its worst points, by the same bins:

==========  =====================================  =======================
rail        worst bins (drop, x um, y um)          top rows of the south
                                                   channel (y 105 to 113)
==========  =====================================  =======================
VDD         1.54% (120.7, 110.4); 1.53% (120.0,    1.54% (120.7, 110.4);
            110.4); 1.41% (254.9, 126.1); 1.40%    1.36% (369.2, 109.9)
            (261.0, 124.5); 1.37% (120.3, 109.9)
VSS         1.45% (229.8, 119.9); 1.44% (117.1,    1.33% (371.1, 111.2);
            85.3); 1.40% (230.1, 122.0); 1.37%     1.32% (118.0, 111.2)
            (120.0, 85.3); 1.33% (371.1, 111.2)
==========  =====================================  =======================

The rows that read 2.70% and 2.97% now read at most 1.54% and 1.33%. The
worst VSS point has moved into the root column between the B SRAMs (x
230 to 261 um, y 120 to 126 um), and the next ones lie on the south
channel's first rows above the tiles (y 85 um); all stay under 2% with
0.46% in hand on VDD and 0.55% on VSS.

Flat timing on E4 (``make flat-timing``, with run 4's parasitics at both
levels) met at SS and FF in both modes: the functional setup at SS holds
on the same operand input as before (``op_tvalid`` into
``u_ingress.hold_count[3]``, required 1,279.1 ps against an arrival of
1,279.0 ps, so under 0.1 ps in hand), with hold +16.6 ps at SS and +4.3 ps
at FF, and shift met (+321.2 ps setup at SS, +4.3 ps hold at FF). The flat
port reference is 431.4 ps at SS (G4: 433.0 ps).
