# ECO SOURCES
# Each release after 1.0.1 is an ECO on the routed top of the release before
# it: result_stalls (1.1) on 1.0.1's top and busy_count (1.2) on 1.1's. ECO
# names the one that a make builds, by default the last. The released rtl/
# and tb/ stay as they are, and each ECO's build reads a copy with the
# patches of every ECO up to its own applied in order.
ECOS := result_stalls busy_count
ECO ?= busy_count

ifeq ($(ECO),result_stalls)
ECO_DIR := build/eco
ECO_BASE := $(TOP)
ECO_CONFIG := capella_ssd_eco
ECO_CHAIN := result_stalls
ECO_HANDOFF_RUN := eco_result_stalls J
else ifeq ($(ECO),busy_count)
ECO_DIR := build/eco_busy_count
ECO_BASE := build/eco/capella_ssd
ECO_CONFIG := capella_ssd_busy
ECO_CHAIN := result_stalls busy_count
ECO_HANDOFF_RUN := eco_busy_count A
else
$(error ECO is $(ECO), and must be one of $(ECOS))
endif

ECO_PREVIOUS := $(filter-out $(ECO),$(ECO_CHAIN))
ECO_SRC := $(ECO_DIR)/src
ECO_RTL_PATCHES := $(ECO_CHAIN:%=eco/%/rtl.patch)
ECO_TB_PATCHES := $(ECO_CHAIN:%=eco/%/tb.patch)
ECO_SETTINGS := eco/$(ECO)/layout.tcl

export ECO_SETTINGS

.PHONY: eco-rtl eco-tb

# A patch must apply exactly, with no fuzz, offset, reversed hunk or missing
# file, because a hunk that lands elsewhere in a locked file would still build.
# The tree is patched in a work folder and moved into place only when clean.
# $(call eco_apply,TREE,PATCHES,FOLDER)
define eco_apply
	rm -rf $@ $(3)/$(1) $(3)/$(1).work
	mkdir -p $(3)/$(1).work
	cp -R $(1) $(3)/$(1).work/
	for patch in $(2); do \
	  patch -d $(3)/$(1).work -p1 -F0 --batch --forward --no-backup-if-mismatch -r - \
	    < $$patch > $(3)/$(1).patch.log 2>&1 || { cat $(3)/$(1).patch.log; exit 1; }; \
	  if grep -E -i 'offset|fuzz' $(3)/$(1).patch.log; then exit 1; fi; \
	  echo "$$patch applied to $(1)"; \
	done
	mv $(3)/$(1).work/$(1) $(3)/$(1)
	rmdir $(3)/$(1).work
	touch $@
endef

# RTL
eco-rtl: $(ECO_SRC)/rtl.done

$(ECO_SRC)/rtl.stamp: FORCE | build/.exists
	$(call stamp,$(sort $(shell find rtl -type f)) $(ECO_RTL_PATCHES) eco/eco.mk,$(ECO_RTL_PATCHES))

$(ECO_SRC)/rtl.done: $(ECO_SRC)/rtl.stamp
	$(call eco_apply,rtl,$(ECO_RTL_PATCHES),$(ECO_SRC))

$(ECO_SRC)/rtl/%: $(ECO_SRC)/rtl.done ;

# TESTBENCH
# The bench copy exists only once its patch does, so that nothing runs the
# released bench against the changed RTL by mistake.
ifeq ($(wildcard $(ECO_TB_PATCHES)),$(ECO_TB_PATCHES))
eco-tb: $(ECO_SRC)/tb.done

$(ECO_SRC)/tb.stamp: FORCE | build/.exists
	$(call stamp,$(sort $(shell find tb -type f)) $(ECO_TB_PATCHES) eco/eco.mk,$(ECO_TB_PATCHES))

$(ECO_SRC)/tb.done: $(ECO_SRC)/tb.stamp
	$(call eco_apply,tb,$(ECO_TB_PATCHES),$(ECO_SRC))

