source flow/cassiopeia_me/config.tcl
set level(sdc) constraints/cassiopeia_me_eco2/func.sdc
