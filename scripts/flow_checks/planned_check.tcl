source flow/common/setup.tcl
open_stage
source flow/cassiopeia_me/planned_check.tcl
