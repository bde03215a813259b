# Timing of the routed design on the final parasitics

source flow/settings.tcl
source flow/common.tcl
source flow/reports.tcl

# Read the routed design with the parasitics that sign-off's extractor wrote
set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]
read_spef $build_dir/final/$design.spef

# Read the constraints after the parasitics, as sign-off does, so that the port budgets count from extracted arrivals
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Report setup, hold and the port registers' clocks
report_stage_timing final signoff-extracted
report_port_skew final
