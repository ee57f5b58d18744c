# TOP GDS
# The tile's GDS and abstract come from the tile flow: their content is in
# the stamp, but they are no prerequisite, so that the top never starts the
# tile flow. The SRAM has a LEF and no layout in the kit.
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
TILE_GDS := $(TILE)/final.gds
TOP_LEFS := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(TILE_LEF)
TOP_MACROS := ssd_tile fakeram7_256x256
TOP_BLACK_BOXES := fakeram7_256x256

.PHONY: top-gds top-views handoff

top-gds: $(TOP)/final.gds

$(TOP)/gds.stamp: FORCE | $(TOP)/final.odb
	$(call stamp,$(TOP)/final.def $(TILE_GDS) $(TILE_LEF) flow/top_gds.py flow/check_gds.py,$(CELL_GDS) $(LAYOUT_TECH) $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF))

$(TOP)/final.gds: $(TOP)/gds.stamp
	mkdir -p $(TOP)/logs $(TOP)/reports
	klayout -zz -r flow/top_gds.py \
	  -rd def=$(TOP)/final.def -rd out=$@ -rd tech=$(LAYOUT_TECH) \
	  -rd lefs="$(TOP_LEFS)" -rd cells="$(CELL_GDS)" -rd blocks=$(TILE_GDS) -rd blackboxes=$(TOP_BLACK_BOXES) \
	  2>&1 | tee $(TOP)/logs/gds.log
	klayout -zz -r flow/check_gds.py \
	  -rd gds=$@ -rd def=$(TOP)/final.def -rd lefs="$(TOP_LEFS)" -rd macros="$(TOP_MACROS)" \
	  -rd blocks=$(TILE_GDS) -rd blackboxes=$(TOP_BLACK_BOXES) 2>&1 | tee $(TOP)/reports/gds_check.rpt

# TOP VIEWS
# As for the tile, the views are timed without the driving cell on the clock
# pins, and each tile is read by its own view of the same corner.
TOP_VIEWS := $(TOP)/views/capella_ssd.lef $(TOP)/views/capella_ssd_ss.lib $(TOP)/views/capella_ssd_ff.lib

top-views: $(TOP_VIEWS)

$(TOP)/views.stamp: FORCE | $(TOP)/final.odb
	$(call stamp,$(TOP)/final.odb $(TOP)/final.spef $(TOP_FUNC_SDC) $(TILE_LIB) $(TOP_FF_TILE_LIB) flow/top_settings.tcl flow/top_views.tcl tools/tools.mk,$(SS_LIBS) $(FF_LIBS) $(SRAM_LIB))

$(TOP_VIEWS) &: $(TOP)/views.stamp
	mkdir -p $(TOP)/views $(TOP)/logs
	sed 's/^\(set_driving_cell .*\)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' $(TOP_FUNC_SDC) > $(TOP)/views/capella_ssd.views.sdc
	grep -q 'all_inputs -no_clocks' $(TOP)/views/capella_ssd.views.sdc
	VIEW_CORNER=ss $(call pnr,flow/top_views.tcl,$(TOP)/logs/views_ss.log)
	VIEW_CORNER=ff $(call pnr,flow/top_views.tcl,$(TOP)/logs/views_ff.log)
	cat $(TOP)/views/latency_ss.rpt $(TOP)/views/latency_ff.rpt

# HAND-OFF
# The set that goes to the cluster, under the names of the levels, with a
# list of sha256 sums. It is gathered afresh on every call. The SDCs source
# the sign-off command's SDC procedures (/opt/signoff/sdc.tcl) for their port
# budgets, so a receiving flow needs that command installed.
HANDOFF := build/handoff
HANDOFF_SDC := constraints/ssd_tile.func.sdc constraints/ssd_tile.shift.sdc \
               constraints/capella_ssd.func.sdc constraints/capella_ssd.shift.sdc

handoff: $(TOP)/final.gds $(TOP_VIEWS) | build/.exists
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(TILE_GDS) $(HANDOFF)/ssd_tile.gds
	cp $(TILE_LEF) $(HANDOFF)/ssd_tile.lef
	cp $(TILE_LIB) $(TOP_FF_TILE_LIB) $(HANDOFF)/
	cp $(TILE)/final.v $(HANDOFF)/ssd_tile.v
	cp $(TOP)/final.gds $(HANDOFF)/capella_ssd.gds
	cp $(TOP_VIEWS) $(HANDOFF)/
	cp $(TOP)/final.v $(HANDOFF)/capella_ssd.v
	cp $(TOP)/final.spef $(HANDOFF)/capella_ssd.spef
	cp $(HANDOFF_SDC) $(HANDOFF)/
	cd $(HANDOFF) && sha256sum * > SHA256SUMS
	cat $(HANDOFF)/SHA256SUMS

# BUMP SOURCES
# The top's power sources are generated from the power grid's DEF and
# committed. This check writes them again and fails if they differ.
.PHONY: bumps-check

bumps-check: $(TOP)/pdn.odb flow/bump_sources.py
	python3 flow/bump_sources.py $(TOP)/pdn.def $(TOP)/reports/power.toml
	cmp $(TOP)/reports/power.toml signoff/capella_ssd.power.toml
