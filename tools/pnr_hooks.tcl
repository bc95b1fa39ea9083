# LAYERS OF THE CLOCK TRUNK
proc trunk_layers {nets low high} {
  set_net_routing -layers $low-$high [get_nets $nets]
}
