# Placement

set stage place
source $::env(PROJECT_ROOT)/flow/setup.tcl

# Place for wire length, and stitch the scan chains by location
# The chains are stitched ahead of the constraints, which time each scan port against the clock of the chain that it
# meets, so that the constraints are read once, on the final scan netlist.
set density 0.60
global_placement -skip_io -density $density
source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl

# Read the constraints
read_sdc $sdc

# Leave the scan enable free
# The functional constraints hold scan_en at 0, which would leave its 10,000 loads unbuffered. Freed, it gets a
# buffer tree from repair, and later hold repair sees the shift paths.
unset_case_analysis [get_ports scan_en]

# Place the ports again, then place for timing at the real clock
source $::env(PROJECT_ROOT)/flow/pins.tcl
global_placement -timing_driven -routability_driven -density $density

# Repair slew, load and setup
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement
global_connect

# Report timing at the slow corner
proc heading {file title} {
  set output [open $file a]
  puts $output "\n$title\n"
  close $output
}
estimate_parasitics -placement
set report $build/reports/place_timing.rpt
file delete $report
heading $report "Setup slack"
report_worst_slack -max -digits 3 >> $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
heading $report "Worst paths of each group"
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $report
heading $report "Worst endpoints of each group"
report_checks -path_delay max -group_path_count 20 -format end -digits 3 >> $report
heading $report "Slew, capacitance and fanout violations"
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Count cells and SLVT cells, taps and SRAMs aside
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set report $build/reports/place_area.rpt
report_design_area > $report
set output [open $report a]
puts $output "cells: $cells (taps and SRAMs aside)"
puts $output [format "slvt: %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
close $output

# Estimate the static drop at this placement
# Power comes from default activity and the SRAMs' Liberty views, and the grid is fed over its M9 pins, so this is
# only a guide to the strap pitches. Sign-off takes the workload's activity and the bump positions.
analyze_power_grid -net VDD
analyze_power_grid -net VSS

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
