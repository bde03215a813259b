# Repair and detailed placement at the slow corner

source flow/settings.tcl
source flow/common.tcl

# Report worst and total negative setup slack of each clock
proc report_clock_slack {label} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst ""
    set total 0.0
    foreach path [find_timing_paths -path_delay max -to [get_clocks $name] -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    puts "place: $label $name WNS [format %.1f $worst] ps TNS [format %.1f $total] ps"
  }
}

# Read the stitched placement
load_stage stitch
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
estimate_parasitics -placement
report_clock_slack stitched

# Buffer the ports, then repair slew, capacitance and fanout, the scan enable tree included
buffer_ports -inputs -outputs
repair_design
detailed_placement

# Repair setup with both corners loaded
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# Report timing, cells and utilization
estimate_parasitics -placement
report_clock_slack placed
report_worst_slack -max
report_tns -max
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set flavor_count [dict create]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  incr cells
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor]} {
    dict incr flavor_count $flavor
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts "place: $cells placed cells without taps and fill, by flavor $flavor_count"
set slvt [expr {[dict exists $flavor_count SL] ? [dict get $flavor_count SL] : 0}]
puts "place: SLVT share [format %.1f [expr {100.0 * $slvt / $cells}]]%"
puts "place: utilization [format %.1f [expr {100 * $area / $core_area}]]% of [format %.0f $core_area] um2"

# Save the placement
save_stage place
