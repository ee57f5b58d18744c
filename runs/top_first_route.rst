Top clock tree and first global route
=====================================

These runs add the clock tree of ``capella_ssd`` and a global route with
repair after it, starting from the placed design of the floorplan runs
(setup -4.3 ps at SS with ideal clocks, 52 tracks of overflow). Setup is
repaired at SS and hold at FF, with both corners loaded in one session, as
in the tile's flow. Figures come from the placement estimate after the
tree and from the global-routing estimate after the route. Detailed
routing was not run.

Clock structure
---------------

The tree builder builds ``clk`` and ``apb_clk`` from buffers alone. The
clock pins of the twelve SRAMs and the eight tiles are taken off the net
before the tree is built, because the builder would balance them on a macro
tree of its own. Once the tree stands, each SRAM pair and each tile gets a
BUFx8 of its own, fed from the branch of the tree near it whose arrival
comes closest to its aim. The aim is the registers' mean arrival at SS less
100 ps for an SRAM and less the tile's insertion delay (150.8 ps) for a
tile. The buffer stands at the tap, so the trunk carries no long wire. The
delay behind a tap is measured and the tap chosen again, four rounds at
most. The tree is then frozen, so that repair leaves it. In the first
trials the buffers stood beside the pins, and their long input wires on
the trunk made the registers' mean about 70 ps later than the aims were
set for.

==========  =======  =======  ===========  ================================
clock       sinks    buffers  levels       latency at SS
==========  =======  =======  ===========  ================================
clk         23,090   1,756    11 to 15     448.6 to 471.5 ps, skew 22.9 ps
apb_clk     120      24       4 to 5       112.3 to 112.8 ps
==========  =======  =======  ===========  ================================

The builder's own figure for ``clk`` keeps 29.8 ps more for routing. By the
timer, with derates, the registers of ``clk`` lie 87.5 ps apart. The
registers' mean arrival after the tree step is 449.3 ps at SS and 273.8 ps
at FF. Macro pins then land as follows (ps before that mean):

=========================  =============  ============  ============
pins                       aim at SS      SS            FF
=========================  =============  ============  ============
SRAM clock pins (12)       100            82 to 114     12 to 53
tile clock pins (8)        150.8          137 to 171    72 to 95
=========================  =============  ============  ============

The tile pins at FF should stand 91.3 ps early. They follow the SS aim,
since the top's tree shrinks from SS to FF less than the tile's does. The
C pair on the east edge (``u_sram_ce0`` and ``u_sram_ce1``) is only 12 to
16 ps early at FF, and its buffer drives about 150 um of wire, with a slew
of 278 ps (CTS-0915).

Hold after the tree
-------------------

Before repair, 6,370 endpoints missed the 5 ps hold margin at FF. The
tiles took none of them, and the SRAMs 122 (all in the east C pair, down to
-13.7 ps). Scan inputs took 4,961 and the operand inputs 529::

   start                end                      endpoints  worst ps
   port                 u_ingress                      529     -47.0
   u_writer             u_writer (SI)                  632     -34.8
   u_exp_store          u_exp_store (SI)               560     -19.6
   u_prescale           u_prescale (SI)               1763     -16.6
   u_drain              u_drain (SI)                   808     -10.9
   u_writer             u_sram_ce1                      94     -13.7

Hold repair put in 11,289 cells, and setup repair 170 more to guard hold.
Ordering the chains by clock leaf, which took the tile from 5,435 to 2,114
hold cells, reached only the APB chain (118 flops on 15 leaves). The walk
of chains 16 to 18 stops at a cell that is no buffer (after 830 flops in
chain 16, at once in 17 and 18), so those three were left as stitched.

Global route
------------

The first global route overflowed by 153 tracks on 109 gcell edges, 243 on
M2 and 58 on M3 by the congestion table, around (292, 85) um, east of the
southern gap. After repair, the router still reports 3 gcell edges short of
free tracks. The routed estimate of the clock is slower than that of the
tree step, and the registers' mean arrival moves to 504.4 ps at SS and
311.6 ps at FF. The macro pins, fixed on their taps, move less, so they
land 81 to 184 ps early at SS (SRAMs) and 136 to 220 ps (tiles).

