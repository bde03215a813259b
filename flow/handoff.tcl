# Hand-off netlists, pins, scan chains and parasitics

source flow/settings.tcl
source flow/common.tcl

# Follow a clock net back through clock gates, buffers and inverters to its port, counting the inversions
proc clock_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[regexp {^(INVx|CKINVDCx)} [[$driver getMaster] getName]]} {
      incr inversions
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return [list "" 0]
}

# Follow a scan net back through buffers and inverters to the flop or port that drives it
proc scan_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      error "scan: a scan path is open"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] "" $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return [list flop [$inst getName] [[$driver getMTerm] getName] $inversions]
    }
    if {[regexp {^(INVx|CKINVDCx)} $master]} {
      incr inversions
    } elseif {![regexp {^(BUFx|HB[0-9]x)} $master]} {
      error "scan: [$inst getName] ($master) stands in a scan path"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "scan: a scan path runs through more than 64 buffers"
}

set final_dir $build_dir/final
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
file mkdir $handoff_dir $work_dir

# Read the final database
set_thread_count $thread_count
read_db $final_dir/final.odb
set block [ord::get_db_block]

# Write the netlist that LVS reads, with fill, taps and supplies
write_verilog -include_pwr_gnd $handoff_dir/${design}_physical.v

# Write the pin placement
write_pin_placement $work_dir/pin_order.tcl

# Count the scan flops
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

# Trace each chain from its scan_out port back to its scan_in port
set trace [open $work_dir/scan_trace.txt w]
puts $trace "scan_flops $scan_flops"
set chain_count 0
while {[$block findBTerm scan_out\[$chain_count\]] ne "NULL"} {
  incr chain_count
}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set source [scan_source [$scan_out getNet]]
  set flops {}
  set inversions 0
  while {[lindex $source 0] eq "flop"} {
    lassign $source kind name pin steps
    if {[llength $flops] > $scan_flops} {
      error "scan: chain $chain runs in a loop"
    }
    set inst [$block findInst $name]
    incr inversions [expr {$steps + ($pin eq "QN")}]
    set master [[$inst getMaster] getName]
    lassign [clock_source [[$inst findITerm CLK] getNet]] clock clock_inversions
    if {$clock eq ""} {
      error "scan: the clock of $name reaches no port"
    }
    set edge [expr {[string match SDFL* $master] ? "fall" : "rise"}]
    if {$clock_inversions % 2} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    lappend flops [list $name $master $pin "$clock $edge"]
    set source [scan_source [[$inst findITerm SI] getNet]]
  }
  lassign $source kind scan_in pin steps
  if {![string match scan_in* $scan_in]} {
    error "scan: chain $chain starts at the port $scan_in"
  }
  incr inversions $steps
  set flops [lreverse $flops]
  set clocks [lsort -unique [lmap flop $flops {lindex $flop 3}]]
  if {[llength $clocks] != 1} {
    error "scan: chain $chain has flops on the clock edges '$clocks'"
  }
  lassign [lindex $clocks 0] clock edge
  puts $trace "chain $chain clock $clock edge $edge scan_in $scan_in scan_out [$scan_out getName] length [llength $flops] inversions $inversions"
  set position 0
  foreach flop $flops {
    lassign $flop name master pin
    puts $trace "flop $chain [incr position] $name $master $pin"
  }
  incr chained [llength $flops]
  puts "handoff: chain $chain on $clock $edge, [llength $flops] flops from $scan_in to [$scan_out getName]"
}
close $trace
puts "handoff: $chain_count chains hold $chained of $scan_flops scan flops"

# Hand off the final parasitics, which sign-off's extractor wrote
file copy -force $final_dir/$design.spef $handoff_dir/$design.spef
puts "handoff: netlist, pins, scan chains and parasitics written to $handoff_dir"
