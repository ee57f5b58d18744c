# CHECKS OF THE ECO'D TOP
# The project's own checks run on the layout in $(ECO_TOP), with their
# results under $(ECO_DIR). Each sub-make takes the flow's databases as old
# files (-o), so that no check can start the flow of the tile, of a released
# top or of the ECO, and each layout is read as it stands.
ECO_SIGNOFF_TOP ?= build/signoff/$(ECO_CONFIG)
ECO_CHECK_FLAGS = --no-print-directory -o $(TILE)/final.odb -o $(TOP)/final.odb -o $(ECO_BASE)/final.odb \
                  -o $(ECO_BASE)/final.spef -o $(ECO_TOP)/final.odb

# $(call eco_layout,FILE)
define eco_layout
	test -f $(1) || { echo "no $(notdir $(1)) of the ECO'd top in $(dir $(1))"; exit 1; }
endef

.PHONY: eco-scan-top eco-flat-timing eco-hold-classes eco-slvt eco-fanout-top eco-figures \
        eco-tile-gds eco-signoff-top eco-handoff eco-function eco-slack eco-early eco-equiv-synth eco-equiv

# CHECKS IN CI
# Sign-off's function group on the patched RTL and bench, with coverage and
# mutants; the ECO stage's routed slack and router report against
# signoff/pending; and sign-off's early run on the ECO'd layout. Each make
# builds what it reads, so the slack and early checks run the ECO stage and
# every ECO and flow before it.
eco-function: $(ECO_SRC)/rtl.done $(ECO_SRC)/tb.done
	signoff run signoff/$(ECO_CONFIG).toml -j 6 --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci_$(ECO_CONFIG)

eco-slack: $(ECO_TOP)/final.odb
	python3 flow/check_slack.py $(ECO_TOP)/reports/route.wns.rpt $(ECO_CONFIG) --route $(ECO_TOP)/reports/route.rpt

# EQUIVALENCE
# The top's proofs run on the ECO's folders: its synthesized netlist against
# the patched RTL, which needs no layout and so can run beside the flows,
# then its routed netlist against the synthesized one.
ECO_EQUIV := $(ECO_DIR)/equiv

eco-equiv-synth: $(ECO_TOP)/synth.v
	$(MAKE) $(ECO_CHECK_FLAGS) -o $(ECO_TOP)/synth.v top-equiv-synth TOP=$(ECO_TOP) TOP_EQUIV=$(ECO_EQUIV) \
	  TOP_RTL="$(ECO_TOP_RTL)"

eco-equiv: $(ECO_TOP)/final.odb
	$(MAKE) $(ECO_CHECK_FLAGS) -o $(ECO_TOP)/synth.v top-equiv TOP=$(ECO_TOP) TOP_EQUIV=$(ECO_EQUIV) \
	  TOP_RTL="$(ECO_TOP_RTL)"

eco-early: $(ECO_TOP)/final.odb $(ECO_SRC)/rtl.done $(ECO_SRC)/tb.done
	signoff run signoff/$(ECO_CONFIG).toml -j 4 --early $(ECO_TOP)/final.def --out build/signoff/$(ECO_CONFIG).early

# SCAN FLUSH
# All twenty chains through the ECO'd netlist and its eight tiles. The tile's
# chains are flushed again into a folder of their own, for the chain table
# that the top's flush reads. Both netlists are written here under names that
# no rule of the flow makes, so the sub-make finds them as plain files.
ECO_SCAN_TOP := $(ECO_DIR)/scan_top
ECO_SCAN_TILE := $(ECO_DIR)/scan_tile

eco-scan-top: | build/.exists
	$(call eco_layout,$(ECO_TOP)/final.odb)
	test -f $(TILE)/final.odb || { echo "no routed database of the tile in $(TILE)"; exit 1; }
	mkdir -p $(ECO_SCAN_TOP) $(ECO_SCAN_TILE)
	NETLIST_DB=$(TILE)/final.odb NETLIST_FILE=$(ECO_SCAN_TILE)/ssd_tile.v \
	  $(call pnr,flow/write_netlist.tcl,$(ECO_SCAN_TILE)/netlist.log) > /dev/null
	NETLIST_DB=$(ECO_TOP)/final.odb NETLIST_FILE=$(ECO_SCAN_TOP)/capella_ssd.v \
	  $(call pnr,flow/write_netlist.tcl,$(ECO_SCAN_TOP)/netlist.log) > /dev/null
	echo "netlists written from $(TILE)/final.odb and $(ECO_TOP)/final.odb"
	$(MAKE) $(ECO_CHECK_FLAGS) scan-top SCAN_TILE=$(ECO_SCAN_TILE) SCAN_TILE_NETLIST=$(ECO_SCAN_TILE)/ssd_tile.v \
	  SCAN_TOP=$(ECO_SCAN_TOP) SCAN_TOP_NETLIST=$(ECO_SCAN_TOP)/capella_ssd.v SCAN_TOP_CHAINS=0-19

