SHELL := bash
.DEFAULT_GOAL := all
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
# Each make writes the new stamp under a name of its own, so that makes that
# run side by side and reach the same stage never meet on it.
# $(call stamp,FILES,SETTINGS)
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(1); echo '$(2)'; } > $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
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
FF_LIBS := $(subst _SS_nldm_,_FF_nldm_,$(SS_LIBS))
TILE_SETUP_MARGIN := 10
TILE_HOLD_MARGIN := 5
TILE_LAYER_ADJUSTMENT := 0.25

export TILE_FUNC_SDC TILE_UTILIZATION TILE_PLACE_DENSITY FF_LIBS \
       TILE_SETUP_MARGIN TILE_HOLD_MARGIN TILE_LAYER_ADJUSTMENT

.PHONY: tile tile-synth tile-floorplan tile-pdn tile-place tile-cts tile-groute tile-route \
        tile-gds tile-views tile-image tile-early

tile: tile-gds tile-views tile-image
tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-pdn: $(TILE)/pdn.odb
tile-place: $(TILE)/place.odb
tile-cts: $(TILE)/cts.odb
tile-groute: $(TILE)/groute.odb
tile-route: $(TILE)/final.odb
tile-gds: $(TILE)/final.gds
tile-views: $(TILE)/views/ssd_tile.lef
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
	$(call stamp,$(TILE)/place.odb $(TILE_FUNC_SDC) flow/tile_corners.tcl flow/tile_cts.tcl tools/pnr_hooks.tcl flow/scan_stitch.tcl flow/tile_scan_order.tcl flow/timing_report.tcl flow/tile_corner_report.tcl tools/tools.mk,$(FF_LIBS) $(DONT_USE) $(TILE_SETUP_MARGIN) $(TILE_HOLD_MARGIN))

$(TILE)/cts.odb: $(TILE)/cts.stamp
	$(call pnr,flow/tile_cts.tcl,$(TILE)/logs/cts.log)

$(TILE)/groute.stamp: FORCE | $(TILE)/cts.odb
	$(call stamp,$(TILE)/cts.odb $(TILE_FUNC_SDC) flow/tile_corners.tcl flow/tile_groute.tcl flow/timing_report.tcl flow/tile_corner_report.tcl tools/tools.mk,$(FF_LIBS) $(DONT_USE) $(TILE_SETUP_MARGIN) $(TILE_HOLD_MARGIN) $(TILE_LAYER_ADJUSTMENT))

$(TILE)/groute.odb: $(TILE)/groute.stamp
	$(call pnr,flow/tile_groute.tcl,$(TILE)/logs/groute.log)

$(TILE)/route.stamp: FORCE | $(TILE)/groute.odb
	$(call stamp,$(TILE)/groute.odb $(TILE)/groute.guide $(TILE_FUNC_SDC) flow/tile_corners.tcl flow/tile_route.tcl flow/timing_report.tcl flow/tile_corner_report.tcl tools/tools.mk,$(FF_LIBS) $(DONT_USE) $(TILE_SETUP_MARGIN) $(TILE_HOLD_MARGIN))

$(TILE)/final.odb: $(TILE)/route.stamp
	$(call pnr,flow/tile_route.tcl,$(TILE)/logs/route.log)

# The kit's cell layouts are read where they lie.
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
LAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

$(TILE)/gds.stamp: FORCE | $(TILE)/final.odb
	$(call stamp,$(TILE)/final.def flow/tile_gds.py,$(CELL_GDS) $(LAYOUT_TECH) $(TECH_LEF) $(CELL_LEFS))

$(TILE)/final.gds: $(TILE)/gds.stamp
	klayout -zz -r flow/tile_gds.py \
	  -rd def=$(TILE)/final.def -rd out=$@ -rd tech=$(LAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS)" -rd cells="$(CELL_GDS)" \
	  2>&1 | tee $(TILE)/logs/gds.log

# The views are timed without the driving cell on the clock pin, which
# would otherwise be counted into every arc. The top drives each tile's clock
# pin early by the insertion delay in latency_CORNER.rpt.
$(TILE)/views.stamp: FORCE | $(TILE)/final.odb
	$(call stamp,$(TILE)/final.odb $(TILE)/final.spef $(TILE_FUNC_SDC) flow/tile_views.tcl tools/tools.mk,$(SS_LIBS) $(FF_LIBS))

