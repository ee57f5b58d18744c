# UNIT TESTBENCHES
# Each bench is built with Verilator and passes when its last line is BENCH PASS.
UNIT_VERILATOR := verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
                  --timescale 1ns/1ps
TILE_BENCH_SOURCES := rtl/capella_pkg.sv rtl/clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.sv \
                      $(filter-out rtl/capella_pkg.sv rtl/clock_gate.sv,$(TILE_RTL)) tb/tile_tb.sv
APB_BENCH_SOURCES := rtl/capella_pkg.sv rtl/sync_bit.sv rtl/reset_sync.sv rtl/clock_gate.sv \
                     tb/models/ICGx1_ASAP7_75t_L.sv rtl/apb_regs.sv tb/apb_regs_tb.sv
PRESCALE_BENCH_SOURCES := $(shell cat tb/prescale_tb.f)

.PHONY: test model-test bench-tile bench-prescale bench-apb function-tile function-top \
        slack-check

build/bench/%/sim: | build/.exists
	mkdir -p $(@D)
	$(UNIT_VERILATOR) --top-module $*_tb -Mdir $(@D) -o sim $(SOURCES) > $(@D)/verilate.log 2>&1 \
	  || { tail -40 $(@D)/verilate.log; exit 1; }

build/bench/tile/sim: SOURCES = $(TILE_BENCH_SOURCES)
build/bench/tile/sim: $(TILE_BENCH_SOURCES) tests/checks.mk
build/bench/prescale/sim: SOURCES = $(PRESCALE_BENCH_SOURCES)
build/bench/prescale/sim: $(PRESCALE_BENCH_SOURCES) tests/checks.mk
build/bench/apb_regs/sim: SOURCES = $(APB_BENCH_SOURCES)
build/bench/apb_regs/sim: $(APB_BENCH_SOURCES) tests/checks.mk

# $(call run_bench,BINARY,PLUSARGS,LOG)
define run_bench
	$(1) $(2) > $(3) 2>&1 || { tail -40 $(3); exit 1; }
	grep -E '^BENCH (PASS|FAIL)' $(3)
	! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $(3)
	grep -v '^- ' $(3) | tail -1 | grep -q '^BENCH PASS'
endef

bench-tile: build/bench/tile/sim
	$(call run_bench,$<,+vectors=tests/cases/tile/tile_vectors.hex,build/bench/tile/run.log)

bench-prescale: build/bench/prescale/sim
	$(call run_bench,$<,+cases=tests/cases/prescale,build/bench/prescale/run.log)

bench-apb: build/bench/apb_regs/sim
	$(call run_bench,$<,+seed=1 +rounds=40,build/bench/apb_regs/run.log)

model-test:
	python3 tests/test_model.py

# SIGN-OFF FUNCTION GROUP
# The top's bench runs on the RTL of both levels. Mutants are drawn at the top,
# where every module of the engine is instantiated.
function-tile:
	signoff run signoff/ssd_tile.toml -j 4 --only lock,design,bench,coverage --out build/signoff/ci_ssd_tile

function-top:
	signoff run signoff/capella_ssd.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/ci_capella_ssd

# FLOW CHECKS
# Routed timing at both corners must meet, and the router leave no violation
# or unrouted net, unless signoff/pending lists the level's slack or routing.
slack-check: tile-route top-route
	python3 flow/check_slack.py build/ssd_tile/reports/route.wns.rpt ssd_tile --route build/ssd_tile/reports/route.rpt
	python3 flow/check_slack.py build/capella_ssd/reports/route.wns.rpt capella_ssd --route build/capella_ssd/reports/route.rpt

# SCAN SHIFT AND RESET X-CHECK
# Simulations of our own beside sign-off. Every scan chain is flushed in the
# netlists, and the top RTL is run in four states from its resets.
.PHONY: scan-tile scan-top xcheck

include tools/sim.mk

SCAN_CELLS := build/scan_cells
CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))

# The kit models its RVT cells only. The LVT cells have the same functions,
# so the run gets a copy under their names.
$(SCAN_CELLS)/cells_lvt.v: $(CELL_MODELS) | build/.exists
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(CELL_MODELS) > $@

