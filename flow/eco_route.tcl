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
set routed [dict create]
set stream [open $build_dir/eco_route_nets.txt]
while {[gets $stream line] >= 0} { dict set routed [string trim $line] 1 }
close $stream
source $::env(ECO_ROUTE_HOOK)
eco_route_nets $eco_bottom_layer $eco_top_layer $build_dir/eco_route_drc.rpt $routed

# Count the router's markers that touch a routed net. The held nets' special wires only stand in for their
# regular wires and meet rules of their own, so markers between two held nets say nothing of the edit.
set marked [eco_marked_nets $build_dir/eco_route_drc.rpt $routed]
puts "route: [dict size $marked] routed nets with router markers"

# Write where the markers on routed nets lie, so that the ECO stage can give their gates other spares
if {[dict size $marked] > 0} {
  set blame [open $build_dir/eco_route_blame.txt w]
  set report [open $build_dir/eco_route_drc.rpt]
  set nets {}
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*srcs:} $line]} {
      set nets [regexp -all -inline {net:\S+} $line]
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\)} $line -> x y]} {
      foreach source $nets {
        set name [string map {\\ ""} [string range $source 4 end]]
        if {[dict exists $routed $name]} { puts $blame "$name $x $y" }
      }
    }
  }
  close $report
  close $blame
  error "eco_route: router markers on [dict keys $marked]"
}
write_def $build_dir/eco_scratch_routed.def
