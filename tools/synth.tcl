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
# Equivalence and the RTL check pair registers by name, so constant and equal registers stay too. The register audit
# builds once more under the free policy, which removes them, so that the record names them.
if {[info exists env(REGISTER_AUDIT)]} {
  set_register_policy free
} else {
  set_register_policy keep
  set_keep_registers
}
set_design_rules -same_polarity

# Gate the clocks of registers that share an enable
# The gates replace the hold multiplexers of some 3,400 register bits. The floorplan connects their test enables
# to scan_en. The units' local tables get no gate of their own: the RTL's table gate already stops their clock in
# operation, so a second gate saved only area, and behind two RVT gates against one their leaves came 5 to 10 ps
# early at FF against the branch metric registers that read them, which cost some 800 hold buffers at 1 GHz.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 -except {g_unit*.u_unit.u_tables.*}

# Read the design and its constraints
puts "synth: reading [llength $env(RTL_FILES)] RTL files"
read_rtl -top mlse {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# Build with a price on power
# With a weight of 1, switching and leakage count as area does, and small sets of registers share a gate or keep
# their multiplexers where that pays: 520 gates in place of 748, and 0.4 mW less on the workload after layout.
puts "synth: building"
synthesize -stages $out/stages -power 1

# Write the netlist and reports
write_netlist $out/mlse.v
write_register_record $out/registers.tsv
write_register_record -stored $out/registers_stored.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
puts "synth: wrote $out/mlse.v"
