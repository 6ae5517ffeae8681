# SIMULATOR
SIM_EXE ?= poppy

# $(call sim_run,FILE_LIST,TOP,SEED,PLUSARGS): compile and run in four states
sim_run = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) --threads 1 $(4)

# Four-state reset check of the bench, outside the sign-off runs
SIM_XCHECK_RUNS := +test=xcheck,+seed=1 +test=xcheck,+seed=2

# $(call sim_netlist,FILE_LIST,TOP,THREADS): a gate-level netlist from X, with
# the kit's cell models and their specify blocks left out
sim_netlist = $(SIM_EXE) sim -f $(1) --top $(2) --seed 1 --threads $(3) -nospecify
