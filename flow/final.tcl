# Final stage

source flow/lib.tcl
source flow/[flow_env DESIGN_NAME]/setup.tcl

read_stage routed
set ::clock_tree_built 1
read_constraints

filler_placement $filler_cells
global_connect
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage final
save_stage final
