Tile first route
================

This run took ``ssd_tile`` from its placement through the clock tree,
global and detailed routing, fill, the GDS and the timing views, and then
through a whole sign-off run. The tile has 23,492 synthesized cells and
7,361 scan flops on an 84 x 84 um die, with every signal pin on the north
edge on M5. Signals route on M2 to M6.

Cause
-----

The first clock-tree stage met setup at SS by 22.3 ps and missed hold by
24.5 ps, on the input registers. It was read at SS alone, so hold at FF was
never looked at. The worst path, from that stage's hold report::

   170.9  170.9   clock network delay (propagated)
     0.0  170.9 v input external delay
    27.7  199.9 v input1409/Y (BUFx2_ASAP7_75t_R)
   205.6  205.6   clock network delay (propagated)
          -24.5   slack (VIOLATED)

The 35 ps between the two clock lines is not a late register. The input
delay counts from the register nearest the mean arrival, which launches with
the early derate (0.95), and the input register captures with the late one
(1.05). Taken midway between early and late, as the budgets count them, the
port registers lie between 4 ps before and 8 ps after the mean at SS, and
within 6 ps of it at FF. The derates on a 182 ps tree open about 18 ps, and
the 8 ps hold uncertainty and the register's own hold time come on top, so
every input with a minimum delay of 0 needs hold cells behind its one port
buffer.

With the fast corner loaded as well, 1,023 ends missed hold at FF before any
repair: 443 from input ports and 579 scan inputs (``SI``). The worst was
34.7 ps, from ``scan_in[1]``. The chains are stitched by place before the
tree exists, so neighbours on a chain often sit on far branches of the tree
with only their ``QN`` to ``SI`` wire between them. Another 2,000 scan paths
met hold by under 5 ps. A first repair with a 5 ps margin took 5,435 hold
cells, 3,587 of them on scan paths, and left the tile 77.8% full.

Fix
---

* The tree is unchanged: BUFx12f at the root, BUFx4 to BUFx12f below, clock
  wires estimated on M5 and a skew limit of 30 ps. The port registers stay
  at the mean arrival.
* Right after the tree, each chain is ordered again by clock leaf. Its flops
  keep their chain, and the leaves follow in the order in which the old
  chain first reached them. A scan path inside one leaf shares its whole
  clock path.
* Both corners are loaded in one session. Setup is repaired at SS with a
  10 ps margin and hold at SS and FF with a 5 ps margin, after the
  constraints are read again behind the tree.
* After detailed routing, hold is repaired once more on extracted wires and
  the new cells are routed. The routed clock is faster than its M5 estimate
  (mean arrival 166.1 ps at SS against 182.5 ps).

Hold cells in the routed tile, by the pin that each string of them drives:

===========================  ===============  ================
load                         chains by place  chains by leaf
===========================  ===============  ================
scan input (``SI``)          3,587            156
data input (``D``)           1,817            1,914
other                        31               44
total                        5,435            2,114
utilization                  77.8%            74.1%
signal wire                  118,451 um       132,395 um
===========================  ===============  ================

The new order costs 14 mm of wire, because a chain now jumps between the
flops of a leaf. The remaining hold cells are mostly on the input paths.

Results
-------

Setup is at SS. The flow's figures come from its wire estimates up to the
global route, and from its own extraction after detailed routing. The
sign-off figures come from sign-off's extraction.

===================  ========  ==========  ==========  ========  =====  ========  ======
stage                setup ps  hold SS ps  hold FF ps  overflow  DRC    area um2  cells
===================  ========  ==========  ==========  ========  =====  ========  ======
placement            16.8                                               4,619     24,865
first tree           22.3      -24.5       not run                      4,725
tree                 30.3      27.2        6.9                          4,839     26,529
global route         31.0      26.9        7.7         0                4,867     26,909
detailed route       37.3      31.4        9.2         0         0      4,896     27,283
===================  ========  ==========  ==========  ========  =====  ========  ======

The flow counts the taps in its area. TNS was 0 at setup from placement
on, and at hold from the tree on. The first global route overflowed 126
tracks, and none were left at its end. The router left no violation.

The tile's mean clock arrival, from the timing views without a driving cell
on the clock pin, is 150.8 ps at SS and 91.3 ps at FF. The top drives each
tile clock pin early by these figures.

A rebuild from a clean ``build/ssd_tile`` takes about 2 minutes to the GDS
and views, and an earlier rebuild gave the same final DEF byte for byte.

Sign-off
--------

The whole sign-off run on this layout failed only ``gatesim``. Every other
check passed, and ``record`` wrote the run's figures to ``runs/signoff.csv``.

=============================  ===========  =========
figure                         value        limit
=============================  ===========  =========
setup at SS                    45.0 ps      0
hold at FF                     8.2 ps       0
hold at SS                     30.3 ps      0
hold at TT                     16.2 ps      0
port skew                      10.2 ps      47.6 ps
clock skew                     19.6 ps
clock slew at TT               33.9 ps      60 ps
IR drop                        0.30%        1%
router violations              0            0
DRC markers beyond stock       0            0
utilization                    74.1%
placed cells                   27,283
cell area                      4,865 um2
power                          10.6 mW
wire length                    132,396 um
=============================  ===========  =========

What failed or was not checked
------------------------------

* ``gatesim`` failed 16 of 16 items, on the synthesized and the routed
  netlist alike, and only in the runs that start from all ones. The 24 runs
  from random states passed. At time 0 the assertion on the held B/X
  quarter in the top's SRAM writer (``sram_writer.sv`` line 231) fires,
  because its reset comes from a synchronizer that starts at 1 and
  ``hold_pending`` starts at ones. The tile's layout is not involved, and
  the fix lies in the RTL.
* An earlier whole run failed ``structure`` because ``bx_group_last`` is
  never read in the tile. It is now listed under ``[[allow]]`` with its
  reason.
* Sign-off ran the DRC deck on 36 of the die's 81 windows. It found 16,514
  markers in 12 rules that stock blocks break too, and none beyond them.
* The new chain order is walked from each scan input to its scan output in
  the flow, and the scan flush simulation on the routed netlist passed on
  both chains (3,681 and 3,680 flops, 256 of 256 bits right, none unknown).
  Shift mode was not searched for crossings, and flat timing across the
  tile and the top was not run.
* Sign-off does not hold the timing views to the layout. Their insertion
  delays were compared with the flow's mean arrival only.
