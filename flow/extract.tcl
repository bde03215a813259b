# Parasitics of a routed layout, as sign-off extracts them

source flow/settings.tcl
source flow/common.tcl

# Read the layout from its DEF
read_lefs
read_def $::env(EXTRACT_DEF)

# Give the cuts the platform's via resistance in ohms. setRC.tcl states it in kilohms for the estimates,
# and sourcing it would leave the database with values a thousand times too low.
set tech [[ord::get_db] getTech]
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [$tech findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_file

# Extract with the kit's one set of rules, which sign-off uses at every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: parasitics of $::env(EXTRACT_DEF) written to $::env(EXTRACT_SPEF)"
