# ECO routes joined to the base layout

source flow/settings.tcl
source flow/common.tcl
source flow/reports.tcl

# Read the patched layout with the routed nets spliced in
set ::clock_tree_built 1
set_thread_count $thread_count
read_libraries
read_lefs
read_def $build_dir/eco_routed.def
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Save the routed ECO database for the final views
save_stage route

# Time the extracted routes
set_extraction_rules_file $extraction_rules
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_stage_timing route extracted
report_port_skew route
report_cell_count route