$(ECO_SRC)/tb/%: $(ECO_SRC)/tb.done ;
else
eco-tb:
	@echo "$(filter-out $(wildcard $(ECO_TB_PATCHES)),$(ECO_TB_PATCHES)) missing, so there is no patched testbench"; exit 1
endif

# PATCHED BENCH
# The runs that the ECO's design file gives the sign-off bench: the released
# runs and those that each ECO adds. A run passes as the sign-off bench
# judges it: the simulator exits 0, the last line is BENCH PASS and no line
# reports a failure. A run that hangs past ECO_RUN_SECONDS fails.
ECO_BENCH := $(ECO_DIR)/bench
ECO_BENCH_RUNS := $(shell python3 -c 'import json; \
  print(" ".join(",".join(word.lstrip("+") for word in run.split()) \
  for run in json.load(open("designs/$(ECO_CONFIG).json"))["bench"]["plusargs"]))')
ECO_RUN_SECONDS := 300
ECO_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/capella_ssd.json"))["files"]))')
ECO_MODELS = $(ECO_SRC)/tb/models/ICGx1_ASAP7_75t_L.sv $(ECO_SRC)/tb/models/fakeram7_256x256.sv

.PHONY: eco-bench eco-mutants

# $(call eco_bench_runs,RTL FOLDER,OUTPUT FOLDER)
# Every run of the patched bench on the RTL in the folder, one line each in
# runs.txt.
define eco_bench_runs
	rm -rf $(2)
	mkdir -p $(2)
	printf '%s\n' $(ECO_MODELS) $(patsubst rtl/%,$(1)/%,$(ECO_DESIGN_FILES)) $(ECO_SRC)/tb/capella_tb.sv > $(2)/bench.f
	for run in $(ECO_BENCH_RUNS); do \
	  log=$(2)/$$run.log; \
	  status=0; \
	  timeout $(ECO_RUN_SECONDS) $(SIM) $(SIM_THREADS) -f $(2)/bench.f --top capella_tb \
	    --seed $${run##*seed=} +$${run//,/ +} > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $$log \
	     && grep -v '^- ' $$log | tail -1 | grep -q '^BENCH PASS'; then \
	    echo "$$run: BENCH PASS"; \
	  else \
	    echo "$$run: FAIL, exit $$status, $$(grep -m 1 -E '^(ERROR|MISMATCH)' $$log || tail -1 $$log)"; \
	  fi; \
	done | tee $(2)/runs.txt
endef

eco-bench: $(ECO_SRC)/rtl.done $(ECO_SRC)/tb.done
	$(call eco_bench_runs,$(ECO_SRC)/rtl,$(ECO_BENCH))
	! grep -v ': BENCH PASS$$' $(ECO_BENCH)/runs.txt > /dev/null

# MUTANTS OF THE NEW LOGIC
# Each mutant that the ECO's mutants.txt lists changes the patched RTL by the
# patch of its name in mutants/, and is caught when a run of the patched
# bench fails or hangs. The RTL of the release before must be caught too. A survivor fails the target
# unless it is listed as a miss, and a listed miss that is caught fails it
# until the listing goes. Only one simulation runs at a time, because each
# takes the simulator's four threads.
ECO_MUTANTS := $(ECO_DIR)/mutants
ECO_MUTANT_LIST := eco/$(ECO)/mutants.txt
ECO_MUTANT_NAMES := $(shell awk 'NF && $$1 !~ /^\#/ && $$1 != "miss" {print $$1}' $(ECO_MUTANT_LIST))
ECO_MUTANT_MISSES := $(shell awk '$$1 == "miss" {print $$2}' $(ECO_MUTANT_LIST))
ECO_VERDICTS := $(ECO_MUTANTS)/released.verdict $(ECO_MUTANT_NAMES:%=$(ECO_MUTANTS)/%.verdict)

# $(call eco_verdict,NAME)
define eco_verdict
	caught=$$(grep -c -v ': BENCH PASS$$' $(ECO_MUTANTS)/$(1)/bench/runs.txt || true); \
	if [ $$caught -gt 0 ]; then \
	  echo "$(1): caught by $$caught of $(words $(ECO_BENCH_RUNS)) runs"; \
	else \
	  echo "$(1): survived"; \
	fi > $@
endef

$(ECO_MUTANTS)/previous.stamp: FORCE | build/.exists
	$(call stamp,$(sort $(shell find rtl -type f)) $(ECO_PREVIOUS:%=eco/%/rtl.patch) eco/eco.mk,$(ECO_PREVIOUS))

$(ECO_MUTANTS)/previous.done: $(ECO_MUTANTS)/previous.stamp
	$(call eco_apply,rtl,$(ECO_PREVIOUS:%=eco/%/rtl.patch),$(ECO_MUTANTS)/previous)

$(ECO_MUTANTS)/released.verdict: $(ECO_MUTANTS)/previous.done $(ECO_SRC)/tb.done eco/eco.mk
	$(call eco_bench_runs,$(ECO_MUTANTS)/previous/rtl,$(ECO_MUTANTS)/released/bench)
	$(call eco_verdict,released)

$(ECO_MUTANTS)/%.verdict: eco/$(ECO)/mutants/%.patch $(ECO_SRC)/rtl.done $(ECO_SRC)/tb.done eco/eco.mk
	rm -rf $(ECO_MUTANTS)/$*
	mkdir -p $(ECO_MUTANTS)/$*
	cp -R $(ECO_SRC)/rtl $(ECO_MUTANTS)/$*/
	patch -d $(ECO_MUTANTS)/$* -p1 -F0 --batch --forward --no-backup-if-mismatch -r - \
	  < $< > $(ECO_MUTANTS)/$*/patch.log 2>&1 || { cat $(ECO_MUTANTS)/$*/patch.log; exit 1; }
	if grep -E -i 'offset|fuzz' $(ECO_MUTANTS)/$*/patch.log; then exit 1; fi
	$(call eco_bench_runs,$(ECO_MUTANTS)/$*/rtl,$(ECO_MUTANTS)/$*/bench)
	$(call eco_verdict,$*)

.NOTPARALLEL: eco-mutants

eco-mutants: eco-bench $(ECO_VERDICTS)
	cat $(ECO_VERDICTS) > $(ECO_MUTANTS)/verdicts.txt
	status=0; \
	while read -r line; do \
	  name=$${line%%:*}; \
	  listed=$$(echo " $(ECO_MUTANT_MISSES) " | grep -c " $$name " || true); \
	  case "$$line" in \
	    *survived) if [ $$listed -eq 0 ]; then echo "$$line"; status=1; else echo "$$line, listed miss"; fi ;; \
	    *) if [ $$listed -eq 0 ]; then echo "$$line"; else echo "$$line, but listed as a miss"; status=1; fi ;; \
	  esac; \
	done < $(ECO_MUTANTS)/verdicts.txt; \
	exit $$status

