# Liberty view of the routed block in one mode at one corner

source flow/settings.tcl
source flow/common.tcl
set start [clock seconds]

# Load this corner alone, because a session with several gives the fast view the slow clock-to-output
set corner $::env(MODEL_CORNER)
set corner_libraries [dict create $corner [dict get {slow SS typical TT fast FF} $corner]]
set final_dir $build_dir/final

# The func models keep the names that earlier hand-offs gave them
set mode $::env(MODEL_MODE)
set model [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]

# Read the routed design and its parasitics under the mode's constraints without port driving cells
set_thread_count $thread_count
read_libraries
read_db $final_dir/final.odb
read_spef $final_dir/$design.spef
set ::clock_tree_built 1
read_sdc $final_dir/views/$design.$mode.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Write the view
write_timing_model -corner $corner -library_name $model $final_dir/$model.lib
puts "final: $mode $corner timing model $model.lib written in [expr {[clock seconds] - $start}] s"
