# Port budgets and on-chip variation

# Derate cells and wires
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the macros twice as much, because their Liberty is typical only
set macro_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports noc_kv_ready]

# Count budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set noc_outside [at_mean_arrival noc_clk]

# Tensor-core streams on core_clk
set tc_inputs [get_ports {tc_in_valid tc_in_data[*] tc_out_ready}]
set tc_outputs [get_ports {tc_in_ready tc_out_valid tc_out_data[*]}]
set_input_delay {*}$core_outside -max 470 $tc_inputs
set_input_delay {*}$core_outside -min 0 $tc_inputs
set_output_delay {*}$core_outside -max 530 $tc_outputs
set_output_delay {*}$core_outside -min 0 $tc_outputs

# NoC stream on noc_clk
set noc_inputs [get_ports {noc_kv_valid noc_kv_data[*]}]
set noc_outputs [get_ports noc_kv_ready]
set_input_delay {*}$noc_outside -max 550 $noc_inputs
set_input_delay {*}$noc_outside -min 0 $noc_inputs
set_output_delay {*}$noc_outside -max 550 $noc_outputs
set_output_delay {*}$noc_outside -min 0 $noc_outputs

# Scan chain 0 on noc_clk, chains 1 to 19 on core_clk, a quarter period each side
set noc_scan_inputs [get_ports {scan_in[0]}]
set noc_scan_outputs [get_ports {scan_out[0]}]
set core_scan_inputs [get_ports {scan_in[*]}]
set core_scan_outputs [get_ports {scan_out[*]}]
set core_scan_inputs [lsearch -all -inline -not -exact $core_scan_inputs [lindex $noc_scan_inputs 0]]
set core_scan_outputs [lsearch -all -inline -not -exact $core_scan_outputs [lindex $noc_scan_outputs 0]]
set_input_delay {*}$noc_outside -max [expr {0.25 * $noc_period}] $noc_scan_inputs
set_input_delay {*}$noc_outside -min 0 $noc_scan_inputs
set_output_delay {*}$noc_outside -max [expr {0.25 * $noc_period}] $noc_scan_outputs
set_output_delay {*}$noc_outside -min 0 $noc_scan_outputs
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# Scan enable reaches flops of both clocks
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$noc_outside -max [expr {0.25 * $noc_period}] [get_ports scan_en] -add_delay
set_input_delay {*}$noc_outside -min 0 [get_ports scan_en] -add_delay

# Bound scan_en into the other clock's registers like a crossing, because the tester changes it only while both clocks are stopped
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks noc_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks noc_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
# No hold check on scan_en into the other clock's registers, for the same reason
set_false_path -hold -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks noc_clk]
set_false_path -hold -from [get_clocks noc_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
