SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

# KIT
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT := LVT RVT

SS_LIBS := $(foreach vt,$(VT),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Registers and clock gates are LVT only. Fractional sizes
# crowd the pins, and DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* DHL* DLL* \
            DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R ICG*_ASAP7_75t_R
# Synthesis maps plain flops only; the floorplan swaps them for scan flops.
SYNTH_DONT_USE := SDF*

MACRO_LIBS :=
BLACKBOXES :=

export PLATFORM_DIR SS_LIBS TECH_LEF CELL_LEFS DONT_USE SYNTH_DONT_USE MACRO_LIBS BLACKBOXES

# CONTENT STAMPS
# A stage reruns only when the content of its inputs or settings changes.
# $(call stamp,FILES,SETTINGS)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

build/.exists:
	mkdir -p "$$(readlink -f build)"
	touch $@

# TILE
TILE := build/ssd_tile
TILE_RTL := rtl/capella_pkg.sv \
            rtl/tile_control.sv \
            rtl/c_row.sv \
            rtl/score_lane.sv \
            rtl/score_reduce.sv \
            rtl/fixed_to_bf16.sv \
            rtl/out_lane.sv \
            rtl/row_accum.sv \
            rtl/row_output.sv \
            rtl/ssd_tile.sv \
            rtl/clock_gate.sv
TILE_FUNC_SDC := constraints/ssd_tile.func.sdc
TILE_UTILIZATION := 0.68
TILE_PLACE_DENSITY := 0.76

export TILE_FUNC_SDC TILE_UTILIZATION TILE_PLACE_DENSITY

.PHONY: tile tile-synth tile-floorplan tile-pdn tile-place tile-cts tile-image tile-early

tile: tile-place tile-image
tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-pdn: $(TILE)/pdn.odb
tile-place: $(TILE)/place.odb
tile-cts: $(TILE)/cts.odb
tile-image: $(TILE)/place.png

$(TILE)/synth.stamp: FORCE | build/.exists
	$(call stamp,$(TILE_RTL) $(TILE_FUNC_SDC) tools/synth.tcl tools/tools.mk,$(SS_LIBS) $(DONT_USE) $(SYNTH_DONT_USE))

$(TILE)/synth.v: $(TILE)/synth.stamp
	mkdir -p $(TILE)/reports $(TILE)/logs
	$(SYNTH) ssd_tile $(TILE_FUNC_SDC) $@ $(TILE)/reports $(TILE_RTL) 2>&1 | tee $(TILE)/logs/synth.log

$(TILE)/floorplan.stamp: FORCE | $(TILE)/synth.v
	$(call stamp,$(TILE)/synth.v flow/libraries.tcl flow/tile_floorplan.tcl flow/scan_swap.tcl flow/tile_pins.tcl tools/tools.mk,$(TILE_UTILIZATION) $(DONT_USE))

$(TILE)/floorplan.odb: $(TILE)/floorplan.stamp
	$(call pnr,flow/tile_floorplan.tcl,$(TILE)/logs/floorplan.log)

$(TILE)/pdn.stamp: FORCE | $(TILE)/floorplan.odb
	$(call stamp,$(TILE)/floorplan.odb flow/libraries.tcl flow/tile_pdn.tcl tools/tools.mk,)

$(TILE)/pdn.odb: $(TILE)/pdn.stamp
	$(call pnr,flow/tile_pdn.tcl,$(TILE)/logs/pdn.log)

$(TILE)/place.stamp: FORCE | $(TILE)/pdn.odb
	$(call stamp,$(TILE)/pdn.odb $(TILE_FUNC_SDC) flow/libraries.tcl flow/tile_place.tcl flow/scan_stitch.tcl flow/timing_report.tcl tools/tools.mk,$(TILE_PLACE_DENSITY) $(DONT_USE))

$(TILE)/place.odb: $(TILE)/place.stamp
	$(call pnr,flow/tile_place.tcl,$(TILE)/logs/place.log)

$(TILE)/cts.stamp: FORCE | $(TILE)/place.odb
	$(call stamp,$(TILE)/place.odb $(TILE_FUNC_SDC) flow/libraries.tcl flow/tile_cts.tcl flow/timing_report.tcl tools/tools.mk,$(DONT_USE))

$(TILE)/cts.odb: $(TILE)/cts.stamp
	$(call pnr,flow/tile_cts.tcl,$(TILE)/logs/cts.log)

$(TILE)/place.png: $(TILE)/place.odb flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TILE)/place.def LAYOUT_IMAGE=$@ \
	  openroad -threads 4 -no_splash -exit flow/layout_image.tcl 2>&1 | tee $(TILE)/logs/image.log

