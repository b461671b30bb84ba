# Bus wire lengths

set stage bus_report
source $::env(PROJECT_ROOT)/flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return an instance's name without the escapes of its brackets
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Return whether an instance holds state: a flop, a latch or an SRAM
proc holds_state {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]}]
}

# Return the routed length of a net in um
proc routed_length {net} {
  global dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [expr {double([$wire getLength]) / $dbu}]
}

# Follow each source register of a bus through the logic to the next registers
# The nets of a source's cone count toward the bus when the cone reaches a register or SRAM of the bus's far end.
# Only flops and SRAMs keep their unit's name after synthesis, so the cone ends at any register.
set buses {
  scatter {^u_scatter[./]} {^g_unit}
  survivor {^g_unit.*[./]sv_(data|addr|valid)} {^u_traceback}
  gather {^u_traceback[0-9][./]ob_} {^u_reorder[./]}
}
set report [open $::env(OUT) w]
puts $report "bus\tsources\tnets\tlength_um\tlongest_net_um"
foreach {bus from to} $buses {
  set sources 0
  set counted {}
  foreach inst [$block getInsts] {
    if {![holds_state $inst] || ![regexp $from [plain_name $inst]]} continue
    set queue {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet] 0
      }
    }
    set cone {}
    set reached 0
    while {[llength $queue] > 0} {
      set queue [lassign $queue net depth]
      if {[dict exists $cone [$net getName]]} continue
      dict set cone [$net getName] $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[holds_state $load]} {
          if {[regexp $to [plain_name $load]]} {
            set reached 1
          }
          continue
        }
        if {$depth >= 8} continue
        foreach other [$load getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend queue [$other getNet] [expr {$depth + 1}]
          }
        }
      }
    }
    if {!$reached} continue
    incr sources
    dict for {name net} $cone {
      dict set counted $name $net
    }
  }
  set total 0.0
  set longest 0.0
  dict for {name net} $counted {
    set length [routed_length $net]
    set total [expr {$total + $length}]
    if {$length > $longest} {
      set longest $length
    }
  }
  puts $report [format "%s\t%d\t%d\t%.1f\t%.1f" $bus $sources [dict size $counted] $total $longest]
}

# Add up every signal and clock net
set signal 0.0
set clock 0.0
foreach net [$block getNets] {
  switch [$net getSigType] {
    SIGNAL {set signal [expr {$signal + [routed_length $net]}]}
    CLOCK {set clock [expr {$clock + [routed_length $net]}]}
  }
}
puts $report [format "all signal nets\t-\t-\t%.1f\t-" $signal]
puts $report [format "all clock nets\t-\t-\t%.1f\t-" $clock]
close $report
