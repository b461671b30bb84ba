# Fill and final files

set stage finish
source $::env(PROJECT_ROOT)/flow/corners.tcl
source $::env(PROJECT_ROOT)/flow/reports.tcl

set final [file rootname $::env(OUT)]
file mkdir [file dirname $final]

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
