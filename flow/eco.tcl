# ECO revision on the routed base database

source flow/settings.tcl
source flow/common.tcl
source flow/reports.tcl

# Read the signed-off base database
set ::clock_tree_built 1
set_thread_count $thread_count
read_libraries
read_db $::env(ECO_BASE_DB)
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Record where every base cell stands, to count the cells that the edit adds and moves
set base_places [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  dict set base_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "eco: [dict size $base_places] base cells without fill"

# Open the edit session before the edits, with the layout tool's own steps from ECO_EDIT_HOOK
source $::env(ECO_EDIT_HOOK)
eco_open_edits

# Add the ECO logic with its own nets
source $::env(ECO_POINTS)
foreach net $eco_nets {
  make_net $net
}
foreach cell $eco_cells {
  lassign $cell name master pins
  make_instance $name $master
  dict for {pin net} $pins {
    if {[connect_pin $net $name/$pin] != 1} {
      error "eco: cannot connect $name/$pin to $net"
    }
  }
}
puts "eco: [llength $eco_cells] cells of ECO logic added"

# Move the selector's list enable to the ECO logic
set old_nets {}
foreach move $eco_moves {
  lassign $move inst pin net
  set iterm [[$block findInst $inst] findITerm $pin]
  set old_net [[$iterm getNet] getName]
  lappend old_nets $old_net
  disconnect_pin $old_net $inst/$pin
  if {[connect_pin $net $inst/$pin] != 1} {
    error "eco: cannot connect $inst/$pin to $net"
  }
}
puts "eco: [llength $eco_moves] pins moved to the ECO logic"

# Give the slot 6 and 7 registers copies of their capture muxes that take the ECO logic's values
foreach copy $eco_copies {
  lassign $copy register name master pins net
  make_net $net
  make_instance $name $master
  dict for {pin input_net} $pins {
    if {[connect_pin $input_net $name/$pin] != 1} {
      error "eco: cannot connect $name/$pin to $input_net"
    }
  }
  connect_pin $net $name/Y
  set old_net [[[$block findInst $register] findITerm D] getNet]
  lappend old_nets [$old_net getName]
  disconnect_pin [$old_net getName] $register/D
  if {[connect_pin $net $register/D] != 1} {
    error "eco: cannot connect $register/D to $net"
  }
}
puts "eco: [llength $eco_copies] capture muxes copied"

# Remove the inverters and buffers that the moved pins left without a load
set removed {}
set pending [lsort -unique $old_nets]
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} {
    continue
  }
  if {![regexp {^(INVx|BUFx|HB[0-9]x)} [[$driver getMaster] getName]]} {
    continue
  }
  set input_net [[$driver findITerm A] getNet]
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  if {$input_net ne "NULL"} {
    lappend pending [$input_net getName]
  }
}
puts "eco: [llength $removed] cells without a load removed: $removed"

# Place the new cells beside their pins and route the changed nets
eco_place_edits $extraction_rules

# Finish the routes, then fill the rows and join the fill to the supplies
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $route_time_limit -verbose 1
filler_placement $fill_cells
global_connect
check_placement

# Count the cells added and moved against the base
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $base_places $name]} {
    incr added
    continue
  }
  lassign [dict get $base_places $name] location orient master
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set counts [open $build_dir/eco_cells.txt w]
puts $counts "added $added\nremoved [llength $removed]\nmoved $moved\nresized $resized"
close $counts
puts "eco: $added cells added (at most 150), [llength $removed] removed, $moved moved (at most 400), $resized resized"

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

# Save the routed ECO database for the final views
save_stage route

# Time the extracted routes
set_extraction_rules_file $extraction_rules
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_stage_timing route extracted
report_port_skew route
report_cell_count route
