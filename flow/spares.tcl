# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Set the cells of a cluster and the level that ties their inputs
# Each cell's inputs are tied alike, to the level at which the kit's Liberty gives the cell its least leakage: high
# for NOR2, AO22 and the buffers, low for the others. The spare flop has all its inputs low, CLK included, so that no
# clock tree reaches it. ASAP7 has no 2-input multiplexer, so AO22 with a spare inverter on the select stands in.
set spare_mix {
  SDFHx1_ASAP7_75t_R 2 low
  INVx2_ASAP7_75t_R 6 low
  BUFx2_ASAP7_75t_R 1 high
  BUFx4_ASAP7_75t_R 1 high
  NAND2x1_ASAP7_75t_R 3 low
  NOR2x1_ASAP7_75t_R 4 high
  AOI21x1_ASAP7_75t_R 2 low
  OAI21x1_ASAP7_75t_R 1 low
  AOI22x1_ASAP7_75t_R 1 low
  OAI22x1_ASAP7_75t_R 1 low
  XOR2x1_ASAP7_75t_R 1 low
  AO22x1_ASAP7_75t_R 1 high
}
set tie_masters {low TIELOx1_ASAP7_75t_R high TIEHIx1_ASAP7_75t_R}
set tie_pins {low L high H}

# Stack each cluster in four rows, widest cells first, each into the row that is shortest so far
# Each row has a low tie of its own, so that its low net stays in the row. The high tie, with 14 pins, serves the
# whole cluster from the row that is shortest after the spares. Repair would give most tied pins a tie of their own
# and warns that it cannot (RSZ-9918), since the spares are held.
set stack_rows 4
set members {}
set number 0
foreach {master count level} $spare_mix {
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend members [list $master $number $level]
    incr number
  }
}
set members [lsort -decreasing -integer -command {apply {{a b} {
  expr {[[[ord::get_db] findMaster [lindex $a 0]] getWidth] - [[[ord::get_db] findMaster [lindex $b 0]] getWidth]}
}}} $members]
set stack_widths {}
set stack_cells {}
set low_master [$db findMaster [dict get $tie_masters low]]
for {set stack_row 0} {$stack_row < $stack_rows} {incr stack_row} {
  lappend stack_widths [$low_master getWidth]
  lappend stack_cells [list [list [dict get $tie_masters low] tie low]]
}
proc shortest_stack_row {} {
  global stack_widths
  set shortest 0
  for {set stack_row 1} {$stack_row < [llength $stack_widths]} {incr stack_row} {
    if {[lindex $stack_widths $stack_row] < [lindex $stack_widths $shortest]} {
      set shortest $stack_row
    }
  }
  return $shortest
}
lappend members [list [dict get $tie_masters high] tie high]
foreach member $members {
  set stack_row [shortest_stack_row]
  set width [[$db findMaster [lindex $member 0]] getWidth]
  lset stack_widths $stack_row [expr {[lindex $stack_widths $stack_row] + $width}]
  lset stack_cells $stack_row [concat [lindex $stack_cells $stack_row] [list $member]]
}
set cluster_width [tcl::mathfunc::max {*}$stack_widths]

# Collect the row spans and what already holds their sites
# Taps and end caps are fixed. The soft blockages in front of the SRAM pins are kept for hold buffers.
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set row_spans {}
foreach site_row [$block getRows] {
  set box [$site_row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$site_row getOrient]]
}
set taken {}
proc reserve_sites {y_low y_high x_low x_high} {
  global taken row_spans
  dict for {y spans} $row_spans {
    if {$y >= $y_low && $y < $y_high} {
      dict lappend taken $y [list $x_low $x_high]
    }
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $box
    continue
  }
  reserve_sites [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  reserve_sites [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}

# Return the orientation of each stack row if the cluster fits with its lower left corner at x y
proc cluster_fits {x y} {
  global row_spans taken stack_widths row_height
  set orients {}
  foreach width $stack_widths {
    if {![dict exists $row_spans $y]} {
      return ""
    }
    set orient ""
    foreach span [dict get $row_spans $y] {
      lassign $span low high row_orient
      if {$x >= $low && $x + $width <= $high} {
        set orient $row_orient
      }
    }
    if {$orient eq ""} {
      return ""
    }
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        lassign $span low high
        if {$x < $high && $low < $x + $width} {
          return ""
        }
      }
    }
    lappend orients $orient
    incr y $row_height
  }
  return $orients
}

