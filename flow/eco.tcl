# Functional ECO on the routed database

set stage eco
source $::env(PROJECT_ROOT)/flow/corners.tcl
source $::env(PROJECT_ROOT)/flow/reports.tcl
source $::env(PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set log [open $build/reports/eco_changes.rpt w]

# Note every start net's pins and every start cell's place
# Nets whose pins change or whose cells move lose their wires and are routed again, all other wiring stays.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc net_state {} {
  global block
  set state {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set state [$net getName] [net_pins $net]
  }
  return $state
}

set start_nets [net_state]
set start_places {}
set start_status {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# Take the fill out, so that new cells can take its sites
remove_fillers
global_route -start_incremental

# Return a net of the database for a reference of the patch
# A port is read behind its input buffer, and an output port's endpoint is its output buffer's input.
proc input_net {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    return [[[[lindex $iterms 0] getInst] findITerm Y] getNet]
  }
  return $net
}

proc patch_net {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: $name is not in the database"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_$pin"]
        $iterm connect $net
      }
    }
    port {
      set net [input_net $name]
    }
  }
  if {$net eq "NULL"} {
    error "eco: no net for $reference"
  }
  return $net
}

# Create the patch's nets
foreach name $eco_nets {
  odb::dbNet_create $block $name
}

# Create the patch's gates
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  foreach connection $connections {
    [$inst findITerm [lindex $connection 0]] connect [patch_net [lrange $connection 1 end]]
  }
  lappend added $inst
}
puts "eco: [llength $eco_cells] gates added"

# Create the new registers as scan flops under their RTL names
# Their scan input and clock are connected once they are placed. The database keeps the brackets of a flattened
# name escaped, as it read them from the netlist, and so must a new name, or the DEF and netlist read it as a bus.
set new_flops {}
set flops_of_clock {}
foreach register $eco_registers {
  lassign $register name master_name connections
  set name [string map {[ \\[ ] \\]} $name]
  set flavor [regsub {.*_ASAP7_75t_} $master_name ""]
  set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavor] $name]
  foreach connection $connections {
    set pin [lindex $connection 0]
    if {$pin eq "CLK"} {
      lassign [lrange $connection 1 end] kind clock
      if {$kind ne "port"} {
        error "eco: $name is clocked from $kind $clock, not from a clock port"
      }
      dict lappend flops_of_clock $clock $inst
      continue
    }
    [$inst findITerm $pin] connect [patch_net [lrange $connection 1 end]]
  }
  lappend added $inst
  lappend new_flops $inst
}
puts "eco: [llength $eco_registers] registers added"

# Move each changed endpoint to its new cone
# An output port keeps its output buffer, whose input moves.
set dropped {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin
  set net [patch_net [lrange $endpoint 2 end]]
  if {$name eq "PORT"} {
    set port_net [[$block findBTerm $pin] getNet]
    set iterm ""
    foreach candidate [$port_net getITerms] {
      if {[$candidate isOutputSignal]} {
        set iterm [[$candidate getInst] findITerm A]
      }
    }
    if {$iterm eq "" || $iterm eq "NULL"} {
      error "eco: output port $pin has no output buffer"
    }
  } else {
    set iterm [[$block findInst $name] findITerm $pin]
  }
  lappend dropped [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $net
  puts $log "endpoint $name/$pin moved from [lindex $dropped end] to [$net getName]"
}

# Remove the logic that no longer drives anything
# Gates are removed from the old endpoints backwards while each of their outputs has no load left.
proc unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

set removed {}
set candidates $dropped
while {[llength $candidates] > 0} {
  set net [$block findNet [lindex $candidates 0]]
  set candidates [lrange $candidates 1 end]
  if {$net eq "NULL" || [$net isSpecial] || ![unloaded $net]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [regexp {^(SDF|DFF|ICG|TAP|FILL|fakeram)} [[$driver getMaster] getName]]} continue
  if {[string match spare_* [$driver getName]]} continue
  set outputs_unloaded 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![unloaded [$iterm getNet]]} {
      set outputs_unloaded 0
    }
  }
  if {!$outputs_unloaded} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed [$driver getName]
  puts $log "removed [$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
  lappend candidates {*}$inputs
}
puts "eco: [llength $removed] gates of the old cones removed"

# Place each new cell at the mean place of the cells that it connects to
# Cells that connect only to new cells follow their neighbours over a few rounds. Nets of more than 16 pins, such
# as the scan enable, do not pull.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set added_names [lmap inst $added {$inst getName}]
set neighbours {}
set anchor_x 0
set anchor_y 0
set anchor_count 0
foreach inst $added {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      lappend list $other_inst
      if {[$other_inst getName] ni $added_names} {
        lassign [center $other_inst] x y
        set anchor_x [expr {$anchor_x + $x}]
        set anchor_y [expr {$anchor_y + $y}]
        incr anchor_count
      }
    }
  }
  dict set neighbours [$inst getName] $list
}
set anchor_x [expr {$anchor_x / max(1, $anchor_count)}]
set anchor_y [expr {$anchor_y / max(1, $anchor_count)}]
foreach inst $added {
  $inst setLocation $anchor_x $anchor_y
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [dict get $neighbours [$inst getName]] {
      lassign [center $other] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}
foreach inst $added {
  $inst setPlacementStatus PLACED
}
puts [format "eco: new cells gathered around (%.1f, %.1f) um" \
  [expr {double($anchor_x) / $dbu}] [expr {double($anchor_y) / $dbu}]]

# Hold every start cell in place while the new cells are legalized
foreach inst [$block getInsts] {
  if {[$inst getName] ni $added_names && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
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
    set net [[$driver findITerm A] getNet]
  }
}

# Find the leaves of each clock's register tree and the scan enable nets at the flops
set leaves_of_clock {}
set enable_nets {}
set checked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getName] in $added_names} continue
  if {[string match spare_* [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $checked [$net getName]]} {
    dict set checked [$net getName] 1
    set clock [clock_source $net]
    if {$clock ne ""} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set leaves_of_clock $clock [$net getName] [list $net [center [$iterm getInst]]]
        }
      }
    }
  }
  set enable [[$inst findITerm SE] getNet]
  if {![dict exists $enable_nets [$enable getName]]} {
    dict set enable_nets [$enable getName] [list $enable [center $inst]]
  }
}

