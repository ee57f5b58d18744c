Capella-SSD integration notes
=============================

Capella-SSD goes to the cluster as one hard macro, ``capella_ssd``, built on
ASAP7 for a core clock of 952 ps at SS. It holds eight ``ssd_tile``
partitions, hardened on their own and placed as macros, and twelve
``fakeram7_256x256`` SRAMs. Port behaviour and registers are specified in
the interface note, and the floorplan and clocking in the plan. These notes
give what the cluster must provide around the macro and what it can rely on.

Hand-off set
------------

``make eco-handoff`` gathers the set of the delivered release into
``build/handoff`` afresh on every call, from the routed tile, the top of the
last ECO (release 1.2) and the sign-off runs that extracted them. The
manifest names the layout runs of the top and the tile. ``make handoff``
gathers the same set from the 1.0.1 top.

=========================================  =====================================================
file                                       content
=========================================  =====================================================
``capella_ssd.gds``                        top layout with the eight tile layouts merged in
``ssd_tile.gds``                           tile layout
``capella_ssd.lef``, ``ssd_tile.lef``      abstracts
``capella_ssd.v``, ``ssd_tile.v``          routed netlists
``capella_ssd_ss.lib``, ``_ff.lib``        timing models of the top at SS and FF
``ssd_tile_ss.lib``, ``_ff.lib``           timing models of the tile at SS and FF
``LEVEL_ss.spef``, ``_ff``, ``_tt``        parasitics of each extraction corner of sign-off,
                                           for both levels
``LEVEL.MODE.CORNER.sdc``                  stand-alone constraints for both levels, modes
                                           ``func`` and ``shift``, corners ``ss`` and ``ff``
                                           (eight files)
``MANIFEST``                               make target, layout run and source of every file
``SHA256SUMS``                             SHA-256 of every file
=========================================  =====================================================

* The SRAMs are empty cells in the top GDS, referenced by name, because the
  kit has no layout for them. The cluster's merge must supply their layout.
* Each Liberty view is written in a session with one corner loaded, since
  with both loaded the FF view would take the SS clock-to-output. The views
  are timed from the ``func`` constraints with no driving cell on the clock
  ports, so that no buffer delay enters the arcs at the clock pins. The top's
  views read each tile by its own view of the same corner.
* The SDCs source no other file. Every port budget is resolved to a number
  for its corner against the routed clock tree, keeping the slack that the
  project's constraints give each port. ``make handoff`` reads each SDC
  alone with the set's netlist, parasitics and views of its corner, compares
  every slack with that of the project's constraints, and fails on a
  difference.
* The kit's extraction rules hold one corner, so the three parasitics files
  of a level are the same file (same SHA-256). The corners differ only in
  their cell libraries.

Outline and layers
------------------

The outline is 490.590 x 306.720 um (150,473.8 um2, aspect 1.599), with the
origin at the south-west corner. The tile pairs stand at the die's ends, the
SRAM band crosses the middle, and prescale and the stream units fill the
southern central gap, as the plan's section "Top floorplan" places them.
The abstract obstructs every layer from M1 to M9 over the whole outline, so
the cluster routes nothing across the macro.

=====  ==========  ===========  ========================================
level  signals     limit        supply
=====  ==========  ===========  ========================================
top    M2 to M7    M1 to M7     rails on M1 and M2, straps on M5 to M9
tile   M2 to M6    M1 to M6     rails on M1 and M2, straps on M5 and M6
=====  ==========  ===========  ========================================

M1 carries only the cells' own pins and the rails, and M8 and M9 carry power
only. The top crosses the tiles on M7, and its M7 straps land on the tiles'
M6 supply pins.

Pins
----

The macro has 918 signal pins, on the south, west and east edges, counted
from the placed DEF of the released outline. Within its range a pin's exact
position follows the placement, so the LEF abstract is the reference.

=====  =====  ===============================================  =====  ======================
edge   layer  ports                                            count  range um
=====  =====  ===============================================  =====  ======================
south  M5     ``clk``                                          1      x 181.922 to 308.656
south  M5     ``rst_n``                                        1      x 181.922 to 308.656
south  M5     ``op_*``                                         532    x 181.922 to 308.656
south  M5     ``res_*``                                        260    x 181.922 to 308.656
west   M4     ``apb_*``                                        83     y 83.970 to 113.520
west   M4     ``scan_en``                                      1      y 83.970 to 113.520
west   M4     ``scan_in``, ``scan_out`` of chains 0 to 7 and   24     y 83.970 to 113.520
              16 to 19
east   M4     ``scan_in``, ``scan_out`` of chains 8 to 15      16     y 83.970 to 113.520
north         none                                             0
=====  =====  ===============================================  =====  ======================

