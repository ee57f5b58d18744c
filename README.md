# Capella-SSD

Capella-SSD is the 1.05 GHz state-space-duality engine of one compute
cluster. For one head and a segment of up to 256 tokens it computes
y_i = sum over j <= i of (C_i . B_j) exp(A_i - A_j) X_j with BF16 operands
and results, bit-exact against the project's reference model. It is hardened
on ASAP7 as two levels: eight `ssd_tile` partitions (eight score and eight
output lanes each) and the top `capella_ssd` with twelve 256 x 256 SRAM
macros, a 512-bit operand stream and a 256-bit result stream on the south
edge, and APB on the west edge.

![Routed top: eight tiles at the die's corners, the SRAM band across the middle, the keep-out on the north edge](doc/images/capella_ssd_route.png)

The routed top (run `top_route`, F): the eight tiles stand in pairs at the
die's ends, the twelve SRAMs form the band across the middle with their pin
channels, the prescale and stream logic fill the southern central gap above
the result ports, and the keep-out sits on the north edge. Supply straps are
hidden; signal wires are shown.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst). Records of the runs that
decided something are in [runs/](runs), with the run table
`runs/runs.csv` and the sign-off command's own record of its main figures,
`runs/signoff.csv`, which `make signoff` renews (`--record`).

## Status

The design is **not signed off**. State at the last commit on `main`:

* **RTL freeze** is declared in [doc/plan.rst](doc/plan.rst) (section "RTL
  freeze"). From there on an RTL change needs a reason from a report, a
  review or a failing test, written in its commit. The outline at freeze,
  from `make outline`: tile 83.970 x 83.970 um (7,051.0 um2) at 67.6%, top
  474.012 x 317.520 um (150,508.3 um2) at 62.0%.
* `ssd_tile` gives **SIGNOFF PASS** in a whole run on the frozen RTL (27
  checks passed, run `tile_signoff`, third whole run).
* `capella_ssd` is routed with no router marker and no unrouted net, setup
  +5.9 ps and hold +11.0 ps by the flow's own extraction (run `top_route`,
  F). Its second whole sign-off run (2 h 23 min) passed 27 checks and
  failed three, which `signoff/pending` now lists: ir (2.38% on VDD and
  2.56% on VSS against 2%), electrical (one unbuffered port, `scan_out[19]`)
  and record (no figures of the top in `runs/signoff.csv`); verdict
  SIGNOFF FAIL, since those rows were added while it ran
  (`runs/top_signoff.rst`). The first whole run (layout D) found six
  failing items, each mended since.
* Open items stand in `signoff/pending`, each with its figure: the top's
  static drop (2.38% on VDD, 2.56% on VSS), the top's missing record, the one unbuffered port (`scan_out[19]`) and
  the flat run's hold miss at FF (-2.8 ps on tile outputs into the leaf
  drain registers).
* Known weaknesses: the hand-off SDCs source the sign-off command's SDC
  procedures (`/opt/signoff/sdc.tcl`), which a receiving flow needs; the SRAMs
  are empty cells in the top GDS, since the kit has no layout for them; the
  top's hold cells (6,699) exceed the 2,000 counted in its floorplan; the
  flat timing run annotates each net across a tile pin on its driving side
  only; the tile's drc check ran 36 of its die's 81 windows, as the
  sign-off command draws them, and the top's 308 of its 1,536.

