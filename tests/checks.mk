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
        flow-check slack-check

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
	signoff run signoff/ssd_tile.toml -j 4 --only lock,design,bench --out build/signoff/ci_ssd_tile

function-top:
	signoff run signoff/capella_ssd.toml -j 4 --only lock,design,bench,mutants --out build/signoff/ci_capella_ssd

# FLOW CHECKS
# Placed timing must meet unless signoff/pending lists the level's slack.
slack-check: tile-place top-place
	python3 flow/check_slack.py build/ssd_tile/reports/place.wns.rpt ssd_tile
	python3 flow/check_slack.py build/capella_ssd/reports/place.wns.rpt capella_ssd

flow-check: top-place
	python3 flow/check_floorplan.py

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

# The tile chains run through the top netlist and its eight tiles, each
# tile taken at its own chain table. The top's own chains 16 to 19 are left
# out until its flops are swapped and stitched.
SCAN_TOP ?= build/scan_top
SCAN_TOP_NETLIST ?= $(TOP)/synth.v
SCAN_TOP_CHAINS ?= 0-15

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

# ALL
CHECKS := model-test bench-tile bench-prescale bench-apb latency latency-lanes4 \
          function-tile function-top tile-early top-early slack-check tile-equiv top-equiv flow-check \
          scan-tile scan-top xcheck

test:
	tests/run_checks.sh $(CHECKS)