# List the moves from a grid point, nearest first, up to 8 um
set reach [expr {round(8.0 * $dbu)}]
set moves {}
for {set dx [expr {-$reach / $site_width}]} {$dx <= $reach / $site_width} {incr dx} {
  for {set dy [expr {-$reach / $row_height}]} {$dy <= $reach / $row_height} {incr dy} {
    set x [expr {$dx * $site_width}]
    set y [expr {$dy * $row_height}]
    lappend moves [list [expr {$x * $x + $y * $y}] $x $y]
  }
}
set moves [lsort -integer -index 0 $moves]

# Lay the clusters on the part's grid over the core
# The pitch is about 22.2 um both ways on either part (9 by 6 on the wide core, 6 by 9 on the tall one), which puts
# every point of the open rows within 16 um of a cluster's centre and the rows beside the SRAMs within 19 um. A grid
# point on an SRAM is dropped, and one in a keep-out, a hold-buffer channel or on a tap moves to the nearest place
# where the whole cluster fits.
set grid_columns $part(spares.columns)
set grid_rows $part(spares.rows)
set pitch_x [expr {double([$core dx]) / $grid_columns}]
set pitch_y [expr {double([$core dy]) / $grid_rows}]
set cluster_height [expr {$stack_rows * $row_height}]
set report [open $build/reports/spares.rpt w]
puts $report "cluster x y moved cells"
set clusters 0
set spares {}
set ties {}
set tie_nets {}
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  for {set grid_column 0} {$grid_column < $grid_columns} {incr grid_column} {
    set name "spare_c${grid_column}r${grid_row}"
    set grid_x [expr {round([$core xMin] + ($grid_column + 0.5) * $pitch_x)}]
    set grid_y [expr {round([$core yMin] + ($grid_row + 0.5) * $pitch_y)}]
    set covered 0
    foreach box $macros {
      if {$grid_x >= [$box xMin] && $grid_x <= [$box xMax] && $grid_y >= [$box yMin] && $grid_y <= [$box yMax]} {
        set covered 1
      }
    }
    if {$covered} {
      puts "spares: $name dropped, its grid point lies on an SRAM"
      continue
    }

    # Find the nearest place on the site grid
    set start_x [expr {[$core xMin] + round(($grid_x - $cluster_width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
    set start_y [expr {[$core yMin] + round(($grid_y - $cluster_height / 2.0 - [$core yMin]) / $row_height) * $row_height}]
    set orients ""
    foreach move $moves {
      lassign $move distance dx dy
      set orients [cluster_fits [expr {$start_x + $dx}] [expr {$start_y + $dy}]]
      if {$orients ne ""} break
    }
    if {$orients eq ""} {
      error "spares: no room for $name within 8 um of its grid point"
    }
    set x [expr {$start_x + $dx}]
    set y [expr {$start_y + $dy}]
    reserve_sites $y [expr {$y + $cluster_height}] $x [expr {$x + $cluster_width}]

    # Create the ties and the spares on them, row by row
    set centre_x [expr {($x + $cluster_width / 2.0) / $dbu}]
    set centre_y [expr {($y + $cluster_height / 2.0) / $dbu}]
    set high_net [odb::dbNet_create $block "${name}_high"]
    lappend tie_nets $high_net
    set count 0
    set stack_row 0
    foreach cells $stack_cells orient $orients {
      set low_net [odb::dbNet_create $block "${name}_low$stack_row"]
      lappend tie_nets $low_net
      set nets [dict create low $low_net high $high_net]
      set cell_x $x
      foreach member $cells {
        lassign $member master_name number level
        set master [$db findMaster $master_name]
        if {$number eq "tie"} {
          set inst [odb::dbInst_create $block $master "${name}_tie$level[expr {$level eq "low" ? $stack_row : ""}]"]
          [$inst findITerm [dict get $tie_pins $level]] connect [dict get $nets $level]
          lappend ties $inst
        } else {
          set inst [odb::dbInst_create $block $master "${name}_$number"]
          foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
              [$inst findITerm [$mterm getName]] connect [dict get $nets $level]
            }
          }
          lappend spares $inst
          incr count
        }
        $inst setOrient $orient
        $inst setLocation $cell_x $y
        $inst setPlacementStatus FIRM
        incr cell_x [$master getWidth]
      }
      incr y $row_height
      incr stack_row
    }
    set moved [expr {hypot($centre_x - double($grid_x) / $dbu, $centre_y - double($grid_y) / $dbu)}]
    puts $report [format "%s %.3f %.3f %.3f %d" $name $centre_x $centre_y $moved $count]
    incr clusters
  }
}
close $report

# Hold the spares and their ties through repair, placement and the clock tree
# The flags are set after every pin is connected, because the database refuses to connect a pin of a held cell.
foreach object [concat $spares $ties $tie_nets] {
  $object setDoNotTouch 1
}
puts "spares: [llength $spares] cells in $clusters clusters, [llength $ties] ties"
