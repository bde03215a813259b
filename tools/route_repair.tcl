# Timing repair on extracted routes

# Repair hold and setup on extracted parasitics, reroute and extract again; laypnr undoes a round that loses
set_extraction_rules_file $extraction_rules
unset_dont_use $hold_cells
set design_args [list -slew_margin $route_slew_margin -cap_margin $route_cap_margin]
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $extraction_rules] \
  -design_args $design_args -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]

# Mend the limits that the hold buffers broke, without a new round of hold repair
repair_routed_timing -skip_hold -rounds 1 -extract_args [list -ext_model_file $extraction_rules] \
  -design_args $design_args -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
set_dont_use $dont_use_cells
