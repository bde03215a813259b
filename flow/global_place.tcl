# Global placement, timing driven

source flow/settings.tcl
source flow/common.tcl

# Read the scan netlist
load_stage scan
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# Spread the cells
global_placement -timing_driven -density $place_density

# Report the estimate
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

# Save the placement
save_stage global_place
