# Layout tool settings

# Keep a buffer at every port, as sign-off asks for one at each port that switches
proc hook_place {} {
  set_opt_config -keep_port_buffers 1
}
