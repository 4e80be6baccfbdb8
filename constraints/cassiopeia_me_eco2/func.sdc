source constraints/cassiopeia_me/func.sdc
source constraints/cassiopeia_me_eco2/reset_gate.sdc
