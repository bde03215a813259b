# Timing with each set of parasitics

# Give the settings the stage variables that a session outside make lacks
set out_dir $::env(CORRELATION_DIR)
foreach {name value} [list BUILD_DIR $out_dir NETLIST "" PLACE_THREADS 4] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source flow/settings.tcl
source flow/common.tcl

# Read one corner's Liberty and the routed database
set corner $::env(CORRELATION_CORNER)
set mode $::env(CORRELATION_MODE)
set corner_libraries [list $corner [dict get $corner_libraries $corner]]
set_thread_count 4
read_libraries
read_db $::env(CORRELATION_DB)

# Read the first SPEF (sign-off's) ahead of the constraints, as sign-off does, so that the port budgets take the
# same reference registers for every source below
set sources $::env(CORRELATION_SPEFS)
read_spef [lindex $sources 1]
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# List the macro clock pins
set macro_pins [get_pins -quiet [lmap pin {clk rclk wclk} { string cat *u_macro/ $pin }]]
if {[llength $macro_pins] == 0} {
  error "correlation: no macro clock pins found"
}

# Collect the driver inputs, driver and loads of each sampled net, with the loads' pin capacitance
set net_pins {}
set pin_loads {}
if {[info exists ::env(CORRELATION_NETS)]} {
  set nets_file [open $::env(CORRELATION_NETS)]
  while {[gets $nets_file line] >= 0} {
    lassign [split $line \t] class net driver loads
    set driver_pin [get_pins -quiet [list $driver]]
    if {[llength $driver_pin] != 1} {
      error "correlation: driver $driver of $net not found"
    }
    set inputs [get_pins -of_objects [get_cells -of_objects $driver_pin] -filter "direction == input"]
    set clock_inputs [lmap pin $inputs { if {![get_property $pin is_register_clock]} continue; set pin }]
    if {[llength $clock_inputs]} {
      set inputs $clock_inputs
    }
    foreach pin $inputs {
      lappend net_pins $net input $pin
      lappend pin_loads ""
    }
    lappend net_pins $net driver $driver_pin
    lappend pin_loads ""
    foreach load [split $loads " "] {
      set load_pin [get_pins -quiet [list $load]]
      if {[llength $load_pin] == 1} {
        lappend net_pins $net load $load_pin
        lappend pin_loads [get_property [get_property $load_pin liberty_port] capacitance]
        continue
      }
      set load_pin [get_ports -quiet [list $load]]
      if {[llength $load_pin] != 1} {
        error "correlation: load $load of $net not found"
      }
      lappend net_pins $net load $load_pin
      lappend pin_loads 0
    }
  }
  close $nets_file
  puts "correlation: [llength $net_pins] pin entries for the sampled nets"
}

# Write the arrivals at the macro clock pins, the setup slack, the hold slack of every endpoint and the arrivals
# around the nets
set out [open $out_dir/timing_${mode}_$corner.tsv w]
proc write_timing {source} {
  global out macro_pins net_pins pin_loads
  foreach pin $macro_pins {
    set clocks [join [lmap clock [get_property $pin clocks] { get_name $clock }] ,]
    puts $out [join [list macro $source [get_full_name $pin] $clocks \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
  }
  puts $out [join [list setup $source [worst_slack -max] [total_negative_slack -max]] \t]
  set ends [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1]
  foreach end $ends {
    puts $out [join [list hold $source [get_full_name [get_property $end endpoint]] [get_property $end slack]] \t]
  }
  foreach {net role pin} $net_pins load $pin_loads {
    puts $out [join [list arrival $source $net $role [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] $load] \t]
  }
  puts "correlation: $source written, [llength $ends] hold endpoints"
}

# Time each SPEF; read it again after the constraints, because their port loads reach only nets reduced later
foreach {source spef} $sources {
  read_spef $spef
  write_timing $source
}

# Write a copy of the extraction rules with some layers' coupling, ground capacitance or resistance scaled
proc scaled_rules {path scales} {
  global extraction_rules
  set input [open $extraction_rules]
  set output [open $path w]
  set layer ""
  set kind ""
  set changed 0
  while {[gets $input line] >= 0} {
    if {[regexp {^Metal (\d+) (\S+)} $line -> index kind]} {
      set layer M$index
    }
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 4 && [string is double -strict [lindex $words 0]]} {
      foreach {target quantity factor} $scales {
        # Take resistance from the RESOVER tables only and capacitance from the others, as the extraction does
        set column [dict get {coupling 1 ground 2 resistance 3} $quantity]
        if {$target ne $layer || ($kind eq "RESOVER") != ($quantity eq "resistance")} continue
        lset words $column [expr {[lindex $words $column] * $factor}]
        incr changed
      }
      set line [join $words]
    }
    puts $output $line
  }
  close $input
  close $output
  if {$changed == 0} {
    error "correlation: the scales '$scales' changed no line of $extraction_rules"
  }
  return $changed
}

# Extract with each trial's rules for the timer, as the route stage does, and time the result
source $platform_dir/setRC.tcl
set trials {}
if {[info exists ::env(CORRELATION_TRIALS)]} {
  set trials $::env(CORRELATION_TRIALS)
}
foreach {trial scales} $trials {
  set rules $out_dir/trial_$trial.rules
  set changed [scaled_rules $rules $scales]
  puts "correlation: trial $trial scales $changed table lines ($scales)"
  set_extraction_rules_file $rules
  if {[info exists ::env(CORRELATION_WRITE_SPEF)] && $::env(CORRELATION_WRITE_SPEF)} {
    extract_parasitics -ext_model_file $rules
    write_spef $out_dir/trial_$trial.spef
  }
  extract_parasitics -ext_model_file $rules -for_timing
  write_timing $trial
}
puts $out end
close $out
puts "correlation: $mode $corner done"
