# Pictures of the routed block

source flow/settings.tcl
source flow/common.tcl

# Read the final DEF
read_lefs
read_def $build_dir/final/final.def

# Frame the die with room for the pin markers outside it
set block [ord::get_db_block]
set die [$block getDieArea]
set margin 12.0
set frame [list -$margin -$margin \
  [expr {[ord::dbu_to_microns [$die xMax]] + $margin}] [expr {[ord::dbu_to_microns [$die yMax]] + $margin}]]

# Draw the routed block at 0.6 um a pixel, without fill and the power grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
save_image -area $frame -resolution 0.6 $::env(ROUTED_PICTURE)
puts "picture: $::env(ROUTED_PICTURE)"

# Hide the wires but keep the signal nets shown, because the viewer draws a block pin only for a visible net.
# The detailed view draws the cells, which are smaller than a pixel at this scale.
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Detailed view" visible true

# Label the keep-out below its placement blockage, the only square one
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box getDX] != [$box getDY]} continue
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [$box yMin]]
  gui::add_label $x [expr {$y - 1.0}] "keep-out" "top center" white 14
}

# Draw the floorplan: macros, channels, keep-out, block pins and placed cells
save_image -area $frame -resolution 0.6 $::env(PICTURE)
puts "picture: $::env(PICTURE)"
