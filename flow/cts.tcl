# Clock tree

set stage cts
source $::env(PROJECT_ROOT)/flow/corners.tcl
source $::env(PROJECT_ROOT)/flow/reports.tcl

# Read the constraints with ideal clocks, and leave the scan enable free as placement did
read_sdc $sdc
unset_case_analysis [get_ports scan_en]

# Take the SRAM clock pins off the clock net
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the registers. They are hung on the
# register tree once it stands.
set block [ord::get_db_block]
set rams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend rams $inst [[$pin getNet] getName]
  $pin disconnect
}

# Build the trees, gated branches balanced against the free ones
# Unbounded, the builder spends skew on timing and leaves registers of the port paths away from the mean arrival.
estimate_parasitics -placement
clock_tree_synthesis -balance_levels -max_skew 40

# Clock each synchronizer's second stage from its first stage's leaf
# The stages have no cell between them that hold repair could pad, and on leaves apart the second stage was clocked
# up to 25 ps after the first, which set the block's worst hold at FF.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(.*)sync_meta(.*)$} $name -> head tail]} continue
  set second [$block findInst "${head}sync_q${tail}"]
  if {$second eq "NULL"} {
    error "cts: no second stage beside $name"
  }
  set leaf [[$inst findITerm CLK] getNet]
  set pin [$second findITerm CLK]
  $pin disconnect
  $pin connect $leaf
  puts "cts: [$second getName] on the leaf [$leaf getName] of its first stage"
}

# Return the clock port behind a net through buffers and inverters, or an empty string behind any other cell
proc clock_source {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|CKBUF)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return ""
    }
  }
}

# Find the leaf buffers of each clock's ungated register tree
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves [$net getName]]} continue
  set source [clock_source $net]
  if {$source eq ""} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      dict set leaves [$net getName] [list $source [$iterm getInst] $x $y]
    }
  }
}

# Stitch the scan chains again, leaf by leaf
set scan_by_leaf 1
source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl

# Read the constraints again with propagated clocks
# The port budgets now count from the mean register arrival of the tree.
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Return the mean arrival of a clock at its registers at SS
proc mean_arrival {clock} {
  set sum 0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
    set time [clock_report_arrival $clock ss $pin]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Return the driver of a net, or an empty string
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Clock each SRAM 40 ps ahead of the registers at SS from a buffer of its own
# The SRAM inputs need 50 ps of hold at every corner, which took 800 to 1,400 hold buffers when the SRAMs were
# clocked at or after the registers' mean arrival, while their setup slack at SS was 318 ps or more. The SRAM's
# buffer starts at the SRAM on the input net of the nearest leaf buffer of its clock, as a leaf would, and is tried
# up to three levels up the tree, each time beside the buffer that drives that level; it stays on the level whose
# arrival is nearest 40 ps ahead of the mean. Beside the upper buffer it loads the shared net with its input pin
# alone, and drives the wire to the SRAM itself, whose length can make a higher level later. The SRAM's clock pin
# takes 25 fF, as much as a leaf's registers, so the buffer is a strong one whatever the leaf's size.
set sram_lead 40.0
set sram_levels 3
set dbu [$block getDbUnitsPerMicron]
set means {}
foreach {inst clock_net} $rams {
  set clock [[lindex [[$block findNet $clock_net] getBTerms] 0] getName]
  if {![dict exists $means $clock]} {
    dict set means $clock [mean_arrival $clock]
  }
  set target [expr {[dict get $means $clock] - $sram_lead}]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    error "cts: no place for the clock pin of [$inst getName]"
  }
  set best ""
  dict for {net place} $leaves {
    lassign $place source driver leaf_x leaf_y
    if {$source ne $clock} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of the $clock tree for [$inst getName]"
  }
  set parent [[$best findITerm A] getNet]
  $pin connect $parent
  set name clock_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins [$inst getName]/clk] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name $name
  set buffer [net_driver [$pin getNet]]
  set input [$buffer findITerm A]
  estimate_parasitics -placement
  set arrival [clock_report_arrival $clock ss [get_pins [$inst getName]/clk]]
  set tried [list [list 0 [$input getNet] [$buffer getLocation] $arrival]]
  for {set level 1} {$level <= $sram_levels} {incr level} {
    set upper [net_driver [$input getNet]]
    if {$upper eq "" || [$upper findITerm A] eq "NULL" || [[$upper findITerm A] getNet] eq "NULL"} break
    set net [[$upper findITerm A] getNet]
    set tap [net_driver $net]
    if {$tap eq "" || [llength [$net getBTerms]] > 0} break
    $input disconnect
    $input connect $net
    $buffer setLocation {*}[$tap getLocation]
    estimate_parasitics -placement
    set arrival [clock_report_arrival $clock ss [get_pins [$inst getName]/clk]]
    lappend tried [list $level $net [$buffer getLocation] $arrival]
  }
  set best_try [lindex $tried 0]
  foreach try $tried {
    if {abs([lindex $try 3] - $target) < abs([lindex $best_try 3] - $target)} {
      set best_try $try
    }
  }
  lassign $best_try levels net place arrival
  $input disconnect
  $input connect $net
  $buffer setLocation {*}$place
  estimate_parasitics -placement
  set arrival [clock_report_arrival $clock ss [get_pins [$inst getName]/clk]]
  puts [format "cts: [$inst getName] on its own buffer %d levels above [$best getName], %.1f ps from the mean at SS" \
    $levels [expr {$arrival - [dict get $means $clock]}]]
}

# Repair slew and load, setup with 15 ps in hand, then hold with 20 ps in hand
# Sign-off's extraction read the worst setup ends 15 ps above the estimate on the repaired global routes, and the
# worst hold ends 8 ps below the estimate that hold repair aimed at, against goals of 25 ps and 10 ps. Setup repair
# gives the slack above its margin back for power and area. The SRAM inputs need 50 ps of hold each, and the
# channels in front of their pin edges hold the buffers for it.
set_opt_config -spend_slack 1
repair_design
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 20

# Legalize and connect the new cells
detailed_placement
check_placement
global_connect

# Report timing, the tree and the cells
estimate_parasitics -placement
report_stage_timing $build/reports/cts_timing.rpt
set port_offsets [clock_report $build/reports/cts_clock.rpt]
report_stage_area $build/reports/cts_area.rpt

# Check the port registers against the mean arrival
# Sign-off holds the registers on port paths to 30 ps of the mean register arrival at every corner. The west and east
# flops stand at the die's edges, far from the clock port, so a tree that leaves them behind stops the flow here.
foreach group {west east} {
  set offset [dict get $port_offsets $group]
  puts [format "cts: $group port registers at most %.1f ps from the mean" [expr {abs($offset)}]]
  if {abs($offset) > 30} {
    error "cts: a $group port register is clocked $offset ps from the mean register arrival"
  }
}

write_db $::env(OUT)
