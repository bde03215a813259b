# Spare cells for metal-only ECOs

source flow/settings.tcl
source flow/common.tcl

# Read the first global placement
load_stage global_place
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set db [ord::get_db]

# Find a master or stop
proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "spares: no master $name" }
  return $master
}

# Centre of an instance in microns
proc inst_centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Follow a clock net back through clock gates and buffers to its port
proc spare_clock_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# The standard cells of the global placement, binned by place for the queries below
set bin $spare_query_bin
set cells {}
set flops {}
array set cell_bins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  lassign [inst_centre $inst] x y
  lappend cells [list $x $y [$inst getName]]
  lappend cell_bins([expr {int($x / $bin)}],[expr {int($y / $bin)}]) [list $x $y]
  if {[string match SDF* [$master getName]]} {
    lappend flops [list $x $y $inst]
  }
}
puts "spares: [llength $cells] standard cells, [llength $flops] scan flops after global placement"

# The nearest standard cell to a point within a distance, or an empty list
proc nearest_cell {x y reach} {
  global bin cell_bins
  set best ""
  set best_distance $reach
  set span [expr {int(ceil($reach / $bin))}]
  set bx [expr {int($x / $bin)}]
  set by [expr {int($y / $bin)}]
  for {set i [expr {$bx - $span}]} {$i <= $bx + $span} {incr i} {
    for {set j [expr {$by - $span}]} {$j <= $by + $span} {incr j} {
      if {![info exists cell_bins($i,$j)]} continue
      foreach cell $cell_bins($i,$j) {
        lassign $cell cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $cell
        }
      }
    }
  }
  return $best
}

# Box that holds the middle of a unit's cells (names that match the first pattern and not the others), to
# find where the planned ECO lands
proc unit_box {prefix patterns share} {
  global cells
  set xs {}
  set ys {}
  set exclude [lrange $patterns 1 end]
  foreach cell $cells {
    set name [lindex $cell 2]
    if {![string match [lindex $patterns 0] $name]} continue
    set excluded 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} { set excluded 1 }
    }
    if {!$excluded} {
      lappend xs [lindex $cell 0]
      lappend ys [lindex $cell 1]
    }
  }
  if {[llength $xs] == 0} { error "spares: no cell of $prefix" }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set count [llength $xs]
  set low [expr {int($count * $share)}]
  set high [expr {int($count * (1.0 - $share)) - 1}]
  puts "spares: $count cells of $prefix lie mostly in [format {%.1f %.1f %.1f %.1f} [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]] um"
  list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]
}

# Anchors of the groups: a point counts only where a standard cell stands near it, so that none falls on a macro
set anchors {}
proc add_anchor {x y reason} {
  global anchors spare_anchor_reach spare_anchor_spacing
  foreach anchor $anchors {
    if {abs([lindex $anchor 0] - $x) + abs([lindex $anchor 1] - $y) < $spare_anchor_spacing} { return 0 }
  }
  set cell [nearest_cell $x $y $spare_anchor_reach]
  if {$cell eq ""} { return 0 }
  lappend anchors [list [lindex $cell 0] [lindex $cell 1] $reason]
  return 1
}

# The grid over the core
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
for {set y [expr {$y0 + $spare_pitch / 2.0}]} {$y < $y1} {set y [expr {$y + $spare_pitch}]} {
  for {set x [expr {$x0 + $spare_pitch / 2.0}]} {$x < $x1} {set x [expr {$x + $spare_pitch}]} {
    add_anchor $x $y grid
  }
}
puts "spares: [llength $anchors] groups on the $spare_pitch um grid"

# A finer grid over the units where the planned ECO lands
foreach {prefix patterns} $spare_dense_units {
  lassign [unit_box $prefix $patterns $spare_unit_share] ux0 uy0 ux1 uy1
  set before [llength $anchors]
  for {set y [expr {$uy0 + $spare_dense_pitch / 2.0}]} {$y < $uy1} {set y [expr {$y + $spare_dense_pitch}]} {
    for {set x [expr {$ux0 + $spare_dense_pitch / 2.0}]} {$x < $ux1} {set x [expr {$x + $spare_dense_pitch}]} {
      add_anchor $x $y $prefix
    }
  }
  puts "spares: [expr {[llength $anchors] - $before}] more groups over $prefix"
}

