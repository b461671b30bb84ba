# Reports at global route: worst setup paths, register clock arrivals by leaf kind, and the tree's cells
#
# Reads the clock tree stage's database, routes it globally as the routing stage does, and estimates parasitics from
# the global routes, before any repair on them; or, with PARASITICS=extracted, a routed database with its wires
# extracted. scripts/grt_summary groups what this writes.

set stage grt_report
source $::env(PROJECT_ROOT)/flow/corners.tcl
source $::env(PROJECT_ROOT)/flow/reports.tcl

set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]

# PARASITICS=extracted reads a routed database with the kit's extraction rules in place of the global routes
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "extracted"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  global_route -congestion_report_file $build/reports/grt_congestion.rpt -verbose
  estimate_parasitics -global_routing
}
set out $::env(OUT_DIR)
file mkdir $out

# Worst setup paths at SS, one a endpoint, start and end with their slack
report_checks -path_delay max -scenes ss -group_path_count 100 -endpoint_path_count 1 -format end \
  -fields {startpoint} > $out/paths_end.rpt
set output [open $out/paths.tsv w]
puts $output "slack_ps\tstartpoint\tendpoint"
foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 100 -endpoint_path_count 1 \
    -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $output [format "%.1f\t%s\t%s" [get_property $path slack] $start $end]
}
close $output

# Clock arrival of every register at SS and FF, with the cell that its clock passes last ahead of the leaf
# A register is on a gated leaf when a clock gate stands between it and the clock port, on a free leaf otherwise.
set block [ord::get_db_block]
proc leaf_kind {net} {
  set hops 0
  while {$hops < 64} {
    if {[llength [$net getBTerms]] > 0} {
      return free
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return gated
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return none
    }
    set net [$input getNet]
    incr hops
  }
  return none
}
set output [open $out/arrivals.tsv w]
puts $output "clock\tregister\tmaster\tleaf\tkind\tss_ps\tff_ps"
foreach clock {clk hclk} {
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [$pin instance]
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    set db_inst [$block findInst $name]
    if {$db_inst eq "NULL"} continue
    set clock_pin [$db_inst findITerm [get_property $pin lib_pin_name]]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set net [$clock_pin getNet]
    set kind [leaf_kind $net]
    set ss [clock_report_arrival $clock ss $pin]
    set ff [clock_report_arrival $clock ff $pin]
    puts $output "$clock\t$name\t$master\t[$net getName]\t$kind\t$ss\t$ff"
  }
}
close $output

# Clock tree cells by master
set output [open $out/tree_cells.tsv w]
puts $output "master\tcount"
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      dict incr counts $master
      break
    }
  }
}
dict for {master count} $counts {
  puts $output "$master\t$count"
}
close $output
report_stage_timing $out/timing.rpt
puts "grt_report: wrote $out"
