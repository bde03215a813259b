# Picture of the routed block

source flow/settings.tcl
source flow/common.tcl

# Read the final DEF
read_lefs
read_def $build_dir/final/final.def

# Draw the die at 0.6 um a pixel, without fill and the power grid
save_image -resolution 0.6 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE)
puts "picture: $::env(PICTURE)"