# $(call scan_flush,NETLIST,TOP,FOLDER,OPTIONS OF scan_chains.py,MORE SOURCES)
define scan_flush
	mkdir -p $(3)
	python3 tests/scan_chains.py $(1) $(2) $(3) $(4) > $(3)/chains.log 2>&1 \
	  || { cat $(3)/chains.log; exit 1; }
	cat $(3)/chains.log
	printf '%s\n' $(CELL_MODELS) $(SCAN_CELLS)/cells_lvt.v $(5) $(1) $(3)/scan_dut.sv tb/scan_tb.sv > $(3)/scan.f
	$(call run_bench,$(SIM) $(SIM_THREADS) -f $(3)/scan.f --top scan_tb $(SIM_NETLIST),+chains=$(3)/chains.hex,$(3)/scan.log)
	grep -E '^(chain|scan:)' $(3)/scan.log
endef

SCAN_TILE ?= build/scan_tile
SCAN_TILE_NETLIST ?= $(SCAN_TILE)/final.v

$(SCAN_TILE)/final.v: $(TILE)/final.odb flow/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_FILE=$@ $(call pnr,flow/write_netlist.tcl,$(SCAN_TILE)/netlist.log) > /dev/null

scan-tile: $(SCAN_TILE_NETLIST) $(SCAN_CELLS)/cells_lvt.v tests/scan_chains.py tb/scan_tb.sv
	$(call scan_flush,$(SCAN_TILE_NETLIST),ssd_tile,$(SCAN_TILE),--clock clk --hold rst_n=1)

# All twenty chains run through the routed top netlist and its eight tiles,
# each tile taken at its own chain table.
SCAN_TOP ?= build/scan_top
SCAN_TOP_NETLIST ?= $(SCAN_TOP)/final.v
SCAN_TOP_CHAINS ?= 0-19

$(SCAN_TOP)/final.v: $(TOP)/final.odb flow/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_FILE=$@ $(call pnr,flow/write_netlist.tcl,$(SCAN_TOP)/netlist.log) > /dev/null

scan-top: scan-tile $(SCAN_TOP_NETLIST)
	$(call scan_flush,$(SCAN_TOP_NETLIST),capella_ssd,$(SCAN_TOP),--clock clk --clock apb_clk \
	  --hold rst_n=1 --hold apb_rst_n=1 --block ssd_tile=$(SCAN_TILE) --chains $(SCAN_TOP_CHAINS),\
	  $(SCAN_TILE_NETLIST) tb/models/fakeram7_256x256.sv)