proc nearest {choices inst {full {}}} {
  lassign [center $inst] x y
  set best ""
  dict for {name choice} $choices {
    if {$name in $full} continue
    lassign $choice net place
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Give the new flops leaf buffers of their own, at most 12 flops a leaf
# A small tree such as hclk's has leaves of 6 to 8 flops, which would more than double if they took the new flops.
# Each group of new flops of one clock, taken in order of x, gets a copy of the nearest leaf buffer of that clock on
# that buffer's own input net, so that its arrival stays close to the other leaves'. Each flop's scan enable goes on
# the nearest enable net.
dict for {clock clock_flops} $flops_of_clock {
  if {![dict exists $leaves_of_clock $clock]} {
    error "eco: the clock $clock of the new flops has no register tree"
  }
  set leaves [dict get $leaves_of_clock $clock]
  set ordered [lsort -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} $clock_flops]
  set groups [expr {int(ceil([llength $ordered] / 12.0))}]
  set size [expr {int(ceil([llength $ordered] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [center $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set leaf [nearest $leaves [lindex $members 0]]
    set leaf_driver ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_driver [$iterm getInst]
      }
    }
    set name "${eco_prefix}${clock}_buffer_$group"
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
    set net [odb::dbNet_create $block "${eco_prefix}${clock}_$group"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    lappend added_names $name
    foreach inst $members {
      [$inst findITerm CLK] connect $net
    }
    puts "eco: [llength $members] flops on the new leaf [$net getName], driven by a copy of [$leaf_driver getName]"
    puts $log "clock $name ([[$leaf_driver getMaster] getName]) on [[[$leaf_driver findITerm A] getNet] getName]:\
      [join [lmap inst $members {$inst getName}] { }]"
  }
}
foreach inst $new_flops {
  [$inst findITerm SE] connect [nearest $enable_nets $inst]
}

# Splice each clock's new flops into a chain of that clock, ahead of the nearest scan flop of the clock
# The flops are ordered by their places, starting next to that flop's scan input. The first one takes over that
# scan input's net, each one's QN feeds the next one's SI, and the last one feeds the flop that they precede.
dict for {clock clock_flops} $flops_of_clock {
  set leaves [dict get $leaves_of_clock $clock]
  set clock_scan_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getName] in $added_names} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves [$leaf getName]]} {
      dict set clock_scan_flops [$inst getName] [list $inst [center $inst]]
    }
  }
  set following [nearest $clock_scan_flops [lindex $clock_flops 0]]
  set successor [$following findITerm SI]
  set link [$successor getNet]
  set order {}
  set remaining $clock_flops
  set here $following
  while {[llength $remaining] > 0} {
    set choices {}
    foreach inst $remaining {
      dict set choices [$inst getName] [list $inst [center $inst]]
    }
    set here [nearest $choices $here]
    lappend order $here
    set remaining [lsearch -all -inline -not -exact $remaining $here]
  }
  set order [lreverse $order]
  $successor disconnect
  foreach inst $order {
    [$inst findITerm SI] connect $link
    set link [[$inst findITerm QN] getNet]
  }
  $successor connect $link
  puts "eco: [llength $order] flops spliced into a $clock chain ahead of [$following getName]"
  puts $log "scan [join [lmap inst $order {$inst getName}] { -> }] -> [$following getName]"
}

# Read the constraints with the built tree, and leave the scan enable free so that shift paths are repaired
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Repair only the new cells and the nets that they touch
# Start cells and nets the ECO does not touch are held, so the rest of the block keeps its timing.
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
  }
}
repair_design
repair_timing -setup -setup_margin 30
repair_timing -hold -hold_margin 20
foreach inst [$block getInsts] {
  $inst setDoNotTouch [string match spare_* [$inst getName]]
}
foreach net [$block getNets] {
  $net setDoNotTouch [string match spare_* [$net getName]]
}

# Legalize the repair buffers, again with the start cells held
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement
global_connect

# Take the wires off every start net whose pins changed or whose cells moved
set end_nets [net_state]
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_nets $name]} continue
  set changed [expr {[dict get $start_nets $name] ne [dict get $end_nets $name]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getLocation] ne [dict get $start_places [$inst getName]]} {
        set changed 1
      }
    }
  }
  if {$changed} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
    puts $log "rerouted $name"
  }
}
puts "eco: $rerouted start nets to route again"

# Route the changed nets globally and in detail
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing $build/reports/eco_global_timing.rpt
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1

# Save before extraction, which drops the router's patches from the session
write_db $::env(OUT)
close $log

# Report the wires, markers and timing on extracted parasitics
report_wire_length -summary > $build/reports/eco_wire.rpt
set output [open $build/reports/eco_wire.rpt a]
puts $output "router markers: [count_markers $build/reports/eco_drc.rpt]"
close $output
report_stage_area $build/reports/eco_area.rpt
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage_timing $build/reports/eco_timing.rpt
clock_report $build/reports/eco_clock.rpt
