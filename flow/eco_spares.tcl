# Gates of a metal-only patch on spare cells

set stage eco_spares
source $::env(PROJECT_ROOT)/flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(REACH) * $dbu}]
set log [open $build/reports/eco_spares.rpt w]

# Spare masters of each kind
set kind_masters {
  INV INVx2_ASAP7_75t_R
  BUF BUFx2_ASAP7_75t_R
  BUF4 BUFx4_ASAP7_75t_R
  NAND2 NAND2x1_ASAP7_75t_R
  NOR2 NOR2x1_ASAP7_75t_R
  AOI21 AOI21x1_ASAP7_75t_R
  OAI21 OAI21x1_ASAP7_75t_R
  AOI22 AOI22x1_ASAP7_75t_R
  OAI22 OAI22x1_ASAP7_75t_R
  XOR2 XOR2x1_ASAP7_75t_R
  AO22 AO22x1_ASAP7_75t_R
  SDFH SDFHx1_ASAP7_75t_R
}

proc fail {message} {
  puts "eco_spares: $message"
  exit 1
}

# Read the patch, one instance a line
set gates {}
set input [open $::env(GATES)]
foreach line [split [read $input] "\n"] {
  set line [regsub {//.*} $line ""]
  if {![regexp {^\s*([A-Z0-9]+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$} $line -> kind label body]} continue
  if {![dict exists $kind_masters $kind]} {
    fail "$label: $kind is not a spare kind"
  }
  set pins {}
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()\s]+)\s*\)} $body] {
    dict set pins $pin $net
  }
  lappend gates [list [string trimleft $label \\] $kind $pins]
}
close $input
puts "eco_spares: [llength $gates] gates in $::env(GATES)"

# Note every start net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set start_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_nets [$net getName] [net_pins $net]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc microns {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

# Collect the free spares of each kind and the centre of each cluster
# A spare is free while every input is on a tie net of its own cluster and its output is open.
set free {}
set cluster_boxes {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(c\d+r\d+)_(\d+)$} [$inst getName] -> cluster number]} continue
  set box [$inst getBBox]
  if {[dict exists $cluster_boxes $cluster]} {
    lassign [dict get $cluster_boxes $cluster] x0 y0 x1 y1
    dict set cluster_boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set cluster_boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set idle 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match "spare_${cluster}_*" [$net getName]]} {
        set idle 0
      }
    } elseif {$net ne "NULL"} {
      set idle 0
    }
  }
  if {$idle} {
    dict lappend free [[$inst getMaster] getName] [list $inst $cluster]
  }
}
set cluster_centres {}
dict for {cluster box} $cluster_boxes {
  lassign $box x0 y0 x1 y1
  dict set cluster_centres $cluster [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set free_before {}
dict for {master spares} $free {
  dict set free_before $master [llength $spares]
}
puts "eco_spares: [dict size $cluster_centres] clusters"

# Return the centre of a base net's pins
proc net_centre {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  return [list [expr {$sum_x / max(1, $count)}] [expr {$sum_y / max(1, $count)}]]
}

# Check the nets that the patch names
# A name that the base has is one of its nets, any other is a new net of the patch.
set patch_nets {}
foreach gate $gates {
  lassign $gate label kind pins
  dict for {pin name} $pins {
    if {[dict exists $patch_nets $name]} continue
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net isSpecial]} {
      fail "$label: $name is a supply net"
    }
    dict set patch_nets $name $net
  }
}

# Take each gate from the nearest cluster with a free spare of its kind
# A gate is placed after the gates and base nets that it connects to, at their mean place, so gates that connect
# only to other new gates come last. The flop is the register that the patch names, on a spare flop.
set taken {}
set places {}
set order {}
set remaining $gates
for {set round 0} {[llength $remaining] > 0} {incr round} {
  set next {}
  foreach gate $remaining {
    lassign $gate label kind pins
    set points {}
    dict for {pin name} $pins {
      set net [dict get $patch_nets $name]
      if {$net ne "NULL"} {
        lappend points [net_centre $net]
      }
      foreach other $gates {
        lassign $other other_label other_kind other_pins
        if {$other_label ne $label && [dict exists $places $other_label] && $name in [dict values $other_pins]} {
          lappend points [dict get $places $other_label]
        }
      }
    }
    if {[llength $points] == 0 && $round < [llength $gates]} {
      lappend next $gate
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set target [list [expr {$sum_x / max(1, [llength $points])}] [expr {$sum_y / max(1, [llength $points])}]]
    set master [dict get $kind_masters $kind]
    set best ""
    set best_distance 0
    set index 0
    if {[dict exists $free $master]} {
      foreach spare [dict get $free $master] {
        lassign $spare inst cluster
        set gap [distance $target [dict get $cluster_centres $cluster]]
        if {$best eq "" || $gap < $best_distance} {
          set best $index
          set best_distance $gap
        }
        incr index
      }
    }
    if {$best eq "" || $best_distance > $reach} {
      fail "no free $kind within $::env(REACH) um of ([microns [lindex $target 0]], [microns [lindex $target 1]])\
        for $label; [llength $order] gates were placed"
    }
    lassign [lindex [dict get $free $master] $best] inst cluster
    dict set free $master [lreplace [dict get $free $master] $best $best]
    dict set taken $label $inst
    dict set places $label [center $inst]
    lappend order $gate
  }
  if {[llength $next] == [llength $remaining]} {
    fail "[llength $next] gates connect to nothing placed"
  }
  set remaining $next
}

# Create the patch's new nets
foreach name [dict keys $patch_nets] {
  if {[dict get $patch_nets $name] eq "NULL"} {
    dict set patch_nets $name [odb::dbNet_create $block $name]
  }
}

# Connect each spare to the patch
# The cell and its tie net lose dont_touch. An input that the patch does not name stays on its tie.
set taken_over {}
foreach gate $order {
  lassign $gate label kind pins
  set inst [dict get $taken $label]
  $inst setDoNotTouch 0
  dict for {pin name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "$label: [[$inst getMaster] getName] has no pin $pin"
    }
    set net [dict get $patch_nets $name]
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
    }
    if {[$iterm isOutputSignal]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          dict set taken_over $name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
          $driver disconnect
        }
      }
    }
    $iterm connect $net
  }
}

