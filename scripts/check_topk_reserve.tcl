# Selector reserve check

source flow/settings.tcl
source flow/common.tcl
source flow/reports.tcl

# Load the routed design with the final parasitics
set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]
read_spef $build_dir/final/$design.spef

# Read the constraints after the parasitics, as sign-off does, so that the port budgets count from extracted arrivals
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Take the reserve from the core period; RESERVE_PCT changes it for the self-test
set reserve_pct 10.0
if {[info exists ::env(RESERVE_PCT)]} {
  set reserve_pct $::env(RESERVE_PCT)
}
set period [get_property [get_clocks core_clk] period]
set reserve [expr {$period * $reserve_pct / 100.0}]

# Find the worst setup path into the selector's list registers at the slow corner
set ends [get_cells -hierarchical {u_topk.score_q* u_topk.block_q* u_topk.valid_q*}]
if {[llength $ends] == 0} {
  puts "topk: FAIL no selector list register found"
  exit 1
}
set path [lindex [find_timing_paths -path_delay max -corner slow -to $ends -group_path_count 1] 0]
if {$path eq ""} {
  puts "topk: FAIL no timed path into the selector list"
  exit 1
}
set slack [get_property $path slack]
puts "topk: [llength $ends] list registers, worst setup slack [format %.1f $slack] ps at the slow corner"
puts "topk: reserve needed [format %.1f $reserve] ps ($reserve_pct% of [format %.0f $period] ps)"
report_checks -path_delay max -corner slow -to $ends -format full_clock_expanded -digits 1

# Judge the reserve
if {$slack >= $reserve} {
  puts "topk: PASS"
} else {
  puts "topk: FAIL [format %.1f [expr {$reserve - $slack}]] ps short of the reserve"
  exit 1
}
