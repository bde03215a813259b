# Checks of the stitched placement for continuous integration

source flow/settings.tcl
source flow/common.tcl

set failures 0
proc fail {text} {
  puts "check: FAIL $text"
  incr ::failures
}

# Read the stitched placement
set_thread_count $thread_count
read_libraries
read_db $build_dir/stitch.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Note every query of the constraints that finds nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [checked_COMMAND {*}$args]
    if {![llength $found]} { lappend ::unmatched "COMMAND $args" }
    return $found
  }]
}
read_sdc $sdc_file
foreach query $unmatched {
  fail "constraint query matches nothing: $query"
}
puts "check: [llength $unmatched] constraint queries match nothing"

# Check that every endpoint is constrained and every register clocked
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  fail "check_setup finds unconstrained endpoints, unclocked registers or loops"
}

# Check that the macros are placed, fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "check: [llength $macros] macros"

# Check that every supply pin is on a supply net and each grid is whole
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr open_supplies
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid $net: $message"
  }
}
puts "check: $open_supplies supply pins unconnected"

if {$failures} {
  error "$failures checks failed"
}
puts "check: all flow checks pass"