# Sample the rows, which hold every cell that later stages add, and add groups where a sample is still further
# from every anchor than the reach allows, at the worst sample
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {([$box yMin] - [$core yMin]) / [$box dy] % $spare_sample_rows != 0} continue
  set row_x0 [expr {[$box xMin] / double($dbu)}]
  set row_x1 [expr {[$box xMax] / double($dbu)}]
  for {set x [expr {$row_x0 + $spare_sample_step / 2.0}]} {$x < $row_x1} {set x [expr {$x + $spare_sample_step}]} {
    lappend samples [list $x $y]
  }
}
set nearest {}
foreach sample $samples {
  lassign $sample x y
  set near 1e9
  foreach anchor $anchors {
    set distance [expr {abs([lindex $anchor 0] - $x) + abs([lindex $anchor 1] - $y)}]
    if {$distance < $near} { set near $distance }
  }
  lappend nearest $near
}
for {set round 0} {$round < 500} {incr round} {
  set worst -1
  set worst_distance $spare_cover_reach
  for {set i 0} {$i < [llength $nearest]} {incr i} {
    if {[lindex $nearest $i] > $worst_distance} {
      set worst_distance [lindex $nearest $i]
      set worst $i
    }
  }
  if {$worst < 0} break
  lassign [lindex $samples $worst] ax ay

  # Stand the group beside the nearest cell, since a sample can lie in a row that blockages leave no room in
  set cell [nearest_cell $ax $ay $spare_cover_snap]
  if {$cell ne ""} {
    lassign $cell ax ay
  }
  lappend anchors [list $ax $ay cover]
  set updated {}
  foreach sample $samples near $nearest {
    set distance [expr {abs([lindex $sample 0] - $ax) + abs([lindex $sample 1] - $ay)}]
    lappend updated [expr {min($near, $distance)}]
  }
  set nearest $updated
}
puts "spares: [llength $anchors] groups after the cover of [llength $samples] row samples within $spare_cover_reach um of an anchor"

# The clock of a group's flop is that of the nearest scan flop, so that each domain keeps its own spares
proc nearest_flop_clock {x y} {
  global flops
  set best ""
  set best_distance 1e9
  foreach flop $flops {
    set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [lindex $flop 2]
    }
  }
  return [spare_clock_port [[$best findITerm CLK] getNet]]
}

# Make the groups: a tie cell whose net holds every spare input low, the gates beside it in the row,
# the flop's data tied, its scan enable on scan_en and its clock on its domain's clock port, from which
# the tree builder gives it a leaf
set tie_master [spare_master $spare_tie]
set scan_enable [[$block findBTerm scan_en] getNet]
set list_file [open $build_dir/spares.txt w]
puts $list_file "# Spare cells written by flow/spares.tcl: group instance master x_um y_um (after global placement)"
set counts [dict create]
set spare_count 0
set group 0
foreach anchor $anchors {
  lassign $anchor ax ay reason
  set tie [odb::dbInst_create $block $tie_master spare_g${group}_tie]
  set tie_net [odb::dbNet_create $block spare_g${group}_tie0]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  foreach {type count} $spare_group {
    for {set k 0} {$k < $count} {incr k} {
      set master [spare_master $type]
      set name spare_g${group}_[string map {_ASAP7_75t_L ""} $type]_$k
      set inst [odb::dbInst_create $block $master $name]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] ne "INPUT"} continue
        set pin [$mterm getName]
        set iterm [$inst findITerm $pin]
        switch -- $pin {
          CLK {
            set clock [nearest_flop_clock $ax $ay]
            if {$clock eq ""} { error "spares: no clock found near group $group" }
            $iterm connect [[$block findBTerm $clock] getNet]
          }
          SE { $iterm connect $scan_enable }
          SI {}
          default { $iterm connect $tie_net }
        }
      }
      lappend members $inst
      dict incr counts $type
      incr spare_count
    }
  }

  # Stack the group along the row at its anchor; the stitching stage's legalization spreads it
  set x [expr {int(($ax - 2.0) * $dbu)}]
  set y [expr {int($ay * $dbu)}]
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    puts $list_file "$group [$inst getName] [[$inst getMaster] getName] [format {%.3f %.3f} $ax $ay] $reason"
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  $tie_net setDoNotTouch 1
  incr group
}
close $list_file
global_connect
puts "spares: $group groups, $spare_count spare cells and $group tie cells; by type $counts"
puts "spares: share [format %.2f [expr {100.0 * $spare_count / [llength $cells]}]]% of the [llength $cells] cells of the global placement"

save_stage spares
