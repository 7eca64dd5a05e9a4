# Timer settings of the layout tool that the flow scripts ask for under names of their own, so
# that they can stay when the tool changes

# Time each input of a gate on its own, as the sign-off timer does, where the layout tool by
# default times inputs that carry one signal as switching together. The hand-off timing model
# then holds the delays that flat timing reads (tools/README.rst, "Timing models").
proc time_inputs_one_by_one {} {
  set_joint_inputs 0
}
