# Repair cells and the hold ends they serve

# Take the flow's settings; the stage variables that this script does not use get stand-ins
set database $::env(CAUSES_DB)
set out_dir $::env(CAUSES_OUT)
set part $::env(CAUSES_PART)
foreach {variable value} [list BUILD_DIR [file dirname $database] NETLIST "" PLACE_THREADS 3] {
  if {![info exists ::env($variable)]} { set ::env($variable) $value }
}
source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count
file mkdir $out_dir

# Give a database name as the timer writes it
proc plain {name} {
  string map {\\ ""} $name
}

# Name rules of scripts/cell_classes.py for the cells that hold and setup repair leave
proc cell_class {name master} {
  if {[regexp {^(ICG|SDF|DFF|DHL|DLL)} $master]} { return logic }
  if {[regexp {^clkbuf_|_gclk_buffer\d*$|_clock_(driver|repeater|delay)\d*$} $name]} { return clock }
  if {[regexp {^hold\d+$} $name]} { return hold }
  if {[regexp {^(input|output)\d+$|^scan_out_buffer_\d+$} $name]} { return port }
  if {[regexp {^(rebuffer|remap|load_slew)\d+$} $name]} { return repair }
  if {[regexp {^_\d+_$} $name]} { return logic }
  if {[regexp {^(HB|DLY)} $master]} { return hold }
  return logic
}

# Read the database
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Sort the instances, leaving out fill and taps
set kept {}
set hold_cells {}
set chain_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
  lappend kept $inst
  set class [cell_class [$inst getName] [$master getName]]
  if {$class eq "hold"} { lappend hold_cells $inst }

  # Pass through buffers of hold, setup and port repair that have a single input
  if {$class in {hold repair port}} {
    set inputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { incr inputs }
    }
    if {$inputs == 1} { dict set chain_cells [$inst getName] 1 }
  }
}
puts "repair_causes: [llength $kept] cells without fill and taps, [llength $hold_cells] hold cells, [dict size $chain_cells] single-input repair and port buffers"

# Write the netlist with pin places
if {$part eq "structure"} {
  set file [open $out_dir/structure.txt w]
  puts $file "design [$block getName]"
  puts $file "database $database"
  puts $file "section masters"
  set masters {}
  foreach inst $kept {
    set master [$inst getMaster]
    if {[dict exists $masters [$master getName]]} continue
    dict set masters [$master getName] 1
    puts $file [format "master %s %.4f %.4f %s %d" [$master getName] [expr {[$master getWidth] / $dbu}] \
      [expr {[$master getHeight] / $dbu}] [$master getType] [$master isBlock]]
  }
  puts $file "end masters"
  puts $file "section instances"
  foreach inst $kept {
    set box [$inst getBBox]
    puts $file [format "instance %s %s %.3f %.3f" [plain [$inst getName]] [[$inst getMaster] getName] \
      [expr {[$box xCenter] / $dbu}] [expr {[$box yCenter] / $dbu}]]
  }
  puts $file "end instances"
  puts $file "section pins"
  set pins 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [plain [$net getName]]
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      puts $file [format "port %s %s %s %.3f %.3f" $name [plain [$bterm getName]] [$bterm getIoType] \
        [expr {[$box xCenter] / $dbu}] [expr {[$box yCenter] / $dbu}]]
      incr pins
    }
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      puts $file [format "pin %s %s %s %s %.3f %.3f" $name [plain [[$iterm getInst] getName]] [[$iterm getMTerm] getName] \
        [$iterm getIoType] [expr {[$box xCenter] / $dbu}] [expr {[$box yCenter] / $dbu}]]
      incr pins
    }
  }
  puts $file "end pins"
  close $file
  puts "repair_causes: wrote $out_dir/structure.txt, [dict size $masters] masters, $pins pins"
  exit
}

# Write the names of the repair cells of an earlier stage
if {$part eq "names"} {
  set stage [file rootname [file tail $database]]
  set file [open $out_dir/names_$stage.txt w]
  puts $file "database $database"
  puts $file "section cells"
  set count 0
  foreach inst $kept {
    set class [cell_class [$inst getName] [[$inst getMaster] getName]]
    if {$class ni {hold repair}} continue
    puts $file "cell [plain [$inst getName]] [[$inst getMaster] getName] $class"
    incr count
  }
  puts $file "end cells"
  close $file
  puts "repair_causes: wrote $out_dir/names_$stage.txt, $count hold and repair cells"
  exit
}

