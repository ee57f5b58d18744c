Functional ECO of release 1.1: RESULT_STALLS
============================================

Release 1.1 adds the register RESULT_STALLS as a functional ECO on the
routed top of release 1.0.1 (``build/capella_ssd/final.odb`` of run 6).
The stage (``make eco-layout``, ``flow/eco_layout.tcl``) synthesizes the
patched RTL, swaps in scan flops and stitches every released chain in its
released order, has the routed top take that netlist, places the new cells,
hangs new flops on the nearest clock leaf, splices them into the chains of
their clock, routes only the changed nets, repairs on extracted wires,
fills, and writes the database, netlist and parasitics. The tile is not
touched.

All runs start from the same database, use four threads for the stage and
eight for the router, and take about a minute.

Runs
----

A. The stage as first written: new gates and registers move to the median
   of the pins on their nets, and the new clock gate keeps the ICGx1 of
   synthesis. The count and the APB copy gathered by the APB registers on
   the west, and the route closed at 0 markers. Setup missed by 0.4 ps at
   SS on the count's incrementer, whose 32 registers took a clock slew of
   206 ps from the ICGx1 (sign-off allows 60 ps at the typical corner).
   43 hold cells went on the scan paths into those late registers.

B. Each new register placed by registers of the starting point that a
   table names, the count by the result stream's output registers at
   (224.8, 2.7) um, and the clock gate sized ICGx4 once it drives more than
   eight registers. Global routing left an overflow of 542, and the router
   stood at 6,833 markers after six passes, when the run was stopped. A
   second run of the same placement, stopped after three passes for its
   report, had 11,478 of its 11,873 markers at x 100 to 200 um and y 80 to
   120 um: the south band channel over tile 3, which the count's 32 bits to
   the snapshot registers on the west must cross. The design review's
   finding on the band's east-west traffic describes that channel's load.

C. The count placed by the APB snapshot registers. The route closed, but
   the sink's ``res_tready`` now crossed the channel to the count's enable
   and missed setup by 261.4 ps at SS::

       res_tready (in)                          847.5
       ... three slew buffers over the channel  1218.7
       eco103552/Y (INVx1_ASAP7_75t_R, 33 loads) 1359.2
       u_drain.stall_count[7]/D                 1537.5   required 1276.1

D. The RTL patch now registers the stalled beat in the drain (``stalled``,
   reset by the core reset) and counts it one cycle later, so that only
   this register's output has a cycle to cross the channel. ``stalled`` is
   placed by the result stream's registers, the count by the snapshot
   registers. Setup missed by 183.0 ps on ``res_tready`` into ``stalled``,
   because the AND3 ahead of it stood on the west at (23.5, 92.3) um: one
   of its inputs was a 14-pin branch of the core reset there, and every pin
   pulled on its own.

E. Each net pulls once, from the median of its other pins. The AND3 moved
   by the result stream. Setup +16.6 ps in the flow, on the core reset into
   the new clock gate's enable; hold +3.6 ps at FF on the scan path from
   ``u_apb.last_length[8]`` into ``u_apb.held_length[7]``, whose clock
   leaf took new flops and whose net the repair was not allowed to touch.

