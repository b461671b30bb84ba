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

# Give each SRAM a buffer of its own beside the nearest leaf buffer of its clock
# Hung on a leaf net, an SRAM would clock that leaf's registers up to 40 ps late. Its own buffer on the same input net
# keeps it in step with the registers without loading them. The SRAM's clock pin takes 25 fF, as much as a leaf's
# registers, so the buffer is a strong one whatever the leaf's size.
set dbu [$block getDbUnitsPerMicron]
foreach {inst clock_net} $rams {
  set clock [[lindex [[$block findNet $clock_net] getBTerms] 0] getName]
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
  set parent ""
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} {
      set parent [$iterm getNet]
    }
  }
  $pin connect $parent
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins [$inst getName]/clk] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_sram -net_name clock_sram
  puts [format "cts: [$inst getName] on its own buffer beside [$best getName], %.1f um away" \
    [expr {double($best_distance) / $dbu}]]
}

# Read the constraints again with propagated clocks
# The port budgets now count from the mean register arrival of the tree.
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Repair slew and load, setup with 30 ps in hand, then hold with 20 ps in hand
# Without a margin the setup repair stops at zero slack on the add-compare-select loop. Sign-off's extraction reads
# the worst hold ends about 5 ps below the router's estimate. The SRAM inputs need 50 ps of hold each, and the
# channels in front of their pin edges hold the buffers for it.
repair_design
repair_timing -setup -setup_margin 30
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
