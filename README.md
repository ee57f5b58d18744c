# Capella-SSD

Capella-SSD is the 1.05 GHz state-space-duality engine of one compute
cluster. For one head and a segment of up to 256 tokens it computes
y_i = sum over j <= i of (C_i . B_j) exp(A_i - A_j) X_j with BF16 operands
and results, bit-exact against the project's reference model. It is hardened
on ASAP7 as two levels: eight `ssd_tile` partitions (eight score and eight
output lanes each) and the top `capella_ssd` with twelve 256 x 256 SRAM
macros, a 512-bit operand stream and a 256-bit result stream on the south
edge, and APB on the west edge.

![Routed top: eight tiles at the die's ends, the SRAM band across the middle, the keep-out on the north edge](doc/images/capella_ssd_route.png)

The routed top (run `top_grid`, E4), 490.590 x 306.720 um at 1.6:1: the
eight tiles stand in pairs at the die's ends, the twelve SRAMs form the band
across the middle with their pin channels, the prescale and stream logic
fill the southern central gap above the result ports, and the keep-out sits
on the north edge. Supply straps are hidden; signal wires are shown. The
routed tile is in [the tile's picture](doc/images/ssd_tile_route.png).

The specification is [Capella-SSD plan](doc/plan.rst), the ports and registers
are in [Capella-SSD interface](doc/interface.rst), the review of the plan is
[Design review](doc/design_review.rst), and what the cluster must
provide around the macro is in [Capella-SSD integration notes](doc/integration.rst).
Records of the runs that decided something are in [runs/](runs), with the
run table `runs/runs.csv` and the sign-off command's own record of its main
figures, `runs/signoff.csv`.

## Release 1.0

This commit is release 1.0 of Capella-SSD, made from the layout of run
`top_grid` E4 (run `top_aspect` G4's placement and routes with one more
supply pair at each band edge, added by the ECO stage), as `make` rebuilds
it from a clean checkout. Both levels give **SIGNOFF PASS**:

* `ssd_tile`: whole run with `--record` (28 checks) and release run
  (28 checks); whole run again on the clean rebuild of run 5 (27 checks,
  same figures) and a second release run on that rebuild (28 checks,
  every figure equal to the record)
* `capella_ssd`: whole run 4 with `--record` (29 checks), and on the clean
  rebuild of run 5 the release run (`--release`, 30 checks, every figure
  equal to run 4's record). A whole run with `--record` on that rebuild
  had passed 24 checks, with none failed, when this commit was made; its
  power, ir, routing and record checks had not reported.

It contains the frozen RTL and its testbenches, the constraints by mode,
the flow of both levels from synthesis to GDS with its ECO stages, the
sign-off configuration, the plan, interface and integration notes, the run
records, and `make handoff`, which builds the hand-off set (GDS, LEF,
routed netlists, Liberty at SS and FF, sign-off SPEF and stand-alone SDCs
of both levels, with a manifest and SHA256 sums). The figures below come
from run 5, `make signoff` from a clean checkout at commit 50d031e, whose
flow and constraints this commit keeps unchanged; only the order in which
CI runs its checks changed (run record "Top sign-off"). Open at
release:

* `make signoff` as one command gave 14 of 15 targets passing: the top's
  whole run was killed by the kernel for want of memory when other runs
  were started beside it, and its run again on the same build (`make
  signoff-top`) gave no verdict before this commit (see above), so the
  top's sign-off on the clean rebuild rests on its release run;
* the top's hold cells: 3,752 against the 2,000 counted in the floorplan,
  restated in the plan;
* CI takes about 80 minutes against its aim of 30 (see "Running").

## Status

The figures below come from the layout of run `top_grid` E4 as rebuilt in
run 5 and from the whole and release sign-off runs of both levels;
`runs/signoff.csv` holds both levels' records.

* **RTL freeze** is declared in the plan (section "RTL freeze"). The
  outline at freeze, from `make outline`: tile 83.970 x 83.970 um (7,051.0
  um2) at 67.6%; top 490.590 x 306.720 um (150,473.8 um2, aspect 1.599) at
  62.0%. Both meet the die-area goals of the locked limits.
* `ssd_tile` gives **SIGNOFF PASS** in a whole run with `--record` and in
  release runs (run record "Release runs").
* `capella_ssd` gives **SIGNOFF PASS** in whole run 4 and in the release
  run on run 5's rebuild (run records "Top sign-off" and "Release runs"):
  setup +5.6 ps at SS, hold +4.4 ps at FF, both modes, static drop 1.54% on
  VDD and 1.45% on VSS against 2% at 183.85 mW, die-area goal met. The drop
  of run 3 (2.70% and 2.97%, in the port-strip rows under the band's south
  edge) was mended by one more M6 pair over the last rows outside each band
  edge (run record "Top grid at the band edges").
* `signoff/pending` is empty. Flat timing across the hierarchy met at SS
  and FF in both modes; its tightest end is an operand input (`op_tvalid`
  into `u_ingress.hold_count[3]`) with under 0.1 ps in hand at SS, since the
  flat netlist's port reference counts the tiles' registers too (431.4 ps
  at SS; on G4 it lay 20.3 ps later than the top's alone).
* Known weaknesses: the SRAMs are empty cells in the top GDS, since the kit
  has no layout for them; the top's 3,752 hold cells exceed the 2,000
  counted in its floorplan (restated by class in the plan); the drc checks
  ran on the windows that the sign-off command draws, 36 of the tile's 81
  and 310 of the top's 1,550; no coupling-noise analysis was run; the flat
  run's margin on the operand input above is under 0.1 ps; CI's time.

Where the sign-off command does not measure a target, a project script does,
and the table names it.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| function | bit-exact against the model | 13 of 13 bench runs pass at the top and 18 of 18 gate-level runs, every result beat compared; 12 of 12 and 18 of 18 at the tile | sign-off bench and gatesim, release runs of both levels (run record "Release runs") |
| throughput | at most 34,500 cycles per 256-token segment | 33,895 | bench `workload`, FIGURE segment_cycles |
| latency from the tile input register | at most 12 cycles, equal in all tiles | 11 in all eight tiles, both LANES | `make latency`, `make latency-lanes4` |
| latency from the SRAM read | at most 16 cycles, equal in all tiles | 15 in all eight tiles, both LANES | same |
| core clock, tile | 952 ps at SS, hold at FF, 5% OCV | setup +46.3 ps, hold +8.0 ps | release run of the tile (run record "Release runs") |
| core clock, top | 952 ps at SS, hold at FF | setup +5.6 ps at SS, hold +4.4 ps at FF, both modes met (tiles by their views) | whole sign-off run 4 of the top, and the top's release run on run 5's rebuild (run records "Top sign-off", "Release runs") |
| flat timing, top with eight tiles | met at SS and FF, both modes | SS func setup met with under 0.1 ps in hand, hold +16.6 ps; FF func hold +4.3 ps; SS and FF shift met (setup +321.2 ps, hold +4.3 ps) | `make flat-timing` in run 5 (`make signoff`, rebuild of `top_grid` E4) |
| clock, top | insertion and skew | clk at SS: top registers and SRAM pins mean 395.8 ps, spread 152.9 ps (the SRAM pins early on purpose); tile registers mean 410.6 ps, spread 57.8 ps; at FF 252.7 and 255.0 ps | `make flat-timing` in run 5 (`make signoff`, rebuild of `top_grid` E4) |
| static IR drop, tile | at most 1% | 0.30% at 10.6 mW | release run of the tile |
| static IR drop, top | at most 2%, fed at the bumps | 1.54% on VDD, 1.45% on VSS at 183.85 mW (run 3 on G4: 2.70% and 2.97%) | whole sign-off run 4 of the top, release run on run 5's rebuild |
| SLVT share | at most 25% at each level | 0% at both levels | `make slvt` on the routed layouts |
| outline, tile | 68% utilization at freeze, die area at most 7,051.0 um2 | 83.970 um square, 7,050.96 um2, 67.6% | `make outline`; 74.1% routed, `make figures` |
| outline, top | landscape near 1.6:1, 62% at freeze, die area at most 150,510 um2 | 490.590 x 306.720 um, aspect 1.599, 150,473.8 um2, 62.0% | `make outline`, `make top-check`; 64.1% routed, `make figures` |
| clock, tile | insertion and skew | 165.1 ps mean at SS, 97.5 ps at FF; skew 20.1 and 15.1 ps | `make figures` |
| register fanout to tiles | at most two tiles | two (u_leaf3.tile_rst_n into u_tile6 and u_tile7, the worst) | `make fanout-top` on the routed top |
| datapath stage balance, routed tile | within 25% of the period (238 ps) | 194.2 ps | `make balance-tile` |
| layers | tile M1 to M6, top M1 to M7, M8 and M9 power only | tile within M6; top signals within M7, M8 and M9 supply only | sign-off routing checks; `make top-check` |
| scan | every chain shifts | 20 of 20 chains flush through the routed top (82,110 flops), 2 of 2 through the tile | `make scan-top`, `make scan-tile` |
| equivalence | routed netlists equal to the RTL | both levels proved (top: synthesized against the RTL, routed against the synthesized with registers paired) | `make tile-equiv`, `make top-equiv` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 90% and 80% at the tile; 2 of 2 items at the top | sign-off mutants, release runs of both levels |
| size | about 325,000 placed cells | 8 x 27,284 routed tile cells + 99,525 routed top cells = 317,797 | runs `tile_signoff`, `top_grid` (E4) |
| hold cells | in the cell budget (review item 10) | tile 2,115; top 3,752 against 2,000 counted in the floorplan, restated in the plan by path class | `make hold-classes` in run 5 (rebuild of `top_grid` E4) |

## Running

The test command, which CI runs through `.ci/run`:

    make test

It runs four groups of make targets side by side and prints a closing line
`N passed, N failed`. The function group: the model tests, the unit
testbenches, the latency testbench at LANES = 8 and 4, the sign-off function
checks of both levels (lock, design, bench and coverage, and the mutants at
the top) and the four-state reset run. The layout group: the flow of both
levels at full size through detailed routing and the routing ECO, the early
sign-off run of the placed top, the floorplan check, the routed slack and
router check against `signoff/pending`, the scan flush of every chain in the
routed top, the SLVT share and the tile-fanout rule on the routed top, the
count of the top's hold cells by path class, the check of the committed
bump sources and equivalence of the routed top. Once the tile is built, a
third group runs the early sign-off run of the placed tile, the scan flush
of its chains and equivalence of the routed tile against the RTL; once the
top is synthesized, a fourth proves the synthesized top against the RTL. A
group waits for a target that another group builds (`after:` in
`tests/run_checks.sh`).

CI's run of commit 50d031e took 4,821 s (80 minutes) on a clean
checkout, against an aim of 30 minutes. Almost all of it is the top's
flow, which the layout group waits for: in run 5 it took 4,059 s from
synthesis to the checked GDS (detailed route 18 minutes; the ECO stage 34
minutes, of which 13 minutes route again the 1,924 nets that the band-edge
supply pairs meet and 18 minutes route the two electrical passes' changes).
The function group ends within about 16 minutes, and the checks after the
top's route take about 7 minutes together, 5 of them the placed top's
early sign-off run. This commit runs the tile's early
check, scan flush and proof, and the proof of the synthesized top against
the RTL, in groups of their own beside the top's flow, which takes about 4
minutes of checks off CI's path; a clean-build `make test` of it passed 25
of 25 in 84 minutes at the lowest priority beside two whole sign-off runs,
so its time on an idle machine was not measured here. No check was dropped.
CI stays above its aim until the ECO stage's routing shrinks. Drawing the
band-edge pairs in the grid stage before the first route, and routing only
the nets that the electrical passes change, are the ways to it; neither
was tried, since both change the layout and call for new sign-off runs,
which this release does not make.

`make signoff` builds both levels to GDS, runs the whole sign-off of the tile
and then of the top, each with `--record`, which renews `runs/signoff.csv`,
and runs the project scripts that read those runs: stage balance,
utilization and clock figures, flat timing across the hierarchy, latency,
scan flush, the four-state run, SLVT, fanout, hold classes, and the
hand-off set. A release run (`signoff run NAME.toml --release`) then makes
every check again against that record and lets nothing stand open (run
record "Release runs"). The top's whole run and a release run beside it
need more than the 47 GB of the machine that ran them once a third heavy
run joins them (run record "Top sign-off", run 5).

Other targets:

| target | what it does |
|---|---|
| `make tile`, `make tile-route`, `make tile-gds`, `make tile-views` | tile flow stages, views for the top |
| `make top-place` | top flow through placement |
| `make top-cts`, `make top-groute-tree`, `make top-route` | top clock tree, global and detailed routing, and the routing ECO |
| `make top-gds`, `make top-views` | the top's GDS (with the tiles' layouts merged, and its check) and its LEF and Liberty views at SS and FF |
| `make handoff` | the hand-off set under `build/handoff`: GDS, LEF, netlists, Liberty at SS and FF and sign-off SPEF of both levels, stand-alone SDCs per level, mode and corner with their check, a MANIFEST and a SHA256SUMS list |
| `make signoff-tile`, `make signoff-top` | whole sign-off run of one level |
| `make flat-timing` | flat timing of the routed top with eight tiles, SS and FF, both modes, with clock insertion and skew |
| `make figures`, `make balance-tile` | utilization of both levels, tile clock figures, stage balance of the routed tile |
| `make slvt`, `make fanout-top` | SLVT share at both levels, tile fanout of top registers |
| `make hold-classes` | the routed top's hold cells by path class at FF |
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
simulation and equivalence tools named in [the tools' notes](tools/README.rst),
which also says which tool runs each step. The ASAP7 kit is read in place
from the installed flow's platform folder. `make doc-images` also needs
ImageMagick's `convert`.
