# Fill and final files

set stage finish
source $::env(PROJECT_ROOT)/flow/corners.tcl
source $::env(PROJECT_ROOT)/flow/reports.tcl

set final [file rootname $::env(OUT)]
file mkdir [file dirname $final]

# Mend hold where routing took an endpoint below 11 ps at FF
# Routing takes most endpoints about 2 ps below their slack on the global routes, within the repair margin, but some
# lose more (6.1 ps on a west input register of the wide part in its first build of release 4.0). Each endpoint below
# the floor by the routing stage's extraction gets a buffer at its pin, every other cell stays where it is, and only
# the nets that the buffers split are routed again. An endpoint whose setup slack is within 60 ps is not padded.
# The ECO flows, which finish a patched base, give no endpoint list and mend nothing.
set hold_floor 11.0
set mend {}
set tight {}
if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
  set input [open $::env(ENDPOINTS)]
  gets $input
  while {[gets $input line] >= 0} {
    lassign [split $line \t] check endpoint slack
    if {$check eq "hold" && $slack < $hold_floor} {
      lappend mend $endpoint
    } elseif {$check eq "setup"} {
      lappend tight $endpoint
    }
  }
  close $input
  puts "finish: [llength $mend] endpoints below $hold_floor ps of hold at FF in $::env(ENDPOINTS)"
} else {
  puts "finish: no endpoint list, so hold is not mended"
}

if {[llength $mend] > 0} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  set split {}
  set count 0
  foreach endpoint $mend {
    if {$endpoint in $tight} {
      error "finish: $endpoint needs hold and has under 60 ps of setup slack"
    }
    set iterm [$block findITerm $endpoint]
    if {$iterm eq "NULL"} {
      error "finish: no pin $endpoint"
    }
    lassign [$iterm getAvgXY] found x y
    lappend split [[$iterm getNet] getName]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $endpoint] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_mend_$count -net_name hold_mend_$count
    lappend split [[$iterm getNet] getName]
    puts "finish: $endpoint padded by a buffer on [lindex $split end]"
    incr count
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach name $split {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/reports/finish_drc.rpt -verbose 1
  puts "finish: router markers after the hold mend: [count_markers $build/reports/finish_drc.rpt]"
}

# Fill every row, taps kept
# A gap takes fill of its neighbours' threshold flavor, so each flavor's fill cells are offered.
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement

# Save the database and write the DEF and netlist
# Both are written ahead of extraction, which drops the router's patches from the session.
write_db $::env(OUT)
write_def $final.def
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_R {*}$fillers] $final.v

# Write the layer map of the stream with LEF paths from the DEF's folder
# The merge reads each LEF relative to the DEF, and silently loses the vias of a LEF that it cannot find.
set tech_file [file dirname $final]/klayout.lyt
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavor {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram7_128x64.lef
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $tech_file \
  --lef-files {*}$lefs \
  --reference-dir [file dirname $final] >@ stdout 2>@ stderr

# Merge the cells' GDS into the routed DEF
# The kit ships no layout for the SRAM, so its cell stays empty and is read as a black box.
set cell_gds [lmap flavor {R L SL} { file normalize $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds }]
set ::env(GDS_ALLOW_EMPTY) {fakeram7_128x64}
exec klayout -zz \
  -rd design_name=mlse \
  -rd in_def=[file normalize $final.def] \
  -rd in_files=[join $cell_gds " "] \
  -rd seal_file= \
  -rd out_file=[file normalize $final.gds] \
  -rd tech_file=[file normalize $tech_file] \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# Report timing on extracted parasitics in functional mode, and the cells
set ::clock_tree_built 1
read_sdc $sdc
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage_timing $build/reports/finish_timing.rpt
clock_report $build/reports/finish_clock.rpt
report_stage_area $build/reports/finish_area.rpt
