# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the kit's LEFs and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(IN)

# Drop the supply wiring and pins, which would cover the cells
# The display controls need an interactive window, so the wires are removed from this session's copy instead.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

save_image -resolution 0.2 $::env(OUT)
