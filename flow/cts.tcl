# Clock tree

set stage cts
source $::env(PROJECT_ROOT)/flow/corners.tcl
source $::env(PROJECT_ROOT)/flow/reports.tcl

# Read the constraints with ideal clocks, and leave the scan enable free as placement did
read_sdc $sdc
unset_case_analysis [get_ports scan_en]

# Return the driver of a net, or an empty string
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Take the SRAM clock gates off the clock net
# The tree builder would give the gates a tree of their own, clocked well ahead of the registers. Each gate is hung
# on the register tree once it stands, and its SRAM is clocked through it.
set block [ord::get_db_block]
set rams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate [net_driver [[$inst findITerm clk] getNet]]
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: the clock of [$inst getName] comes from no clock gate"
  }
  set pin [$gate findITerm CLK]
  lappend rams $inst $gate [[$pin getNet] getName]
  $pin disconnect
}

# Place each SRAM gate at its SRAM's clock pin
# The gate drives the 25 fF clock pin alone, so its output wire is kept short; legalization moves it off the macro.
foreach {inst gate clock_net} $rams {
  lassign [[$inst findITerm clk] getAvgXY] found x y
  if {!$found} {
    error "cts: no place for the clock pin of [$inst getName]"
  }
  $gate setLocation $x $y
}

# Build the trees from SLVT buffers, gated branches balanced against the free ones within 20 ps
# Unbounded, the builder spends skew on timing and leaves registers of the port paths away from the mean arrival. With
# RVT buffers and a bound of 40 ps, the mean insertion of clk at SS was 349 ps by the router's extraction (run 26) and
# each unit's block-start flag, on a free leaf, was clocked up to 40 ps after its gated add-compare-select registers.
# SLVT buffers take about two thirds of RVT's delay. The clock gates stay the RVT ICGx1 that synthesis infers.
set clock_buffers {}
foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {
  lappend clock_buffers BUFx${size}_ASAP7_75t_SL
}
set clock_cell_strong BUFx12f_ASAP7_75t_SL
set clock_cell_flag BUFx4_ASAP7_75t_SL
estimate_parasitics -placement

# Price power in the tree and in every repair after it, where the part asks for it
# The tree is built on a vectorless estimate of power, and the repairs that follow, here and in the routing stage,
# weigh 1% of power as 1% of area, a setting that the database keeps. Each part file gives its measured reason.
if {$part(clock.price_power)} {
  set_power_test -vectorless
  set_opt_config -area_per_power 1
}
clock_tree_synthesis -balance_levels -max_skew 20 -buf_list $clock_buffers
if {$part(clock.price_power)} {
  set_power_test -off
}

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