$(TILE)/views/ssd_tile.lef $(TILE)/views/ssd_tile_ss.lib $(TILE)/views/ssd_tile_ff.lib &: $(TILE)/views.stamp
	mkdir -p $(TILE)/views
	sed 's/^\(set_driving_cell .*\)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' $(TILE_FUNC_SDC) > $(TILE)/views/ssd_tile.views.sdc
	grep -q 'all_inputs -no_clocks' $(TILE)/views/ssd_tile.views.sdc
	VIEW_CORNER=ss $(call pnr,flow/tile_views.tcl,$(TILE)/logs/views_ss.log)
	VIEW_CORNER=ff $(call pnr,flow/tile_views.tcl,$(TILE)/logs/views_ff.log)
	cat $(TILE)/views/latency_ss.rpt $(TILE)/views/latency_ff.rpt

$(TILE)/place.png: $(TILE)/place.odb flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TILE)/place.def LAYOUT_IMAGE=$@ \
	  openroad -threads 4 -no_splash -exit flow/layout_image.tcl 2>&1 | tee $(TILE)/logs/image.log

$(TILE)/final.png: $(TILE)/final.odb flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TILE)/final.def LAYOUT_IMAGE=$@ \
	  openroad -threads 4 -no_splash -exit flow/layout_image.tcl 2>&1 | tee $(TILE)/logs/final_image.log

tile-early: $(TILE)/place.odb
	signoff run signoff/ssd_tile.toml -j 4 --early $(TILE)/place.def --out build/signoff/ssd_tile.early

# TOP
# The tiles stay black boxes until their timing views are built.
TOP ?= build/capella_ssd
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

# TOP FLOORPLAN AND PLACEMENT
# Floorplan, power grid and placement of the top, a global route of the
# placed design with its congestion map, the floorplan check and the early
# sign-off run on the placed DEF. TOP may name another folder under build/
# for a trial layout, which then needs its own copy of synth.v.
TILE_LEF := $(TILE)/views/ssd_tile.lef
TILE_LIB := $(TILE)/views/ssd_tile_ss.lib
TOP_CHECK_LEFS := $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(TILE_LEF)
TOP_BUILD := $(TOP)
PNR_TOP_HOOKS := tools/pnr_top_hooks.tcl

export TILE_LEF TILE_LIB TOP_FUNC_SDC TOP_BUILD PNR_TOP_HOOKS

.PHONY: top-floorplan top-pdn top-place top-groute top-congestion top-image top-check top-early

top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/place.odb
top-groute: $(TOP)/groute.odb
top-congestion: $(TOP)/congestion.png
top-image: $(TOP)/place.png
top-check: $(TOP)/check_floorplan.log

$(TOP)/floorplan.stamp: FORCE | build/.exists $(TOP)/synth.v
	$(call stamp,$(TOP)/synth.v $(TILE_LEF) $(TILE_LIB) $(TOP_FUNC_SDC) flow/libraries.tcl flow/top_libraries.tcl flow/top_settings.tcl flow/top_floorplan.tcl flow/top_pins.tcl flow/scan_swap.tcl tools/tools.mk,$(DONT_USE))

# The tile's views come from the tile flow: their content is in the stamp,
# but they are no prerequisite, so that the top never starts the tile flow.
$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	mkdir -p $(TOP)/reports $(TOP)/logs
	$(call pnr,flow/top_floorplan.tcl,$(TOP)/logs/floorplan.log)
	cat $(TOP)/reports/floorplan.rpt

$(TOP)/pdn.stamp: FORCE | $(TOP)/floorplan.odb
	$(call stamp,$(TOP)/floorplan.odb flow/top_libraries.tcl flow/top_settings.tcl flow/top_pdn.tcl flow/top_grid.tcl tools/tools.mk,)

$(TOP)/pdn.odb: $(TOP)/pdn.stamp
	$(call pnr,flow/top_pdn.tcl,$(TOP)/logs/pdn.log)

