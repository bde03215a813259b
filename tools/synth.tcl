# Synthesis of melksham_attn

# Read the run's settings
set top $::env(TOP)
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
set rtl_files [split [string trim $::env(RTL_FILES)]]

# Read the slow corner, LVT first, then SLVT, macros last
foreach vt {L SL} {
  foreach group {SIMPLE AO OA INVBUF} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}

# Read the RVT buffers only for the port drivers of the constraints
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz]
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout views for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}

# Bar flops without a scan twin, latches, the scan flops themselves and the platform's weak cells
set_dont_use {
  *DFFHQx4_* *DFFLQx4_* *DFFASRHQNx1_* *DHLx* *DLLx* *SDF* *x1p*_ASAP7* *xp*_ASAP7*
  ICGx2_* ICGx3_* ICGx4_* ICGx5_* ICGx*DC_* *_ASAP7_75t_R
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer clock gates; the scan step ties their test enable to scan_en
set_clock_gating -cells ICGx1_ASAP7_75t_L

# Read the design
set_thread_count $::env(SYNTH_THREADS)
read_rtl -top $top $rtl_files
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build the netlist and the stages for the equivalence check
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/synth.v

# Count the cells by threshold flavor; SLVT may take at most a quarter
set usage [open $out/cells.txt]
set cells 0
set slvt 0
while {[gets $usage line] >= 0} {
  if {[regexp {^\s+([0-9]+)\s+[0-9.]+\s+\S+_ASAP7_75t_(\w+)$} $line -> count flavor]} {
    incr cells $count
    if {$flavor eq "SL"} { incr slvt $count }
  }
}
close $usage
set share [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]
puts "synthesis: $cells cells, $slvt SLVT ($share%)"
set flavors [open $out/flavors.txt w]
puts $flavors "cells $cells\nslvt $slvt\nslvt_percent $share"
close $flavors
