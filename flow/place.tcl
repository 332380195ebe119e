# Placement stage

source flow/lib.tcl
source flow/scan.tcl
source flow/[flow_env DESIGN_NAME]/setup.tcl

read_stage floorplan

# first global placement, for the scan order
global_placement -timing_driven -density $place_density
stitch_scan_chains

# Leave the timed ports unbuffered. The repairs left port buffers weak, and one
# HB1xp67 cost an output 190 ps. test_mode, held by case analysis, still
# gets a buffer ahead of its wide fanout.
insert_buffer -net test_mode -buffer_cell $port_buffer -buffer_name test_mode_buffer -net_name test_mode_buffered

# Place again with the chains in.
global_placement -timing_driven -density $place_density -incremental

# Repair slews and loads, then setup, on the placement's wire estimate. The
# constraints carry the sign-off derates and uncertainty.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
run_hook before_repair
repair_timing -setup
detailed_placement

# Repair again on the legal placement. Legalizing moves some cells of late
# paths far (34 um at most), and their drivers were sized for the old place.
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Let the timer move the cells of late paths.
estimate_parasitics -placement
improve_placement -timing_only
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage placed

# Estimate routing on a copy, for the congestion map of the channels.
run_hook place/after_save
