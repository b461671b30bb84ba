# Hand-off views

set stage views
source $::env(PROJECT_ROOT)/flow/corners.tcl

set views $::env(OUT)
file mkdir $views
if {[llength $corners] != 1} {
  error "views: name exactly one corner in CORNERS, not '$corners'"
}
set corner [lindex $corners 0]

# Copy the constraints without the outside drivers
# A driving cell on the clock port would be counted into every arc of the timing model, which then hides hold at the
# top. The top gives its own drivers.
set input [open $sdc]
set text [read $input]
close $input
set output [open $build/views_func_$corner.sdc w]
foreach line [split $text \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $output $line
  }
}
close $output

# Read them with the built tree
set ::clock_tree_built 1
read_sdc $build/views_func_$corner.sdc

# Extract with the kit's rules
# The views that hold at every corner are written in the slow corner's session alone, so that the two sessions may run
# side by side.
set common [expr {$corner eq "ss"}]
if {$common} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/mlse.spef
  read_spef $views/mlse.spef
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

# Write the timing model of this corner
write_timing_model -corner $corner -library_name mlse_$corner $views/mlse_$corner.lib

# Write the abstract, the netlist and the constraints
if {$common} {
  write_abstract_lef -bloat_occupied_layers $views/mlse.lef
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $views/mlse.v
  file copy -force $::env(PROJECT_ROOT)/constraints/func.sdc $::env(PROJECT_ROOT)/constraints/shift.sdc $views
}