# Return the clock port behind a net through buffers and inverters, or an empty string behind any other cell
proc clock_source {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|CKBUF)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Find each new flop's register and clock in the resynthesized netlist
proc register_of {label} {
  set input [open $::env(NEW_NETLIST)]
  set text [read $input]
  close $input
  set pattern "\\\\([string map {. \\. [ \\[ ] \\]} $label]\\$\[^\\s(\]*)\\s*\\((\[^;\]*)\\);"
  if {![regexp $pattern $text -> register body]} {
    fail "$label is not a register of $::env(NEW_NETLIST)"
  }
  if {![regexp {\.CLK\(\s*(\S+?)\s*\)} $body -> clock]} {
    fail "$register has no clock in $::env(NEW_NETLIST)"
  }
  return [list $register $clock]
}

# Put each new flop on the nearest leaf of its clock and into a chain of that clock in one hop
# The flop takes the scan input net of the nearest flop on that leaf and feeds that flop's scan input, and shares
# its scan enable, as the specification's Spare cells says.
set flops {}
foreach gate $order {
  lassign $gate label kind pins
  if {$kind ne "SDFH"} continue
  set inst [dict get $taken $label]
  lassign [register_of $label] register clock
  set here [center $inst]
  set best ""
  set best_distance 0
  set checked {}
  foreach other [$block getInsts] {
    if {![string match SDFH* [[$other getMaster] getName]] || $other eq $inst} continue
    if {[string match spare_* [$other getName]]} continue
    set leaf [[$other findITerm CLK] getNet]
    if {$leaf eq "NULL"} continue
    if {![dict exists $checked [$leaf getName]]} {
      dict set checked [$leaf getName] [expr {[clock_source $leaf] eq $clock}]
    }
    if {![dict get $checked [$leaf getName]]} continue
    set gap [distance $here [center $other]]
    if {$best eq "" || $gap < $best_distance} {
      set best $other
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    fail "$label: no scan flop on a leaf of $clock"
  }
  set leaf [[$best findITerm CLK] getNet]
  set successor [$best findITerm SI]
  set link [$successor getNet]
  set enable [[$best findITerm SE] getNet]
  foreach pin {CLK SE SI} {
    set iterm [$inst findITerm $pin]
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
  }
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect $enable
  [$inst findITerm SI] connect $link
  set output [[$inst findITerm QN] getNet]
  $successor disconnect
  $successor connect $output
  set leaf_flops [llength [lsearch -all [lmap iterm [$leaf getITerms] {$iterm isInputSignal}] 1]]
  lappend flops [list $label $register [$inst getName] [$leaf getName] [$best getName] [$enable getName]]
  puts "eco_spares: [$inst getName] is $register, on [$leaf getName] ($leaf_flops sinks) and scan enable\
    [$enable getName], in the chain ahead of [$best getName] ([microns $best_distance] um away)"
}

# Report which spare took each gate and how far it lies from its connections
puts $log "# Spares taken by the patch $::env(GATES)"
puts $log "# gate kind spare cluster connections (net: distance in um to its nearest other pin)"
foreach gate $order {
  lassign $gate label kind pins
  set inst [dict get $taken $label]
  regexp {^spare_(c\d+r\d+)_} [$inst getName] -> cluster
  set here [center $inst]
  set reaches {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set nearest ""
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      set gap [distance $here [center [$other getInst]]]
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set gap [distance $here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
      }
    }
    if {$nearest ne ""} {
      lappend reaches "[[$iterm getMTerm] getName]=[$net getName]:[microns $nearest]"
    }
  }
  puts $log "$label $kind [$inst getName] $cluster [join $reaches { }]"
  puts "eco_spares: $label ($kind) on [$inst getName]"
}
foreach flop $flops {
  lassign $flop label register spare leaf successor enable
  puts $log "flop $label register $register spare $spare leaf $leaf scan_enable $enable ahead_of $successor"
}
dict for {name driver} $taken_over {
  puts $log "driver $name taken over from $driver, whose output is left open"
}

# Count the spares taken and left of each kind
puts $log "# kind taken left"
set total 0
foreach {kind master} $kind_masters {
  set before [expr {[dict exists $free_before $master] ? [dict get $free_before $master] : 0}]
  set after [expr {[dict exists $free $master] ? [llength [dict get $free $master]] : 0}]
  puts $log "$kind [expr {$before - $after}] $after"
  incr total [expr {$before - $after}]
}
puts "eco_spares: $total spares taken"

# Take the wires off every net whose pins changed, and list them with the new nets
# A net left with its driver alone, such as a tie whose last spare was taken, keeps that pin without a wire, so the
# driver stays connected as it was.
set changed {}
set start_changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    puts $log "net $name has no load left and keeps [net_pins $net] without a wire"
    continue
  }
  lappend changed $name
  if {[dict exists $start_nets $name]} {
    incr start_changed
  }
}
set output [open $::env(NETS_OUT) w]
puts $output [join [lsort $changed] "\n"]
close $output
puts "eco_spares: [llength $changed] nets to route, $start_changed of them start nets"
puts $log "# nets to route: [llength $changed]"
puts $log [join [lsort $changed] "\n"]
close $log

write_db $::env(OUT)
write_def $::env(DEF_OUT)
