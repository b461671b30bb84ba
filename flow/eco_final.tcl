# Database of the spliced layout

set stage eco_final
source $::env(PROJECT_ROOT)/flow/setup.tcl

# Read the base's wiring with the patch's nets spliced in
read_def $::env(DEF)
write_db $::env(OUT)
