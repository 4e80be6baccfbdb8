source flow/common/setup.tcl
open_stage

global_placement -timing_driven -density $place(density)

close_stage
