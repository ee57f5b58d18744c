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
# manifest and a list of sha256 sums. It is gathered afresh on every call.
# HANDOFF_RUN and HANDOFF_TILE_RUN name the layout runs (runs/runs.csv) of
# the databases in the set, for its manifest.
# HANDOFF_TOP names the top's build folder and HANDOFF_TOP_SIGNOFF its
# sign-off run, whose parasitics go into the set.
HANDOFF := build/handoff
HANDOFF_CHECK := $(HANDOFF).check
HANDOFF_RUN ?= top_margin D
HANDOFF_TILE_RUN ?= tile_signoff
HANDOFF_TOP ?= $(TOP)
HANDOFF_TOP_SIGNOFF ?= build/signoff/capella_ssd
HANDOFF_TOP_VIEWS = $(HANDOFF_TOP)/views/capella_ssd.lef $(HANDOFF_TOP)/views/capella_ssd_ss.lib $(HANDOFF_TOP)/views/capella_ssd_ff.lib
HANDOFF_LEVELS := ssd_tile capella_ssd
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss ff
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF) SRAM_LIB=$(SRAM_LIB) SRAM_LEF=$(SRAM_LEF)

# The parasitics are those that sign-off extracted at each of its corners.
SIGNOFF_PARASITICS = $(sort $(wildcard $(1)/parasitics/*.spef))

.PHONY: handoff-sdc handoff-sdc-check

# $(call handoff_parasitics,LEVEL,RUN,SIGN-OFF FOLDER)
define handoff_parasitics
	test -n "$(call SIGNOFF_PARASITICS,$(3))" || { echo "no sign-off parasitics of $(1) in $(3)"; exit 1; }
	for spef in $(call SIGNOFF_PARASITICS,$(3)); do \
	  corner=$$(basename $$spef .spef); \
	  cp $$spef $(HANDOFF)/$(1)_$${corner,,}.spef; \
	  echo "$(1)_$${corner,,}.spef|signoff-$(if $(filter ssd_tile,$(1)),tile,top)|$(2)|$$spef" >> $(HANDOFF_CHECK)/manifest; \
	done
endef

# STAND-ALONE CONSTRAINTS
# One SDC for each level, mode and corner, with every port budget resolved
# against the routed clock tree of that corner.
define handoff_sdc
	mkdir -p $(HANDOFF_CHECK)
	for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  stem=$$level.$$mode.$$corner; \
	  HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	    HANDOFF_PROJECT_SDC=constraints/$$level.$$mode.sdc HANDOFF_SDC=$(HANDOFF)/$$stem.sdc $(HANDOFF_ENV) \
	    $(call pnr,flow/handoff_sdc.tcl,$(HANDOFF_CHECK)/$$stem.derive.log) > /dev/null \
	    || { tail -20 $(HANDOFF_CHECK)/$$stem.derive.log; exit 1; }; \
	  echo "wrote $(HANDOFF)/$$stem.sdc"; \
	done; done; done
endef

# Each hand-off SDC is read alone with the set's netlist, parasitics and
# views of its corner, and its slacks are compared with those that the
# project SDC gives in the same session set-up.
define handoff_sdc_check
	mkdir -p $(HANDOFF_CHECK)
	status=0; \
	for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  stem=$$level.$$mode.$$corner; \
	  export HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(HANDOFF_ENV); \
	  CHECK_SDC=constraints/$$level.$$mode.sdc CHECK_FIGURES=$(HANDOFF_CHECK)/$$stem.project \
	    $(call pnr,flow/check_handoff_sdc.tcl,$(HANDOFF_CHECK)/$$stem.project.log) > /dev/null \
	    || { tail -20 $(HANDOFF_CHECK)/$$stem.project.log; exit 1; }; \
	  CHECK_SDC=$(HANDOFF)/$$stem.sdc CHECK_PROJECT_FIGURES=$(HANDOFF_CHECK)/$$stem.project \
	    CHECK_FIGURES=$(HANDOFF_CHECK)/$$stem.handoff \
	    $(call pnr,flow/check_handoff_sdc.tcl,$(HANDOFF_CHECK)/$$stem.check.log) > /dev/null || status=1; \
	  grep -E "^($$level |unconstrained|worst|[0-9]+ slacks|PASS|FAIL|Error)" $(HANDOFF_CHECK)/$$stem.check.log \
	    || { echo "FAIL $$stem: no result in $(HANDOFF_CHECK)/$$stem.check.log"; status=1; }; \
	done; done; done; \
	exit $$status
endef

handoff-sdc: | build/.exists
	$(handoff_sdc)

handoff-sdc-check: | build/.exists
	$(handoff_sdc_check)

# MANIFEST
# One row a file: the make target that wrote it and the layout run of its
# level.
define handoff_manifest
	{ echo "Capella-SSD hand-off set"; echo; \
	  echo "The tile comes from layout run $(HANDOFF_TILE_RUN) and the top from layout run $(HANDOFF_RUN)."; \
	  echo "The SDCs stand alone, one for each level, mode and corner, and are checked against"; \
	  echo "the project SDCs on the netlists and parasitics of this set. SHA256SUMS lists every file."; echo; \
	  sort -t'|' -k1,1 $(HANDOFF_CHECK)/manifest \
	    | awk -F'|' 'BEGIN { printf "%-26s %-12s %-18s %s\n", "file", "make target", "layout run", "from"; \
	                         printf "%-26s %-12s %-18s %s\n", "----", "-----------", "----------", "----" } \
	                 { printf "%-26s %-12s %-18s %s\n", $$1, $$2, $$3, $$4 }'; \
	} > $(HANDOFF)/MANIFEST
endef

# $(call handoff_copy,SOURCE,NAME,TARGET,RUN)
define handoff_copy
	cp $(1) $(HANDOFF)/$(2)
	echo "$(2)|$(3)|$(4)|$(1)" >> $(HANDOFF_CHECK)/manifest
endef

handoff: $(HANDOFF_TOP)/final.gds $(HANDOFF_TOP_VIEWS) | build/.exists
	rm -rf $(HANDOFF) $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF) $(HANDOFF_CHECK)
	$(call handoff_copy,$(TILE_GDS),ssd_tile.gds,tile-gds,$(HANDOFF_TILE_RUN))
	$(call handoff_copy,$(TILE_LEF),ssd_tile.lef,tile-views,$(HANDOFF_TILE_RUN))
	$(call handoff_copy,$(TILE_LIB),ssd_tile_ss.lib,tile-views,$(HANDOFF_TILE_RUN))
	$(call handoff_copy,$(TOP_FF_TILE_LIB),ssd_tile_ff.lib,tile-views,$(HANDOFF_TILE_RUN))
	$(call handoff_copy,$(TILE)/final.v,ssd_tile.v,tile-route,$(HANDOFF_TILE_RUN))
	$(call handoff_parasitics,ssd_tile,$(HANDOFF_TILE_RUN),build/signoff/ssd_tile)
	$(call handoff_copy,$(HANDOFF_TOP)/final.gds,capella_ssd.gds,top-gds,$(HANDOFF_RUN))
	$(call handoff_copy,$(HANDOFF_TOP)/views/capella_ssd.lef,capella_ssd.lef,top-views,$(HANDOFF_RUN))
	$(call handoff_copy,$(HANDOFF_TOP)/views/capella_ssd_ss.lib,capella_ssd_ss.lib,top-views,$(HANDOFF_RUN))
	$(call handoff_copy,$(HANDOFF_TOP)/views/capella_ssd_ff.lib,capella_ssd_ff.lib,top-views,$(HANDOFF_RUN))
	$(call handoff_copy,$(HANDOFF_TOP)/final.v,capella_ssd.v,top-route,$(HANDOFF_RUN))
	$(call handoff_parasitics,capella_ssd,$(HANDOFF_RUN),$(HANDOFF_TOP_SIGNOFF))
	$(handoff_sdc)
	for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  run="$(HANDOFF_RUN)"; test $$level = ssd_tile && run="$(HANDOFF_TILE_RUN)"; \
	  echo "$$level.$$mode.$$corner.sdc|handoff|$$run|constraints/$$level.$$mode.sdc at $${corner^^}" >> $(HANDOFF_CHECK)/manifest; \
	done; done; done
	$(handoff_sdc_check)
	$(handoff_manifest)
	cd $(HANDOFF) && sha256sum * > SHA256SUMS
	cat $(HANDOFF)/MANIFEST $(HANDOFF)/SHA256SUMS

# BUMP SOURCES
# The top's power sources are generated from the power grid's DEF and
# committed. This check writes them again and fails if they differ.
.PHONY: bumps-check

bumps-check: $(TOP)/pdn.odb flow/bump_sources.py
	python3 flow/bump_sources.py $(TOP)/pdn.def $(TOP)/reports/power.toml
	cmp $(TOP)/reports/power.toml signoff/capella_ssd.power.toml
