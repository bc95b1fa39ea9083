# LAYERS OF THE CLOCK TRUNK
proc trunk_layers {nets low high} {
  set_net_routing -layers $low-$high [get_nets $nets]
}

# HOLD ON EXTRACTED WIRES
# Repairs hold on the routed database with the extraction's own parasitics,
# routes the touched nets again and keeps a round only if it helps
proc routed_hold_repair {margin} {
  repair_routed_timing -hold_margin $margin -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -hold_args [list -hold_margin $margin]
}
