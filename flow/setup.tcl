# Libraries and wire settings

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
file mkdir $build/lib $build/reports
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# Read the part's outline, SRAM places, pins, grid, clock and spares
source $::env(PART_TCL)

set sdc $::env(PROJECT_ROOT)/constraints/func.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}

# Read the previous stage's database, or the kit's LEFs when there is none
if {[info exists ::env(IN)] && $::env(IN) ne ""} {
  read_db $::env(IN)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_128x64.lef
}

# Decompress the slow corner into the build folder
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach kind {AO INVBUF OA SIMPLE SEQ} {
    foreach source [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_SS_*] {
      set target $build/lib/[file rootname [file tail $source]]
      if {[file extension $source] ne ".gz"} {
        set target $source
      } elseif {![file exists $target]} {
        set input [open $source rb]
        zlib push gunzip $input
        set output [open $target.part wb]
        fcopy $input $output
        close $input
        close $output
        file rename -force $target.part $target
      }
      lappend libraries $target
    }
  }
}
lappend libraries $platform/lib/NLDM/fakeram7_128x64.lib

# Read Liberty
foreach library $libraries {
  read_liberty $library
}

# Keep repair to cells that have a scan twin or are not sequential
# The platform bars the weakest sizes. Scan flops and clock gates come only from the netlist and the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# Layer parasitics from the kit's correlation
source $platform/setRC.tcl

# M8 and M9 carry only supply, but the grid analysis needs their resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate signal wires as M2 and M3, clock wires as M5
# The clock tree is routed on M4 and above, and the kit's averaged clock value (51 ohm/mm) overstates it by half.
set_wire_rc -signal -layers {M2 M3}
set_wire_rc -clock -layer M5

# Route signals on M2 to M7, clocks on M4 to M7
# Signals may use M1 as well, but only for pin access, which the detailed router does unasked. M8 and M9 are supply.
set block [ord::get_db_block]
if {$block ne "NULL" && [llength [$block getTrackGrids]] > 0} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Save the library database when run on its own
# Stage scripts name themselves before sourcing this file, and save their own database.
if {![info exists stage]} {
  write_db $::env(OUT)
}
