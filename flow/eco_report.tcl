# Timing of a patch's new flops, one corner a session

set stage eco_report
source $::env(PROJECT_ROOT)/flow/corners.tcl
source $::env(PROJECT_ROOT)/flow/reports.tcl

# Time the functional mode on extracted parasitics
set ::clock_tree_built 1
read_sdc $sdc
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Return the worst slack of one kind of check at a pin, or an empty string when no path reaches it
proc pin_slack {pin kind} {
  with_output_to_variable text [list report_checks -to $pin -path_delay $kind -format end -digits 1]
  if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    return $slack
  }
  return ""
}

# Report each new flop's clock arrival against its leaf's other sinks, and the slack at its inputs and its successor's
# scan input
set output [open $::env(OUT) w]
set corner [lindex $corners 0]
set input [open $::env(SPARES)]
set lines [split [read $input] "\n"]
close $input
foreach line $lines {
  if {![regexp {^flop (\S+) register (\S+) spare (\S+) leaf (\S+) scan_enable \S+ ahead_of (\S+)} $line -> label \
    register spare leaf successor]} continue
  set clock ""
  foreach candidate [lmap clock [all_clocks] { get_name $clock }] {
    set own [clock_report_arrival $candidate $corner $spare/CLK]
    if {$own ne ""} {
      set clock $candidate
      break
    }
  }
  if {$clock eq ""} {
    puts "eco_report: no clock reaches $spare/CLK"
    exit 1
  }
  set others {}
  foreach pin [get_pins -of_objects [get_nets $leaf]] {
    if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne "$spare/CLK"} {
      lappend others [clock_report_arrival $clock $corner [get_full_name $pin]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]
  puts $output [format "%s (%s on %s) at %s: clock %s arrival %.1f ps; the %d other sinks of %s: min %.1f mean %.1f max %.1f ps" \
    $label $register $spare $corner $clock $own [llength $others] $leaf [tcl::mathfunc::min {*}$others] $mean \
    [tcl::mathfunc::max {*}$others]]
  foreach pin [list $spare/D $spare/SI $successor/SI] {
    puts $output [format "  %-40s setup %8s ps  hold %8s ps" $pin [pin_slack $pin max] [pin_slack $pin min]]
  }
}
close $output
puts [read [open $::env(OUT)]]
