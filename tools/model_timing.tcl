# ------------------------------------------------------------------------------
# model_timing.tcl
# Timer settings of the hand-off model sessions
# ------------------------------------------------------------------------------

# The router times the inputs of a gate that carry one signal as switching
# together, which the sign-off timer does not. It is turned off, so that a
# model's arcs hold the same gate delays as the level's own run.
set_joint_inputs 0
