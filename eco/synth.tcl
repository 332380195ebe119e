# Synthesized netlist on the updated kit

source flow/lib.tcl
source flow/[flow_env DESIGN_NAME]/setup.tcl
source eco/cells.tcl

# Read the updated kit at SS, with the Liberty's bars alone first
set flow_dont_use $dont_use
set ::dont_use {}
read_libraries
set cells [eco_read_cells]
set ::dont_use $flow_dont_use
set_dont_use $::dont_use
set cells [eco_mark_allowed $cells]

# Replace the banned instances of the signed-off netlist as the layout's ECO does
read_verilog [flow_env ECO_START_DIR]/synth.v
link_design $design
lassign [eco_replace_banned $cells 0] swaps removed added
dict for {pair names} $swaps {
  flow_log "swapped [llength $names] x $pair"
}
flow_log "split [llength $removed] instances into [llength $added] gates"
eco_check_none_banned $cells
write_verilog $results_dir/synth.v
flow_log "wrote $results_dir/synth.v"