Where the sign-off command does not measure a target, a project script does,
and the table names it.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| function | bit-exact against the model | 13 of 13 bench runs pass at the top and 18 of 18 gate-level runs, every result beat compared; 12 of 12 and 18 of 18 at the tile | sign-off bench and gatesim, runs `tile_signoff` (third whole run) and `top_signoff` (run 2) |
| throughput | at most 34,500 cycles per 256-token segment | 33,895 | bench `workload`, FIGURE segment_cycles |
| latency from the tile input register | at most 12 cycles, equal in all tiles | 11 in all eight tiles, both LANES | `make latency`, `make latency-lanes4` |
| latency from the SRAM read | at most 16 cycles, equal in all tiles | 15 in all eight tiles, both LANES | same |
| core clock, tile | 952 ps at SS, hold at FF, 5% OCV | setup +46.3 ps, hold +8.0 ps | run `tile_signoff` (third whole run) |
| core clock, top | 952 ps at SS, hold at FF | setup +24.5 ps at SS, hold +9.5 ps at FF, both modes met (tiles by their views) | whole sign-off run 2 of the top, `runs/top_signoff.rst` |
| flat timing, top with eight tiles | met at SS and FF, both modes | SS func setup +24.5 ps, hold +12.9 ps; FF func hold **-2.8 ps** (pending); SS and FF shift met (FF hold +1.5 ps) | `make flat-timing` on run `top_route` F |
| clock, top | insertion and skew | clk at SS: top registers mean 406.5 ps, skew 153.5 ps; tile registers mean 396.2 ps, skew 75.3 ps; at FF 250.8 and 238.5 ps | `make flat-timing` |
| static IR drop, tile | at most 1% | 0.30% at 10.6 mW | run `tile_signoff` |
| static IR drop, top | at most 2%, fed at the bumps | **2.38%** on VDD, **2.56%** on VSS, pending | whole sign-off run 2 of the top |
| SLVT share | at most 25% at each level | 0% at both levels | `make slvt` on the routed layouts |
| utilization at freeze, tile | 68% | 67.6% (83.970 um square) | `make outline`; 74.1% routed, `make figures` |
| utilization at freeze, top | 62% | 62.0% (474.012 x 317.520 um) | `make outline`; 64.3% routed, `make figures` |
| clock, tile | insertion and skew | 165.1 ps mean at SS, 97.5 ps at FF; skew 20.1 and 15.1 ps | `make figures` |
| register fanout to tiles | at most two tiles | two (u_leaf3.tile_rst_n into u_tile6 and u_tile7, the worst) | `make fanout-top` on the routed top |
| datapath stage balance, routed tile | within 25% of the period (238 ps) | 194.2 ps | `make balance-tile` |
| layers | tile M1 to M6, top M1 to M7, M8 and M9 power only | tile within M6; top signals within M7, M8 and M9 supply only | sign-off routing checks; `make top-check` |
| scan | every chain shifts | 20 of 20 chains flush through the routed top (82,110 flops), 2 of 2 through the tile | `make scan-top`, `make scan-tile` |
| equivalence | routed netlists equal to the RTL | both levels proved (top: synthesized against the RTL, routed against the synthesized with registers paired) | `make tile-equiv`, `make top-equiv` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 90% and 80% at the tile; 2 of 2 items at the top | sign-off mutants, runs `tile_signoff`, `top_signoff` (run 2) |
| size | about 325,000 placed cells | 8 x 27,284 routed tile cells + 101,573 routed top cells = 319,845 | runs `tile_signoff`, `top_route` (F) |
| hold cells | in the cell budget (review item 10) | tile 2,115; top 6,699 against 2,000 counted in the floorplan | runs `tile_signoff`, `top_route` (F) |

## Running

The test command, which CI runs through `.ci/run`:

    make test

It runs two groups of make targets side by side and prints a closing line
`N passed, N failed`. The first group: the model tests, the unit
testbenches, the latency testbench at LANES = 8 and 4, the sign-off function
checks of both levels (lock, design, bench and coverage, and the mutants at
the top) and the four-state reset run. The second group: the flow of both
levels at full size through detailed routing and the routing ECO, the early
sign-off runs of both placed layouts, the floorplan check, the routed slack
and router check against `signoff/pending`, the scan flush of every chain in
both routed netlists, the SLVT share and the tile-fanout rule on the routed
top, equivalence of both routed netlists against the RTL, and the check of
the committed bump sources. CI takes about an hour on 15 cores.

`make signoff` builds both levels to GDS, runs the whole sign-off of the tile
and then of the top, each with `--record`, which renews `runs/signoff.csv`,
and runs the project scripts
that read those runs: stage balance, utilization and clock figures, flat
timing across the hierarchy, latency, scan flush, the four-state run, SLVT,
fanout, and the hand-off set.

Other targets:

| target | what it does |
|---|---|
| `make tile`, `make tile-route`, `make tile-gds`, `make tile-views` | tile flow stages, views for the top |
| `make top-place` | top flow through placement |
| `make top-cts`, `make top-groute-tree`, `make top-route` | top clock tree, global and detailed routing, and the routing ECO |
| `make top-gds`, `make top-views` | the top's GDS (with the tiles' layouts merged, and its check) and its LEF and Liberty views at SS and FF |
| `make handoff` | the hand-off set under `build/handoff`, with a SHA256SUMS list |
| `make signoff-tile`, `make signoff-top` | whole sign-off run of one level |
| `make flat-timing` | flat timing of the routed top with eight tiles, SS and FF, both modes, with clock insertion and skew |
| `make figures`, `make balance-tile` | utilization of both levels, tile clock figures, stage balance of the routed tile |
| `make slvt`, `make fanout-top` | SLVT share at both levels, tile fanout of top registers |
| `make scan-tile`, `make scan-top` | scan flush of every chain in the routed netlists |
| `make latency`, `make latency-lanes4`, `make xcheck` | latency testbench; four-state run from both resets |
| `make tile-equiv`, `make top-equiv` | equivalence of the routed netlists against the RTL |
| `make outline` | the outline that the floorplan scripts derive from the RTL's areas |
| `make doc-images` | the pictures under doc/images from the latest layouts |

`build/` holds every result. Make it a link to a folder outside the
checkout (for example under /var/cache) before the first run. Each stage is
redone when the content of its inputs changes, not their dates.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS is signed off), Verilator, OpenROAD
and KLayout, Python 3, GNU make, and the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. The ASAP7 kit is read in place
from the installed flow's platform folder. `make doc-images` also needs
ImageMagick's `convert`.
