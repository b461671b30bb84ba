# Port placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Find the SRAM on the east edge nearest the middle, and the gap between the south edge's SRAMs
# Each side of the gap keeps 1 um and the 5 um hold-buffer channel clear of ports.
set clearance [expr {round(6.0 * $dbu)}]
set east_macro ""
set south_left [$core xMin]
set south_right [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] == [$core xMax]} {
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $core_middle_y)}]
    if {$east_macro eq "" || $distance < $east_distance} {
      set east_macro $inst
      set east_distance $distance
    }
  }
  if {[$box yMin] == [$core yMin]} {
    if {[$box xMax] < $core_middle_x} {
      set south_left [expr {max($south_left, [$box xMax] + $clearance)}]
    } else {
      set south_right [expr {min($south_right, [$box xMin] - $clearance)}]
    }
  }
}

# Sort the ports by edge
set ports(west) {}
set ports(east) {}
set ports(south) {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -glob $name {
    west_* { lappend ports(west) $name }
    east_* { lappend ports(east) $name }
    default { lappend ports(south) $name }
  }
}

# West ports at the middle of the west edge, within 15 um
set west_bottom [expr {($core_middle_y - 15 * $dbu) / double($dbu)}]
set west_top [expr {($core_middle_y + 15 * $dbu) / double($dbu)}]
set_io_pin_constraint -pin_names $ports(west) -region left:$west_bottom-$west_top

# East ports just north of OB, which takes the middle of the east edge
set east_bottom [expr {([[$east_macro getBBox] yMax] + $dbu) / double($dbu)}]
set east_top [expr {$east_bottom + 8.0}]
set_io_pin_constraint -pin_names $ports(east) -region right:$east_bottom-$east_top

# Bus, clocks, resets and scan on the south edge between the SRAMs
set_io_pin_constraint -pin_names $ports(south) \
  -region bottom:[expr {$south_left / double($dbu)}]-[expr {$south_right / double($dbu)}]

# Place ports on M4 at the sides and M5 at the south, four tracks apart
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks
