# Routing

set stage route
source $::env(PROJECT_ROOT)/flow/corners.tcl
source $::env(PROJECT_ROOT)/flow/reports.tcl

# Read the constraints with the built tree
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]

# Route globally on the signal layers, M7 at most
# Without -allow_congestion an overflow stops the stage here, ahead of detailed routing.
global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose

# Repair on the global routes
# The cells that repair adds or moves are routed again before detailed routing.
estimate_parasitics -global_routing
report_stage_timing $build/reports/route_global_timing.rpt
global_route -start_incremental
# Hold is repaired here alone, with 12 ps in hand: the goal of 10 ps at FF, plus the 2.1 ps that the extraction of
# the routed wires took from the 1% worst of the endpoints within 30 ps, endpoint by endpoint, in run 27
# (flow/endpoint_slack.tcl, scripts/margin_compare); the few endpoints that fall further are mended after routing.
set_opt_config -spend_slack 1
repair_design
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 12
detailed_placement
check_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing $build/reports/route_global_repaired_timing.rpt
write_endpoint_slack $build/reports/route_global_endpoints.tsv

# Route in detail
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

# Save before extraction, which drops the router's patches from the session
write_db $::env(OUT)

# Report wire length, router markers and timing on extracted parasitics
report_wire_length -summary > $build/reports/route_wire.rpt
set output [open $build/reports/route_wire.rpt a]
puts $output "router markers: [count_markers $build/reports/route_drc.rpt]"
close $output
report_stage_area $build/reports/route_area.rpt
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage_timing $build/reports/route_timing.rpt
write_endpoint_slack $build/reports/route_endpoints.tsv
clock_report $build/reports/route_clock.rpt
