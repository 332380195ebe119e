# ECO final report

source flow/lib.tcl
source flow/[flow_env DESIGN_NAME]/setup.tcl
source eco/cells.tcl
source eco/lib.tcl
set cells [eco_read_kit]

# Time the final ECO on its extraction at every corner and mode
eco_read_design $results_dir/final.odb $results_dir/final.spef
eco_timing final
report_stage eco_final
eco_check_none_banned $cells