# LAYOUT ECO
# The routed top of the release before takes the netlist of the patched RTL.
# That database is only read, so make still builds it as it was released,
# and the ECO's results stand in a folder of their own. An ECO on an ECO'd
# top builds that top first, in a make of its own.
ECO_TOP := $(ECO_DIR)/capella_ssd
ECO_TOP_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
PNR_ECO_HOOKS := tools/pnr_eco_hooks.tcl

export PNR_ECO_HOOKS

ifneq ($(ECO_PREVIOUS),)
$(ECO_BASE)/final.odb $(ECO_BASE)/final.spef &: FORCE
	$(MAKE) --no-print-directory ECO=$(ECO_PREVIOUS) eco-layout
endif

.PHONY: eco-synth eco-netlist eco-layout eco-gds

eco-synth: $(ECO_TOP)/synth.v
eco-netlist: $(ECO_TOP)/eco.v
eco-layout: $(ECO_TOP)/final.odb
eco-gds: $(ECO_TOP)/final.gds

$(ECO_TOP)/synth.stamp: FORCE | $(ECO_SRC)/rtl.done
	$(call stamp,$(ECO_TOP_RTL) $(TOP_FUNC_SDC) tools/synth.tcl tools/tools.mk,$(SS_LIBS) $(SRAM_LIB) $(DONT_USE) $(SYNTH_DONT_USE))

