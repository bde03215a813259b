# Clock insertion delay and skew of the routed design

source flow/settings.tcl
source flow/common.tcl

# Read the routed design with the final parasitics
set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]
read_spef $build_dir/final/$design.spef

# Read the constraints after the parasitics, as sign-off does, so that the port budgets count from extracted arrivals
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Split each clock's sinks into registers and macros, and report both per corner
set block [ord::get_db_block]
set report [open $build_dir/clock_figures.txt w]
foreach clock {core_clk noc_clk} {
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set registers {}
    set macros {}
    dict for {pin time} $pins {
      set name [get_full_name $pin]
      set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {[string last / $name] - 1}]]]]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        lappend macros $time
      } else {
        lappend registers $time
      }
    }
    if {[llength $registers] == 0} {
      puts "clock: $clock $corner has no register sinks"
      exit 1
    }
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set line [format "clock: %s %s %d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
      $clock $corner [llength $registers] $low $high $mean [expr {$high - $low}]]
    if {[llength $macros] > 0} {
      set early [expr {[tcl::mathfunc::min {*}$macros] - $mean}]
      set late [expr {[tcl::mathfunc::max {*}$macros] - $mean}]
      append line [format ", %d macros %+.1f to %+.1f ps from the register mean" [llength $macros] $early $late]
    }
    puts $line
    puts $report $line
  }
}
close $report
