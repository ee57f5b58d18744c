Cell count at first synthesis
=============================

The first synthesis of each level, at LANES = 8, with the SS LVT and RVT
libraries and registers kept, gave these counts. The tile figures after
placement and routing come from the run ``tile_first_route``.

===========================  =========  =========  ==========================
level                        synthesis  registers  placed or routed
===========================  =========  =========  ==========================
``ssd_tile``                 23,492     7,361      27,283 routed (2,114 hold
                                                   cells, 1,056 taps)
``capella_ssd`` own cells    60,622     18,586     not routed yet
eight tiles and the top      248,558               about 290,000 with the
                                                   tiles as routed and the top
                                                   grown by a fifth in layout
===========================  =========  =========  ==========================

The top's own logic is about twice the plan's 30,000 cells. The largest parts
are the 32-element prescale scaler (15,081 cells), the flop-based row exponent
store (8,545 cells, 4,292 registers), the SRAM writer (5,618) and the four
leaves (about 2,300 registers). Only control flops are reset, as planned, so
the resets add little.

Choice of LANES
---------------

The requirement asks for the lane count, 4 or 8, that comes nearest 325,000
placed cells in all. At eight lanes the engine comes to about 290,000 placed
cells. Four lanes take about a third off the tile (the score and output lanes,
their alignment and the slice tree halve, while the 64 accumulators, the C
rows and the output buffer stay), which gives about 8 x 18,000 + 72,000 =
216,000. Eight lanes are nearer, and they are also the count for which the
throughput goal is written, so LANES stays at 8.

The throughput at eight lanes, from the workload run of the top-level
testbench, is 33,892 cycles per 256-token segment against the goal of 34,500.
