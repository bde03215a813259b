# Standalone constraints of one mode from the final database

source flow/settings.tcl
source flow/common.tcl

set mode $::env(HANDOFF_MODE)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)

# Read the final database with all three corners and the hand-off parasitics. The port budgets take their
# reference register from the clock arrivals of what is loaded, and the check loads the same.
set corner_libraries {slow SS typical TT fast FF}
set_thread_count $thread_count
read_libraries
read_db $build_dir/final/final.odb
read_spef $handoff_dir/$design.spef

# Read the mode's constraints on the built clock tree
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]

# Write them out expanded
write_sdc -no_timestamp $work_dir/$design.$mode.written.sdc

# Drop the library name from the port driving cells, because it names the slow corner's file and an
# integrator's session may load another corner alone
set written [open $work_dir/$design.$mode.written.sdc]
set text [read $written]
close $written
set count [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
set standalone [open $handoff_dir/$design.$mode.sdc w]
puts -nonewline $standalone $text
close $standalone
puts "handoff: $mode constraints written to $handoff_dir/$design.$mode.sdc, library dropped from $count driving cells"