$(TOP)/place.stamp: FORCE | $(TOP)/pdn.odb
	$(call stamp,$(TOP)/pdn.odb $(TOP_FUNC_SDC) flow/top_libraries.tcl flow/top_settings.tcl flow/top_place.tcl flow/top_grid.tcl flow/top_pins.tcl flow/top_scan_stitch.tcl flow/scan_stitch.tcl flow/timing_report.tcl $(PNR_TOP_HOOKS) tools/tools.mk,$(DONT_USE))

$(TOP)/place.odb: $(TOP)/place.stamp
	$(call pnr,flow/top_place.tcl,$(TOP)/logs/place.log)
	cat $(TOP)/reports/place.wns.rpt $(TOP)/reports/place.scan_en.rpt

$(TOP)/groute.stamp: FORCE | $(TOP)/place.odb
	$(call stamp,$(TOP)/place.odb $(TOP_FUNC_SDC) flow/top_libraries.tcl flow/top_settings.tcl flow/top_groute.tcl flow/timing_report.tcl $(PNR_TOP_HOOKS) tools/tools.mk,)

$(TOP)/groute.odb: $(TOP)/groute.stamp
	$(call pnr,flow/top_groute.tcl,$(TOP)/logs/groute.log)
	grep -A12 'GRT-0096' $(TOP)/logs/groute.log

$(TOP)/congestion.png: $(TOP)/place.odb flow/top_congestion.tcl flow/top_settings.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TOP)/place.def LAYOUT_IMAGE=$@ \
	  openroad -threads 4 -no_splash -exit flow/top_congestion.tcl > $(TOP)/logs/congestion.log 2>&1

$(TOP)/place.png: $(TOP)/place.odb flow/top_layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TOP)/place.def LAYOUT_IMAGE=$@ \
	  openroad -threads 4 -no_splash -exit flow/top_layout_image.tcl > $(TOP)/logs/image.log 2>&1

$(TOP)/final.png: $(TOP)/final.odb flow/top_layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TOP)/final.def LAYOUT_IMAGE=$@ LAYOUT_SIGNALS=1 \
	  openroad -threads 4 -no_splash -exit flow/top_layout_image.tcl > $(TOP)/logs/final_image.log 2>&1

$(TOP)/check_floorplan.log: $(TOP)/place.odb flow/check_floorplan.py flow/top_settings.tcl
	status=0; python3 flow/check_floorplan.py $(TOP)/place.def $(addprefix --lef ,$(TOP_CHECK_LEFS)) \
	  > $@.new || status=$$?; cat $@.new; test $$status -eq 0
	mv $@.new $@

top-early: $(TOP)/place.odb
	signoff run signoff/capella_ssd.toml -j 4 --early $(TOP)/place.def --out build/signoff/capella_ssd.early

# TOP CLOCK TREE AND ROUTING
# SRAM clock pins come off the macro tree and take their clock early, and
# each tile clock pin is driven early by the tile's insertion delay at SS.
# The ingress registers capture TOP_INGRESS_CLOCK_EARLY ps ahead of the
# registers' mean at SS, off the operand inputs' hold paths.
TOP_SRAM_CLOCK_EARLY := 100
TOP_TILE_INSERTION_SS := 150.8
TOP_INGRESS_CLOCK_EARLY := 30
TOP_SETUP_MARGIN := 20
TOP_HOLD_MARGIN := 5
TOP_FF_TILE_LIB := $(TILE)/views/ssd_tile_ff.lib

export TOP_SRAM_CLOCK_EARLY TOP_TILE_INSERTION_SS TOP_INGRESS_CLOCK_EARLY TOP_SETUP_MARGIN TOP_HOLD_MARGIN

.PHONY: top-cts top-groute-tree top-route

top-cts: $(TOP)/cts.odb
top-groute-tree: $(TOP)/cts_groute.odb
top-route: $(TOP)/final.odb

