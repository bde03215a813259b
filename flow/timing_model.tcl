# Liberty view of the routed block at one corner

source flow/settings.tcl
source flow/common.tcl

# Load this corner alone, because a session with several gives the fast view the slow clock-to-output
set corner $::env(MODEL_CORNER)
set corner_libraries [dict create $corner [dict get {slow SS typical TT fast FF} $corner]]
set final_dir $build_dir/final

# Read the routed design and its parasitics under the constraints without port driving cells
set_thread_count $thread_count
read_libraries
read_db $final_dir/final.odb
read_spef $final_dir/$design.spef
set ::clock_tree_built 1
read_sdc $final_dir/views/melksham_attn.func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Write the view
write_timing_model -corner $corner -library_name ${design}_$corner $final_dir/${design}_$corner.lib
puts "final: $corner timing model written"
