# Detector synthesis

set out $env(SYNTH_DIR)
file mkdir $out
set_thread_count $env(THREADS)

# Read the slow corner, SRAM last
puts "synth: reading [llength $env(SYNTH_LIBS)] libraries"
read_liberty {*}$env(SYNTH_LIBS)

# Keep to cells that the layout stages can take
# Every flop maps to DFFHQNx1, since the floorplan swaps each one for the SDFHx1 of the same polarity, and other flops
# have no such twin. Scan flops come only from that swap, latches from nowhere. The platform bars the weakest sizes.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQ* DFFASRHQNx1_*
  SDF* DHL* DLL*
}
set_tie_cells -per_port

# Keep registers by name and polarity
# Equivalence and the RTL check pair registers by name, so constant and equal registers stay too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design and its constraints
puts "synth: reading [llength $env(RTL_FILES)] RTL files"
read_rtl -top mlse {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# Build
puts "synth: building"
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/mlse.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
puts "synth: wrote $out/mlse.v"
