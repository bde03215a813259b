# ECO revision on the base layout's spares

source flow/settings.tcl
source flow/common.tcl

# Read the signed-off base database
set_thread_count $thread_count
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

# Find an instance or net by its netlist name; the database escapes the brackets of flattened names
proc find_object {kind name} {
  global block
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  if {$object eq "NULL"} { error "eco: no [string tolower $kind] $name" }
  return $object
}

# Keep the names of the nets whose pins change, and of those that lose a pin, whose wires go
set changed [dict create]
set losing [dict create]
proc mark {net {lost 0}} {
  global changed losing
  if {$net eq "NULL"} return
  dict set changed [$net getName] 1
  if {$lost} { dict set losing [$net getName] 1 }
}

# Move a pin to a net, made if it is new. The spares and their tie nets are dont_touch, which the edit lifts
# and then puts back.
proc move_pin {iterm net_name} {
  global block
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    mark $old 1
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    mark $net 1
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  mark $net
  return $old
}

# Read the edits
source $::env(ECO_EDITS)

# Wire the spares that the patch uses in place of their ties
set used {}
foreach spare $eco_spares {
  lassign $spare name master gate pins
  set inst [find_object Inst $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "eco: $name is [[$inst getMaster] getName], not $master"
  }
  dict for {pin net_name} $pins {
    if {$net_name eq "tie"} continue
    move_pin [$inst findITerm $pin] $net_name
  }
  lappend used $name
}
puts "eco: [llength $used] spares wired for the patch"

# Move the selector's list enable and the slot 6 and 7 registers' data to the patch
set old_nets {}
foreach move $eco_moves {
  lassign $move inst_name pin net_name
  lappend old_nets [move_pin [[find_object Inst $inst_name] findITerm $pin] $net_name]
}
foreach register $eco_registers {
  lassign $register inst_name net_name
  lappend old_nets [move_pin [[find_object Inst $inst_name] findITerm D] $net_name]
}
puts "eco: [llength $eco_moves] enable pins and [llength $eco_registers] register inputs moved to the patch"

# Find each group's tie net by place
set ties {}
foreach inst [$block getInsts] {
  if {[string match spare_g*_tie [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend ties [list $x $y [[$inst findITerm L] getNet]]
  }
}
proc nearest_tie {inst} {
  global ties
  lassign [$inst getLocation] x y
  set best ""
  set best_distance ""
  foreach tie $ties {
    set distance [expr {abs([lindex $tie 0] - $x) + abs([lindex $tie 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $tie 2]
      set best_distance $distance
    }
  }
  return $best
}

# Leave the gates that lost every load in place, their inputs tied low and their outputs open, so that no
# cell layer changes; their input nets may lose their last load in turn
set tied {}
set pending {}
foreach net $old_nets {
  if {$net ne "NULL"} { lappend pending [$net getName] }
}
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq ""} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|TIE|ICG)} [$master getName]] || [string match spare_* [$inst getName]]} continue
  set tie [nearest_tie $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set input [$iterm getNet]
    if {$input eq "NULL"} continue
    mark $input 1
    $iterm disconnect
    $tie setDoNotTouch 0
    $iterm connect $tie
    $tie setDoNotTouch 1
    mark $tie
    lappend pending [$input getName]
  }
  $driver disconnect
  dict unset changed [$net getName]
  odb::dbNet_destroy $net
  lappend tied [$inst getName]
}
puts "eco: [llength $tied] cells without a load left in place, tied: $tied"

# Take the wires off every net that lost a pin, and list the changed nets for the router. A net that only
# gains a pin keeps its wire, to which the router adds a branch.
set route_list [open $build_dir/eco_route_nets.txt w]
set rerouted 0
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins == 0} {
    odb::dbNet_destroy $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [dict exists $losing $name]} {
    odb::dbWire_destroy $wire
  }
  if {$pins > 1} {
    puts $route_list $name
    incr rerouted
  }
}
close $route_list
puts "eco: [dict size $changed] nets changed, $rerouted to route"

# Write the patched layout, every other wire as it was
set changes [open $build_dir/eco_changes.txt w]
puts $changes "spares_used [llength $used]\nnets_routed $rerouted\ncells_tied [llength $tied]"
puts $changes "used $used\ntied $tied"
close $changes
write_def $build_dir/eco_patched.def
