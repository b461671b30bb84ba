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

# Put each synchronizer's second stage beside its first
# The placer pulls a reset synchronizer's second stage toward the middle of its fanout, up to 75 um from the first
# stage. The pair must stand together for settling time, and both stages are clocked from the first stage's leaf,
# which then stretches to the second stage and clocks it late. Legalization finds the nearest free site.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![regexp {^(.*)sync_meta(.*)$} [$inst getName] -> head tail]} continue
  set second [$block findInst "${head}sync_q${tail}"]
  if {$second eq "NULL"} {
    error "place: no second stage beside [$inst getName]"
  }
  lassign [$inst getLocation] x y
  $second setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  $second setPlacementStatus PLACED
}

# Place the spare clusters
# They go in after the placer has spread the logic and ahead of repair, fixed and held, so that repair, legalization
# and the clock tree work around them.
source $::env(PROJECT_ROOT)/flow/spares.tcl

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

# Stop on an unconstrained endpoint, an illegal macro or an unconnected supply
# The constraints are read again with scan_en held, as in sign-off's functional mode. An idle spare flop has its
# clock tied low, so its clock pin is the one unclocked register pin allowed. Every other line of the check stops
# the stage.
read_sdc $sdc
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints -no_clock}
set heading ""
set findings {}
set idle_spares 0
foreach line [split $setup_text "\n"] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb heading]} continue
  if {[string match "unclocked register*" $heading] && [regexp {^(spare_c\d+r\d+_\d+)/CLK$} $line -> name]} {
    set driver ""
    set clock_net [[[$block findInst $name] findITerm CLK] getNet]
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      }
    }
    if {$driver ne "" && [string match TIELO* [$driver getName]]} {
      incr idle_spares
      continue
    }
  }
  lappend findings "$heading: $line"
}
if {[llength $findings] > 0} {
  error "place: [llength $findings] unconstrained endpoints, unclocked registers or other findings, first\
    [lindex $findings 0]"
}
puts "place: every endpoint constrained, every register clocked but $idle_spares idle spare flops"
foreach net {VDD VSS} {
  if {[check_power_grid -net $net] != 1} {
    error "place: $net is not connected as one grid"
  }
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place: [$inst getName] lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "place: [$inst getName] is not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "place: [$inst getName] overlaps [$other getName]"
    }
  }
}

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
write_verilog [file rootname $::env(OUT)].v