$(ECO_TOP)/synth.v: $(ECO_TOP)/synth.stamp
	mkdir -p $(ECO_TOP)/reports $(ECO_TOP)/logs
	MACRO_LIBS="$(SRAM_LIB)" BLACKBOXES=ssd_tile \
	  $(SYNTH) capella_ssd $(TOP_FUNC_SDC) $@ $(ECO_TOP)/reports $(ECO_TOP_RTL) 2>&1 | tee $(ECO_TOP)/logs/synth.log

# Chains of the released top, in the order that its flops stand.
$(ECO_TOP)/chains.stamp: FORCE | $(ECO_BASE)/final.odb
	$(call stamp,$(ECO_BASE)/final.odb flow/eco_chains.tcl flow/eco_scan.tcl flow/top_scan_stitch.tcl flow/scan_stitch.tcl flow/top_settings.tcl tools/tools.mk,)

$(ECO_TOP)/chains.txt: $(ECO_TOP)/chains.stamp
	mkdir -p $(ECO_TOP)/logs
	ECO_BASE=$(ECO_BASE) ECO_CHAINS=$@ $(call pnr,flow/eco_chains.tcl,$(ECO_TOP)/logs/chains.log)

# The patched netlist with scan flops, stitched as the released chains are.
$(ECO_TOP)/netlist.stamp: FORCE | $(ECO_TOP)/synth.v $(ECO_TOP)/chains.txt
	$(call stamp,$(ECO_TOP)/synth.v $(ECO_TOP)/chains.txt $(TILE_LEF) $(TILE_LIB) flow/eco_netlist.tcl flow/eco_scan.tcl flow/scan_swap.tcl flow/top_scan_stitch.tcl flow/scan_stitch.tcl flow/libraries.tcl flow/top_libraries.tcl flow/top_settings.tcl tools/tools.mk,)

$(ECO_TOP)/eco.v: $(ECO_TOP)/netlist.stamp
	ECO_SYNTH=$(ECO_TOP)/synth.v ECO_CHAINS=$(ECO_TOP)/chains.txt ECO_NETLIST=$@ \
	  $(call pnr,flow/eco_netlist.tcl,$(ECO_TOP)/logs/netlist.log)

# The layout stage: netlist update, placement of the new cells, clock
# leaves, scan, routing of the changed nets, repair, fill.
$(ECO_TOP)/layout.stamp: FORCE | $(ECO_TOP)/eco.v $(ECO_BASE)/final.odb
	$(call stamp,$(ECO_TOP)/eco.v $(ECO_BASE)/final.odb $(ECO_BASE)/final.spef $(TOP_FF_TILE_LIB) $(TOP_FUNC_SDC) flow/eco_layout.tcl flow/eco_scan.tcl flow/top_scan_stitch.tcl flow/scan_stitch.tcl flow/top_corners.tcl flow/top_settings.tcl flow/top_repair.tcl flow/timing_report.tcl flow/tile_corner_report.tcl $(ECO_SETTINGS) $(PNR_TOP_HOOKS) $(PNR_ECO_HOOKS) tools/tools.mk,$(FF_LIBS) $(DONT_USE) $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN))

