# ECO nets routed among the held wires

source flow/settings.tcl
source flow/common.tcl

# Read the scratch layout, whose unchanged nets are special nets with their wires
set_thread_count $thread_count
read_lefs
read_def $build_dir/eco_scratch.def

# Route the changed nets on M2 to M5 alone, so that M6 and above and their vias keep the base's masks
set eco_bottom_layer M2
set eco_top_layer M5
source $::env(ECO_EDIT_HOOK)
eco_route_nets $eco_bottom_layer $eco_top_layer $build_dir/eco_route_drc.rpt

# Count the router's markers that touch a routed net. The held nets' special wires only stand in for their
# regular wires and meet rules of their own, so markers between two held nets say nothing of the edit.
set routed [dict create]
set stream [open $build_dir/eco_route_nets.txt]
while {[gets $stream line] >= 0} { dict set routed [string trim $line] 1 }
close $stream
set markers 0
set held_markers 0
if {[file exists $build_dir/eco_route_drc.rpt]} {
  set report [open $build_dir/eco_route_drc.rpt]
  while {[gets $report line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} continue
    set touched 0
    foreach source [regexp -all -inline {net:\S+} $line] {
      if {[dict exists $routed [string map {\\ ""} [string range $source 4 end]]]} { set touched 1 }
    }
    if {$touched} { incr markers } else { incr held_markers }
  }
  close $report
}
puts "route: $markers router markers on the routed nets, $held_markers between held nets alone"
if {$markers > 0} {
  error "eco_route: $markers router markers on the routed nets"
}
write_def $build_dir/eco_scratch_routed.def