# One short segment of the lengths run follows both resets. Its L of 9 leaves
# rows 9 to 15 of the second group without a token. The random starts put the
# whole top in two states and keep the testbench in four.
XCHECK ?= build/xcheck
XCHECK_RTL ?= rtl/capella_pkg.sv $(filter-out rtl/capella_pkg.sv,$(sort $(wildcard rtl/*.sv)))
XCHECK_SOURCES = tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram7_256x256.sv $(XCHECK_RTL) tb/xcheck_tb.sv
XCHECK_CASE := tests/cases/lengths
XCHECK_SEEDS := 1 2 3 4

xcheck: $(XCHECK_SOURCES) | build/.exists
	mkdir -p $(XCHECK)
	printf '%s\n' $(XCHECK_SOURCES) > $(XCHECK)/xcheck.f
	$(call run_bench,$(SIM) $(SIM_THREADS) -f $(XCHECK)/xcheck.f --top xcheck_tb --seed 1,+case=$(XCHECK_CASE),$(XCHECK)/four_state.log)
	for seed in $(XCHECK_SEEDS); do \
	  log=$(XCHECK)/random_$$seed.log; \
	  $(SIM) $(SIM_THREADS) -f $(XCHECK)/xcheck.f --top xcheck_tb --seed $$seed $(call sim_random_start,$$seed,capella_ssd) \
	    +case=$(XCHECK_CASE) > $$log 2>&1 || { tail -40 $$log; exit 1; }; \
	  grep -v '^- ' $$log | tail -1 | grep -q '^BENCH PASS' || { tail -40 $$log; exit 1; }; \
	  echo "random start $$seed: BENCH PASS"; \
	done

# STREAM BENCH AND CLOCK GATE CHECK
# The gate check runs every run of the top-level testbench with its
# checkers bound into the RTL, and passes when the checkers of all eight
# tiles and of every clock gate report no error. GATE_RTL may name a
# modified copy of the RTL.
.PHONY: bench-stream gate-check

STREAM_BENCH_SOURCES := rtl/capella_pkg.sv $(filter-out rtl/capella_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                        tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram7_256x256.sv tests/stream_tb.sv

build/bench/stream/sim: SOURCES = $(STREAM_BENCH_SOURCES)
build/bench/stream/sim: $(STREAM_BENCH_SOURCES) tests/checks.mk

bench-stream: build/bench/stream/sim
	$(call run_bench,$<,+test=headroom,build/bench/stream/headroom.log)
	$(call run_bench,$<,+test=row_maximum,build/bench/stream/row_maximum.log)

GATE_CHECK ?= build/gate_check
GATE_RTL ?= rtl/capella_pkg.sv $(filter-out rtl/capella_pkg.sv,$(sort $(wildcard rtl/*.sv)))
GATE_RUNS := workload:1 lengths:2 stalls:3 core_reset:4 apb_reset:5 errors:6 numerics:7 stalls:11 tail:12
GATE_PASSED := ^tile gate check .*: [1-9][0-9]* gates, [1-9][0-9]* cycles, 0 errors

gate-check: | build/.exists
	mkdir -p $(GATE_CHECK)
	printf '%s\n' tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram7_256x256.sv $(GATE_RTL) \
	  tb/capella_tb.sv tests/gate_check.sv > $(GATE_CHECK)/gate_check.f
	for run in $(GATE_RUNS); do \
	  test=$${run%:*}; seed=$${run#*:}; log=$(GATE_CHECK)/$${test}_$$seed.log; \
	  $(SIM) $(SIM_THREADS) -f $(GATE_CHECK)/gate_check.f --top capella_tb --seed 1 +test=$$test +seed=$$seed \
	    > $$log 2>&1 || { grep -m 20 ERROR $$log; tail -20 $$log; exit 1; }; \
	  grep -q '^BENCH PASS' $$log && grep -q '^clock gate check: [1-9][0-9]* gates, .* 0 errors' $$log \
	    && [ $$(grep -c -E '$(GATE_PASSED)' $$log) -eq 8 ] || { tail -20 $$log; exit 1; }; \
	  echo "$$test seed $$seed: $$(grep '^clock gate check' $$log), eight tiles with no error"; \
	done


# PROJECT FIGURES
# Stage balance, SLVT share, tile fanout, flat timing, utilization and clock
# figures, none of which sign-off measures. Each run prints its figure and
# fails on a missing or unreadable input. The tile is read from its sign-off
# run, whose netlist and parasitics match its final layout.
CHECK_STA := sta -threads 4 -no_splash -exit
CHECK_SIGNOFF_TILE ?= build/signoff/ssd_tile
CHECK_TILE_NETLIST ?= $(CHECK_SIGNOFF_TILE)/layout/final.v
CHECK_TILE_SPEF ?= $(CHECK_SIGNOFF_TILE)/parasitics
CHECK_TILE_DEF ?= $(TILE)/final.def
CHECK_TILE_FINAL ?= $(TILE)/final.v
CHECK_LEFS := $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(TILE_LEF)
CHECK_KIND_LIBS := $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SS_nldm_2*.lib*))

# The top is read from its routed layout, and the checks fail without it.
TOP_LATEST_DEF = $(wildcard $(TOP)/final.def)
TOP_LATEST_DB = $(wildcard $(TOP)/final.odb)

.PHONY: balance-tile slvt fanout-top flat-timing figures hold-classes

balance-tile:
	mkdir -p build/checks_balance
	CHECK_NETLIST=$(CHECK_TILE_NETLIST) CHECK_SPEF=$(CHECK_TILE_SPEF)/SS.spef CHECK_SDC=$(TILE_FUNC_SDC) \
	  $(CHECK_STA) flow/checks/stage_balance.tcl 2>&1 | tee build/checks_balance/balance.log

slvt:
	test -n "$(TOP_LATEST_DEF)" || { echo "no routed layout of the top in $(TOP)"; exit 1; }
	mkdir -p build/checks_slvt
	python3 flow/checks/slvt_share.py --level ssd_tile=$(CHECK_TILE_FINAL) --level capella_ssd=$(TOP_LATEST_DEF) \
	  $(addprefix --lef ,$(CHECK_LEFS)) 2>&1 | tee build/checks_slvt/slvt.log

fanout-top:
	test -n "$(TOP_LATEST_DEF)" || { echo "no routed layout of the top in $(TOP)"; exit 1; }
	mkdir -p build/checks_fanout
	python3 flow/checks/tile_fanout.py $(TOP_LATEST_DEF) $(addprefix --lef ,$(CHECK_LEFS)) \
	  $(addprefix --liberty ,$(CHECK_KIND_LIBS)) 2>&1 | tee build/checks_fanout/fanout.log

figures:
	test -n "$(TOP_LATEST_DEF)" || { echo "no routed layout of the top in $(TOP)"; exit 1; }
	mkdir -p build/checks_figures
	python3 flow/checks/utilization.py --tile $(CHECK_TILE_DEF) --top $(TOP_LATEST_DEF) \
	  $(addprefix --lef ,$(CHECK_LEFS)) --tile-target $(TILE_UTILIZATION) 2>&1 | tee build/checks_figures/utilization.log
	for corner in ss ff; do \
	  CHECK_CORNER=$$corner CHECK_NETLIST=$(CHECK_TILE_NETLIST) CHECK_SPEF=$(CHECK_TILE_SPEF)/$${corner^^}.spef \
	    CHECK_SDC=$(TILE_FUNC_SDC) $(CHECK_STA) flow/checks/clock_figures.tcl 2>&1 \
	    | tee build/checks_figures/clock_$$corner.log || exit 1; \
	done

# FLAT TIMING
# The top's routed netlist is linked with eight copies of the tile's, one
# session for each corner and mode, with the parasitics that the sign-off
# runs of both levels extracted. Each run joins the two parts of every net
# at a tile pin and counts the nets that hold both, one or none. The runs
# take the layout tool's timer, which joins the parts in full. The
# stand-alone timer lost up to 0.44 fF at the pin on 588 of the 1,040 nets
# out of the tiles, and took over ten times as long.
CHECK_SIGNOFF_TOP ?= build/signoff/capella_ssd
TOP_SPEF_SS ?= $(CHECK_SIGNOFF_TOP)/parasitics/SS.spef
TOP_SPEF_FF ?= $(CHECK_SIGNOFF_TOP)/parasitics/FF.spef
FLAT := build/checks_flat
FLAT_LINES := ^(top |tile |constraints|corner|boundary|one side|into the|out of the|parasitics|ss |ff |PASS|FAIL|Error|\[ERROR)

# The top's database is read as it stands and is no prerequisite, so that
# these runs never start the top's flow.
flat-timing:
	test -n "$(TOP_LATEST_DB)" || { echo "no routed database of the top in $(TOP)"; exit 1; }
	mkdir -p $(FLAT)
	NETLIST_DB=$(TOP_LATEST_DB) NETLIST_FILE=$(FLAT)/capella_ssd.v \
	  $(call pnr,flow/write_netlist.tcl,$(FLAT)/netlist.log) > /dev/null
	echo "top netlist written from $(TOP_LATEST_DB)"
	status=0; \
	for run in "ss func $(TOP_SPEF_SS)" "ff func $(TOP_SPEF_FF)" "ss shift $(TOP_SPEF_SS)" "ff shift $(TOP_SPEF_FF)"; do \
	  set -- $$run; \
	  CHECK_CORNER=$$1 CHECK_MODE=$$2 CHECK_TOP_SPEF=$$3 CHECK_TOP_NETLIST=$(FLAT)/capella_ssd.v \
	    CHECK_TILE_NETLIST=$(CHECK_TILE_NETLIST) CHECK_TILE_SPEF=$(CHECK_TILE_SPEF)/$${1^^}.spef SRAM_LIB=$(SRAM_LIB) \
	    $(call pnr,flow/checks/flat_timing.tcl,$(FLAT)/$$1_$$2.log) > /dev/null || status=1; \
	  grep -E '$(FLAT_LINES)' $(FLAT)/$$1_$$2.log; \
	done; \
	exit $$status

# HOLD CELLS BY PATH CLASS
# The routed top's hold cells, each counted once by the class of the worst
# hold path through it at FF, with the flow's own extraction.
HOLD_CLASSES := build/checks_hold

hold-classes:
	test -n "$(TOP_LATEST_DB)" || { echo "no routed database of the top in $(TOP)"; exit 1; }
	mkdir -p $(HOLD_CLASSES)
	status=0; CHECK_DB=$(TOP_LATEST_DB) CHECK_SPEF=$(TOP)/final.spef \
	  $(call pnr,flow/checks/hold_classes.tcl,$(HOLD_CLASSES)/hold_classes.log) > /dev/null || status=1; \
	sed -n '/^class/,$$p' $(HOLD_CLASSES)/hold_classes.log | grep -v '^\[' ; exit $$status

# ECO CHECKS
# Each ECO of the delivered release is built in a make of its own
# (eco/eco_checks.mk), and its stage's routed slack and router report are
# checked. The last ECO, which is the delivered top, also gets sign-off's
# function group on its patched sources (whose bench holds the runs of
# every ECO), sign-off's early run and equivalence.
ECO_CI = $(ECOS)
ECO_DELIVERED = $(lastword $(ECOS))

sources-eco-%:
	$(MAKE) --no-print-directory ECO=$* eco-rtl eco-tb

function-eco-%:
	$(MAKE) --no-print-directory ECO=$* eco-function

layout-eco-%:
	$(MAKE) --no-print-directory ECO=$* eco-slack

equiv-synth-eco-%:
	$(MAKE) --no-print-directory ECO=$* eco-equiv-synth

equiv-eco-%:
	$(MAKE) --no-print-directory ECO=$* eco-equiv

early-eco-%:
	$(MAKE) --no-print-directory ECO=$* eco-early

# ALL
# CI runs six groups side by side. The first holds the model, the unit,
# stream and latency benches, sign-off's function group with coverage and
# mutants, the four-state reset run and the clock gate check. The second
# runs the flow of both levels through detailed routing, sign-off's early
# check of the placed top, the floorplan check, the routed slack and router
# checks, the scan flush of the top's chains, the SLVT and fanout rules on
# the routed top, the top's hold cells by class, the check of the committed
# bump sources and the routed top's equivalence. The third starts when the
# tile is built and runs, beside the top's flow, sign-off's early check of
# the placed tile, the scan flush of its chains and the tile's equivalence;
# the fourth proves the synthesized top against the RTL as soon as synthesis
# ends. The fifth applies the patches of every ECO and runs sign-off's
# function group on the delivered ECO's sources. Once the top is routed, the
# layout group runs each ECO stage in turn with its slack and router check,
# and then the delivered top's early run and the proof of its routed
# netlist go on in the sixth and fourth groups. The fourth proves the
# delivered top's synthesized netlist against its patched RTL beside the
# flows. A group that reaches a target which another group builds waits for
# it (tests/run_checks.sh). The stage balance, the clock figures and flat
# timing read the sign-off runs of both levels, so they follow them in make
# signoff.
CHECKS_FUNCTION := model-test bench-tile bench-prescale bench-apb bench-stream latency latency-lanes4 \
                   function-tile function-top xcheck gate-check
CHECKS_LAYOUT = tile top-synth top-route $(foreach eco,$(ECO_CI),after:sources-eco-$(eco) layout-eco-$(eco)) \
                top-early top-check slack-check after:scan-tile scan-top slvt fanout-top hold-classes \
                bumps-check after:top-equiv-synth top-equiv
CHECKS_TILE_LAYOUT := after:tile tile-early scan-tile tile-equiv
CHECKS_TOP_PROOF = after:top-synth top-equiv-synth after:sources-eco-$(ECO_DELIVERED) \
                   equiv-synth-eco-$(ECO_DELIVERED) after:layout-eco-$(ECO_DELIVERED) equiv-eco-$(ECO_DELIVERED)
CHECKS_ECO_FUNCTION = $(foreach eco,$(ECO_CI),sources-eco-$(eco)) function-eco-$(ECO_DELIVERED)
CHECKS_ECO_EARLY = after:layout-eco-$(ECO_DELIVERED) early-eco-$(ECO_DELIVERED)

test:
	tests/run_checks.sh "$(CHECKS_FUNCTION)" "$(CHECKS_LAYOUT)" "$(CHECKS_TILE_LAYOUT)" \
	  "$(CHECKS_TOP_PROOF)" "$(CHECKS_ECO_FUNCTION)" "$(CHECKS_ECO_EARLY)"

# DELIVERED RELEASE
# The tile and the top of the last release, which is the last ECO's top, to
# GDS and views.
.PHONY: all

all: tile eco-gds eco-views

# SIGN-OFF
# Both delivered levels are built to GDS and signed off, then the project's
# own checks run on those results. The tile is built first, since the top
# reads its views; then two groups run side by side. The first holds the
# tile's benches and whole run with the checks that read it, and then the
# patched bench's mutants of the last ECO. The second builds the released
# top of 1.0.1, applies every ECO in turn, signs off the delivered top and
# runs the checks that read both levels. The earlier tops are stages on the
# way, and their whole runs stand in runs/signoff.csv from their releases.
# Each whole run renews its level's figures there.
SIGNOFF_TILE_CHECKS := latency latency-lanes4 xcheck signoff-tile balance-tile scan-tile eco-mutants
SIGNOFF_TOP_CHECKS := eco-gds eco-views eco-signoff-top figures eco-flat-timing eco-scan-top eco-slvt \
                      eco-fanout-top eco-figures eco-hold-classes eco-tile-gds eco-handoff

.PHONY: signoff signoff-tile signoff-top

signoff-tile: tile
	signoff run signoff/ssd_tile.toml -j 8 --record

signoff-top: tile top-gds
	signoff run signoff/capella_ssd.toml -j 8 --record

signoff:
	$(MAKE) --no-print-directory tile
	tests/run_checks.sh "$(SIGNOFF_TILE_CHECKS)" "$(SIGNOFF_TOP_CHECKS)"


# README PICTURE
# The small picture of the placed top that the README shows. The placer's
# picture is drawn large, because small cells vanish below about 2000 pixels,
# and is then scaled down.
.PHONY: doc-images

doc-images: $(TOP)/place.png $(TOP)/congestion.png $(TILE)/place.png $(TOP)/final.png $(TILE)/final.png $(ECO_TOP)/final.png
	mkdir -p doc/images
	convert $(TOP)/final.png -resize 1000x doc/images/capella_ssd_route.png
	convert $(TOP)/place.png -resize 800x doc/images/capella_ssd_place.png
	convert $(TOP)/congestion.png -resize 800x doc/images/capella_ssd_congestion.png
	convert $(TILE)/place.png -resize 500x doc/images/ssd_tile_place.png
	convert $(TILE)/final.png -resize 500x doc/images/ssd_tile_route.png
	convert $(ECO_TOP)/final.png -resize 1000x doc/images/capella_ssd_eco_route.png

# OUTLINE AT FREEZE
# Each level's floorplan stage sizes its die from the synthesized netlist's
# cell area at the utilization that the specification gives: the tile's
# cells and scan flops over the core, the top's cells, tiles and budgeted
# hold buffers over the core less the SRAMs, their halos and the keep-out.
.PHONY: outline

outline: $(TILE)/floorplan.odb $(TOP)/floorplan.odb
	@awk '/^cell area/ {area = $$0} /^die/ {printf "ssd_tile     die %s x %s um, %.1f um2\n", $$2, $$4, $$2 * $$4} \
	  /^utilization/ {print "ssd_tile     utilization " $$2 " %, " area}' $(TILE)/reports/floorplan.rpt
	@awk '/^cells/ {area = $$0} /^outline/ {printf "capella_ssd  die %s x %s um, %.1f um2\n", $$2, $$4, $$2 * $$4} \
	  /^utilization/ {print "capella_ssd  utilization " $$2 " %, " area}' $(TOP)/reports/floorplan.rpt
