# Clock-domain crossings and reset inputs

# Reset inputs
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock noc_clk 0 [get_ports noc_rst_n]

# The resets are asynchronous and reach only their two-stage synchronizers, so one NoC period bounds the wire
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n noc_rst_n}]
# No hold check on an asynchronous input, because the synchronizer absorbs any arrival time
set_false_path -hold -from [get_ports {core_rst_n noc_rst_n}]

# Data inputs of the synchronizer first stages; their scan inputs keep the ordinary checks
set sync_inputs [get_pins *meta_q*/D]

# The Gray write pointer changes one bit at a time, so skew under one NoC period keeps the core's copy within one step
set_max_delay 1000 -ignore_clock_latency -from [get_cells -hierarchical *wr_gray_q*] -to $sync_inputs
# No hold check on the write pointer crossing, because the receiving synchronizer absorbs any arrival time
set_false_path -hold -from [get_cells -hierarchical *wr_gray_q*] -to $sync_inputs

# The Gray read pointer obeys the same one-bit rule towards the NoC domain
set_max_delay 1000 -ignore_clock_latency -from [get_cells -hierarchical *rd_gray_q*] -to $sync_inputs
# No hold check on the read pointer crossing, because the receiving synchronizer absorbs any arrival time
set_false_path -hold -from [get_cells -hierarchical *rd_gray_q*] -to $sync_inputs

# The flush request is a level that the core holds until the acknowledge returns, so one NoC period is ample
set_max_delay 1000 -ignore_clock_latency -from [get_cells -hierarchical *flush_req_q*] -to $sync_inputs
# No hold check on the flush request, because the receiving synchronizer absorbs any arrival time
set_false_path -hold -from [get_cells -hierarchical *flush_req_q*] -to $sync_inputs

# The flush acknowledge is a level held until the request drops, so one NoC period is ample
set_max_delay 1000 -ignore_clock_latency -from [get_cells -hierarchical *flush_ack_q*] -to $sync_inputs
# No hold check on the flush acknowledge, because the receiving synchronizer absorbs any arrival time
set_false_path -hold -from [get_cells -hierarchical *flush_ack_q*] -to $sync_inputs