The south pins stand within the southern central gap, which lies between
tiles 3 and 6 from x = 179.922 to 310.656 um, and keep 2 um from each tile.
Prescale and the drain are placed right behind them. The west and east pins
face the south band channel, between the top edge of the southern tiles and
the SRAM band, and the APB registers stand at its west end. Chains 8 to 15
run through tiles 4 to 7 in the east half, so their ports are on the east
edge, where the chains are nearer, and their wires never run the length of
the band channel.

Keep-out
--------

A 40 x 40 um keep-out is centred on the north edge for the cluster's
process and thermal monitor. It holds no cells and no signal wires or
straps on M1 to M7.

==========================  ======================  ======================
blockage                    x um                    y um
==========================  ======================  ======================
placement, routing M1, M2   225.295 to 265.295      266.720 to 306.720
routing M3 to M7            224.795 to 265.795      266.220 to 306.720
==========================  ======================  ======================

Above M2 the routing blockages reach 0.5 um further on three sides, because
the power grid ends a strap with a via enclosure past the blockage edge.
These are the top's only blockages. The M8 and M9 straps cross the
keep-out, and bumps stand over it.

Supply
------

The supply pins are the M9 straps, which run north and south over the whole
height.

====  =====  ========  ========  =====  ===================
net   layer  width um  pitch um  count  centres, x um
====  =====  ========  ========  =====  ===================
VSS   M9     1.6       10.8      46     2.7 to 488.7
VDD   M9     1.6       10.8      45     8.1 to 483.3
====  =====  ========  ========  =====  ===================

Straps of the two nets alternate 5.4 um apart, and each ends 9 nm past the
south and north edges. The abstract also shows where the M1, M2, M6 and M8
grid meets the west and east edges, as 40 nm wide shapes of the supply pins.
The cluster connects on M9 only.

We assume that the cluster feeds the macro from a bump array directly above
it:

=============================  ===============================================
pads                           12 columns by 8 rows, 16 um square
pitch                          40 um both ways
centre of the south-west pad   (25.295, 13.360) um, so the array is centred
                               on the outline
nets                           VDD where column plus row is even, counting
                               from 0 at the south-west pad, VSS elsewhere,
                               48 pads each
source points                  VDD 512 on 64 straps, VSS 480 on 60 straps,
                               every 2 um along each strap under a pad
=============================  ===============================================

Every pad stays at least 5.3 um inside the die edge and covers one or two
whole straps of its net, because 16 - 1.6 = 14.4 um lies between one and two
pitches. The cluster must confirm the pad size, the pitch, the centring and
the phase of the checkerboard. A different map needs the source points
derived again from the power grid's DEF by ``flow/bump_sources.py`` (into
``signoff/capella_ssd.power.toml``, checked by ``make bumps-check``) and the
drop analysis run again.

Clocks
------

===========  ========  =========  =================  ================
clock        ``func``  ``shift``  setup uncertainty  hold uncertainty
===========  ========  =========  =================  ================
``clk``      952 ps    10 ns      30 ps              8 ps
``apb_clk``  10 ns     10 ns      300 ps             8 ps
===========  ========  =========  =================  ================

The two clocks are asynchronous, and every crossing goes through a
synchronizer or a handshake with held data. In ``shift`` mode ``scan_en`` is
high and every clock gate passes.

Port budgets count from the mean clock arrival at the macro's own
registers:

========================================  ======  ======  ===========
ports                                     max     min     clock
========================================  ======  ======  ===========
stream inputs, ``res_tready`` included    430 ps  0       ``clk``
stream outputs, ``op_tready`` included    380 ps  0       ``clk``
APB inputs and outputs                    4.5 ns  0       ``apb_clk``
``rst_n``, ``apb_rst_n`` to their         500 ps          none
synchronizers
========================================  ======  ======  ===========

The constraints drive every input with a BUFx4 and load every output with
10 fF. Because the budgets count from the registers' clock, the cluster's
tree must reach ``clk`` earlier than the registers of its network port by
the macro's insertion delay, so that both sides share an edge. The same
holds for ``apb_clk`` against the APB master. ``make top-views`` prints the
mean register arrival of each clock, and the views give the clock tree path
at each clock pin (rise, 20 ps of transition at the pin).

===========  ======  ======================  ===========================
clock        corner  mean register arrival   clock tree path, min to max
===========  ======  ======================  ===========================
``clk``      SS      378.3 ps                269.2 to 439.1 ps
``clk``      FF      241.8 ps                171.5 to 282.8 ps
``apb_clk``  SS      93.4 ps                 93.9 to 103.2 ps
``apb_clk``  FF      55.4 ps                 55.7 to 62.2 ps
===========  ======  ======================  ===========================