# Load one corner and one mode with the flow's extraction
set mode $::env(CAUSES_MODE)
set corner $::env(CAUSES_CORNER)
set corner_libraries [dict create $corner [dict get {slow SS fast FF} $corner]]
read_libraries
read_spef $::env(CAUSES_SPEF)
set ::clock_tree_built 1
read_sdc constraints/melksham_attn.$mode.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Follow each hold cell's output through the pass-through buffers to the pins it serves
proc served_pins {inst} {
  global chain_cells
  set found {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set load [$sink getInst]
        if {[dict exists $chain_cells [$load getName]]} {
          lappend queue $load
        } else {
          dict set found "[$load getName]/[[$sink getMTerm] getName]" 1
        }
      }
      foreach bterm [$net getBTerms] {
        dict set found [$bterm getName] 1
      }
    }
  }
  return [dict keys $found]
}
set ends {}
foreach inst $hold_cells {
  foreach pin [served_pins $inst] { dict set ends $pin 1 }
}
puts "repair_causes: $mode $corner, [dict size $ends] pins served by hold cells"

# Split the served pins into timing ends and pins inside logic
set check_ends {}
set through_pins {}
foreach name [dict keys $ends] {
  set pattern [string map {[ \\[ ] \\]} [plain $name]]
  set pin [get_pins -quiet $pattern]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pattern]
  }
  if {$pin eq ""} { error "repair_causes: $name is no pin or port of the timer" }
  set inst [$block findInst [file dirname $name]]
  if {[string first / $name] < 0 || [[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
    lappend check_ends $pin
  } else {
    lappend through_pins $pin
  }
}

# Write the worst path of one pin: slack, start, capture clock pin, end and the hold cells ahead of the pin with their delays
proc write_path {file label key path} {
  global hold_names
  set capture [get_property $path endpoint_clock_pin]
  set capture_name [expr {$capture eq "" || $capture eq "NULL" ? "-" : [get_full_name $capture]}]
  set cells {}
  set chain 0.0
  set previous ""
  set previous_arrival 0.0
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    set cell [file dirname $pin]
    if {$previous eq "$cell/A" && [dict exists $hold_names $cell]} {
      set delay [expr {$arrival - $previous_arrival}]
      set chain [expr {$chain + $delay}]
      lappend cells [format "%s:%.3f" $cell $delay]
    }
    if {$pin eq $key} break
    set previous $pin
    set previous_arrival $arrival
  }
  if {![llength $cells]} { set cells - }
  puts $file [format "%s %s %.3f %s %s %s %.3f %d %s" $label $key [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] $capture_name [get_full_name [get_property $path endpoint]] \
    $chain [llength $cells] [join $cells ,]]
}
set hold_names {}
foreach inst $hold_cells { dict set hold_names [$inst getName] 1 }

set file [open $out_dir/timing_${mode}_$corner.txt w]
puts $file "scenario $mode $corner"
puts $file "database $database"
puts $file "spef $::env(CAUSES_SPEF)"
puts $file "scenes [lmap scene [sta::scenes] { $scene name }]"
puts $file "margins $hold_margin $macro_hold_extra"

# Find the worst hold path to every timing end at once
puts $file "section ends"
set seen {}
set paths [find_timing_paths -path_delay min -to $check_ends -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path $paths {
  set name [get_full_name [get_property $path endpoint]]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  write_path $file endpoint $name $path
}
foreach pin $check_ends {
  if {![dict exists $seen [get_full_name $pin]]} { puts $file "unconstrained [get_full_name $pin]" }
}
puts $file "end ends"

# Find the worst hold path through every pin inside logic
puts $file "section through"
foreach pin $through_pins {
  set path ""
  foreach candidate [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1] {
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
  }
  if {$path eq ""} {
    puts $file "unconstrained [get_full_name $pin]"
  } else {
    write_path $file through [get_full_name $pin] $path
  }
}
puts $file "end through"

# Write the early arc delay of every hold cell
puts $file "section cells"
foreach inst $hold_cells {
  set name [$inst getName]
  set rise ""
  set fall ""
  foreach edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]] {
    set rise [get_property $edge delay_min_rise]
    set fall [get_property $edge delay_min_fall]
  }
  if {$rise eq ""} { error "repair_causes: $name has no arc from A to Y" }
  puts $file [format "cell %s %.3f %.3f" $name $rise $fall]
}
puts $file "end cells"
close $file
puts "repair_causes: wrote $out_dir/timing_${mode}_$corner.txt, [dict size $seen] ends with a path, [llength $through_pins] pins inside logic"