$(ECO_TOP)/final.odb: $(ECO_TOP)/layout.stamp
	mkdir -p $(ECO_TOP)/reports
	ECO_BASE=$(ECO_BASE) ECO_BUILD=$(ECO_TOP) ECO_NETLIST=$(ECO_TOP)/eco.v TOP_BUILD=$(ECO_TOP) \
	  $(call pnr,flow/eco_layout.tcl,$(ECO_TOP)/logs/layout.log)
	cat $(ECO_TOP)/reports/route.rpt $(ECO_TOP)/reports/route.corners.rpt

# GDS OF THE ECO'D TOP
# Merged as the released top's is, with the same tile layout.
$(ECO_TOP)/gds.stamp: FORCE | $(ECO_TOP)/final.odb
	$(call stamp,$(ECO_TOP)/final.def $(TILE_GDS) $(TILE_LEF) flow/top_gds.py flow/check_gds.py,$(CELL_GDS) $(LAYOUT_TECH) $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF))

$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.stamp
	klayout -zz -r flow/top_gds.py \
	  -rd def=$(ECO_TOP)/final.def -rd out=$@ -rd tech=$(LAYOUT_TECH) \
	  -rd lefs="$(TOP_LEFS)" -rd cells="$(CELL_GDS)" -rd blocks=$(TILE_GDS) -rd blackboxes=$(TOP_BLACK_BOXES) \
	  2>&1 | tee $(ECO_TOP)/logs/gds.log
	klayout -zz -r flow/check_gds.py \
	  -rd gds=$@ -rd def=$(ECO_TOP)/final.def -rd lefs="$(TOP_LEFS)" -rd macros="$(TOP_MACROS)" \
	  -rd blocks=$(TILE_GDS) -rd blackboxes=$(TOP_BLACK_BOXES) 2>&1 | tee $(ECO_TOP)/reports/gds_check.rpt

# VIEWS OF THE ECO'D TOP
# Written as the released top's are, one corner a session.
ECO_TOP_VIEWS := $(ECO_TOP)/views/capella_ssd.lef $(ECO_TOP)/views/capella_ssd_ss.lib $(ECO_TOP)/views/capella_ssd_ff.lib

.PHONY: eco-views

eco-views: $(ECO_TOP_VIEWS)

$(ECO_TOP)/views.stamp: FORCE | $(ECO_TOP)/final.odb
	$(call stamp,$(ECO_TOP)/final.odb $(ECO_TOP)/final.spef $(TOP_FUNC_SDC) $(TILE_LIB) $(TOP_FF_TILE_LIB) flow/top_settings.tcl flow/top_views.tcl tools/tools.mk,$(SS_LIBS) $(FF_LIBS) $(SRAM_LIB))

$(ECO_TOP_VIEWS) &: $(ECO_TOP)/views.stamp
	mkdir -p $(ECO_TOP)/views $(ECO_TOP)/logs
	sed 's/^\(set_driving_cell .*\)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' $(TOP_FUNC_SDC) > $(ECO_TOP)/views/capella_ssd.views.sdc
	grep -q 'all_inputs -no_clocks' $(ECO_TOP)/views/capella_ssd.views.sdc
	VIEW_CORNER=ss TOP_BUILD=$(ECO_TOP) $(call pnr,flow/top_views.tcl,$(ECO_TOP)/logs/views_ss.log)
	VIEW_CORNER=ff TOP_BUILD=$(ECO_TOP) $(call pnr,flow/top_views.tcl,$(ECO_TOP)/logs/views_ff.log)
	cat $(ECO_TOP)/views/latency_ss.rpt $(ECO_TOP)/views/latency_ff.rpt

include eco/eco_checks.mk

# PICTURE OF THE ECO'D TOP
$(ECO_TOP)/final.png: $(ECO_TOP)/final.odb flow/top_layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_TOP)/final.def LAYOUT_IMAGE=$@ LAYOUT_SIGNALS=1 \
	  openroad -threads 4 -no_splash -exit flow/top_layout_image.tcl > $(ECO_TOP)/logs/final_image.log 2>&1

