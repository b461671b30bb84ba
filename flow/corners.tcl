# Libraries and wire settings at two corners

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

# Name the corners
# Setup is repaired at the slow corner and hold at the fast one. A stage that needs a single corner, such as a timing
# view, names it in CORNERS.
set corners {ss ff}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
read_db $::env(IN)

# Decompress each corner's Liberty into the build folder
# Each fast file is named as its slow twin, with FF in place of SS.
proc corner_libraries {corner} {
  global platform build
  set found {}
  foreach vt {RVT LVT SLVT} {
    foreach kind {AO INVBUF OA SIMPLE SEQ} {
      foreach slow [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_SS_nldm_*] {
        set source [string map [list _SS_ _[string toupper $corner]_] $slow]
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
        lappend found $target
      }
    }
  }
  lappend found $platform/lib/NLDM/fakeram7_128x64.lib
  return $found
}

# Read Liberty, the SRAM's single view at both corners
foreach corner $corners {
  foreach library [corner_libraries $corner] {
    read_liberty -corner $corner $library
  }
}

# Keep repair to cells that have a scan twin or are not sequential
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# Layer parasitics from the kit's correlation
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate signal wires as M2 and M3, clock wires as M5
# The kit's averaged clock value (51 ohm/mm) overstates the tree, which is routed on M4 and above, by half.
set_wire_rc -signal -layers {M2 M3}
set_wire_rc -clock -layer M5

# Route signals on M2 to M7, clocks on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
