source flow/common/setup.tcl
open_stage

source $power(grid)
run_hooks power

close_stage
