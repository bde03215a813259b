# Shared stage procedures

# Read the Liberty of both corners; the macros' typical views serve in each
proc read_libraries {} {
  global platform_dir threshold_flavors driver_flavor macro_masters corner_libraries
  define_corners {*}[dict keys $corner_libraries]
  dict for {corner code} $corner_libraries {
    set files {}
    foreach flavor $threshold_flavors {
      foreach group {SIMPLE AO OA INVBUF} {
        lappend files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${code}_nldm_*.lib.gz]
      }
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}VT_${code}_nldm_220123.lib
    }
    lappend files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${driver_flavor}VT_${code}_nldm_*.lib.gz]
    foreach macro $macro_masters {
      lappend files $platform_dir/lib/NLDM/$macro.lib
    }
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
}

# Read the technology, cell and macro LEF
proc read_lefs {} {
  global platform_dir tech_lef threshold_flavors macro_masters
  read_lef $tech_lef
  foreach flavor $threshold_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# Load the checkpoint of a stage with its libraries, constraints and wire values
proc load_stage {stage} {
  global build_dir sdc_file platform_dir dont_use_cells thread_count
  set_thread_count $thread_count
  read_libraries
  read_db $build_dir/$stage.odb
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

# Save a stage as a database for the next stage and as a DEF for other tools
proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

# Raise or drop the hold uncertainty at the macros' clock pins around a hold repair
proc macro_hold_margin {enable} {
  global hold_uncertainty macro_hold_extra
  set pins [get_pins -quiet *u_macro/*clk]
  if {[llength $pins] == 0} {
    error "no macro clock pins found"
  }
  if {$enable} {
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $macro_hold_extra}] $pins
  } else {
    unset_clock_uncertainty -hold $pins
  }
}

# Order a chain's units up the west half of its stripe and down the east half
proc u_order {units} {
  set by_x [lsort -real -index 1 $units]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  concat $west $east
}

# Lift or restore the dont_touch of the spare flops, which the scan stitching and hold repair must reach
proc spare_flops_free {free} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g*_SDF* [$inst getName]]} {
      $inst setDoNotTouch [expr {!$free}]
    }
  }
}
