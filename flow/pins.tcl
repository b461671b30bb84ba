# Port placement

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Read the pin table of release 1.1
# A part that keeps the ports of release 1.1 draws each as the table gives it, so that the block drops into the lane
# in place of the one before it. A part with a pin plan of its own takes only the order of each edge's ports from the
# table, whose ports the first floorplan placed west, east and south by the data flow.
if {[info exists part(pins.table)]} {
  set pin_table $::env(PROJECT_ROOT)/$part(pins.table)
} else {
  set pin_table $::env(PROJECT_ROOT)/$part(pins.order)
}
set input [open $pin_table]
set shapes {}
set order {}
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
  if {![dict exists $order $row(name)]} {
    dict set order $row(name) [list [lsearch {west east south north} $row(edge)] $row(index)]
  }
}
close $input

# Lay out each group of the pin plan along its edge, in the table's order, one pin on an M4 track per step
# The table's index counts from the south end of the west and east edges and from the west end of the south edge.
if {![info exists part(pins.table)]} {
  set plan_layer [$tech findLayer $part(pins.layer)]
  set plan_grid [$block findTrackGrid $plan_layer]
  set plan_tracks [$plan_grid getGridY]
  set track_origin [expr {double([lindex $plan_tracks 0]) / $dbu}]
  set track_pitch [expr {double([lindex $plan_tracks 1] - [lindex $plan_tracks 0]) / $dbu}]
  set die [$block getDieArea]
  set die_left [expr {double([$die xMin]) / $dbu}]
  set die_right [expr {double([$die xMax]) / $dbu}]
  set half_width [expr {$part(pins.width) / 2}]
  set planned {}
  foreach group $part(pins.group) {
    set members {}
    dict for {name place} $order {
      foreach pattern [dict get $group ports] {
        if {[string match $pattern $name]} {
          lappend members [list $name {*}$place]
          break
        }
      }
    }
    set members [lsort -integer -index 1 [lsort -integer -index 2 $members]]
    if {[llength $members] == 0} {
      error "pins: no port matches [dict get $group ports]"
    }
    set step 0
    foreach member $members {
      set name [lindex $member 0]
      if {[dict exists $planned $name]} {
        error "pins: $name is in two groups of the pin plan"
      }
      set centre [expr {[dict get $group start] + $step * [dict get $group pitch]}]
      set centre [expr {$track_origin + round(($centre - $track_origin) / $track_pitch) * $track_pitch}]
      if {[dict get $group edge] eq "west"} {
        set x1 $die_left
        set x2 [expr {$die_left + $part(pins.depth)}]
      } else {
        set x1 [expr {$die_right - $part(pins.depth)}]
        set x2 $die_right
      }
      dict set planned $name [list [list $part(pins.layer) $x1 [expr {$centre - $half_width}] $x2 \
        [expr {$centre + $half_width}]]]
      incr step
    }
  }
  if {[dict size $planned] != [dict size $shapes]} {
    error "pins: the pin plan places [dict size $planned] ports of the table's [dict size $shapes]"
  }
  set shapes $planned
}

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
if {[info exists part(pins.table)]} {
  puts "pins: [dict size $shapes] ports placed as in release 1.1"
} else {
  puts "pins: [dict size $shapes] ports placed by the pin plan"
}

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
