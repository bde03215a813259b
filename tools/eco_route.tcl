# ECO nets routed by laypnr's own steps

# Count the router's markers that touch one of the nets of a dict, and return those nets
proc eco_marked_nets {report routed} {
  set marked [dict create]
  if {![file exists $report]} { return $marked }
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach source [regexp -all -inline {net:\S+} $line] {
      set name [string map {\\ ""} [string range $source 4 end]]
      if {[dict exists $routed $name]} { dict set marked $name 1 }
    }
  }
  close $stream
  return $marked
}

# Route the nets that a scratch layout leaves regular, curing antennas with metal alone, because a metal-only
# change may add no diode. The router stops early on the markers between held nets, which it cannot clear, so
# the routed nets that keep a marker are routed again, first, once.
proc eco_route_nets {bottom top report routed} {
  set_routing_layers -signal $bottom-$top
  global_route -allow_congestion
  detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top -no_timing -bridge_antennas -verbose 1
  for {set round 1} {$round <= 1} {incr round} {
    set marked [eco_marked_nets $report $routed]
    if {[dict size $marked] == 0} break
    puts "eco: round $round, [dict size $marked] routed nets with markers routed again: [dict keys $marked]"
    set block [ord::get_db_block]
    foreach name [dict keys $marked] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top -no_timing -bridge_antennas \
      -first_nets [dict keys $marked] -or_seed $round -verbose 1
  }
}
