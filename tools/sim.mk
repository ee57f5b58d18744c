# FOUR-STATE RUNS
SIM_THREADS = --threads 4 --build-threads 4

# Netlists run with the kit's cell models and without their timing blocks.
SIM_NETLIST = -nospecify

# One module in two states from a random start, the rest in four states.
# $(call sim_random_start,SEED,MODULE)
sim_random_start = --two-state=random:$(1) --two-state-module $(2)
