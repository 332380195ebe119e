# Routing stage

source flow/lib.tcl
source flow/[flow_env DESIGN_NAME]/setup.tcl

# Time both modes at SS, TT and FF, so that hold repair sees what sign-off times.
set ::timing_corners {slow typical fast}
set ::clock_tree_built 1
read_stage cts

# Route globally on the signal layers
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock $signal_layers
set congestion_report [file normalize $reports_dir/route_congestion.rpt]
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report

# Stop on a congestion report, since the router writes one only for overflow
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  flow_fail "global route left overflow, see $congestion_report"
}
flow_log "global route without overflow"

# Read the constraints again on the routed tree, and repair on global-route
# parasitics
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
repair_design_scan_free
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin

# Legalize and route the moved nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  flow_fail "incremental global route left overflow, see $congestion_report"
}
check_placement -verbose
estimate_parasitics -global_routing
report_stage global_route

# Route in detail
lassign [route_in_detail [file normalize $reports_dir/route_drc.rpt]] violations unrouted

# Time the routed design on the final stage's extraction, not here
save_stage routed

if {$violations > 0 || $unrouted > 0} {
  flow_fail "routing left $violations violations and $unrouted unrouted nets"
}