tile-early: $(TILE)/place.odb
	signoff run signoff/ssd_tile.toml -j 4 --early $(TILE)/place.def

# TOP
# The tiles stay black boxes until their timing views are built.
TOP := build/capella_ssd
TOP_RTL := rtl/capella_pkg.sv \
           rtl/reset_sync.sv \
           rtl/sync_bit.sv \
           rtl/clock_gate.sv \
           rtl/ssd_sram.sv \
           rtl/apb_regs.sv \
           rtl/op_ingress.sv \
           rtl/prescale_decay.sv \
           rtl/prescale_exp.sv \
           rtl/prescale_scaler.sv \
           rtl/prescale.sv \
           rtl/row_exponent_store.sv \
           rtl/sram_writer.sv \
           rtl/seq_control.sv \
           rtl/feeder_pair.sv \
           rtl/bx_feeder.sv \
           rtl/c_load_side.sv \
           rtl/c_loader.sv \
           rtl/drain.sv \
           rtl/bcast_leaf.sv \
           rtl/ssd_tile.sv \
           rtl/capella_ssd.sv
TOP_FUNC_SDC := constraints/capella_ssd.func.sdc
SRAM_LIB := $(LIB_DIR)/fakeram7_256x256.lib

.PHONY: top-synth
top-synth: $(TOP)/synth.v

$(TOP)/synth.stamp: FORCE | build/.exists
	$(call stamp,$(TOP_RTL) $(TOP_FUNC_SDC) tools/synth.tcl tools/tools.mk,$(SS_LIBS) $(SRAM_LIB) $(DONT_USE) $(SYNTH_DONT_USE))

$(TOP)/synth.v: $(TOP)/synth.stamp
	mkdir -p $(TOP)/reports $(TOP)/logs
	MACRO_LIBS="$(SRAM_LIB)" BLACKBOXES=ssd_tile \
	  $(SYNTH) capella_ssd $(TOP_FUNC_SDC) $@ $(TOP)/reports $(TOP_RTL) 2>&1 | tee $(TOP)/logs/synth.log

# TESTS
.PHONY: test clean-tile FORCE
test:
	@echo "no tests yet"

clean-tile:
	rm -rf $(TILE)

FORCE:

# Runs a script in a session with the kit's settings: make run-pnr SCRIPT=FILE
.PHONY: run-pnr
run-pnr:
	$(call pnr,$(SCRIPT),build/run-pnr.log)

# LATENCY
# The latency testbench taps registers inside the tiles and the feeder. The
# LANES = 4 run compiles a copy of the package, because the RTL takes no override.
LATENCY_RTL := $(filter-out rtl/capella_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LATENCY_SOURCES := $(LATENCY_RTL) $(sort $(wildcard tb/models/*.sv)) tb/latency_tb.sv
LATENCY_CASE := tests/cases/latency/segments
LATENCY_VERILATOR := verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
                     --top-module latency_tb

.PHONY: latency latency-lanes4

latency: build/latency/latency.log
latency-lanes4: build/latency_lanes4/latency.log

build/latency/obj/latency_tb: rtl/capella_pkg.sv $(LATENCY_SOURCES) | build/.exists
	mkdir -p $(@D)
	$(LATENCY_VERILATOR) -Mdir $(@D) -o latency_tb rtl/capella_pkg.sv $(LATENCY_SOURCES) \
	  > build/latency/verilate.log 2>&1 || { tail -40 build/latency/verilate.log; exit 1; }

build/latency_lanes4/capella_pkg.sv: rtl/capella_pkg.sv | build/.exists
	mkdir -p $(@D)
	sed 's/localparam int LANES = 8;/localparam int LANES = 4;/' $< > $@
	grep -q 'localparam int LANES = 4;' $@

build/latency_lanes4/obj/latency_tb: build/latency_lanes4/capella_pkg.sv $(LATENCY_SOURCES)
	mkdir -p $(@D)
	$(LATENCY_VERILATOR) -Mdir $(@D) -o latency_tb $< $(LATENCY_SOURCES) \
	  > build/latency_lanes4/verilate.log 2>&1 || { tail -40 build/latency_lanes4/verilate.log; exit 1; }

build/latency/latency.log build/latency_lanes4/latency.log: %/latency.log: %/obj/latency_tb \
  $(LATENCY_CASE).ops.hex $(LATENCY_CASE).info.hex
	$< +case=$(LATENCY_CASE) > $@.new 2>&1 || { cat $@.new; exit 1; }
	cat $@.new
	grep -q '^BENCH PASS' $@.new
	mv $@.new $@
