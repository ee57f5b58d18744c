Top clock tree, detailed routing and ECO
========================================

These runs take ``capella_ssd`` from the floorplan through the clock tree,
global and detailed routing, and the routing ECO, with the routed tile as
a macro. Figures come from the flow's own reports: the placement estimate
up to the tree, the global-routing estimate after global routing, and
extraction once the layout is free of shorts. Sign-off's own figures are in
``runs/signoff.csv``. Every run starts from the floorplan; each is named by
a letter.

====  ==================================================================
run   what changed
====  ==================================================================
A     every top chain ordered by clock leaf after the tree, delay cells
      for hold, east scan ports, the result-register strip
B     rows stop 0.1 um short of each SRAM's pin side
C     both levels route globally in full a second time after the
      repairs; result-port drivers join the result strip; routing ECO
      stage
D     rows stop 1 um short of the keep-out; early clock buffers get
      repeaters on the way to far macros
E     a buffer at every port, placed at its pin
F     south pins two tile halos clear of the tiles
====  ==================================================================

Run A
-----

Placement met setup by +34.0 ps with an ideal clock. After the tree setup
stood at +16.9 ps and hold at +7.4 ps (3,203 hold cells); global routing
left +0.6 ps and +6.1 ps with 4,290 hold cells more and 86 tracks of
overflow on 85 gcell edges. Detailed routing ended with 2 markers by its
own count, but the check of the filled layout found 2,490: the M1 and M2
rails of the rows against each SRAM's pin side broke the spacing rule to
the macro's obstruction (2,488 markers, at ``u_sram_cw0``, ``ce1``, ``b1``
and ``b2``), one short on M2 and one spacing marker on M4. Extraction
refused the shorts (RCX-0577). Run B stops the rows short of the pin
sides.

Run B
-----

Setup after placement +37.7 ps; after the tree +18.7 ps with 3,335 hold
cells. Global routing read -48.5 ps (an SRAM writer hold register to the
port registers of ``g_port[6]`` through a delay cell with 274 ps of slew,
and prescale to the writer at -27 ps), 2,800 more hold cells and 244
tracks over on 174 edges. Detailed routing did not converge: 77,000
markers in the first pass, still 19,800 after the fourth, mostly shorts
on M6. The second global route after the repairs was an incremental one
opened after them: it rerouted no net and left an overflow of 51,280
tracks in its own count, and the share of tracks over 115% of what
detailed routing can fill rose from 2,594 to 52,464. The run was
stopped. Run C routes the whole design again after the repairs.

Run C
-----

=====================  =========  =========  ===========  ==================
stage                  setup ps   hold ps    hold cells   notes
=====================  =========  =========  ===========  ==================
placement, ideal       +48.6      -9.4                    result drivers at
                                                          a median 3 um from
                                                          their ports (45 um
                                                          before)
clock tree             +3.7       +7.5       6,881        before repair 264
                                                          endpoints into
                                                          ``u_sram_cw0`` at
                                                          -86.4 ps
global route           -5.8       +2.4       6,324        315 tracks over on
                                                          295 edges, 298 of
                                                          them on M2
detailed route         +11.8      +9.0       323          global-route
                                                          estimate; one
                                                          short left
ECO, extracted         +10.7      +7.8                    no marker, no
                                                          unrouted net
=====================  =========  =========  ===========  ==================

Slack figures come from each stage's worst-slack report, over all path
groups. The corner reports give the worst path of the first group only
where no endpoint fails, and are not quoted here.
The early clock buffers missed their aims by far at the ends of the band:
the C pairs were 21 to 25 ps early at SS against an aim of 100 ps, and at
FF 59 to 63 ps late, and ``u_tile5`` was 53 ps early against 150.8. No
branch of the tree near those macros arrives early enough, and a far
branch left one buffer driving 80 to 220 um of wire, 170 to 440 ps behind
its tap. Hold repair then took 13,528 cells in all, against 2,000
budgeted in the floorplan (review item 10).

Detailed routing fell from 24,252 markers to 2,024 in four passes and to
one after twenty rounds: a short on M2 at (216.46, 282.83) um, between a
clock leaf and a signal of ``u_cload.u_east.bus_scale[4]``, whose register
stands against the keep-out's west edge with its pins under the routing
blockages above M2. The stage took 10 min 40 s. Two ECO rounds that
rerouted the nets left the short; the third moved the register 1.026 um
west along its row and rerouted its five nets, and the layout was free of
markers. Run D keeps every row 1 um short of the keep-out and gives the
early clock buffers repeaters.

Run D
-----

=====================  =========  =========  ===========  ==================
stage                  setup ps   hold ps    hold cells   notes
=====================  =========  =========  ===========  ==================
placement, ideal       +39.8      -9.5
clock tree             +11.5      +5.6       2,483
global route           +3.2       +3.0       3,510        158 tracks over
detailed route and     +20.1      +8.8       543          extracted; no
ECO                                                       marker, no
                                                          unrouted net, no
                                                          net rerouted
=====================  =========  =========  ===========  ==================

Each SRAM pair and tile now hangs on its tap through a chain of BUFx8
repeaters, one every 50 um at most; the C pairs took three buffers each and
the far tiles up to five. After routing, at SS, the SRAM pins stood 69 to
114 ps before the registers' mean (aim 100) and the tile pins 133 to 174
ps (aim 150.8); at FF 37 to 69 and 73 to 104 ps. Hold repair took 6,536
cells in all, under half of run C's 13,528. The first detailed route of
the top ended with no marker, so the ECO stage had nothing to do.

The whole top, from the floorplan through GDS and both views, took 16 min
46 s; a second build of the same commit gave the same reports.

Runs E and F
------------

Sign-off's electrical check on run D's layout found 22 ports that met
logic and 7 that met tile pins with no buffer between, so run E puts a
BUFx2 at every port once the pins are placed (572 inputs and 314 outputs).
Its global route read -2.0 ps and -5.1 ps with 410 tracks over, and its
detailed route left one spacing marker on M4 between ``rst_n``'s wire and
``u_tile3``: the pin stood at x = 180.012 um, within the tile's 1 um halo.
Two ECO rounds rerouted the net to the same place, and the third found no
cell under the marker and stopped the stage, as it is written to. Run F
keeps the south pins two halos from the tiles.

=====================  =========  =========  ===========  ==================
run F stage            setup ps   hold ps    hold cells   notes
=====================  =========  =========  ===========  ==================
placement, ideal       +37.7      +16.1
clock tree             +1.0       +7.4       2,310
global route           -28.8      -3.3       3,896        293 tracks over;
                                                          TNS -79.0 ps
detailed route and     +5.9       +11.0      493          extracted; no
ECO                                                       marker, no
                                                          unrouted net
=====================  =========  =========  ===========  ==================

Run F is the layout that goes to sign-off: 101,573 placed cells with taps
(15,359 um2), 6,699 hold cells in all, the SRAM pins 102 to 134 ps and the
tile pins 137 to 174 ps early at SS after routing.
