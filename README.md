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

The routed top (run `top_margin` D, release 1.0.1), 490.590 x 306.720 um at 1.6:1: the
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

## Release 1.2

Release 1.2 mends two faults of 1.1 as a functional ECO on the routed top of
release 1.1. The RTL and testbench changes are patches in `eco/busy_count/`
that the build applies after those of 1.1 to copies of the locked `rtl/`
and `tb/`, and `make eco-layout` (ECO `busy_count`, the default) applies the
change to 1.1's routed database (run record "Functional ECO of release
1.2"). Ports, pins, registers, the ID value, outline, tiles, SRAMs, the
arithmetic, throughput and latency are those of 1.1. The plan and the
interface note describe 1.2, and the plan lists what 1.1 and 1.2 changed.

![Routed top of release 1.2](doc/images/capella_ssd_eco_route.png)

* STATUS.busy holds every number of outstanding segments. The engine can
  hold five (plan, "Segments outstanding"), and the sequencer's segment
  count is three bits wide, with an assertion that holds it to that bound.
* The tile's assertion that a column's last B slot reaches the
  accumulators holds across core resets of any length: the tile's reset
  must have been high over the whole window. No other assertion has such a
  window. The tile's netlist and GDS are those of 1.0.1 byte for byte.
* Two runs join the top-level testbench: `busy_depth` reads STATUS back to
  back with four and five segments outstanding, and `short_reset` follows
  core resets of one to six cycles in a segment's second group at once with
  a segment whose results are checked bit-exact. Both fail on 1.1. The
  patched testbench passes its 12 runs, and all 6 mutants of the new logic
  and the RTL of 1.1 are caught (`make eco-bench`, `make eco-mutants`).
* The ECO adds 7 cells (the count's third flop with its inverter, its next
  state, a hold cell and a slew buffer), removes the gate that formed busy
  from the two-bit count, and moves or resizes no other cell. Sign-off counts 19 nets routed again,
  against 40 derived in the plan.
* CI now applies both ECOs, runs the ECO stages with their slack and router
  checks, the sign-off function checks with mutants and the early run on
  the 1.2 sources and top, and proves the 1.2 top against its RTL.

Results of `make signoff` at commit 3dd5794, from a clean checkout with
`build/` empty: 19 of 19 targets passed in 7,408 s (2 h 3 min), beside
CI's checks at low priority. It rebuilt the 1.0.1 top, the 1.1 top and the
1.2 top with the same DEFs as the development build (MD5 8a7562b5...,
885175b1... and 55af36e6...), and the tile's GDS of 1.0.1.

* `ssd_tile`: **SIGNOFF PASS**, 26 checks, every figure equal to its record.
* `capella_ssd` of 1.2 (`signoff/capella_ssd_busy.toml`): **SIGNOFF OPEN**,
  28 checks passed, open on the rtl check's `tool:` row alone, as for 1.0.1
  and 1.1. The `[frozen]` table against the 1.1 database and the ECO size
  goals passed. Setup +20.8 ps at SS, hold +4.1 ps at FF, both modes met;
  drop 1.61% on VDD and 1.42% on VSS at 184.19 mW. The lock check is not
  applicable in a clean checkout, which has no copy of the locked limits
  beside it; `signoff run --only lock` in the working checkout passed for
  all four configurations.
* Flat timing with the eight tiles: setup +23.6 ps at SS and hold +4.2 ps
  at FF in functional mode, and both modes met (`make eco-flat-timing`).
  Scan flush: all 20 chains. Hold cells 4,104.
* The hand-off set of 1.2 was gathered by `make eco-handoff` in that run,
  and its 8 SDC checks passed.
* Release runs (run record "Release runs"): the tile's gave **SIGNOFF
  PASS** with 28 checks and its record equal. The top's first release run
  read a build that held no whole run of the tile, so its levels and power
  record checks failed on that alone, besides the rtl check's `tool:` row;
  it is not counted as the release run of 1.2. A second one, on the clean
  build, had passed 18 checks and failed rtl on its `tool:` row when the
  session's landing time came, with 11 checks still running, so 1.2 has no
  complete release run of the top.

## Release 1.1

Release 1.1 added one register, RESULT_STALLS at APB address 0x018 (the
`clk` cycles since the last core reset in which the result stream was held
by its sink), and ID 0x53534402, as a functional ECO on the routed top of
release 1.0.1 with the patches in `eco/result_stalls/` (`make
ECO=result_stalls eco-layout`; run record "Functional ECO of release 1.1",
run J).