# Clock a sink ahead of the registers from a buffer of its own
# The sink's buffer starts at the sink on the input net of the nearest leaf buffer of its clock, as a leaf would, and
# is tried up to LEVELS levels up the tree, each time beside the buffer that drives that level; it stays on the level
# whose arrival at SS is nearest the target. Beside the upper buffer it loads the shared net with its input pin alone,
# and drives the wire to the sink itself, whose length can make a higher level later. The arrival is read at the sink,
# or at the pin MEASURED that the sink clocks.
set dbu [$block getDbUnitsPerMicron]
proc clock_ahead {inst pin_name clock target levels cell {near ""} {measured ""}} {
  global block leaves dbu
  if {$measured eq ""} {
    set measured [$inst getName]/$pin_name
  }
  set pin [$inst findITerm $pin_name]
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    error "cts: no place for the clock pin of [$inst getName]"
  }
  set best ""
  dict for {net place} $leaves {
    lassign $place source driver leaf_x leaf_y
    if {$source ne $clock} continue
    if {$near ne "" && $net ne $near} continue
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
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $parent
  set name clock_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  insert_buffer -buffer_cell $cell -load_pins [get_pins [$inst getName]/$pin_name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name $name
  set buffer [net_driver [$pin getNet]]
  set input [$buffer findITerm A]
  estimate_parasitics -placement
  set arrival [clock_report_arrival $clock ss [get_pins $measured]]
  set tried [list [list 0 [$input getNet] [$buffer getLocation] $arrival]]
  for {set level 1} {$level <= $levels} {incr level} {
    set upper [net_driver [$input getNet]]
    if {$upper eq "" || [$upper findITerm A] eq "NULL" || [[$upper findITerm A] getNet] eq "NULL"} break
    set net [[$upper findITerm A] getNet]
    set tap [net_driver $net]
    if {$tap eq "" || [llength [$net getBTerms]] > 0} break
    $input disconnect
    $input connect $net
    $buffer setLocation {*}[$tap getLocation]
    estimate_parasitics -placement
    set arrival [clock_report_arrival $clock ss [get_pins $measured]]
    lappend tried [list $level $net [$buffer getLocation] $arrival]
  }
  set best_try [lindex $tried 0]
  foreach try $tried {
    if {abs([lindex $try 3] - $target) < abs([lindex $best_try 3] - $target)} {
      set best_try $try
    }
  }
  lassign $best_try chosen net place arrival
  $input disconnect
  $input connect $net
  $buffer setLocation {*}$place
  estimate_parasitics -placement
  return [list $chosen [clock_report_arrival $clock ss [get_pins $measured]] [$best getName]]
}

# Clock each SRAM 40 ps ahead of the registers at SS, through its gate
# The SRAM inputs need 50 ps of hold at every corner, which took 800 to 1,400 hold buffers when the SRAMs were
# clocked at or after the registers' mean arrival, while their setup slack at SS was 90 ps or more at 1 GHz. The gate
# that synthesis keeps is an RVT ICGx1, too weak for the SRAM's 25 fF clock pin, so it is swapped for an SLVT ICGx3
# of the same function before its buffer is chosen. Behind the gate's own delay the SRAM needs its buffer up to five
# levels up the tree, against three without a gate.
set sram_lead 40.0
set sram_gate_cell ICGx3_ASAP7_75t_SL
set means {}
foreach {inst gate clock_net} $rams {
  set clock [[lindex [[$block findNet $clock_net] getBTerms] 0] getName]
  if {![dict exists $means $clock]} {
    dict set means $clock [mean_arrival $clock]
  }
  set mean [dict get $means $clock]
  set master [[ord::get_db] findMaster $sram_gate_cell]
  if {$master eq "NULL" || ![$gate swapMaster $master]} {
    error "cts: [$gate getName] cannot take $sram_gate_cell"
  }
  lassign [clock_ahead $gate CLK $clock [expr {$mean - $sram_lead}] 5 $clock_cell_strong "" [$inst getName]/clk] \
    levels arrival leaf
  puts [format "cts: [$inst getName] through [$gate getName] on its own buffer %d levels above $leaf, %.1f ps from the\
mean at SS" $levels [expr {$arrival - $mean}]]
}

# Clock each unit's block-start flag ahead of its add-compare-select registers at SS
# The flag feeds every add-compare-select register of its unit, whose logic after it is as long as the loop's, from
# a free leaf, while those registers sit behind the unit's clock gate. Launched at their mean arrival less a lead, its
# paths have the loop's slack and more. Its own input comes from the stage before it (s1_first) through no logic, so
# clocking it early costs no setup, and hold repair pads its short paths at FF.
set flag_lead 20.0
foreach inst [$block getInsts] {
  if {![regexp {^(g_unit\\?\[\d+\\?\]\.u_unit\.)s2_first} [$inst getName] -> unit]} continue
  set sum 0
  set count 0
  foreach pin [get_pins -quiet "${unit}u_acs.*/CLK"] {
    set time [clock_report_arrival clk ss $pin]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {$count == 0} {
    error "cts: no add-compare-select register of $unit has a clock arrival"
  }
  set mean [expr {$sum / $count}]
  set leaf [[$inst findITerm CLK] getNet]
  lassign [clock_ahead $inst CLK clk [expr {$mean - $flag_lead}] 3 $clock_cell_flag [$leaf getName]] levels arrival
  puts [format "cts: [$inst getName] on its own buffer %d levels above its leaf, %.1f ps from its unit's\
add-compare-select registers at SS" $levels [expr {$arrival - $mean}]]
}

# Repair slew and load, and setup with 15 ps in hand
# Setup repair gives the slack above its margin back for power and area. Hold is repaired once the wires are known,
# on the global routes of the routing stage: on placement's estimate the hold repair of run 29 added 1,108 buffers
# with a margin of 5 ps, and the routing stage 1,202 more, against 1,873 for the routing stage alone (run 33).
set_opt_config -spend_slack 1
repair_design
repair_timing -setup -setup_margin 15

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
