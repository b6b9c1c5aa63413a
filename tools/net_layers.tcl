# layer range of single nets, which the router takes as a command of its own
proc keep_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