$(TOP)/cts.stamp: FORCE | $(TOP)/place.odb
	$(call stamp,$(TOP)/place.odb $(TOP_FF_TILE_LIB) $(TOP_FUNC_SDC) flow/top_corners.tcl flow/top_settings.tcl flow/top_cts.tcl flow/top_clock_taps.tcl flow/top_repair.tcl flow/top_scan_order.tcl flow/tile_scan_order.tcl flow/top_scan_stitch.tcl flow/scan_stitch.tcl flow/timing_report.tcl flow/tile_corner_report.tcl $(PNR_TOP_HOOKS) tools/tools.mk,$(FF_LIBS) $(DONT_USE) $(TOP_SRAM_CLOCK_EARLY) $(TOP_TILE_INSERTION_SS) $(TOP_INGRESS_CLOCK_EARLY) $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN))

$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(call pnr,flow/top_cts.tcl,$(TOP)/logs/cts.log)
	cat $(TOP)/reports/cts.early.rpt $(TOP)/reports/cts.corners.rpt $(TOP)/reports/cts.latency.rpt

$(TOP)/cts_groute.stamp: FORCE | $(TOP)/cts.odb
	$(call stamp,$(TOP)/cts.odb $(TOP_FF_TILE_LIB) $(TOP_FUNC_SDC) flow/top_corners.tcl flow/top_settings.tcl flow/top_route.tcl flow/top_clock_taps.tcl flow/top_repair.tcl flow/timing_report.tcl flow/tile_corner_report.tcl $(PNR_TOP_HOOKS) tools/tools.mk,$(FF_LIBS) $(DONT_USE) $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN))

$(TOP)/cts_groute.odb: $(TOP)/cts_groute.stamp
	ROUTE_STEP=global $(call pnr,flow/top_route.tcl,$(TOP)/logs/cts_groute.log)
	cat $(TOP)/reports/cts_groute.corners.rpt

$(TOP)/route.stamp: FORCE | $(TOP)/cts_groute.odb
	$(call stamp,$(TOP)/cts_groute.odb $(TOP)/cts_groute.guide $(TOP_FF_TILE_LIB) $(TOP_FUNC_SDC) flow/top_corners.tcl flow/top_settings.tcl flow/top_route.tcl flow/top_clock_taps.tcl flow/top_repair.tcl flow/timing_report.tcl flow/tile_corner_report.tcl $(PNR_TOP_HOOKS) tools/tools.mk,$(FF_LIBS) $(DONT_USE) $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN))

$(TOP)/route.odb: $(TOP)/route.stamp
	ROUTE_STEP=detailed $(call pnr,flow/top_route.tcl,$(TOP)/logs/route.log)
	cat $(TOP)/reports/route_stage.rpt

# ROUTING ECO
# The routed database's last markers are routed again; then the electrical
# ECO, and the final database, netlist and parasitics.
$(TOP)/eco.stamp: FORCE | $(TOP)/route.odb
	$(call stamp,$(TOP)/route.odb $(TOP)/reports/route_stage.drc.rpt $(TOP)/reports/route_stage.rpt $(TOP_FF_TILE_LIB) $(TOP_FUNC_SDC) flow/top_corners.tcl flow/top_settings.tcl flow/top_eco.tcl flow/top_clock_taps.tcl flow/timing_report.tcl flow/tile_corner_report.tcl $(PNR_TOP_HOOKS) tools/tools.mk,$(FF_LIBS) $(DONT_USE))

$(TOP)/final.odb: $(TOP)/eco.stamp
	$(call pnr,flow/top_eco.tcl,$(TOP)/logs/eco.log)
	cat $(TOP)/reports/route.rpt $(TOP)/reports/route.corners.rpt

# TOP GDS, VIEWS AND HAND-OFF
include flow/handoff.mk

# TESTS
.PHONY: clean-tile FORCE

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
                     --timescale 1ns/1ps --top-module latency_tb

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
	rm -f $@
	$< +case=$(LATENCY_CASE) > $@.new 2>&1 || { cat $@.new; exit 1; }
	cat $@.new
	grep -q '^BENCH PASS' $@.new
	mv $@.new $@

# EQUIVALENCE
# The last netlist of each level against its RTL, in functional mode. The
# tile's routed netlist is proved against the RTL in one check. The top is
# proved in two: the synthesized netlist against the RTL, then the layout
# netlist against the synthesized one with every register paired by name. A
# single check of the placed top against the RTL ended without an answer
# after 15 minutes (run top_floorplan).
include tools/equiv.mk

