# laypnr times the inputs of a gate that carry one signal as switching together, and
# where case analysis holds some inputs of such gates that makes multiplier paths up
# to 60 ps slower than OpenSTA finds them; sign-off takes the inputs one by one
set_joint_inputs 0
