# A net rerouted by the antenna stage, held to the given layers by the place-and-route tool's own command.
proc hold_net_layers {name layers} {
  set_net_routing -layers $layers [get_nets $name]
}
