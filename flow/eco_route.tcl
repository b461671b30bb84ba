# Routing of a patch's changed nets, every other net held

set stage eco_route
source $::env(PROJECT_ROOT)/flow/setup.tcl
source $::env(PROJECT_ROOT)/flow/reports.tcl

# Read the patched layout from its DEF
# The router would move the wires of nets around the changed ones, so this session serves only to route those; their
# wires are then spliced into the patched DEF, and every other wire stays as the base has it.
read_def $::env(DEF)
set block [ord::get_db_block]
set input [open $::env(NETS)]
set changed [split [string trim [read $input]] "\n"]
close $input
foreach name $changed {
  if {[$block findNet $name] eq "NULL"} {
    puts "eco_route: $name is not in $::env(DEF)"
    exit 1
  }
}
puts "eco_route: [llength $changed] nets to route"

# Hold every other net as special wiring
# Its wire shapes become special boxes, so the router sees them as fixed and leaves the net as it is.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco_route: $held nets held"

# Route the changed nets on M5 at most, so that M6 and above keep the base's masks
set_routing_layers -signal M2-M5 -clock M4-M5
global_route -congestion_report_file $build/reports/eco_route_congestion.rpt -verbose
detailed_route -output_drc $build/reports/eco_route_drc.rpt -verbose 1
set output [open $build/reports/eco_route_wire.rpt w]
puts $output "router markers: [count_markers $build/reports/eco_route_drc.rpt]"
close $output
write_def $::env(OUT)
