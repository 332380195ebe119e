# Clock tree stage

source flow/lib.tcl
source flow/[flow_env DESIGN_NAME]/setup.tcl

source flow/scan.tcl
source flow/scan_order.tcl

# Time shift mode as well, at the slow corner, so that hold repair sees both modes.
set ::timing_corners {slow}
read_stage placed
source flow/$design/clock.tcl

# Keep shift neighbours on one leaf of the tree, before hold repair.
reorder_scan_chains

# Read the constraints again behind the tree, so that the port budgets count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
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
