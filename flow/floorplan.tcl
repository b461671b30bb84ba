# Floorplan

set stage floorplan
source $::env(PROJECT_ROOT)/flow/setup.tcl

set netlist $::env(NETLIST)

# Read the netlist
read_verilog $netlist
link_design mlse

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# Find the seven SRAMs by name
# Synthesis joins hierarchy with '.', the specification writes '/', so both are accepted.
set macro_roles {
  IB0 {^u_scatter[./]u_ib0[./]u_ram$}
  IB1 {^u_scatter[./]u_ib1[./]u_ram$}
  IB2 {^u_scatter[./]u_ib2[./]u_ram$}
  IB3 {^u_scatter[./]u_ib3[./]u_ram$}
  SB0 {^u_traceback0[./]u_sb[./]u_ram$}
  SB1 {^u_traceback1[./]u_sb[./]u_ram$}
  OB {^u_reorder[./]u_ob[./]u_ram$}
}
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach {role pattern} $macro_roles {
  set found [lmap inst $macros {
    if {![regexp $pattern [$inst getName]]} continue
    set inst
  }]
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances match $role ($pattern)"
  }
  set macro($role) [lindex $found 0]
}
if {[llength $macros] != 7} {
  error "floorplan: [llength $macros] macros, 7 expected"
}

# Add up the area with every flop at its scan flop's size
set scan_area [[$db findMaster SDFHx1_ASAP7_75t_R] getArea]
set cell_area 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^(DFF|SDF)} [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + [$master getArea]}]
  }
}
set cell_area [expr {double($cell_area) / $dbu / $dbu}]
set macro_area 0
foreach inst $macros {
  set macro_area [expr {$macro_area + double([[$inst getMaster] getArea]) / $dbu / $dbu}]
}

