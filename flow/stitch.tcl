# Scan stitching by location, one clock per chain

source flow/settings.tcl
source flow/common.tcl

# Follow a clock net back through clock gates and buffers to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Give a pin its own net if it has none
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Read the first global placement
load_stage spares
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $scan_buffer]

# Sort the scan flops by clock, each synchronizer's second stage riding behind its first
set units [dict create $noc_chain_clock {} $core_chain_clock {}]
set followers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[string match *meta_q* $name]} {
    set second [$block findInst [string map {meta_q sync_q} $name]]
    if {$second ne "NULL"} {
      dict set followers $name $second
    }
  }
}
set riders [dict values $followers]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {$inst in $riders} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $units $clock]} {
    error "scan: [$inst getName] is clocked by '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend units $clock [list $inst $x $y]
}

# Cut the core flops into stripes from west to east, one chain each
set chains [list [u_order [dict get $units $noc_chain_clock]]]
set core_units [lsort -real -index 1 [dict get $units $core_chain_clock]]
set count [llength $core_units]
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
  set first [expr {$chain * $count / $core_chain_count}]
  set last [expr {($chain + 1) * $count / $core_chain_count - 1}]
  lappend chains [u_order [lrange $core_units $first $last]]
}

# Link each chain from scan_in through the flops' inverting outputs to scan_out
set report [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops {}
  foreach unit [lindex $chains $chain] {
    set inst [lindex $unit 0]
    lappend flops $inst
    if {[dict exists $followers [$inst getName]]} {
      lappend flops [dict get $followers [$inst getName]]
    }
  }
  if {![llength $flops]} continue
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in\[$chain\]]
    $scan_in connect $previous
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [pin_net [$flop findITerm QN] [$flop getName]_qn]
    puts $report "$chain [$flop getName]"
  }

  # Drive scan_out through a new buffer in place of the tie-off
  set scan_out_net [[$block findBTerm scan_out\[$chain\]] getNet]
  if {[llength [$scan_out_net getBTerms]] > 1} {
    error "scan: scan_out\[$chain\] shares its net with another port"
  }
  foreach iterm [$scan_out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    $iterm disconnect
    odb::dbInst_destroy $driver
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $scan_out_net
  $buffer setLocation {*}[[lindex $flops end] getLocation]
  $buffer setPlacementStatus PLACED

  # Keep the buffer through repair, which otherwise may drive the port from a functional inverter on the
  # flop's output, where the stitching after the clock tree cannot find the chain's end
  $buffer setDoNotTouch 1
  puts "scan: chain $chain, [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
close $report

# Remove tie cells left without readers
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}
global_connect

# Keep the spare flops, now in their chains, out of repair and sizing
spare_flops_free 0

# Legalize, so that the checks see every cell on its row
detailed_placement
check_placement

# Write the scan netlist for the equivalence check
write_verilog -remove_cells [list $tap_master] $build_dir/stitch.v

# Save the stitched placement
save_stage stitch