# FLAT TIMING
# The top's parasitics are those that the ECO's sign-off run extracted, so
# this follows eco-signoff-top.
eco-flat-timing: | build/.exists
	$(call eco_layout,$(ECO_TOP)/final.odb)
	$(MAKE) $(ECO_CHECK_FLAGS) flat-timing TOP_LATEST_DB=$(ECO_TOP)/final.odb FLAT=$(ECO_DIR)/checks_flat \
	  CHECK_SIGNOFF_TOP=$(ECO_SIGNOFF_TOP) TOP_SPEF_SS=$(ECO_SIGNOFF_TOP)/parasitics/SS.spef \
	  TOP_SPEF_FF=$(ECO_SIGNOFF_TOP)/parasitics/FF.spef

# HOLD CELLS BY PATH CLASS
# The recipe reads the parasitics beside the database as $(TOP)/final.spef,
# so its sub-make takes TOP as the ECO's folder. The released top's rules
# then name that folder, and a make of its database would run the whole top
# flow there. The target has no prerequisite, and -o stops that too.
eco-hold-classes: | build/.exists
	$(call eco_layout,$(ECO_TOP)/final.odb)
	$(call eco_layout,$(ECO_TOP)/final.spef)
	$(MAKE) $(ECO_CHECK_FLAGS) hold-classes TOP=$(ECO_TOP) HOLD_CLASSES=$(ECO_DIR)/checks_hold

# SLVT SHARE, TILE FANOUT AND UTILIZATION
# The recipes of slvt, fanout-top and figures write to fixed folders of the
# released checks, so the same scripts run here with the same inputs on the
# ECO's DEF. The tile's clock figures are left out, since its layout is the
# release's.
eco-slvt: | build/.exists
	$(call eco_layout,$(ECO_TOP)/final.def)
	mkdir -p $(ECO_DIR)/checks_slvt
	python3 flow/checks/slvt_share.py --level ssd_tile=$(CHECK_TILE_FINAL) --level capella_ssd=$(ECO_TOP)/final.def \
	  $(addprefix --lef ,$(CHECK_LEFS)) 2>&1 | tee $(ECO_DIR)/checks_slvt/slvt.log

eco-fanout-top: | build/.exists
	$(call eco_layout,$(ECO_TOP)/final.def)
	mkdir -p $(ECO_DIR)/checks_fanout
	python3 flow/checks/tile_fanout.py $(ECO_TOP)/final.def $(addprefix --lef ,$(CHECK_LEFS)) \
	  $(addprefix --liberty ,$(CHECK_KIND_LIBS)) 2>&1 | tee $(ECO_DIR)/checks_fanout/fanout.log

eco-figures: | build/.exists
	$(call eco_layout,$(ECO_TOP)/final.def)
	mkdir -p $(ECO_DIR)/checks_figures
	python3 flow/checks/utilization.py --tile $(CHECK_TILE_DEF) --top $(ECO_TOP)/final.def \
	  $(addprefix --lef ,$(CHECK_LEFS)) --tile-target $(TILE_UTILIZATION) 2>&1 \
	  | tee $(ECO_DIR)/checks_figures/utilization.log

# TILE GDS
# The ECO leaves the tile as released, so its GDS must be that of release
# 1.0.1 byte for byte. The MD5 is that of the tile GDS of release 1.0.1,
# run 6.
ECO_TILE_GDS ?= $(TILE_GDS)
ECO_TILE_GDS_MD5 := 53c06c295947b5eda6867b5236c58c3c

eco-tile-gds: | build/.exists
	test -f $(ECO_TILE_GDS) || { echo "no tile GDS at $(ECO_TILE_GDS)"; exit 1; }
	mkdir -p $(ECO_DIR)/checks_tile_gds
	sum=$$(md5sum < $(ECO_TILE_GDS) | cut -d ' ' -f 1); \
	{ echo "$(ECO_TILE_GDS) MD5 $$sum, release 1.0.1 $(ECO_TILE_GDS_MD5)"; \
	  if [ "$$sum" = $(ECO_TILE_GDS_MD5) ]; then echo "PASS tile GDS as released"; \
	  else echo "FAIL tile GDS differs from release 1.0.1"; exit 1; fi; } | tee $(ECO_DIR)/checks_tile_gds/md5.log

# SIGN-OFF
# The design's JSON names the patched copies of the RTL and the bench, so
# both are made before the run.
eco-signoff-top: $(ECO_TOP)/final.gds $(ECO_SRC)/rtl.done $(ECO_SRC)/tb.done
	signoff run signoff/$(ECO_CONFIG).toml -j 8 --record

# HAND-OFF
# The set of the tile and the ECO'd top, with the parasitics of the ECO's
# sign-off run. ECO_HANDOFF_RUN names the ECO's layout run in runs/runs.csv.
eco-handoff: | build/.exists
	$(MAKE) $(ECO_CHECK_FLAGS) handoff HANDOFF_TOP=$(ECO_TOP) HANDOFF_TOP_SIGNOFF=$(ECO_SIGNOFF_TOP) \
	  HANDOFF_RUN="$(ECO_HANDOFF_RUN)"