Repair on the routed estimate put in 8,403 hold cells more, and setup
repair 101 to guard hold. Setup fell to -190 ps, on the beat buses from
prescale and the writer stages to the SRAM port strips::

   start                end                  endpoints  worst ps
   u_prescale           u_writer                    38    -190.0
   u_writer             u_writer                    33    -185.4
   port                 u_tile5                      2    -141.6
   u_tile5              port                         1    -115.4
   u_prescale           u_prescale                  64     -85.1

   958.5 ^ _108291_/B2 (AO32x1_ASAP7_75t_L)
  1200.8 ^ _108291_/Y (AO32x1_ASAP7_75t_L)     44.8 fF, 577 ps slew
  1595.4 ^ u_writer.g_port[5].data[70]$_DFF_P_/D

85 pins break the slew limit, the worst at 678 ps against 320 ps.

The second run moves the SRAM and tile buffers to new taps on the routed
estimate before repair. It brought the B pairs from 139 to 164 ps early to
81 to 91 ps, but found no better tap for the east C pair (185 ps) and
left tile 4 at 190 ps. Repair then moved the pins again (SRAMs 57 to
189 ps early, tiles 120 to 193 ps at SS). Before its repair, 995 endpoints
missed hold at FF, 589 of them at ports (568 operand inputs into the
ingress, down to -33.8 ps) and 227 scan inputs, and two into a tile. Repair
put in 8,770 hold cells for them, about nine an endpoint. Setup ended at
-142 ps (writer stage to port register) with 54 slew misses. This is the
flow's script and the result in ``build/capella_ssd``.

Results
-------

======================  ========  ========  =======  ========  ==========  ========
stage                   WNS ps    TNS ps    hold ps  overflow  hold cells  cells
======================  ========  ========  =======  ========  ==========  ========
place (ideal clocks)    -4.3      -4.3      -8.4     52                    90,980
tree, repaired          -50.0     -725.5    +5.5               11,459      105,704
global route, repaired  -190.0    -5,107.7  +8.5     153       8,504       116,008
taps moved after route  -142.0    -5,126.4  +5.1     153       8,917       116,586
======================  ========  ========  =======  ========  ==========  ========

Hold is the worst of both corners, and no endpoint misses hold at either
corner or setup at FF after any repair. Hold cells count those that setup
repair adds to guard hold. Cell area without the macros is
15,944 um2 after the tree and 16,917 um2 after the global route, against
14,305 um2 placed. The plan budgets 2,000 hold cells, and this layout has
about 20,000. Scan shift paths and the operand inputs account for most of
them, not the SRAMs or tiles.

Constraint findings
-------------------

* ``rst_n`` misses its 500 ps bound by the clock's latency (-15.8 ps after
  the global route, -307 ps when the tree was first built). After the tree
  its input delay counts from a reference pin, and
  ``-ignore_clock_latency`` does not take that latency off the input side.
* ``scan_en`` into the east tiles (down to -141.6 ps) and ``scan_out[11]``
  from ``u_tile5`` (down to -115.4 ps) are scan ports timed with 100 ps
  outside in functional mode, across the whole die.
* The operand inputs hold from 0 ps at the mean arrival, so every one of
  them needs hold cells once the tree and its derates stand (568 endpoints
  at the global route).

Not run or not checked
----------------------

* Detailed routing, extraction and sign-off. The global route neither came
  near zero overflow nor met timing, so detailed routing was not started.
* Port skew was read once, on the routed estimate of the final global
  route, by a script outside the flow. Of the 790 cells that the stream
  ports reach through logic, the 788 flops lie within 47.6 ps (5% of the
  period) of the mean at both corners, at most 22.8 ps late. The two clock
  gates of the ingress and the drain are 111 and 145 ps early at SS. It
  was not compared with sign-off's own check.
* The clock slew of the east C pair's buffer and the 54 slew misses were
  not repaired.
* After the tree was first built, the flow's scripts were tidied: the two
  options of the tree builder moved into the router's hook file and an
  unused list went. The tree stage was not run again after that.
* Every run is a single draw. The SRAM view is read for both corners and
  the timer warns that the library was read before (STA-1140), so the FF
  corner may read the SRAM at its only view.
