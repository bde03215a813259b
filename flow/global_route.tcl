# Global routing and repair on the global routes

source flow/settings.tcl
source flow/common.tcl
source flow/reports.tcl

# Read the tree with the port budgets that follow it
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep room on the lower layers for the router's pin access; the bank channels hold pins on M4
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Route and stop on any overflow, which detailed routing would not clear
global_route -guide_file $build_dir/route.guide -congestion_report_file $build_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing global_route routed

# Repair setup, slew and hold on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $routed_setup_margin
unset_dont_use $hold_cells
macro_hold_margin 1
spare_flops_free 1
repair_timing -hold -hold_margin $hold_margin
spare_flops_free 0
macro_hold_margin 0
set_dont_use $dont_use_cells
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repaired.rpt

# Check antennas, which the technology does not rule on this platform
set antennas [check_antennas]
puts "global_route: $antennas nets break antenna rules"

# Report timing, skew and cells
estimate_parasitics -global_routing
report_stage_timing global_route repaired
report_port_skew global_route
report_cell_count global_route

# Save the global routes
save_stage global_route
