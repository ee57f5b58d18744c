# Capella-SSD

Capella-SSD is the 1.05 GHz state-space-duality engine of one compute
cluster. For one head and a segment of up to 256 tokens it computes
y_i = sum over j <= i of (C_i . B_j) exp(A_i - A_j) X_j with BF16 operands
and results, bit-exact against the project's reference model. It is hardened
on ASAP7 as two levels: eight `ssd_tile` partitions (eight score and eight
output lanes each) and the top `capella_ssd` with twelve 256 x 256 SRAM
macros, a 512-bit operand stream and a 256-bit result stream on the south
edge, and APB on the west edge.

![Placed top: eight tiles at the die's corners, the SRAM band across the middle, the keep-out on the north edge](doc/images/capella_ssd_place.png)

The placed top (run `top_floorplan`, last row of `runs/runs.csv`): the eight tiles stand in pairs at the die's ends, the twelve SRAMs form the band across the middle, the prescale and stream logic fill the southern central gap, and the keep-out sits on the north edge.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. State at the last commit on `main`:

* `ssd_tile` gives **SIGNOFF PASS** in a whole run (27 checks passed, run
  `tile_signoff`).
* `capella_ssd` is placed (setup -4.3 ps at SS with an ideal clock, run
  `top_floorplan`), and its early sign-off of the placed layout is SIGNOFF
  PARTIAL (lock, placement and taps, SDC, constrained endpoints and
  exceptions pass). A first clock tree and global route (run
  `top_first_route`) reached -142 ps at SS with 153 tracks of overflow and
  about 20,000 hold buffers, so the top is not detail-routed and has no
  whole sign-off run. `signoff/pending` lists the top's placed slack.
* The RTL is not frozen yet.

Open work, in order: the top's clock tree and routing, its GDS and views,
the whole sign-off run of the top, flat timing across both levels, and RTL
freeze. The stage-balance, SLVT, fanout and latency scripts already pass on
what exists.

Where the sign-off command does not measure a target, a project script does,
and the table names it.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| function | bit-exact against the model | 8 of 8 bench runs pass, every result beat compared | sign-off bench, run `tile_signoff` |
| throughput | at most 34,500 cycles per 256-token segment | 33,895 | bench `workload`, FIGURE segment_cycles |
| latency from the tile input register | at most 12 cycles, equal in all tiles | 11 in all eight tiles, both LANES | `make latency`, `make latency-lanes4` |
| latency from the SRAM read | at most 16 cycles, equal in all tiles | 15 in all eight tiles, both LANES | same |
| core clock, tile | 952 ps at SS, hold at FF, 5% OCV | setup +45.0 ps, hold +8.2 ps | run `tile_signoff` |
| core clock, top | 952 ps at SS, hold at FF | placed, ideal clock: setup -4.3 ps (one scan_en endpoint); after the tree and global route: setup -142 ps, hold +5.1 ps | runs `top_floorplan`, `top_first_route` |
| static IR drop, tile | at most 1% | 0.30% at 10.6 mW | run `tile_signoff` |
| static IR drop, top | at most 2% | not run | |
| SLVT share | at most 25% at each level | 0% at both levels | `make slvt` |
| utilization, tile | 68% at RTL freeze | 67.6% at the floorplan, 74.1% routed | `make figures` |
| utilization, top | 62% at RTL freeze | 61.9% at the floorplan, 63.3% placed | run `top_floorplan` |
| register fanout to tiles | at most two tiles | two (placed top, not routed) | `make fanout-top` |
| datapath stage balance, routed tile | within 25% of the period (238 ps) | 194.1 ps | `make balance-tile` |
| layers | tile M1 to M6, top M1 to M7 | tile routed within M6; top not routed | run `tile_signoff` |
| coverage | 90% of lines and branches | 100% and 100% | run `tile_signoff` |
| mutants | 85% of 30, 70% of 20 in control | 90% and 80% | run `tile_signoff` |
| size | about 325,000 placed cells | 8 x 27,283 routed tile cells + 90,980 placed top cells = 309,244 | `runs/cell_count.rst` |

## Running

The test command, which CI runs through `.ci/run`:

    make test

It runs the model tests, the unit testbenches, the latency testbench at
LANES = 8 and 4, the sign-off function checks of both levels (lock, design,
bench, and mutants at the top), the flow of both levels at full size through
placement, early sign-off of both placed layouts, the placed-slack check
against `signoff/pending`, equivalence against the RTL of the routed tile
and of the synthesized top, and the floorplan check of the placed top. The
check of the placed top's netlist ended without an answer after 15 minutes
(run `top_floorplan`), so it is a listed miss and not in CI. It prints a
closing line `N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make tile`, `make tile-route`, `make tile-gds`, `make tile-views` | tile flow stages, views for the top |
| `make top-place` | top flow through placement |
| `make top-cts`, `make top-groute-tree`, `make top-route` | top clock tree and routing (detailed routing not run yet) |
| `make signoff` | whole sign-off runs of both levels and the project scripts that read them |
| `make doc-images` | the pictures under doc/images from the latest layouts |
| `make latency`, `make latency-lanes4` | latency testbench |
| `make tile-equiv`, `make top-equiv` | equivalence of the last netlist against the RTL |

`build/` holds every result. Make it a link to a folder outside the
checkout (for example under /var/cache) before the first run.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS is signed off), Verilator, OpenROAD
and KLayout, Python 3, GNU make, and the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. The ASAP7 kit is read in place
from the installed flow's platform folder.
