# Timing and clock reports of the stages behind the clock tree

# Report the worst and total setup slack of each clock at the slow corner, and the worst hold slack of each corner
proc report_stage_timing {stage label} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst ""
    set total 0.0
    foreach path [find_timing_paths -path_delay max -corner slow -to [get_clocks $name] -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    puts "$stage: $label $name setup WNS [format %.1f $worst] ps TNS [format %.1f $total] ps"
  }
  foreach corner {slow fast} {
    set worst ""
    set failing 0
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      incr failing
    }
    if {$worst eq ""} {
      set path [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1] 0]
      set worst [get_property $path slack]
    }
    puts "$stage: $label hold $corner WNS [format %.1f $worst] ps, $failing ends below 0"
  }
}

# Report the spread of register clock arrivals and the port registers' distance from the mean, as sign-off measures it
proc report_port_skew {stage} {
  set port_pins {}
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {core_clk noc_clk}} { lappend inputs $port }
  }
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} continue
    dict set port_pins [string range $name 0 [expr {[string last / $name] - 1}]] 1
  }
  foreach clock {core_clk noc_clk} {
    set period [get_property [get_clocks $clock] period]
    set bar [expr {max(0.05 * $period, 30.0)}]
    dict for {corner all_pins} [::clock_arrival::sinks $clock] {
      set pins {}
      dict for {pin time} $all_pins {
        set name [get_full_name $pin]
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {[string last / $name] - 1}]]]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
        dict set pins $pin $time
      }
      set values [dict values $pins]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set worst 0.0
      set worst_pin ""
      set over 0
      dict for {pin time} $pins {
        set name [get_full_name $pin]
        if {![dict exists $port_pins [string range $name 0 [expr {[string last / $name] - 1}]]]} continue
        set off [expr {abs($time - $mean)}]
        if {$off > $bar} { incr over }
        if {$off > $worst} {
          set worst $off
          set worst_pin [get_full_name $pin]
        }
      }
      puts [format "%s: %s %s latency mean %.1f ps, spread %.1f to %.1f ps, port registers off the mean by %.1f ps at most (bar %.1f, %d over) %s" \
        $stage $clock $corner $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $worst $bar $over $worst_pin]
    }
  }
}

# Report cells without taps and fill, their area and the utilization of the core
proc report_cell_count {stage} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set all_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set inst_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set all_area [expr {$all_area + $inst_area}]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    incr cells
    set area [expr {$area + $inst_area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "%s: %d cells, %.1f um2 of cells, utilization %.1f%%" $stage $cells $area [expr {100 * $all_area / $core_area}]]
}

# Count the ends that miss hold at the fast corner by the kind of pin
proc report_hold_ends {stage} {
  set kinds {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set kind [string range $name [expr {[string last / $name] + 1}] end]
    if {[string match *u_macro/* $name]} { set kind "macro [regsub {\[[0-9]+\]$} $kind {}]" }
    dict incr kinds $kind
  }
  dict for {kind count} $kinds {
    puts "$stage: hold misses at the fast corner into $kind: $count"
  }
}
