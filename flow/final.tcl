# Final stage

source flow/lib.tcl
source flow/[flow_env DESIGN_NAME]/setup.tcl

# Time both modes at every corner that sign-off times.
set ::timing_corners {slow typical fast}
set ::clock_tree_built 1
read_stage routed

# Fill the rows with plain fillers of every Vt, since a gap takes the implant of
# its neighbours. Decap cells carry M1 shapes that can break spacing to wires
# routed before them, so they stay out after routing.
set fillers {}
foreach cell [lsearch -all -inline $filler_cells FILLER*] {
  foreach vt $vt_tags {
    lappend fillers [regsub {_L$} $cell _$vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Save ahead of extraction, which drops the router's patches
save_stage final

# Extract and read the result at each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
read_parasitics $results_dir/final.spef

# Read the constraints again on the extracted tree, so that the port budgets
# count from its mean clock arrival, and the extraction again after them: the
# timer keeps the reduced nets of the first reading, which the loads that the
# constraints set do not reach.
read_constraints
read_parasitics $results_dir/final.spef
report_stage final
