# Picture of the region that the ECO touched

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the kit's LEFs and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(IN)

# Find the ECO's cells by their names
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set patterns [split $::env(MATCH)]
set cells {}
foreach inst [$block getInsts] {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend cells $inst
      break
    }
  }
}
if {[llength $cells] == 0} {
  error "eco_image: no cell matches $patterns"
}

# Keep only the supply-free wiring of the nets that touch them
# The display controls need an interactive window, so the other wires are removed from this session's copy.
set kept {}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set kept [[$iterm getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  } elseif {![dict exists $kept [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Frame the cells with a margin of 5 um, and with FRAME_NETS set every cell on their nets of 16 pins at most as well
set framed $cells
if {[info exists ::env(FRAME_NETS)] && $::env(FRAME_NETS)} {
  foreach name [dict keys $kept] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 16} continue
    foreach iterm [$net getITerms] {
      lappend framed [$iterm getInst]
    }
  }
}
set x_min 1e9
set y_min 1e9
set x_max -1e9
set y_max -1e9
foreach inst $framed {
  set box [$inst getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
set area [lmap value [list $x_min $y_min $x_max $y_max] sign {-5 -5 5 5} {
  expr {double($value) / $dbu + $sign}
}]
puts "eco_image: [llength $cells] cells in [format {%.1f %.1f %.1f %.1f} {*}$area] um"
save_image -area $area -resolution 0.02 $::env(OUT)
