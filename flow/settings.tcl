# Layout settings

# Design and files
set design melksham_attn
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set netlist $::env(NETLIST)
set sdc_file constraints/melksham_attn.func.sdc
set thread_count $::env(PLACE_THREADS)

# Libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set threshold_flavors {L SL}
set driver_flavor R
set macro_masters {fakeram7_256x256 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
set corner_libraries {slow SS fast FF}

# Bar flops without a scan twin, latches and the platform's weak cells; RVT serves only as the port driver
set dont_use_cells {
  *DFFHQx4_* *DFFLQx4_* *DFFASRHQNx1_* *DHLx* *DLLx* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R
}

# Floorplan: core size
set site_name asap7sc7p5t
set target_utilization 0.52
set aspect_ratio 0.75
set core_space 1.08
set min_centre_band 96.0

# Floorplan: macro rows and strips (netlist names may escape the brackets)
set west_strip 40.0
set bank_channel 14.0
set bank_pattern(k) {g_kbank\\?\[([0-9]+)\\?\]}
set bank_pattern(v) {g_vbank\\?\[([0-9]+)\\?\]}
set pooled_pattern {u_pooled}
set query_pattern {g_qbuf\\?\[([0-9]+)\\?\]}
set fifo_pattern {u_noc_fifo}
set query_gap 4.0
set macro_row_halo 1.0
set channel_mouth {depth 6.0 margin 4.0}

# Floorplan: keep-out for the chip's monitor
set keepout_size 24.0
set keepout_halo 1.0
set keepout_layers {M1 M2 M3 M4}

# Floorplan: taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Floorplan: pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_spacing 0.24

# Power grid
set rail_width 0.018
set strap(M5) {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap(M6) {width 0.288 spacing 0.096 pitch 2.7 offset 0.513}
set strap(M7) {width 0.544 spacing 0.2 pitch 5.4 offset 1.0}

# The deck caps M6 and M7 at 0.64 um, so the grid gains by more straps, not wider ones. The register files'
# supply pins get their own M5 straps, since one core strap a rail fed each of them.
set regfile_masters {fakeregfile_128x64 fakeregfile_64x64}

# The west strip gets M7 straps between the core's, because the NoC FIFO in its north-west corner dropped 3.8%
# when the chip's nearest M8 strap lay 50 um south of the die's north edge
set west_strap {width 0.64 spacing 0.2 pitch 5.4 offset 3.7 count 7}
set regfile_strap {width 0.12 spacing 0.072 pitch 2.16 offset 0.3}
set grid_pin_layer M7
set upper_cut_pitch 0.078

# Scan
set scan_twin {DFFHQN SDFH DFFLQN SDFL}
set scan_inverter INVx2_ASAP7_75t_L
set scan_buffer BUFx2_ASAP7_75t_L
set noc_chain_clock noc_clk
set core_chain_clock core_clk
set core_chain_count 19

# Placement
set place_density 0.60
set routing_layers M2-M7
set clock_routing_layers M4-M7
set setup_margin 0
# Repair on global and extracted routes keeps 35 ps (3% of the core period) of setup slack in hand
set routed_setup_margin 35

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 40
# Clusters of 40 sinks within 80 um, with each clock gate driving its own registers, took 0.6 mW off the
# clock network against a buffer behind every gate and the default clusters (runs/013-recovery.rst)
set clock_cluster_size 40
set clock_cluster_diameter 80
set macro_clock_driver BUFx12f_ASAP7_75t_L
set macro_clock_buffer BUFx4_ASAP7_75t_L
set macro_clock_window 12
set macro_clock_rounds 8
# Sign-off's extraction read the 100 worst hold ends of the release layout within 2.3 ps of the flow's own
# at FF and SS, so hold repair aims 5 ps past the SDC's 8 ps hold uncertainty
set hold_margin 5

# Sign-off's extraction keeps each straight wire as one resistor with its coupling at the far end, so it read
# the macro clock pins up to 12.8 ps later than the router's extraction on the 1.0 layout and up to 22.4 ps
# on this one (runs/013-recovery.rst). Hold repair aims 15 ps further at the macros' inputs, which left five
# of them under 5 ps on sign-off's extraction for the padding below.
set hold_uncertainty 8
set macro_hold_extra 15

# The routed design is timed once more on sign-off's extraction, and ends under 5 ps of hold there get padded
set signoff_hold_margin 5
set signoff_hold_cell HB1xp67_ASAP7_75t_L
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustments {M2 0.3 M3 0.2 M4 0.2 M5 0.1 M6 0.1 M7 0.1}
set route_time_limit 5400

# Keep 20% of the slew limit and 10% of the load limit in hand on extracted routes, because sign-off's
# extraction read up to 8% more slew than the flow on the long write-data nets to the banks
set route_slew_margin 20
set route_cap_margin 10
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules $platform_dir/rcx_patterns.rules

# Spare cells (specification, section "Spare cells"). A group holds the types that an ECO of the control
# logic needs: two of the inverter, NAND2 and NOR2 that most mappings use, and one buffer, AND-OR, OR-AND,
# AO22 (the 2-input multiplexer with the group's inverter on its select, since the kit has no MUX2), XOR2,
# hold delay cell and scan flop, with a tie cell whose net holds every input low.
set spare_group {
  INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 AO21x1_ASAP7_75t_L 1
  OA21x2_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 HB1xp67_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L
# A 22 um grid leaves every point within 22 um (Manhattan) of a grid point. Groups are added wherever a sample
# of the rows (every eighth row, every 3 um) lies further than 22 um from one, so that the cells that the tree
# and the repairs put into the bank channels later are covered too. Legalization spreads a group over a few
# microns, which the 30 um bar of the specification leaves room for.
set spare_pitch 22.0
set spare_cover_reach 22.0
set spare_sample_rows 8
set spare_sample_step 3.0
set spare_cover_snap 6.0
# A grid point counts only where a standard cell stands within 10 um, so that no group lands on a macro, and
# two groups stand at least 8 um apart
set spare_anchor_reach 10.0
set spare_anchor_spacing 8.0
# The planned ECO lands in the selector and the gather sequencer: a 12 um grid over the middle 80% of their
# named cells (the registers), the gather unit's 16 channels and operand registers (its datapath) apart
set spare_dense_units {
  selector {u_topk.*}
  gather_sequencer {u_engine.u_gather.* *.g_channel* *.operand_q*}
}
set spare_unit_share 0.1
set spare_dense_pitch 12.0
set spare_query_bin 6.0
