# Routing stage

source flow/lib.tcl
source flow/[flow_env DESIGN_NAME]/setup.tcl

read_stage cts
set ::clock_tree_built 1
read_constraints

global_route -congestion_report_file $reports_dir/route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $reports_dir/route_drc.rpt
report_stage route
save_stage routed
