# Power grid: rails on M1 and M2, straps on M5 to M7

source flow/settings.tcl
source flow/common.tcl

# Read the floorplan
set_thread_count $thread_count
read_libraries
read_db $build_dir/floorplan.odb

# Connect the supply pins of cells, taps and macros
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails along the rows and straps over the core and the macros, with more M7 straps over the west strip
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7} {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap($layer) width] \
    -spacing [dict get $strap($layer) spacing] -pitch [dict get $strap($layer) pitch] \
    -offset [dict get $strap($layer) offset] -extend_to_core_ring
}
add_pdn_stripe -grid core -layer M7 -width [dict get $west_strap width] -spacing [dict get $west_strap spacing] \
  -pitch [dict get $west_strap pitch] -offset [dict get $west_strap offset] -number_of_straps [dict get $west_strap count] \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts wider than the generator's default, which breaks the via spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $upper_cut_pitch

# Strap the register files' M4 supply pins on M5 and join those straps to M6
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells $regfile_masters -halo $macro_row_halo
add_pdn_stripe -grid regfiles -layer M5 -width [dict get $regfile_strap width] -spacing [dict get $regfile_strap spacing] \
  -pitch [dict get $regfile_strap pitch] -offset [dict get $regfile_strap offset]
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

# Join the other macros' M4 supply pins to the M5 straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_row_halo
add_pdn_connect -grid macros -layers {M4 M5}

# Build and check the grid
pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Save the grid
save_stage power
