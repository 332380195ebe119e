# Final stage

source flow/lib.tcl
source flow/[flow_env DESIGN_NAME]/setup.tcl

# Time shift mode as well, at the slow and the fast corner, for the report.
set ::timing_corners {slow fast}
read_stage routed
set ::clock_tree_built 1
read_constraints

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

# Extract, and time both modes at the slow and the fast corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef
report_stage final
