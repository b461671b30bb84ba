# Stage reports

source $::env(PROJECT_ROOT)/scripts/clock_report

proc report_heading {file title} {
  set output [open $file a]
  puts $output "\n$title\n"
  close $output
}

# Write slack at each corner, the worst paths, skew, latency and limit violations to a file
proc report_stage_timing {report} {
  global corners
  file delete $report
  report_heading $report "Setup slack, worst over the corners"
  report_worst_slack -max -digits 1 >> $report
  report_tns -max -digits 1 >> $report
  report_heading $report "Hold slack, worst over the corners"
  report_worst_slack -min -digits 1 >> $report
  report_tns -min -digits 1 >> $report
  foreach corner $corners {
    report_heading $report "Worst slack of each group at $corner, setup then hold"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1 >> $report
  }
  report_heading $report "Worst setup path of each group at [lindex $corners 0]"
  report_checks -path_delay max -scenes [lindex $corners 0] -group_path_count 1 -fields {slew capacitance fanout} \
    -digits 1 >> $report
  report_heading $report "Worst hold path of each group at [lindex $corners end]"
  report_checks -path_delay min -scenes [lindex $corners end] -group_path_count 1 -fields {slew capacitance fanout} \
    -digits 1 >> $report
  report_heading $report "Clock skew, clock gates included"
  report_clock_skew -setup -digits 1 >> $report
  report_clock_skew -hold -digits 1 >> $report
  report_heading $report "Clock latency"
  report_clock_latency -digits 1 >> $report
  report_heading $report "Slew, capacitance and fanout violations"
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_sram_gates $report
}

# Write the enable checks of each SRAM's clock gate to a file
proc report_sram_gates {report} {
  global corners
  report_heading $report "SRAM clock gates, enable setup at [lindex $corners 0] and hold at [lindex $corners end]"
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      error "reports: the clock of [$inst getName] has no driver"
    }
    set output [open $report a]
    puts $output "[$inst getName] through [$gate getName] ([[$gate getMaster] getName])"
    close $output
    set pin [get_pins [$gate getName]/ENA]
    report_checks -to $pin -path_delay max -scenes [lindex $corners 0] -format end -digits 1 >> $report
    report_checks -to $pin -path_delay min -scenes [lindex $corners end] -format end -digits 1 >> $report
  }
}

# Write the area, the cell count and the buffers and inverters by size to a file
proc report_stage_area {report} {
  set cells 0
  set tree 0
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"
          && [regexp {^(BUF|INV)} [$master getName]]} {
        incr tree
      }
    }
    dict incr counts [regsub {_ASAP7.*} [$master getName] ""]
  }
  report_design_area > $report
  set output [open $report a]
  puts $output "cells: $cells (taps, fill and SRAMs aside)"
  puts $output "clock tree cells: $tree"
  foreach name [lsort [dict keys $counts]] {
    if {[regexp {^(BUF|INV|HB)} $name]} {
      puts $output [format "%-10s %6d" $name [dict get $counts $name]]
    }
  }
  close $output
}

# Return the number of markers in a report of the detailed router
proc count_markers {file} {
  set input [open $file]
  set count 0
  while {[gets $input line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $input
  return $count
}

# Write the slack of every endpoint within a limit of failing, setup at SS and hold at FF, one path an endpoint
# scripts/margin_compare pairs two such files endpoint by endpoint.
proc write_endpoint_slack {file {limit 60}} {
  set output [open $file w]
  puts $output "check\tendpoint\tslack_ps"
  foreach {check corner delay} {setup ss max hold ff min} {
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $limit -sort_by_slack] {
      puts $output [format "%s\t%s\t%.2f" $check [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
    }
  }
  close $output
}
