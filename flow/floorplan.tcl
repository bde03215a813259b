# Floorplan: core, macros, keep-out, taps and pins

source flow/settings.tcl
source flow/common.tcl

# Find the macros of one master whose names match, keyed by the index in the name
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp $pattern [$inst getName] -> index]} continue
    if {$index eq ""} { set index 0 }
    dict set found $index $inst
  }
  if {![dict size $found]} {
    error "floorplan: no $master matches $pattern"
  }
  return $found
}

# List port names with their bits in ascending order
proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]
}

# Place a macro on track, moving it back inside the core where the track snap pushed it past the edge
proc place_inside {inst x y orientation} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  for {set try 0} {$try < 8} {incr try} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set over_x [expr {max(0, [$box xMax] - [$core xMax])}]
    set over_y [expr {max(0, [$box yMax] - [$core yMax])}]
    if {$over_x == 0 && $over_y == 0} return
    set x [expr {$x - double($over_x) / $dbu}]
    set y [expr {$y - double($over_y) / $dbu}]
  }
  error "floorplan: [$inst getName] does not fit inside the core"
}

# Width and height of a master in microns
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Read the netlist
set_thread_count $thread_count
read_lefs
read_libraries
read_verilog $netlist
link_design $design
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# Measure the synthesized cells and the macros
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for the target utilization at 4:3, but never narrower than the bank rows.
# The macros take 46,890 um2; with the 10,500 um2 of cells of the first synthesis at 8 lanes, 52% gives
# a core of about 384 x 288 um, which leaves a centre band of about 120 um between the bank rows.
lassign [master_size fakeram7_256x256] bank_width bank_height
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set bank_rows_width [expr {$west_strip + 4 * (2 * $bank_width + $bank_channel)}]
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width [expr {max(sqrt($core_area / $aspect_ratio), $bank_rows_width + $west_strip / 4)}]
set core_height [expr {max($core_area / $core_width, 2 * $bank_height + $min_centre_band)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
puts "floorplan: the sizing rule gives a core of [format %.3f $core_width] x [format %.3f $core_height] um"

# Fix the outline from the RTL freeze on. The frozen RTL synthesized to 9,517.6 um2 of cells, which with
# the 46,888.4 um2 of macros gives this core at 52%; later netlists keep it.
set core_width 380.322
set core_height 285.390
set die_width [expr {$core_width + 2 * $core_space}]
set die_height [expr {$core_height + 2 * $core_space}]
puts "floorplan: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"
puts "floorplan: core of [format %.3f $core_width] x [format %.3f $core_height] um for utilization [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]%"

# Make the die, rows and tracks
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_space $core_space [expr {$core_space + $core_width}] [expr {$core_space + $core_height}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Take the core's edges as the rows made them
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_middle [expr {($core_bottom + $core_top) / 2}]
puts "floorplan: core [format %.3f $core_left] [format %.3f $core_bottom] [format %.3f $core_right] [format %.3f $core_top] um"

# Place the K banks along the north edge as facing pairs, pins toward the pair's channel
set pair_width [expr {2 * $bank_width + $bank_channel}]
dict for {index inst} [find_macros fakeram7_256x256 $bank_pattern(k)] {
  set pair [expr {$index / 2}]
  set x [expr {$core_left + $west_strip + $pair * $pair_width}]
  set orientation MY
  if {$index % 2} {
    set x [expr {$x + $bank_width + $bank_channel}]
    set orientation R0
  }
  place_inside $inst $x [expr {$core_top - $bank_height}] $orientation
}

# Place the V banks along the south edge below their K banks, read data toward the centre band
dict for {index inst} [find_macros fakeram7_256x256 $bank_pattern(v)] {
  set pair [expr {$index / 2}]
  set x [expr {$core_left + $west_strip + $pair * $pair_width}]
  set orientation R180
  if {$index % 2} {
    set x [expr {$x + $bank_width + $bank_channel}]
    set orientation MX
  }
  place_inside $inst $x $core_bottom $orientation
}

# Place the keep-out a third of the die in from the east edge at mid-height
set die [$block getDieArea]
set keepout_x [expr {[$die dx] * 2.0 / 3.0 / $dbu}]
set keepout_y [expr {[$die dy] / 2.0 / $dbu}]
set keepout_box [list \
  [expr {round(($keepout_x - $keepout_size / 2) / $site_width) * $site_width}] \
  [expr {round(($keepout_y - $keepout_size / 2) / $row_height) * $row_height}]]
lappend keepout_box [expr {[lindex $keepout_box 0] + $keepout_size}] [expr {[lindex $keepout_box 1] + $keepout_size}]
puts "floorplan: keep-out [join [lmap value $keepout_box {format %.3f $value}] { }] um"

# Place the pooled-key macro on the east edge at mid-height, pins facing the scorer
lassign [master_size fakeram_256x128] pooled_width pooled_height
dict for {index inst} [find_macros fakeram_256x128 $pooled_pattern] {
  place_inside $inst [expr {$core_right - $pooled_width}] [expr {$core_middle - $pooled_height / 2}] R0
}

# Stack the query buffers on the west edge at mid-height, pins facing east
lassign [master_size fakeregfile_128x64] query_width query_height
dict for {index inst} [find_macros fakeregfile_128x64 $query_pattern] {
  set y [expr {$core_middle + $query_gap / 2}]
  if {$index % 2} {
    set y [expr {$core_middle - $query_gap / 2 - $query_height}]
  }
  place_inside $inst $core_left $y MY
}

# Put the NoC FIFO in the north-west corner, under the NoC pins
lassign [master_size fakeregfile_64x64] fifo_width fifo_height
dict for {index inst} [find_macros fakeregfile_64x64 $fifo_pattern] {
  place_inside $inst $core_left [expr {$core_top - $fifo_height}] MY
}

# Cut the rows over a box so that no cell, tap or rail lands inside
proc cut_rows {block dbu left bottom right top} {
  set cut_left [expr {round($left * $dbu)}]
  set cut_right [expr {round($right * $dbu)}]
  set cut_bottom [expr {round($bottom * $dbu)}]
  set cut_top [expr {round($top * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $cut_bottom || [$box yMin] >= $cut_top} continue
    if {[$box xMax] <= $cut_left || [$box xMin] >= $cut_right} continue
    set row_site [$row getSite]
    set site_step [$row getSpacing]
    set name [$row getName]
    set orientation [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set left_sites [expr {($cut_left - $origin_x) / $site_step}]
    set right_x [expr {$origin_x + int(ceil(double($cut_right - $origin_x) / $site_step)) * $site_step}]
    set right_sites [expr {([$box xMax] - $right_x) / $site_step}]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $row_site $origin_x $origin_y $orientation HORIZONTAL $left_sites $site_step
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $row_site $right_x $origin_y $orientation HORIZONTAL $right_sites $site_step
    }
  }
}

# Cut the rows over the keep-out
lassign $keepout_box keepout_left keepout_bottom keepout_right keepout_top
cut_rows $block $dbu [expr {$keepout_left - $keepout_halo}] [expr {$keepout_bottom - $keepout_halo}] \
  [expr {$keepout_right + $keepout_halo}] [expr {$keepout_top + $keepout_halo}]

# Keep the global placer out of the bank channels, whose wiring to the banks' pins fills them. Cells placed
# there took the vertical tracks at the channels' mouths, where global routing overflowed. The rows stay,
# because the tree builder ran its trunks around channels without rows and added 100 ps of insertion delay.
set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
  set channel_left [expr {$core_left + $west_strip + $pair * $pair_width + $bank_width}]
  set channel_right [expr {$channel_left + $bank_channel}]
  lappend channels [list $channel_left $core_bottom $channel_right [expr {$core_bottom + $bank_height}]]
  lappend channels [list $channel_left [expr {$core_top - $bank_height}] $channel_right $core_top]
}
foreach channel $channels {
  create_blockage -region $channel -soft
}

# Keep the global placer out of each channel's mouth, where its wiring turns into the centre band; the taps
# there stay, and repair may still legalize cells into it
set mouth_depth [dict get $channel_mouth depth]
set mouth_margin [dict get $channel_mouth margin]
foreach channel $channels {
  lassign $channel channel_left channel_bottom channel_right channel_top
  if {$channel_bottom > $core_middle} {
    set mouth [list [expr {$channel_left - $mouth_margin}] [expr {$channel_bottom - $mouth_depth}] [expr {$channel_right + $mouth_margin}] $channel_bottom]
  } else {
    set mouth [list [expr {$channel_left - $mouth_margin}] $channel_top [expr {$channel_right + $mouth_margin}] [expr {$channel_top + $mouth_depth}]]
  }
  create_blockage -region $mouth -soft
}

# Keep placement out of the keep-out too
create_blockage -region $keepout_box

# Cut the rows around the macros and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# Block routing below M5 over the keep-out
foreach layer_name $keepout_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer \
    [expr {round($keepout_left * $dbu)}] [expr {round($keepout_bottom * $dbu)}] \
    [expr {round($keepout_right * $dbu)}] [expr {round($keepout_top * $dbu)}]
}

# Place the pins: tensor-core streams west, NoC north-west, scan south-west, in data-flow order.
# The west edge beside the query buffers and the NoC FIFO stays free of pins, which could not route past them.
set query_top 0
set query_bottom $core_top
dict for {index inst} [find_macros fakeregfile_128x64 $query_pattern] {
  set query_top [expr {max($query_top, double([[$inst getBBox] yMax]) / $dbu)}]
  set query_bottom [expr {min($query_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
}
dict for {index inst} [find_macros fakeregfile_64x64 $fifo_pattern] {
  set fifo_bottom [expr {double([[$inst getBBox] yMin]) / $dbu}]
  set fifo_right [expr {double([[$inst getBBox] xMax]) / $dbu}]
}
set strip_right [expr {$core_left + $west_strip - 2}]
set tc_in_pins [concat tc_in_valid tc_in_ready [port_names tc_in_data*]]
set tc_out_pins [concat tc_out_valid tc_out_ready [port_names tc_out_data*]]
set noc_pins [concat noc_clk noc_rst_n noc_kv_valid noc_kv_ready [port_names noc_kv_data*]]
set scan_pins scan_en
foreach port [port_names scan_in*] {
  lappend scan_pins $port [string map {scan_in scan_out} $port]
}
set_io_pin_constraint -pin_names {core_clk core_rst_n} -region left:[expr {$query_top + 2}]-[expr {$query_top + 6}] -group -order
set_io_pin_constraint -pin_names $tc_in_pins -region left:[expr {$query_top + 8}]-[expr {$fifo_bottom - 2}] -group -order
set_io_pin_constraint -pin_names $tc_out_pins -region left:[expr {$core_bottom + 2}]-[expr {$query_bottom - 2}] -group -order
set_io_pin_constraint -pin_names $noc_pins -region top:[expr {$fifo_right + 2}]-$strip_right -group -order
set_io_pin_constraint -pin_names $scan_pins -region bottom:[expr {$core_left + 2}]-$strip_right -group -order
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_spacing
write_pin_placement $build_dir/pin_order.tcl

# Save the floorplan
save_stage floorplan
