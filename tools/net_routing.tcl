# Routing layers of single nets, under a name the flow scripts can keep when the tool changes.
# OpenROAD's set_routing_layers covers all signal nets or all clock nets at once.
proc keep_net_layers {layers nets} {
  foreach net $nets {
    set_net_routing -layers $layers $net
  }
}
