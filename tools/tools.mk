# SYNTHESIS
# $(SYNTH) TOP SDC NETLIST REPORTS SOURCES..
SYNTH = gatesyn tools/synth.tcl

# PLACE AND ROUTE
# $(call pnr,SCRIPT,LOG)
pnr = laypnr -threads 4 -no_splash -exit -log $(2) $(1)
export PNR_HOOKS := tools/pnr_hooks.tcl

# SIMULATION
# $(SIM) -f FILELIST --top BENCH --seed N
SIM = poppy sim

# EQUIVALENCE
# $(EQUIV) JOB
EQUIV = eqcheck --config
