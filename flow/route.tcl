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

# Time the routes on sign-off's extraction, which the open extractor writes from the DEF, and read its hold
proc signoff_extraction {label} {
  global build_dir
  set ::env(EXTRACT_DEF) $build_dir/route.def
  set ::env(EXTRACT_SPEF) $build_dir/route.spef
  exec sh -c "$::env(EXTRACT_COMMAND) flow/extract.tcl > $build_dir/logs/route_extract_$label.log 2>&1"
  read_spef $build_dir/route.spef

  # Read the constraints again, because the port budgets count from the registers' mean arrival, which the SDC
  # takes from the parasitics at hand when it is read, and sign-off reads its SDC after the SPEF
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
  report_stage_timing route $label
}
proc short_hold_ends {margin} {
  set pins {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max $margin] {
      set pin [get_property $path endpoint]
      dict set pins [get_full_name $pin] $pin
    }
  }
  return $pins
}
signoff_extraction signoff-extracted
set short [short_hold_ends $signoff_hold_margin]
puts "route: [dict size $short] hold ends under $signoff_hold_margin ps on sign-off's extraction"

# Pad those ends on sign-off's parasitics in an edit session on the routed design, because the router's own
# extraction reads long unbroken trunks faster and its margins leave some macro inputs thin
set round 0
while {[dict size $short] > 0 && $round < 3} {
  incr round
  source $::env(ECO_EDIT_HOOK)
  eco_open_edits
  dict for {name pin} $short {
    set index [regsub -all {[^A-Za-z0-9]+} $name _]

    # Lift a spare flop's dont_touch while its scan input gets the delay cell, which leaves the flop itself as it was
    set load [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {[string last / $name] - 1}]]]]
    set kept [expr {$load ne "NULL" && [$load isDoNotTouch]}]
    if {$kept} { $load setDoNotTouch 0 }
    insert_buffer -buffer_cell $signoff_hold_cell -load_pins $pin -buffer_name ${index}_hold_pad -net_name ${index}_hold_padded
    if {$kept} { $load setDoNotTouch 1 }
  }
  puts "route: round $round, [dict size $short] delay cells put ahead of the short ends: [dict keys $short]"
  eco_place_edits $extraction_rules
  detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement
  set markers 0
  set report [open $build_dir/route_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "*violation type*" $line]} { incr markers }
  }
  close $report
  puts "route: $markers router markers left after the padding"
  save_stage route
  signoff_extraction signoff-padded-$round
  set short [short_hold_ends $signoff_hold_margin]
  puts "route: [dict size $short] hold ends under $signoff_hold_margin ps on sign-off's extraction after round $round"
}

# Time the extracted routes
set_extraction_rules_file $extraction_rules
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_stage_timing route extracted
report_port_skew route
report_cell_count route