# Keep the core and margins of the part's slot
# Both parts have the area of the outline sized at RTL freeze for 46% at 1.5:1, and the netlist's own area now only
# sets the utilization. Each margin is a whole number of rows and sites, and the one above and below the core is also
# a whole number of M4 pitches, so that rows and tracks start in step.
set rows $part(outline.rows)
set sites $part(outline.sites)
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set margin_y [expr {$part(outline.margin_rows) * $row_height}]
set margin_x $part(outline.margin_x)
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Make the kit's tracks
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_middle [expr {($core_bottom + $core_top) / 2}]
set utilization_floorplan [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: %d flops, cells %.1f um2 (scan flops), macros %.1f um2" $flop_count $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $core_width $core_height $die_width $die_height $utilization_floorplan]

# Snap a macro's lower edge so that its M4 pins sit on M4 tracks
# The fakeram pins repeat at three M4 pitches, so one pin on track puts all of them on track.
set m4_grid [$block findTrackGrid [[$db getTech] findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_origin [expr {double([lindex $m4_tracks 0]) / $dbu}]
set m4_pitch [expr {double([lindex $m4_tracks 1] - [lindex $m4_tracks 0]) / $dbu}]
set ram_master [[lindex $macros 0] getMaster]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set pin_box [[lindex [[$ram_master findMTerm clk] getMPins] 0] getGeometry]
set pin_offset [expr {double([[lindex $pin_box 0] yMin] + [[lindex $pin_box 0] yMax]) / 2 / $dbu}]

proc on_track {y direction} {
  global m4_origin m4_pitch pin_offset
  set steps [expr {($y + $pin_offset - $m4_origin) / $m4_pitch}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {$m4_origin + $steps * $m4_pitch - $pin_offset}]
}

# Place and fix the SRAMs as the part gives them, pin edge toward their logic
# An SRAM's x is taken from the core's west edge on the site grid, from the east edge, or beside another SRAM, and its
# y from the north or south edge or from the middle, moved onto the M4 tracks. R0 has the pins on the west edge, MY
# on the east.
set macro_places {}
foreach entry $part(macro) {
  set role [dict get $entry role]
  lassign [dict get $entry x] x_anchor x_value
  lassign [dict get $entry y] y_anchor y_value
  switch $x_anchor {
    west {set x [expr {round(($core_left + $x_value) / $site_width) * $site_width}]}
    east {set x [expr {$core_right - $ram_width - $x_value}]}
    beside {set x [expr {$macro_x($x_value) + $ram_width}]}
    default {error "floorplan: $role has x anchor $x_anchor"}
  }
  switch $y_anchor {
    north {set y [on_track [expr {$core_top - $ram_height - $y_value}] down]}
    south {set y [on_track [expr {$core_bottom + $y_value}] up]}
    middle {set y [on_track [expr {$core_middle - $ram_height / 2 + $y_value}] down]}
    default {error "floorplan: $role has y anchor $y_anchor"}
  }
  set macro_x($role) $x
  lappend macro_places $role $x $y [dict get $entry orientation]
}
if {[llength $macro_places] != 4 * [llength $macros]} {
  error "floorplan: the part places [expr {[llength $macro_places] / 4}] SRAMs of [llength $macros]"
}
foreach {role x y orientation} $macro_places {
  place_macro -macro_name [$macro($role) getName] -location [list $x $y] -orientation $orientation -exact
  $macro($role) setPlacementStatus FIRM
}

# Keep rows 1.08 um off the SRAMs' sides and 2 rows off their ends
set halo_x 1.08
set halo_y [expr {2 * $row_height}]

# Leave room for hold buffers in front of each pin edge
# Every SRAM input needs about 50 ps of hold at each corner, about five buffers, so 72 inputs take some 26 um2. A soft
# blockage 5 um deep keeps global placement out of the strip in front of the pins, and leaves its 108 um2 to the
# buffers that repair and the clock tree stage add later.
set channel 5.0
foreach {role x y orientation} $macro_places {
  if {$orientation eq "R0"} {
    set left [expr {$x - $halo_x - $channel}]
    set right [expr {$x - $halo_x}]
  } else {
    set left [expr {$x + $ram_width + $halo_x}]
    set right [expr {$left + $channel}]
  }
  set blockage [odb::dbBlockage_create $block \
    [expr {round($left * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round(($y + $ram_height) * $dbu)}]]
  $blockage setSoft
}

# Insert taps and end caps, cutting rows around the SRAMs
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# Swap flops for scan flops
# The scan flop has QN only, like the flop it replaces, so polarity is kept. Synchronizer stages stay plain flops. The
# odb cannot swap masters with other pins, so each flop is rebuilt under its own name with its own nets.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie]
[$tie findITerm L] connect $tie_net
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFFHQN* $master_name]} continue
  set name [$inst getName]
  if {[regexp {[./]sync_(meta|q)\M} $name]} continue
  set flavor [regsub {.*_ASAP7_75t_} $master_name ""]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavor] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}
puts "floorplan: $swapped flops swapped for scan flops"

# Open every clock gate in scan shift
# Synthesis ties the test enable of the gates that it infers low, so their registers would not shift.
set opened 0
set tied {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq $scan_enable} continue
  $pin disconnect
  $pin connect $scan_enable
  if {$net ne "NULL"} {
    dict set tied [$net getName] 1
  }
  incr opened
}
foreach name [dict keys $tied] {
  set net [$block findNet $name]
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
  odb::dbNet_destroy $net
  foreach inst $drivers {
    odb::dbInst_destroy $inst
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $scan_enable} {
    error "floorplan: the test enable of [$inst getName] is not on scan_en"
  }
}
puts "floorplan: $opened clock gates opened by scan_en"

# Read the constraints
# They are read after the swap, since exceptions on a rebuilt flop would be dropped with the old instance.
read_sdc $sdc

# Place the ports, and hold the west and east port flops next to them
source $::env(PROJECT_ROOT)/flow/pins.tcl
source $::env(PROJECT_ROOT)/flow/port_flops.tcl

# Report and save
set report [open $build/reports/floorplan.rpt w]
puts $report [format "netlist cell area (flops as SDFHx1): %.1f um2" $cell_area]
puts $report [format "flops: %d (%d swapped to scan flops)" $flop_count $swapped]
puts $report [format "macro area: %.1f um2" $macro_area]
puts $report [format "core: %.3f x %.3f um (%d rows of %d sites)" $core_width $core_height $rows $sites]
puts $report [format "die: %.3f x %.3f um" $die_width $die_height]
puts $report [format "utilization: %.2f%%" $utilization_floorplan]
close $report
write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
