# ECO edits placed and routed by laypnr's own steps

# Open the edit session before the first edit
proc eco_open_edits {} {
  follow_edits
}

# Place the new and changed cells, route the changed nets and close the session
proc eco_place_edits {extraction_rules} {
  set result [follow_edits -detailed -extract_args "-ext_model_file $extraction_rules"]
  puts "eco: placed and routed the edits: $result"
  global_route -end_incremental
}

# Route the nets that a scratch layout leaves regular, curing antennas with metal alone, because a
# metal-only change may add no diode
proc eco_route_nets {bottom top report} {
  set_routing_layers -signal $bottom-$top
  global_route -allow_congestion
  detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top -no_timing -bridge_antennas -verbose 1
}
