# Floorplan stage

source flow/lib.tcl
source flow/scan.tcl
source flow/[flow_env DESIGN_NAME]/setup.tcl

read_libraries
read_verilog $results_dir/synth.v
link_design $design
read_constraints

source flow/$design/floorplan.tcl
source flow/$design/pdn.tcl

# Swap in the scan flops once the outline is fixed from the synthesized area.
swap_scan_flops
global_connect

report_stage floorplan
save_stage floorplan
