# Picture of the spare clusters

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the kit's LEFs and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(IN)

# Keep only the SRAMs and the spare cells, without supply wiring
# The display controls need an interactive window, so the other cells and the wires are removed from this session's
# copy instead.
set block [ord::get_db_block]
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
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set spares 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[regexp {^spare_c\d+r\d+_} [$inst getName]]} {
    incr spares
    continue
  }
  odb::dbInst_destroy $inst
}
if {$spares == 0} {
  error "spares_image: no spare cell in $::env(IN)"
}
puts "spares_image: $spares spare cells and ties"

save_image -resolution 0.15 $::env(OUT)
