# Port flops at their edges

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Return the flops that a port reaches through buffers, inverters and at most one other gate
# The one gate lets the valid and ready outputs, which the internal reset gates after their flops, keep their flops.
# Synchronizer stages are left where they are.
proc port_flops {bterm} {
  set found {}
  set queue [list [$bterm getNet] 0]
  set direction [$bterm getIoType]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net gates]
    foreach iterm [$net getITerms] {
      if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(DFF|SDF)} [$master getName]]} {
        if {![regexp {[./]sync_(meta|q)\M} [$inst getName]]} {
          lappend found $inst
        }
        continue
      }
      set cost [expr {[regexp {^(BUF|INV)} [$master getName]] ? 0 : 1}]
      if {$gates + $cost > 1 || [$master isBlock]} continue
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
        if {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend queue $next [expr {$gates + $cost}]
        }
      }
    }
  }
  return $found
}

# Hold each side's port flops in a strip 5 um deep along the stretch of edge that its ports may take
# The west outputs come from the output buffer at the east edge, and only their budget of 317 ps inside the block
# (after uncertainty) would otherwise hold their last flops near the ports. Other cells may share the strips. The
# ports' stretches come from flow/pins.tcl, which must run first.
set depth [expr {round(5.0 * $dbu)}]
set margin [expr {round(2.0 * $dbu)}]
foreach side {west east} {
  set members {}
  foreach bterm [$block getBTerms] {
    if {[string match ${side}_* [$bterm getName]]} {
      lappend members {*}[port_flops $bterm]
    }
  }
  set members [lsort -unique $members]
  if {$side eq "west"} {
    set left [$core xMin]
    set right [expr {$left + $depth}]
  } else {
    set right [$core xMax]
    set left [expr {$right - $depth}]
  }
  set bottom [expr {round([set ${side}_bottom] * $dbu) - $margin}]
  set top [expr {round([set ${side}_top] * $dbu) + $margin}]
  set region [odb::dbRegion_create $block ${side}_ports]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  foreach inst $members {
    $region addInst $inst
  }
  puts "port_flops: [llength $members] $side port flops held within 5 um of the $side edge"
}
