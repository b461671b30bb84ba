# Port placement

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Read the pins of release 1.1
# Every release keeps the place, layer and shape of each port, so that it drops into the lane in place of the one
# before it. The table was written from the LEF of release 1.1, whose ports the first floorplan placed west, east
# and south by the data flow.
set pin_table $::env(PROJECT_ROOT)/doc/pins_1.1.tsv
set input [open $pin_table]
set shapes {}
set header {}
foreach line [split [read $input] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "record"} {
    set header $fields
    continue
  }
  if {[llength $fields] != [llength $header]} {
    error "pins: $pin_table: [llength $fields] fields in '$line'"
  }
  foreach name $header value $fields {
    set row($name) $value
  }
  if {$row(record) ne "pin" || $row(use) ne "SIGNAL"} continue
  dict lappend shapes $row(name) [list $row(layer) $row(x1) $row(y1) $row(x2) $row(y2)]
}
close $input

# Check that the table and the netlist have the same ports
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $shapes [$bterm getName]]} {
    error "pins: port [$bterm getName] is not in $pin_table"
  }
}

# Draw each port's shapes as a fixed pin
dict for {name boxes} $shapes {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: $pin_table names $name, which is not a port"
  }
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    lassign $box layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    odb::dbBox_create $bpin $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
  $bpin setPlacementStatus FIRM
}
puts "pins: [dict size $shapes] ports placed as in release 1.1"

# Note the stretch of the west and east edges that their ports take, for the port flops
foreach side {west east} {
  set ${side}_bottom ""
  set ${side}_top ""
  dict for {name boxes} $shapes {
    if {![string match ${side}_* $name]} continue
    foreach box $boxes {
      lassign $box layer_name x1 y1 x2 y2
      if {[set ${side}_bottom] eq "" || $y1 < [set ${side}_bottom]} {
        set ${side}_bottom $y1
      }
      if {[set ${side}_top] eq "" || $y2 > [set ${side}_top]} {
        set ${side}_top $y2
      }
    }
  }
}
