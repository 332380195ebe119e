# Clock tree stage

source flow/lib.tcl
source flow/[flow_env DESIGN_NAME]/setup.tcl

source flow/scan.tcl
source flow/scan_order.tcl

# Time both modes at SS and FF, so that hold repair sees what sign-off times.
set ::timing_corners {slow fast}
read_stage placed
source flow/$design/clock.tcl

# Keep shift neighbours on one leaf of the tree, before hold repair.
reorder_scan_chains

# Read the constraints again on the estimated tree, so that the port budgets
# count from the registers' mean clock arrival, and estimate again after them.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_stage cts
save_stage cts
