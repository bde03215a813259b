# Scan shift mode

# Clocks
set core_period 10000
set noc_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name noc_clk -period $noc_period [get_ports noc_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk noc_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk noc_clk}]

# Select the scan input of every flop; this also opens every clock gate and holds the macro enables low
set_case_analysis 1 [get_ports scan_en]

# Ports and crossings
source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
