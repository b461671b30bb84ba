# Netlist for the equivalence check

set platform $::env(FLOW_HOME)/platforms/asap7

# Read a layout database, or a netlist with the kit's views
if {[file extension $::env(IN)] eq ".odb"} {
  read_db $::env(IN)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_128x64.lef
  foreach library $::env(LIB_FILES) {
    read_liberty $library
  }
  read_verilog $::env(IN)
  link_design mlse
}

# Take off the scan outputs, which the RTL ties low
# The nets behind them stay, so the chains are still in the netlist.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
puts "netlist: $removed scan outputs removed"

# Write the cells that have logic, without taps, fill and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUT)
