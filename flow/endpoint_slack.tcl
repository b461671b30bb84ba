# Slack of every endpoint near the edge: setup at SS and hold at FF
#
# PARASITICS picks the estimate: "global" routes the database globally and estimates from the global routes, as the
# routing stage's repair sees them; "extracted" extracts the routed wires with the kit's rules. scripts/margin_compare
# pairs two such files endpoint by endpoint.

set stage endpoint_slack
source $::env(PROJECT_ROOT)/flow/corners.tcl

set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]

if {$::env(PARASITICS) eq "global"} {
  global_route
  estimate_parasitics -global_routing
} elseif {$::env(PARASITICS) eq "extracted"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  error "endpoint_slack: PARASITICS must be global or extracted, not $::env(PARASITICS)"
}

# Endpoints within LIMIT ps of failing, one path each
source $::env(PROJECT_ROOT)/flow/reports.tcl
set limit 60
if {[info exists ::env(LIMIT)]} {
  set limit $::env(LIMIT)
}
write_endpoint_slack $::env(OUT) $limit
puts "endpoint_slack: wrote $::env(OUT)"
