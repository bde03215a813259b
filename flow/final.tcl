# Final database and hand-off views

source flow/settings.tcl
source flow/common.tcl

# Read the routed design
set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]
set final_dir $build_dir/final
file mkdir $final_dir

# Write the database, the DEF and the netlist without fill and taps
write_db $final_dir/final.odb
write_def $final_dir/final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_master]] $final_dir/$design.v
write_sdc $final_dir/$design.sdc

# Write the abstract, after the DEF, from the routed shapes
write_abstract_lef $final_dir/$design.lef
# Write the router's own extraction beside the final parasitics, for the correlation between the two;
# the DEF was written first because extraction drops the router's patches
set_extraction_rules_file $extraction_rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $final_dir/router.spef
puts "final: views written to $final_dir"
