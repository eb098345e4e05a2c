# Layout hooks of the timing views

# Time each input of a gate on its own while the model is written
# Otherwise the model writer times a gate whose inputs both follow one port as switching together,
# faster than either input alone, which neither the routed top's timing nor sign-off does. On the
# top's hout_ready that asked 6.25 ps more hold at SS than the routed top needs.
proc hook_timing_model {} {
  set_joint_inputs 0
}
