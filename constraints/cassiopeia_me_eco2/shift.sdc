source constraints/cassiopeia_me/shift.sdc
source constraints/cassiopeia_me_eco2/reset_gate.sdc