Inside the macro the SRAM and tile clock pins hang on branches of their own
that reach them early on purpose. The SRAM pins aim 100 ps ahead of the
registers' mean at SS (``TOP_SRAM_CLOCK_EARLY`` in the Makefile), so that the
SRAM inputs meet hold without buffers. The tile pins aim 150.8 ps ahead
(``TOP_TILE_INSERTION_SS``), which is the tile's own insertion at SS, so that
leaf and tile registers share an edge. After routing the SRAM pins stood 79.6
to 111.4 ps and the tile pins 122.3 to 159.3 ps ahead at SS (run
``top_grid`` E4). These branches set
the minimum clock tree path of the views, so the spread between minimum and
maximum above is intended and is not skew for the cluster to remove.

The tile's views give a mean register arrival of 150.9 ps at SS and 91.3 ps
at FF.

Resets
------

Both resets are active low, asserted asynchronously and released through a
synchronizer in their own domain. Each can be applied alone while the other
domain runs.

================  ==========================================  ==========================================
reset             while low                                   after release
================  ==========================================  ==========================================
``rst_n``         ``op_tready`` and ``res_tvalid`` are low    the first operand beat can be accepted
                  from the second ``clk`` edge. A segment in  at the sixth rising edge of ``clk``
                  flight is lost, and results already sent    after ``rst_n`` rises. Beats are then
                  stay valid. APB answers every access, and   dropped until one with ``op_tuser[16]``.
                  ``STATUS.core_in_reset`` reads 1.
``apb_rst_n``     no APB transfer completes. The core runs    the first transfer completes at the
                  on, and a segment in flight completes.      third rising ``apb_clk`` edge.
                                                              ``CONTROL`` reads its reset value 1.
================  ==========================================  ==========================================

The six edges are the reset synchronizer and the reset pipeline to the
tiles. In the top's last whole sign-off run the testbench saw ``op_tready``
high at the sixth edge after both of its core resets, and an APB read held
across the APB reset completed 3 cycles after the release.

Sign-off figures
----------------

==============================  ==================  ==========================  ===========
figure                          ``ssd_tile``        ``capella_ssd``             limit
==============================  ==================  ==========================  ===========
setup at SS, ``func``           +46.3 ps            +20.8 ps                    0
hold at FF, ``func``            +8.0 ps             +4.1 ps                     0
setup and hold, ``shift``       met                 met                         0
flat timing, hold at FF                             +4.2 ps                     0
flat timing, setup at SS                            +23.6 ps                    0
workload power at TT            10.6 mW             184.2 mW
static drop                     0.30% (2.07 mV)     VDD 1.61%, VSS 1.42%        1%, 2%
==============================  ==================  ==========================  ===========

Both levels' figures come from release 1.2's ``make signoff`` from a clean
checkout (run record "Functional ECO of release 1.2"). The tile's whole
run gave SIGNOFF PASS with the figures of its record (layout of run
``tile_signoff``). The top's whole run, on the layout of ECO run
``eco_busy_count`` A, gave SIGNOFF OPEN on the rtl check's ``tool:`` row
alone, with every other check passed.
The top's power counts each tile at the tile's own figure and
each SRAM at its Liberty power plus an assumed 3 mW, about 6 mW a macro,
which errs high. The workload is the testbench's sustained run at the core
period. The drops of the two levels add, and together they come to 1.91%
on VDD and 1.72% on VSS, within the 3% rail budget. The top's worst points
lie in the top rows of the south band channel (VDD, (120.4, 110.4) um) and
in the root column between the B SRAMs (VSS, (229.7, 124.7) um). The top's
drop is fed at the source points of the
assumed bump map. Flat timing joins the top's and each tile's parasitics at
every tile pin (``make eco-flat-timing`` for the delivered top).

What was not checked
--------------------

* Coupling noise. The top's flow turns the router's repair against coupling
  noise off, since it took thousands of buffers over the tiles and no limit
  asks for it, and no noise analysis was run at either level.
* DRC covers only the windows that the sign-off command drew. Sixteen
  draws of the tile checked 80 of its 81 windows, all but the one in its
  south-west corner. The top's whole run drew 310 of its 1,550, which lie
  on at least 288 squares; the draw favours windows that hold more wires
  (run record "DRC coverage" has the map). The other windows were not
  checked.
* The SRAMs are empty cells in the GDS. DRC and LVS of the top take them as
  black boxes, so rules between the SRAM layout and the top's wires are
  checked only once the cluster merges the real layout.
* The SRAM has a typical view only, which serves every corner with a
  derate of 10% each way. Every slack through an SRAM, the SRAM arcs of the
  top's views and the SRAMs' power are therefore estimates.
* The tile's flow writes SS and FF views only. The top's constraints derate
  them by 10% each way, as for a typical-only view, and at the typical
  corner the top reads the SS view. Figures of the top at TT rest on that
  view and are estimates.
* The bump map is assumed, and the top's static drop holds only for it.