SCAN_OUTPUTS := scan_out
TILE_EQUIV := build/equiv_tile
TILE_EQUIV_STAGE := final
TILE_EQUIV_NETLIST := $(TILE_EQUIV)/$(TILE_EQUIV_STAGE).v
TILE_EQUIV_WALL := 900

# TOP_EQUIV_STAGE is the last stage of the top that CI builds. TOP_EQUIV_DB
# may name a database kept outside $(TOP), and TOP_EQUIV_NETLIST a netlist
# written elsewhere.
TOP_EQUIV := build/equiv_top
TOP_EQUIV_STAGE := final
TOP_EQUIV_DB := $(TOP)/$(TOP_EQUIV_STAGE).odb
TOP_EQUIV_NETLIST := $(TOP_EQUIV)/$(TOP_EQUIV_STAGE).v
TOP_EQUIV_WALL := 900
TOP_EQUIV_PAIRED_WALL := 300

.PHONY: tile-equiv top-equiv-synth top-equiv

tile-equiv: $(TILE_EQUIV)/pass
top-equiv-synth: $(TOP_EQUIV)/synth.pass
top-equiv: $(TOP_EQUIV)/$(TOP_EQUIV_STAGE).pass

# Synthesis runs a second time to write its stages, which guide the proof,
# and must give the flow's netlist byte for byte.
$(TILE_EQUIV)/in/stages/ladder.txt: $(TILE)/synth.v
	mkdir -p $(TILE_EQUIV)/synth
	SYNTH_STAGES=$(@D) $(SYNTH) ssd_tile $(TILE_FUNC_SDC) $(TILE_EQUIV)/synth/synth.v $(TILE_EQUIV)/synth \
	  $(TILE_RTL) > $(TILE_EQUIV)/synth/synth.log 2>&1 || { tail -20 $(TILE_EQUIV)/synth/synth.log; exit 1; }
	cmp $(TILE_EQUIV)/synth/synth.v $(TILE)/synth.v

$(TILE_EQUIV)/in/reference.v: $(TILE_RTL) tools/equiv.mk | build/.exists
	mkdir -p $(@D)
	$(call equiv_reference,ssd_tile,$@,$(SCAN_OUTPUTS),,$(SS_LIBS),$(TILE_RTL)) \
	  > $(TILE_EQUIV)/reference.log 2>&1 || { tail -20 $(TILE_EQUIV)/reference.log; exit 1; }

$(TILE_EQUIV)/$(TILE_EQUIV_STAGE).v: $(TILE)/$(TILE_EQUIV_STAGE).odb flow/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_FILE=$@ $(call pnr,flow/write_netlist.tcl,$(TILE_EQUIV)/netlist.log) > /dev/null

# Stitching drives the scan outputs, which the RTL ties off, so the copy
# under proof has them as plain wires.
$(TILE_EQUIV)/in/netlist.v: $(TILE_EQUIV_NETLIST) flow/remove_ports.py
	mkdir -p $(@D)
	python3 flow/remove_ports.py $< $@ $(SCAN_OUTPUTS)

$(TILE_EQUIV)/job.yaml: tools/equiv.mk tools/equiv_job.py Makefile | build/.exists
	mkdir -p $(@D)
	$(call equiv_job,ssd_tile,$(SS_LIBS),clk,scan_en=0,$(TILE_EQUIV_WALL),netlist.v) > $@

$(TILE_EQUIV)/pass: $(TILE_EQUIV)/job.yaml $(TILE_EQUIV)/in/reference.v $(TILE_EQUIV)/in/netlist.v \
  $(TILE_EQUIV)/in/stages/ladder.txt
	rm -f $@
	($(call equiv_run,$(TILE_EQUIV),job.yaml)) 2>&1 | tee $(TILE_EQUIV)/equiv.log
	touch $@

