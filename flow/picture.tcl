# Picture of the routed block

source flow/settings.tcl
source flow/common.tcl

# Read the final DEF
read_lefs
read_def $build_dir/final/final.def

# Draw the die at half a micron a pixel, without fill and the power grid
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution 0.5 $::env(PICTURE)
puts "picture: $::env(PICTURE)"
