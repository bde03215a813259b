# Scan: swap every flop for its scan twin

source flow/settings.tcl
source flow/common.tcl

# Read the power grid stage; the constraints come back in later stages, once the flops carry their new cells
set_thread_count $thread_count
read_libraries
read_db $build_dir/power.odb
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Remove a tie cell or buffer once nothing reads its output
proc remove_if_unread {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return
    }
  }
  odb::dbInst_destroy $inst
}

# Swap each flop for its twin: same name, data, clock and output, scan enable on scan_en
array set twin $scan_twin
set swapped {}
set inverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[HL]Q)(N?)(x[0-9]+)_(ASAP7_75t_\w+)$} $master_name -> kind inverting size flavor]} continue
  set twin_name $twin(${kind}N)$size\_$flavor
  set twin_master [[ord::get_db] findMaster $twin_name]
  if {$twin_master eq "NULL"} {
    error "scan: no twin $twin_name for [$inst getName]"
  }
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm [expr {$inverting eq "N" ? "QN" : "Q"}]] getNet]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin_master $name]
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $scan_enable
  if {$output eq "NULL"} {
  } elseif {$inverting eq "N"} {
    [$flop findITerm QN] connect $output
  } else {
    set inverter_net [odb::dbNet_create $block ${name}_qn]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $scan_inverter] ${name}_q]
    [$flop findITerm QN] connect $inverter_net
    [$inverter findITerm A] connect $inverter_net
    [$inverter findITerm Y] connect $output
    incr inverted
  }
  dict incr swapped "$master_name -> $twin_name"
}

# Tie the test enable of every clock gate to scan_en
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set tie_net [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    remove_if_unread $tie
  }
}

# Record what was done
global_connect
dict for {swap count} $swapped {
  puts "scan: $count x $swap"
}
puts "scan: $inverted inverters added behind flops with a true output"
puts "scan: $gates clock gates take their test enable from scan_en"

# Save the scan netlist
save_stage scan