F. The nets into registers on clock leaves that took new flops are open to
   hold repair. Setup +16.6 ps, hold +5.1 ps (1.0.1's flow figure), no
   router marker. The ECO sign-off's ``nets_rerouted`` read 3,090 against
   the plan's bound of 1,250: the router had moved the wires of 2,650 nets
   that were there before, most of them in the south band channel over
   tile 3 and the gap below it, to make way for the new wires.

G. Every net that kept its wires is given to the router as a first net,
   which it routes first and moves last. The changed wires of nets that
   were there before fell from 2,650 to 846, but the new long nets took
   detours round them, and the core reset into the count missed setup by
   479.4 ps at SS, with wire slews up to 372 ps.

H. Each input of a new cell that lies on a buffer tree (the core reset's
   above all) joins the nearest net of that tree with the same sense that a
   released cell reads: 103 inputs moved. 692 nets that were there before
   changed their wires, and setup came to +5.3 ps, on the core reset into
   the new clock gate's enable through an AND2 that stood by the result
   stream at (224.8, 101.8) um, 200 um from the count it serves.

I. Each net pulls with the weight of its other pins, up to eight, and a net
   that a buffer or inverter drives does not pull, since the step above may
   join the input to another net of the tree. 154 inputs moved. Setup
   +5.2 ps and hold +5.1 ps in the flow, 735 nets of the starting point
   with changed wires and 431 new nets, no router marker. A rebuild of this
   commit from a clean checkout gave the same DEF (MD5
   7ffd39301287d3bbe27beffe9170bf20), and the 1.0.1 top and tile it rebuilt
   first were those of run 6 (DEF MD5 8a7562b5f1eb4bb1093986f801282111,
   tile GDS MD5 53c06c295947b5eda6867b5236c58c3c). Its sign-off run failed
   the port-buffer rule of the electrical check: new decoder gates read
   ``apb_paddr[2]``, ``[10]`` and ``[11]`` on the ports' own nets, ahead of
   their input buffers. The run was stopped after that check.

J. An input of a new cell that reads a port's net moves behind the port's
   buffer like any other tree input: 161 inputs moved, and every port net
   has the pins that it had in 1.0.1. Setup +4.8 ps and hold +5.1 ps in the
   flow, 779 nets of the starting point with changed wires and 428 new
   nets, no router marker. This is the stage as committed and signed off
   (DEF MD5 885175b127575c1c30f6496ddc68e4ba, built from a clean checkout).

======  =============  ============  ===========  =============  ======  ======
run     setup at SS    hold at FF    cells added  cells removed  nets    router
                                                                 routed  markers
======  =============  ============  ===========  =============  ======  ======
A       -0.4 ps        +5.1 ps       507          40             739     0
B       not reached    not reached   stopped at routing                  6,833
C       -261.4 ps      +1.8 ps       468          40             701     0
D       -183.0 ps      +3.2 ps       468          41             709     0
E       +16.6 ps       +3.6 ps       463          41             702     0
F       +16.6 ps       +5.1 ps       464          41             704     0
G       -479.4 ps      +5.1 ps       466          41             706     0
H       +5.3 ps        +5.1 ps       464          41             710     0
I       +5.2 ps        +5.1 ps       463          41             718     0
J       +4.8 ps        +5.1 ps       460          41             717     0
======  =============  ============  ===========  =============  ======  ======

"Nets routed" is the stage's own count of nets whose pins changed or that
are new. The nets whose wires the router moved without a change of pins
come on top: 2,650 in F, 846 in G, 692 in H, 735 in I and 779 in J, by a
comparison of
each net's routing in the start and final DEF.

Slacks are the stage's own, on its extraction, over both corners.

Size of the change
------------------

Run J's stage report::

    router violations  0
    unrouted nets      0
    cells added        460
    cells removed      41
    cells resized      0
    cells moved        0
    nets rerouted      717
    new flops spliced  97
    clock pins moved   41
    hold cells         3

The added cells are the 97 new flops and the clock gate, the gates of the
patched netlist's changed cones, repair buffers and 3 hold cells. The 41
removed cells are gates of the released read multiplexer in front of
``u_apb.read_data`` that the new netlist no longer reads, and the ECO's
sign-off configuration lists each of them under ``[frozen]``.

Not run or not met
------------------

- The count stands by the snapshot registers on the west, not by the
  result stream, for the reason that runs B and C show. Only the stalled
  beat's register stands by the result stream.
- The new clock gate's enable and the count keep only 4.8 ps of setup in
  the flow, on the core reset through an AND2 that still stands by the
  result stream, 200 um from the count.

Sign-off of the ECO'd top
-------------------------

``signoff run signoff/capella_ssd_eco.toml -j 8 --record`` on run J's
layout gave ``SIGNOFF OPEN capella_ssd_eco (not signed off): 29 passed;
open: rtl``. The rtl check fails on prescale's ``delay_valid`` exactly as
for the released top (run record "RTL check of the top"), and
``signoff/pending`` lists it as a ``tool:`` row for both configurations.
The ``[frozen]`` check passed its six items (ports, pins, pin order,
outline and the placement of every cell of 1.0.1 but the 41 listed), the
crossings check passed with ``u_apb.held_stalls`` among the qualified held
data, and the goals passed.

=========================  ====================  ====================  =========
figure                     1.0.1 (run 6)         1.1 (run J)           bound
=========================  ====================  ====================  =========
setup at SS, ``func``      +22.6 ps              +21.4 ps              0
hold at FF, both modes     +4.1 ps               +4.1 ps               0
setup at SS, ``shift``     +367.8 ps             +367.8 ps             0
static drop, VDD           1.61%                 1.61%                 2%
power at TT                184.19 mW             184.19 mW
cells added                                      460                   800
cells removed                                    41                    72
nets routed again                                1,208                 1,250
cells resized or moved                           0
top cells, fill left out   100,578               100,997
hold cells                 4,100                 4,103
=========================  ====================  ====================  =========

Flat timing of run J's top with its eight tiles (``make eco-flat-timing``):
setup +23.6 ps at SS and hold +4.2 ps at FF in functional mode, shift met
(1.0.1: +23.7 and +4.2 ps). The project's checks on run J's layout: the scan flush of all twenty chains
passed (chain 16 now 7,766 flops, 17 7,703, 19 150), the SLVT share is 0%,
no register drives more than two tiles, the top's utilization is 64.2%, and
the tile's GDS is that of 1.0.1 byte for byte (``make eco-tile-gds``).

Not run: the release run (``--release``) of the ECO'd top, and a whole
``make signoff`` from a clean checkout with the ECO in it. The clean
checkout rebuilt both the 1.0.1 top and the ECO'd top with equal DEFs, but
its sign-off runs were not made.
