# Timing repair on extracted routes

# Repair hold and setup on extracted parasitics, reroute and extract again; laypnr undoes a round that loses
set_extraction_rules_file $extraction_rules
unset_dont_use $hold_cells
repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $extraction_rules] \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
set_dont_use $dont_use_cells
