# Scan chains by location

set block [ord::get_db_block]
if {![info exists scan_by_leaf]} {
  set scan_by_leaf 0
}

# Chains per clock domain
# Seven chains share the clk flops and one takes the hclk flops, which are about 4% of all flops.
set chain_counts {clk 7 hclk 1}

# Return the clock port behind a clock net, through clock gates, buffers and inverters
# The trace runs in the database, so chains can be stitched before the constraints are read.
proc clock_port {net} {
  global clock_of_net
  set start $net
  while {![dict exists $clock_of_net $net]} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      dict set clock_of_net $net [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      dict set clock_of_net $net ""
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      dict set clock_of_net $net ""
      break
    }
    set net [$input getNet]
  }
  dict set clock_of_net $start [dict get $clock_of_net $net]
  return [dict get $clock_of_net $net]
}

# Sort the scan flops by clock, spare flops aside
set clock_of_net {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_counts $clock]} {
    error "scan_stitch: [$inst getName] is clocked from '$clock'"
  }
  dict lappend flops $clock $inst
}

# Order a chain's flops leaf by leaf, once the clock tree stands
# A hop between two leaves sees their skew, and in the first stitch half of the hops crossed leaves and took three
# quarters of the block's hold buffers. Each leaf's flops keep their order along the snake, and the leaves follow
# each other in the order of their first flop, so a chain crosses from one leaf to the next only once.
proc leaf_order {members} {
  set groups {}
  foreach inst $members {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ordered {}
  dict for {leaf flops} $groups {
    lappend ordered {*}$flops
  }
  return $ordered
}

# Order each domain's flops in a snake over columns, two columns a chain, and cut it into equal chains
# Each chain runs up one column and down the next, so that it starts and ends near the south edge and its ports.
set chains {}
foreach {clock count} $chain_counts {
  set members [dict get $flops $clock]
  set places [lsort -integer [lmap inst $members {lindex [$inst getLocation] 0}]]
  set left [lindex $places 0]
  set right [lindex $places end]
  set columns [expr {2 * $count}]
  set column_width [expr {max(1, ($right - $left + 1) / double($columns))}]
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, int(($x - $left) / $column_width))}]
    set height [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $height $x $inst]
  }
  set ordered [lmap item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer $keyed]]] {
    lindex $item 3
  }]
  set total [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]
    if {$scan_by_leaf} {
      set members [leaf_order $members]
    }
    lappend chains [list $clock $members]
  }
}

# Number the chains west to east, clk chains first
set chains [lsort -command {apply {{a b} {
  expr {[lindex [[lindex $a 1 0] getLocation] 0] - [lindex [[lindex $b 1 0] getLocation] 0]}
}}} $chains]
set chains [concat [lsearch -all -inline -index 0 $chains clk] [lsearch -all -inline -index 0 $chains hclk]]

# Return the net on a flop's QN, making one if QN is open
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Remove a net and the constant cells that drove it once nothing reads it
proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unread $input
    }
  }
}

# Return the net that a scan input port feeds, behind its port buffer if it has one
proc scan_input_net {port} {
  set net [$port getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $iterms 0] getInst]
    return [[$buffer findITerm Y] getNet]
  }
  return $net
}

# Return the input pin of a scan output port's buffer, or an empty string if the port has none
proc scan_output_buffer {port} {
  set net [$port getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      if {[llength [$net getITerms]] == 1} {
        return [[$iterm getInst] findITerm A]
      }
    }
  }
  return ""
}

# Stitch each chain from its scan_in port to its scan_out port
# The scan flop captures SI and drives QN, so every stage inverts and scan_out carries the chain's data inverted once
# per flop. A second stitch after the tree takes every scan input off its old link, and the cells that then drive
# nothing are removed.
set report [open $build/reports/scan_chains.rpt w]
puts $report "chain clock flops scan_in scan_out first_flop last_flop"
set index 0
set unlinked {}
foreach chain $chains {
  lassign $chain clock members
  set in "scan_in\[$index\]"
  set out "scan_out\[$index\]"
  if {[$block findBTerm $in] eq "NULL" || [$block findBTerm $out] eq "NULL"} {
    error "scan_stitch: chain $index has no $in or $out port"
  }
  set previous [scan_input_net [$block findBTerm $in]]
  foreach inst $members {
    set si [$inst findITerm SI]
    set old [$si getNet]
    $si disconnect
    $si connect $previous
    if {$old ne "NULL" && $old ne $previous} {
      lappend unlinked [$old getName]
    }
    set previous [output_net $inst]
  }
  set port [$block findBTerm $out]
  set buffer_input [scan_output_buffer $port]
  if {$buffer_input ne ""} {
    set old [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    set old [$port getNet]
    $port disconnect
    $port connect $previous
  }
  lappend unlinked [$old getName]
  puts $report [format "%d %s %d %s %s %s %s" $index $clock [llength $members] $in $out \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr index
}
close $report

# Remove the old links and the temporary SI tie
foreach name [lsort -unique $unlinked] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unread $net
  }
}
set tie [$block findNet scan_tie]
if {$tie ne "NULL"} {
  remove_unread $tie
}
puts "scan_stitch: [llength $chains] chains stitched"
