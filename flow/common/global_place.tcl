source flow/common/setup.tcl
open_stage
run_hooks place

global_placement -timing_driven -density $place(density) -random_seed $place(seed)

close_stage
