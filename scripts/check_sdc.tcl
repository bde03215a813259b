# Slack of the hand-off netlist under one set of constraints

source flow/settings.tcl
source flow/common.tcl

# Read the netlist and its parasitics at the corners asked for
set corner_libraries {}
foreach corner $::env(CHECK_CORNERS) {
  dict set corner_libraries $corner [dict get {slow SS typical TT fast FF} $corner]
}
set_thread_count $thread_count
read_libraries
read_verilog $::env(CHECK_NETLIST)
link_design $design
read_spef $::env(CHECK_SPEF)

# Time recovery, removal and clock gates, as sign-off does
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the constraints; the project's own count their port budgets from the built tree
if {$::env(CHECK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)

# Read the parasitics again, because the loads that the constraints set reach only nets reduced after them
read_spef $::env(CHECK_SPEF)

# Report the worst and total slack at each corner
foreach corner [dict keys $corner_libraries] {
  foreach side {max min} {
    set worst [worst_slack -$side -corner $corner]
    set total [total_negative_slack -$side -corner $corner]
    puts [format "check_sdc: slack %s %s worst %.4f total %.4f" $corner $side $worst $total]
  }
}

# Report the worst slack at every port, register data pin and macro input, where the constraints apply
set endpoints [concat [get_ports *] [all_registers -data_pins]]
foreach macro [get_cells -filter is_macro] {
  lappend endpoints {*}[get_pins -of_objects $macro -filter "direction == input"]
}
foreach endpoint $endpoints {
  set max [get_property $endpoint slack_max]
  set min [get_property $endpoint slack_min]
  puts "check_sdc: endpoint [get_full_name $endpoint] max $max min $min"
}
