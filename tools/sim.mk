# SIMULATION
# poppy, four states and zero delay: netlists run on the cells' functions, from unknown state.
SIM_TOOL := poppy
SIM_THREADS := 4

# $(call run_sim,WORK_DIR,FILE_LIST,TOP,PLUSARGS,LOG): compiles and runs the bench in WORK_DIR, where it
# writes its trace. A compile error, a $fatal or a failed assertion ends with exit 1. The build takes
# the same thread share as the run, since it would otherwise take every core.
define run_sim
	cd $(1) && $(SIM_TOOL) sim -f $(abspath $(2)) --top $(3) -nospecify --timescale 1ns/1ps \
	    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(4) > $(abspath $(5)) 2>&1 || { tail -30 $(abspath $(5)); exit 1; }
endef

# Macros and top-level parameters, as words for run_sim's PLUSARGS.
sim_defines = $(addprefix -D,$(1))
sim_parameters = $(addprefix -G,$(1))

# Words for run_sim's PLUSARGS that start every instance of a module from a random state drawn from a seed.
sim_random_start = --two-state=random:$(1) --two-state-module $(2)

# Words for run_sim's PLUSARGS that elaborate a second top beside the bench (a module that calls
# $dumpvars) and let its value trace hold unpacked arrays, one variable an element.
sim_trace_top = --top $(1) +vcd_arrays
