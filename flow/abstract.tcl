# Abstract, netlist and constraints of the block

source flow/lib.tcl
source flow/[flow_env DESIGN_NAME]/setup.tcl

set mode [flow_env MODE]
set views_dir [flow_env VIEWS_DIR]
set spef_file [flow_env VIEWS_SPEF]
file mkdir $views_dir

read_libraries
read_db $results_dir/final.odb
source $platform_dir/setRC.tcl
read_spef $spef_file

# Write the mode's constraints with the port budgets resolved on the built tree
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc $views_dir/${design}_$mode.sdc

# Write the abstract and the netlist once, with the functional mode
if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  write_verilog $views_dir/$design.v
}
flow_log "wrote the $mode views"
