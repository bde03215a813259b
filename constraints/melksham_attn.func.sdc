# Functional mode

# Clocks
set core_period 1176
set noc_period 1000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name noc_clk -period $noc_period [get_ports noc_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks noc_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk noc_clk}]

# Leave scan_en free, so that the layout repairs the hold of the shift paths too

# Ports and crossings
source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
