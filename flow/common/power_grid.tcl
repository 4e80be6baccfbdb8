source flow/common/setup.tcl
open_stage

source $power(grid)

close_stage