* The ECO added 460 cells (97 flops, a clock gate, the counter, the
  snapshot and copy loads and the read multiplexer, repair and 3 hold
  cells), removed 41 gates of the old read multiplexer, and moved or
  resized no other cell. Sign-off counted 1,208 nets routed again. The
  stalled beat is registered by the result stream and counted by the APB
  registers, since the south band channel has no room for the count's 32
  bits.
* Whole sign-off of the 1.1 top (`signoff/capella_ssd_eco.toml`):
  **SIGNOFF OPEN**, 29 checks passed, open on the rtl check's `tool:` row
  alone. Setup +21.4 ps at SS, hold +4.1 ps at FF, drop 1.61%, 184.19 mW.
  Flat timing: setup +23.6 ps at SS and hold +4.2 ps at FF.
* Not run for 1.1: its release run, and a whole `make signoff` from a clean
  checkout. The 1.2 run above rebuilds the 1.1 top with 1.1's DEF.

## Release 1.0.1

This is release 1.0.1 of Capella-SSD, made at commit 45d664c (the commits
after it add records, documents and the drc coverage script) from the layout
of run `top_margin` D as `make signoff` rebuilds it from a clean checkout
(run 6 in the run record "Top sign-off"). The RTL, the testbenches, the
tile's flow and its inputs are those of release 1.0, and the tile's figures
equal 1.0's record. The top's placement is that of 1.0, and its routed
layout changed:

* The band-edge supply pairs are drawn at placement, before the first route,
  instead of by the ECO stage over the routed layout. The first detailed
  route closes with no marker, and the ECO stage routes 55 nets again (1.0:
  1,924 for the pairs and those of three electrical passes). It takes 3
  minutes of the top's 23 from synthesis to GDS (1.0: 15 of 30.5).
* The 38 ungated ingress registers take their clock on a branch of their
  own, 30 ps ahead of the registers' mean at SS.
* After the first detailed route, hold cells on setup paths under 25 ps are
  given back where every hold path through them keeps 10 ps on the
  extracted wires: 18 cells, five of them on `op_tvalid` into
  `u_ingress.over`. The top's setup at SS rose from +5.6 to +22.6 ps and
  flat timing's from under 0.1 to +23.7 ps (run record "Top margins and
  the ECO stage's time").
* The ECO stage stops when extraction is refused, instead of skipping its
  electrical passes.

The sign-off configuration and tests changed as follows:

* The top's `[[retimed]]` entry for prescale is gone, since synthesis moved
  none of those registers. The rtl check reads prescale's `delay_valid` as
  one flat vector and pairs its elements in reverse order (run record "RTL
  check of the top"). `signoff/pending` lists this as a `tool:` row, and
  `make top-equiv` stands in for the check. **The top's verdict is OPEN on
  that row alone.**
* A stream bench (`tests/stream_tb.sv`) with the runs `headroom`
  (accumulators past 2^26 of both signs) and `row_maximum` (row maxima 1 to
  15 binades ahead of the next in their beat) is run by both configurations
  as an extra bench. It catches the tile's mutant survivor 17 and the top's
  survivor 16, which release 1.0 left standing.
* `make gate-check` holds every clock gate to its enable and rebuilds the
  tile gates' enables from the schedule, which catches the clock-gate
  survivors that no port can show (run record "Mutant runs").
* The interface note states that the first snapshot after an APB reset can
  date from the reset's start.

Results of `make signoff` at commit 45d664c (run 6), from a clean checkout,
beside two-core drc runs of the tile and short simulations only: 15 of 15
targets passed in 7,002 s (1 h 57 min).

* `ssd_tile`: **SIGNOFF PASS**, 26 checks; the record it wrote is release
  1.0's, unchanged.
* `capella_ssd`: **SIGNOFF OPEN**, 27 checks passed, open on the `tool:`
  row of the rtl check alone. Setup +22.6 ps at SS and hold +4.1 ps at FF
  in both modes, static drop 1.61% on VDD and 1.42% on VSS at 184.19 mW.
* Release runs (`--release`, run record "Release runs"): `ssd_tile`
  **SIGNOFF PASS** with 28 checks and its record equal; `capella_ssd`
  **SIGNOFF FAIL** on the rtl check's `tool:` row alone, since a release
  run lets nothing stand open. The other 29 checks passed, and all 16
  figures equal run 6's record.

Release 1.1's result-stall register is built on this release's layout by
the ECO in `eco/`.

## Status

The figures below come from the 1.2 `make signoff` run at commit 3dd5794
(run record "Functional ECO of release 1.2"), which signed off the tile and
the 1.2 top; `runs/signoff.csv` holds the records of every configuration.

* **RTL freeze** is declared in the plan (section "RTL freeze"). The
  outline at freeze, from `make outline`: tile 83.970 x 83.970 um (7,051.0
  um2) at 67.6%; top 490.590 x 306.720 um (150,473.8 um2, aspect 1.599) at
  62.0%. Both meet the die-area goals of the locked limits.
* `ssd_tile` gives **SIGNOFF PASS** in its whole run and in its release
  run of 1.2 (run record "Release runs").
* `capella_ssd` of release 1.2 gives **SIGNOFF OPEN** on the rtl check's
  `tool:` row alone, with every other check passed. `make ECO=busy_count
  eco-equiv` stands in for that check and passed. The design is therefore
  not signed off by the command's verdict.
* Flat timing across the hierarchy met at SS and FF in both modes, with
  +23.6 ps of setup at SS and +4.2 ps of hold at FF in functional mode.
* Known weaknesses: the SRAMs are empty cells in the top GDS, since the kit
  has no layout for them; the top's 4,104 hold cells exceed the 2,000
  counted in its floorplan (restated by class in the plan), and in 1.0.1
  1,305 of them were not needed on the routed wires; the drc checks ran on
  the windows drawn (run record "DRC coverage"); no coupling-noise analysis
  was run; the first snapshot after an APB reset can be stale (interface
  note, collisions). The tile's own sign-off configuration reads the
  released RTL, whose netlist is that of 1.2; the mended tile assertion is
  run by the 1.2 top's bench in all eight tiles. With the sink at one beat
  in 20 cycles, the `busy_depth` run reached four segments outstanding, not
  five; five came with sinks at one beat in 50 and 300. The mutant
  `empty_not_counted` is caught by one run (`errors`), and `bound_four`
  only by the count's bound assertion. ID reads 0x53534402 in 1.1 and 1.2,
  so software cannot tell the two releases apart by it.

Where the sign-off command does not measure a target, a project script does,
and the table names it.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| function | bit-exact against the model | 12 of 12 runs of the patched top-level testbench and the stream bench pass at the top, and 24 of 24 gate-level runs, every result beat compared; 9 of 9 and 18 of 18 at the tile | sign-off bench and gatesim, whole runs of both levels in the 1.2 `make signoff` |
| throughput | at most 34,500 cycles per 256-token segment at LANES = 8 | 33,895 | bench `workload`, FIGURE segment_cycles |
| latency from the tile input register | at most 12 cycles, equal in all tiles | 11 in all eight tiles, both LANES | `make latency`, `make latency-lanes4` |
| latency from the SRAM read | at most 16 cycles, equal in all tiles | 15 in all eight tiles, both LANES | same |
| core clock, tile | 952 ps at SS, hold at FF, 5% OCV | setup +46.3 ps, hold +8.0 ps | whole run of the tile |
| core clock, top | 952 ps at SS, hold at FF | setup +20.8 ps at SS, hold +4.1 ps at FF, both modes met (tiles by their views); 1.1: +21.4 and +4.1 ps; 1.0.1: +22.6 and +4.1 ps | whole run of the 1.2 top |
| flat timing, top with eight tiles | met at SS and FF, both modes | SS func setup +23.6 ps, hold +14.1 ps; FF func hold +4.2 ps; SS and FF shift met (setup +367.8 ps, hold +4.2 ps) | `make eco-flat-timing` |
| clock, top | insertion and skew | clk at SS: top registers and SRAM pins mean 393.5 ps, spread 155.2 ps (the SRAM pins early on purpose); tile registers mean 408.5 ps, spread 58.4 ps; at FF 251.0 and 253.3 ps | `make eco-flat-timing` |
| static IR drop, tile | at most 1% | 0.30% at 10.6 mW | whole run of the tile |
| static IR drop, top | at most 2%, fed at the bumps | 1.61% on VDD, 1.42% on VSS at 184.19 mW | whole run of the 1.2 top |
| SLVT share | at most 25% at each level | 0% at both levels | `make eco-slvt` |
| outline, tile | 68% utilization at freeze, die area at most 7,051.0 um2 | 83.970 um square, 7,050.96 um2, 67.6% | `make outline`; 74.1% routed, `make figures` |
| outline, top | landscape near 1.6:1, 62% at freeze, die area at most 150,510 um2 | 490.590 x 306.720 um, aspect 1.599, 150,473.8 um2, 62.0% | `make outline`, `make top-check`; 64.2% routed, `make eco-figures` |
| clock, tile | insertion and skew | 165.1 ps mean at SS, 97.5 ps at FF; skew 20.1 and 15.1 ps | `make figures` |
| register fanout to tiles | at most two tiles | two (u_leaf3.tile_rst_n into u_tile6 and u_tile7, the worst) | `make eco-fanout-top` |
| datapath stage balance, routed tile | within 25% of the period (238 ps) | 194.2 ps | `make balance-tile` |
| layers | tile M1 to M6, top M1 to M7, M8 and M9 power only | tile within M6; top signals within M7, M8 and M9 supply only | sign-off routing checks; `make top-check` |
| scan | every chain shifts | 20 of 20 chains flush through the routed 1.2 top (82,208 flops), 2 of 2 through the tile (7,361) | `make eco-scan-top`, `make scan-tile` |
| equivalence | routed netlists equal to the RTL | all levels proved: the tile against the RTL; the 1.0.1, 1.1 and 1.2 tops each synthesized against its RTL and routed against synthesized, with registers paired | `make tile-equiv`, `make top-equiv`, `make ECO=result_stalls eco-equiv`, `make ECO=busy_count eco-equiv` |
| coverage | 90% of lines and branches | tile 100% and 100%; 1.2 top 100% and 99.0% | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | tile 28 of 30 and 16 of 20; 1.2 top 28 of 30 and 19 of 20, one more of each proved equivalent; 6 of 6 mutants of the 1.2 logic caught by `make eco-mutants` | sign-off mutants in the whole runs; run record "Functional ECO of release 1.2" |
| size | about 325,000 placed cells | 8 x 28,340 routed tile cells + 101,003 routed top cells = 327,723, fill left out, taps and ties counted | `make figures`, `make eco-figures` |
| hold cells | in the cell budget (review item 10) | tile 2,115; top 4,104 against 2,000 counted in the floorplan (1.0.1: 4,100), restated in the plan by path class | `make eco-hold-classes` |
| ECO size of 1.2 | at most 20 cells added, 4 removed, 40 nets routed again | 7, 1 and 19 | sign-off goals of the 1.2 top |

## Running

The test command, which CI runs through `.ci/run`:

    make test

It runs six groups of make targets side by side and prints a closing line
`N passed, N failed`. The function group: the model tests, the unit
testbenches, the stream bench, the latency testbench at LANES = 8 and 4,
the sign-off function checks of both levels on the released RTL (lock,
design, bench and coverage, and the mutants at the top), the four-state
reset run and the clock gate check. The layout group: the flow of both
levels at full size through detailed routing and the routing ECO, then the
ECO stages of releases 1.1 and 1.2 in turn on the routed top, each with its
routed slack and router report checked against `signoff/pending`, the early
sign-off run of the placed top, the floorplan check, the routed slack and
router check of the top, the scan flush of every chain in the routed top,
the SLVT share and the tile-fanout rule on the routed top, the count of the
top's hold cells by path class, the check of the committed bump sources and
equivalence of the routed top. Once the tile is built, a third group runs
the early sign-off run of the placed tile, the scan flush of its chains and
equivalence of the routed tile against the RTL. The fourth proves the
synthesized 1.0.1 top and the synthesized 1.2 top against their RTL, and
the routed 1.2 top against its synthesized netlist. The fifth applies the
patches of both ECOs and runs the sign-off function checks (lock, design,
bench, coverage and mutants) on the 1.2 sources, whose bench holds the runs
of both ECOs. The sixth runs the early sign-off run of the 1.2 top. A group
waits for a target that another group builds (`after:` in
`tests/run_checks.sh`).

CI's checks on a clean checkout with an empty HOME, run by `.ci/run` at
commit aa20bf0 at low priority beside the 1.2 top's whole sign-off, passed
35 of 35 in 1,973 s (33 minutes), against an aim of 30 minutes. The layout
group reached the routed 1.0.1 top after 26 minutes, and the two ECO stages
took 2.3 minutes more. The early run of the 1.2 top then ended last, 5
minutes after its layout; the proof of its synthesized netlist had ended
beside the flows, and that of its routed netlist took 11 seconds. At
commit 25203e9, which started that proof only after the ECO layout, CI
passed 34 of 34 in 2,682 s. Release 1.0.1's CI run (commit ae0bc5f) passed
27 of 27 in 1,667 s. No check left CI.

`make` with no target builds the delivered release: the tile and the 1.2
top with their GDS and views. `make signoff` builds both delivered levels
to GDS, runs the whole sign-off of the tile and of the 1.2 top, each with
`--record`, which renews `runs/signoff.csv`, and runs the project scripts
that read those runs: stage balance, utilization and clock figures, flat
timing across the hierarchy, latency, scan flush, the four-state run, the
1.2 mutants of the new logic, SLVT, fanout, hold classes, the tile GDS
check and the hand-off set. On the way it builds the 1.0.1 top and the
1.1 top, whose whole runs are not repeated; their records stay in
`runs/signoff.csv` and `runs/top_signoff.rst` and
`runs/eco_result_stalls.rst`. A release run (`signoff run NAME.toml
--release`) makes every check again against that record and lets nothing
stand open (run record "Release runs"). A whole run of the top needs
about 19 GB, so only one runs at a time beside other work.

Other targets:

| target | what it does |
|---|---|
| `make tile`, `make tile-route`, `make tile-gds`, `make tile-views` | tile flow stages, views for the top |
| `make top-place` | top flow through placement |
| `make top-cts`, `make top-groute-tree`, `make top-route` | top clock tree, global and detailed routing, and the routing ECO |
| `make top-gds`, `make top-views` | the top's GDS (with the tiles' layouts merged, and its check) and its LEF and Liberty views at SS and FF |
| `make handoff` | the hand-off set of the 1.0.1 top under `build/handoff`: GDS, LEF, netlists, Liberty at SS and FF and sign-off SPEF of both levels, stand-alone SDCs per level, mode and corner with their check, a MANIFEST and a SHA256SUMS list |
| `make signoff-tile`, `make signoff-top` | whole sign-off run of the tile or of the 1.0.1 top |
| `make flat-timing` | flat timing of the routed top with eight tiles, SS and FF, both modes, with clock insertion and skew |
| `make figures`, `make balance-tile` | utilization of both levels, tile clock figures, stage balance of the routed tile |
| `make slvt`, `make fanout-top` | SLVT share at both levels, tile fanout of top registers |
| `make hold-classes` | the routed top's hold cells by path class at FF |
| `make bench-stream`, `make gate-check` | the stream bench's runs `headroom` and `row_maximum`; the clock gate check over the top-level testbench's runs |
| `make eco-bench`, `make eco-mutants` | an ECO's patched bench on its patched RTL, and its mutants of the new logic |
| `make eco-layout`, `make eco-gds`, `make eco-views` | an ECO on the routed top of the release before, its GDS and views |
| `make eco-signoff-top`, `make eco-handoff` | whole sign-off of the ECO'd top; the hand-off set of its release |
| `make eco-function`, `make eco-slack`, `make eco-early`, `make eco-equiv-synth`, `make eco-equiv` | the ECO's checks in CI: sign-off's function group on its sources, its routed slack and router report, sign-off's early run, and its proofs |
| `make eco-scan-top`, `make eco-flat-timing`, `make eco-hold-classes`, `make eco-slvt`, `make eco-fanout-top`, `make eco-figures`, `make eco-tile-gds` | the project's checks on the ECO'd top |
| `make scan-tile`, `make scan-top` | scan flush of every chain in the routed netlists |
| `make latency`, `make latency-lanes4`, `make xcheck` | latency testbench; four-state run from both resets |
| `make tile-equiv`, `make top-equiv` | equivalence of the routed netlists against the RTL |
| `make outline` | the outline that the floorplan scripts derive from the RTL's areas |
| `make doc-images` | the pictures under doc/images from the latest layouts |

Every `eco-` target works on the ECO that `ECO` names: `busy_count`
(release 1.2, the default) or `result_stalls` (release 1.1), for example
`make ECO=result_stalls eco-layout`.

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
