# Times each input of a gate alone, also where several inputs carry one signal, as the open timer does.
set_joint_inputs 0