$(TOP_EQUIV)/in/stages/ladder.txt: $(TOP)/synth.v
	mkdir -p $(TOP_EQUIV)/synth
	MACRO_LIBS="$(SRAM_LIB)" BLACKBOXES=ssd_tile SYNTH_STAGES=$(@D) \
	  $(SYNTH) capella_ssd $(TOP_FUNC_SDC) $(TOP_EQUIV)/synth/synth.v $(TOP_EQUIV)/synth \
	  $(TOP_RTL) > $(TOP_EQUIV)/synth/synth.log 2>&1 || { tail -20 $(TOP_EQUIV)/synth/synth.log; exit 1; }
	cmp $(TOP_EQUIV)/synth/synth.v $(TOP)/synth.v

# The tiles are black boxes and the SRAMs Liberty macros, so both are
# compared at their pins.
$(TOP_EQUIV)/in/reference.v: $(TOP_RTL) tools/equiv.mk | build/.exists
	mkdir -p $(@D)
	$(call equiv_reference,capella_ssd,$@,$(SCAN_OUTPUTS),ssd_tile,$(SS_LIBS) $(SRAM_LIB),$(TOP_RTL)) \
	  > $(TOP_EQUIV)/reference.log 2>&1 || { tail -20 $(TOP_EQUIV)/reference.log; exit 1; }

# SYNTHESIZED TOP AGAINST THE RTL
$(TOP_EQUIV)/in/synth.v: $(TOP)/synth.v flow/remove_ports.py
	mkdir -p $(@D)
	python3 flow/remove_ports.py $< $@ $(SCAN_OUTPUTS)

$(TOP_EQUIV)/job.yaml: tools/equiv.mk tools/equiv_job.py Makefile | build/.exists
	mkdir -p $(@D)
	$(call equiv_job,capella_ssd,$(SS_LIBS) $(SRAM_LIB),clk apb_clk,scan_en=0,$(TOP_EQUIV_WALL),synth.v) > $@

$(TOP_EQUIV)/synth.pass: $(TOP_EQUIV)/job.yaml $(TOP_EQUIV)/in/reference.v $(TOP_EQUIV)/in/synth.v \
  $(TOP_EQUIV)/in/stages/ladder.txt
	rm -f $@
	($(call equiv_run,$(TOP_EQUIV),job.yaml)) 2>&1 | tee $(TOP_EQUIV)/equiv.log
	touch $@

# LAYOUT TOP AGAINST THE SYNTHESIZED TOP
# Each stage has its own copy, job and pass, so that a change of stage never
# reuses the proof of another.
$(TOP_EQUIV)/$(TOP_EQUIV_STAGE).v: $(TOP_EQUIV_DB) flow/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_FILE=$@ $(call pnr,flow/write_netlist.tcl,$(TOP_EQUIV)/netlist.log) > /dev/null

$(TOP_EQUIV)/in/$(TOP_EQUIV_STAGE).v: $(TOP_EQUIV_NETLIST) flow/remove_ports.py
	mkdir -p $(@D)
	python3 flow/remove_ports.py $< $@ $(SCAN_OUTPUTS)

$(TOP_EQUIV)/$(TOP_EQUIV_STAGE).yaml: tools/equiv.mk tools/equiv_job.py Makefile | build/.exists
	mkdir -p $(@D)
	$(call equiv_pair_job,capella_ssd,$(SS_LIBS) $(SRAM_LIB),clk apb_clk,scan_en=0,$(TOP_EQUIV_PAIRED_WALL),synth.v,$(TOP_EQUIV_STAGE).v,$(TOP_EQUIV_STAGE)) > $@

$(TOP_EQUIV)/$(TOP_EQUIV_STAGE).pass: $(TOP_EQUIV)/synth.pass $(TOP_EQUIV)/$(TOP_EQUIV_STAGE).yaml \
  $(TOP_EQUIV)/in/$(TOP_EQUIV_STAGE).v
	rm -f $@
	($(call equiv_run,$(TOP_EQUIV),$(TOP_EQUIV_STAGE).yaml)) 2>&1 | tee $(TOP_EQUIV)/equiv_$(TOP_EQUIV_STAGE).log
	touch $@

include tests/checks.mk

# FUNCTIONAL ECO SOURCES
# The patches of the next release, applied to copies of rtl/, tb/ and doc/.
include eco/eco.mk
