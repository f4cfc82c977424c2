# A net kept to a range of routing layers, which the routers and the repairs keep to; the layout tool
# has a command of its own for it.
proc keep_net_layers {layers names} {
  set_net_routing -layers $layers $names
}
