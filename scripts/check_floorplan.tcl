# Floorplan and scan targets of a placed or routed design

source flow/settings.tcl
source flow/common.tcl

set failures 0
proc fail {text} {
  puts "check: FAIL $text"
  incr ::failures
}

proc overlaps {box left bottom right top} {
  expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}
}

# Follow a net through buffers and inverters to the next scan input or scan output port
proc next_in_chain {net depth} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return [list flop [$iterm getInst]]
    }
  }
  if {$depth == 0} { return {} }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [next_in_chain [$output getNet] [expr {$depth - 1}]]
        if {[llength $found]} { return $found }
      }
    }
  }
  return {}
}

# Follow a clock net back through clock gates and buffers to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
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

# Read the design under check
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "stitch"}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/$stage.def"}]
puts "check: $def_file"
read_lefs
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Check the starting utilization: synthesized cells and macros over the core
set synth_area 0.0
set netlist_file [open $netlist]
while {[gets $netlist_file line] >= 0} {
  if {[regexp {^\s*([A-Za-z]\w*)\s+\S} $line -> cell_name]} {
    set master [[ord::get_db] findMaster $cell_name]
    if {$master ne "NULL"} {
      set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
}
close $netlist_file
set start_utilization [expr {100 * $synth_area / $core_area}]
puts "check: starting utilization [format %.1f $start_utilization]% against [expr {100 * $target_utilization}]%"
if {abs($start_utilization - 100 * $target_utilization) > 2.0} {
  fail "starting utilization [format %.1f $start_utilization]% is not near [expr {100 * $target_utilization}]%"
}

# Check that no instance, row, pin or M1 to M4 shape lies in the keep-out
set keepout_left [expr {round(([$die dx] * 2.0 / 3.0 - $keepout_size * $dbu / 2) / ($dbu * 0.054)) * 54}]
set keepout_bottom [expr {round(([$die dy] / 2.0 - $keepout_size * $dbu / 2) / ($dbu * 0.27)) * 270}]
set keepout_right [expr {$keepout_left + round($keepout_size * $dbu)}]
set keepout_bottom [expr {int($keepout_bottom)}]
set keepout_top [expr {$keepout_bottom + round($keepout_size * $dbu)}]
set keepout [list $keepout_left $keepout_bottom $keepout_right $keepout_top]
puts "check: keep-out [lmap value $keepout {expr {double($value) / $dbu}}] um"
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] {*}$keepout]} {
    fail "instance [$inst getName] lies in the keep-out"
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$keepout]} {
    fail "row [$row getName] crosses the keep-out"
  }
}
set low_layers {}
foreach layer_name $keepout_layers {
  lappend low_layers [$tech findLayer $layer_name]
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} { set via [$wire getTechVia] }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$wire getTechLayer]]
      }
      foreach layer $layers {
        if {$layer in $low_layers && [overlaps $wire {*}$keepout]} {
          fail "supply shape of [$net getName] on [$layer getName] lies in the keep-out"
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] in $low_layers && [overlaps $box {*}$keepout]} {
        fail "pin [$bterm getName] lies in the keep-out"
      }
    }
  }
}
foreach layer $low_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= $keepout_left && [$box yMin] <= $keepout_bottom && [$box xMax] >= $keepout_right && [$box yMax] >= $keepout_top} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no routing blockage on [$layer getName] covers the keep-out"
  }
}

# Check the pin sides: scan south, NoC north, all others west
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side inside
  }
  set wanted west
  if {[string match scan_* $name]} { set wanted south }
  if {[string match noc_* $name]} { set wanted north }
  if {$side ne $wanted} {
    fail "pin $name is on the $side side, not $wanted"
  }
}

# Check the macro rows: K banks in facing pairs on the north edge, V banks mirrored on the south edge
set bank_orientation(k,0) MY
set bank_orientation(k,1) R0
set bank_orientation(v,0) R180
set bank_orientation(v,1) MX
foreach row {k v} {
  set found 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    if {![regexp $bank_pattern($row) [$inst getName] -> index]} continue
    incr found
    set wanted $bank_orientation($row,[expr {$index % 2}])
    if {[$inst getOrient] ne $wanted} {
      fail "[$inst getName] is [$inst getOrient], not $wanted"
    }
    set box [$inst getBBox]
    if {$row eq "k" && [$core yMax] - [$box yMax] > 0.1 * $dbu} {
      fail "[$inst getName] is not flush with the north edge"
    }
    if {$row eq "v" && [$box yMin] - [$core yMin] > 0.1 * $dbu} {
      fail "[$inst getName] is not flush with the south edge"
    }
  }
  if {$found != 8} {
    fail "[string toupper $row] row has $found banks, not 8"
  }
}

# Check that every flop is a scan flop
set scan_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
    fail "[$inst getName] is a $master_name, not a scan flop"
  }
}
puts "check: $scan_flops scan flops"

# Trace each chain from scan_in to scan_out: one clock, length, and no synchronizer first stage at its end
set chained 0
for {set chain 0} {$chain <= $core_chain_count} {incr chain} {
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set net [$scan_in getNet]
  set flops {}
  set clocks {}
  set end ""
  while {$net ne "NULL" && [llength $flops] <= $scan_flops} {
    set next [next_in_chain $net 8]
    if {![llength $next]} break
    lassign $next kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    lappend flops $item
    set clock [clock_port [[$item findITerm CLK] getNet]]
    if {$clock ni $clocks} { lappend clocks $clock }
    set net [[$item findITerm QN] getNet]
  }
  set wanted_clock [expr {$chain == 0 ? $noc_chain_clock : $core_chain_clock}]
  puts "check: chain $chain, [llength $flops] flops on $clocks, ends at '$end'"
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$clocks ne [list $wanted_clock]} {
    fail "chain $chain is clocked by '$clocks', not $wanted_clock alone"
  }
  if {[llength $flops] > 1000} {
    fail "chain $chain holds [llength $flops] flops, over 1,000"
  }
  if {[llength $flops] && [string match *meta_q* [[lindex $flops end] getName]]} {
    fail "chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
  }
  incr chained [llength $flops]
}
if {$chained != $scan_flops} {
  fail "chains hold $chained of $scan_flops scan flops"
}

# Check the routing layers: settings and every pin and supply shape at M7 or below
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach range [list $routing_layers $clock_routing_layers] {
  set highest [lindex [split $range -] end]
  if {[[$tech findLayer $highest] getRoutingLevel] > $top_level} {
    fail "routing range $range goes above M7"
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_level} {
        fail "supply shape of [$net getName] on [[$wire getTechLayer] getName]"
      }
    }
  }
}

if {$failures} {
  error "check: $failures floorplan and scan checks failed"
}
puts "check: floorplan and scan targets met"
