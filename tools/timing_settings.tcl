# The router's timer takes inputs of a gate that carry one signal as
# switching together, which sign-off's timer does not. Reports that stand
# beside sign-off's figures time them one by one.
set_joint_inputs 0
