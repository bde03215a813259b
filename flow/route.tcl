# Detailed routing, fill and the routed database

source flow/settings.tcl
source flow/common.tcl
source flow/reports.tcl

# Read the global routes
set ::clock_tree_built 1
load_stage global_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route in detail within the signal layers, and stop a route that does not converge
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $route_time_limit -verbose 1

# Repair timing on the extracted routes where the tools give a step for it, then route once more so that the
# saved wires are the router's own and not those of the repair's last extraction
if {[info exists ::env(ROUTE_REPAIR_HOOK)] && $::env(ROUTE_REPAIR_HOOK) ne ""} {
  macro_hold_margin 1
  source $::env(ROUTE_REPAIR_HOOK)
  macro_hold_margin 0
  detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -verbose 1
}

# Fill the rows and join the fill to the supplies
filler_placement $fill_cells
global_connect
check_placement

# Count the router's markers that are left
set markers 0
if {[file exists $build_dir/route_drc.rpt]} {
  set report [open $build_dir/route_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "*violation type*" $line]} { incr markers }
  }
  close $report
}
puts "route: $markers router markers left"

# Save the routes before extraction, which would drop the router's patches
save_stage route

# Time the extracted routes
set_extraction_rules_file $extraction_rules
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_stage_timing route extracted
report_port_skew route
report_cell_count route
