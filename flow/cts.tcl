# Clock trees, then setup and hold repair

source flow/settings.tcl
source flow/common.tcl
source flow/reports.tcl

# Follow a clock net back through buffers to its port; empty where a gate lies on the way
proc buffered_from_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Find the instance that drives a net, or an empty string
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Read the late arrival of a clock's rising edge at a pin, less the edge's time
proc pin_arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "cts: no arrival of $clock at [get_full_name $pin]"
  }
  return $late
}

# Read the placement
load_stage place
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Estimate clock wires on M5, which the tree is routed on, not at the platform's mean of all layers
set_wire_rc -clock -layer $clock_wire_layer

# Take the macros' clock pins off the clock nets, so that the tree builder does not give them a tree of their own
set clock_ports {core_clk noc_clk}
set clock_nets {}
foreach port $clock_ports {
  dict set clock_nets [[$block findBTerm $port] getNet] $port
}
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $clock_nets $net]} continue
    lappend macro_clock_pins [list $iterm [dict get $clock_nets $net]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the clock nets"

# Free the spare flops for the tree builder, which gives each a leaf of its clock like any register
spare_flops_free 1

# Build the trees of both clocks with bounded skew
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -no_inverters \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# Find the leaf nets that buffers alone drive from each clock port, with their drivers' places
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$driver eq "" || !$sinks || ![string match BUF* [[$driver getMaster] getName]]} continue
  set port [buffered_from_port $net]
  if {$port eq ""} continue
  lassign [$driver getLocation] x y
  dict lappend leaves $port [list $net $x $y]
}

# Hang each macro clock pin on the nearest leaf net of its clock, through a repeater at the leaf's driver and a
# driver of its own at the pin, because a macro clock pin loads a net like fifty register clock pins and the
# nearest leaf can lie 150 um away down a bank channel
foreach pin $macro_clock_pins {
  lassign $pin iterm port
  set pin_x [[$iterm getBBox] xCenter]
  set pin_y [[$iterm getBBox] yCenter]
  set best ""
  set best_distance ""
  foreach leaf [dict get $leaves $port] {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set index [regsub -all {[^A-Za-z0-9]+} $name _]
  insert_buffer -buffer_cell $macro_clock_driver -load_pins [get_pins $name] -buffer_name ${index}_clock_driver -net_name ${index}_clock \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
  set driver [net_driver [$iterm getNet]]
  lassign [[net_driver $best] getLocation] leaf_x leaf_y
  insert_buffer -buffer_cell $macro_clock_driver -load_pins [get_pins "[$driver getName]/A"] -buffer_name ${index}_clock_repeater -net_name ${index}_clock_trunk \
    -location [list [expr {double($leaf_x) / $dbu}] [expr {double($leaf_y) / $dbu}]]
  puts [format "cts: %s on %s, %.1f um from its driver" $name [$best getName] [expr {double($best_distance) / $dbu}]]
}
detailed_placement

# Read the constraints again, so that the port budgets count from the tree's mean arrival
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Find the mean clock arrival of each clock's registers at the slow corner
proc register_means {clock_ports} {
  set means {}
  foreach port $clock_ports {
    set pins [dict get [::clock_arrival::sinks $port] slow]
    dict set means $port [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  }
  return $means
}

# Take each late macro clock off the tree one level higher a round, with its repeater moved beside the buffer
# that fed it, because the repeater and the driver at the pin come on top of a whole register path
set macro_moves 0
for {set round 0} {$round < $macro_clock_rounds} {incr round} {
  set means [register_means $clock_ports]
  set changed 0
  foreach pin $macro_clock_pins {
    lassign $pin iterm port
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[pin_arrival [get_pins $name] slow $port] <= [dict get $means $port] + $macro_clock_window} continue
    set driver [net_driver [$iterm getNet]]
    set repeater [net_driver [[$driver findITerm A] getNet]]
    if {$repeater eq "" || ![string match *_clock_repeater* [$repeater getName]]} continue
    set input [$repeater findITerm A]
    set tap [$input getNet]
    set tap_driver [net_driver $tap]
    set parent ""
    if {$tap_driver ne "" && [string match BUF* [[$tap_driver getMaster] getName]]} {
      set parent [[$tap_driver findITerm A] getNet]
    }

    # Drop the repeater where the tap is the tree's root net already
    if {$parent eq "" || [net_driver $parent] eq ""} {
      set trunk [[$repeater findITerm Y] getNet]
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $tap
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $trunk
      puts "cts: $name driven from [$tap getName] without its repeater"
      incr macro_moves
      incr changed
      continue
    }
    $input disconnect
    $input connect $parent
    lassign [$tap_driver getLocation] tap_x tap_y
    $repeater setLocation $tap_x $tap_y
    $repeater setPlacementStatus PLACED
    puts "cts: $name moved from [$tap getName] to [$parent getName]"
    incr macro_moves
    incr changed
  }
  if {!$changed} break
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $macro_moves moves of macro clocks up the tree"

# Bring each early macro clock within the window with delay buffers ahead of its driver, where they see a light load.
# The leaf nets also feed clock gates, which the registers behind them follow by the gate and its buffer.
set macro_buffers 0
for {set round 0} {$round < $macro_clock_rounds} {incr round} {
  set means [register_means $clock_ports]
  set changed 0
  foreach pin $macro_clock_pins {
    lassign $pin iterm port
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set index [regsub -all {[^A-Za-z0-9]+} $name _]
    if {[pin_arrival [get_pins $name] slow $port] < [dict get $means $port] - $macro_clock_window} {
      set driver [net_driver [$iterm getNet]]
      insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins "[$driver getName]/A"] -buffer_name ${index}_clock_delay -net_name ${index}_clock_delayed
      incr macro_buffers
      incr changed
    }
  }
  if {!$changed} break
  detailed_placement
  estimate_parasitics -placement
}
set means [register_means $clock_ports]
foreach pin $macro_clock_pins {
  lassign $pin iterm port
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts [format "cts: %s clocked at %.1f ps, registers' mean %.1f ps" $name [pin_arrival [get_pins $name] slow $port] [dict get $means $port]]
}
puts "cts: $macro_buffers delay buffers for the macro clocks"

# Order the scan chains along the tree, then keep the spare flops out of repair and sizing
source flow/restitch.tcl
spare_flops_free 0


# Report the tree
report_clock_skew
report_stage_timing cts tree
report_port_skew cts

# Repair setup, then hold at both corners with a margin over the hold uncertainty
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
report_hold_ends cts
unset_dont_use $hold_cells
macro_hold_margin 1
spare_flops_free 1
repair_timing -hold -hold_margin $hold_margin
spare_flops_free 0
macro_hold_margin 0
set_dont_use $dont_use_cells
detailed_placement
check_placement

# Report timing, skew and cells
estimate_parasitics -placement
report_stage_timing cts repaired
foreach clock {core_clk noc_clk} {
  report_checks -path_delay max -corner slow -to [get_clocks $clock] -digits 1
}
report_port_skew cts
report_cell_count cts

# Save the tree
save_stage cts
