# Timing view of one corner

source flow/lib.tcl
source flow/[flow_env DESIGN_NAME]/setup.tcl

set corner [flow_env CORNER]
set views_dir [flow_env VIEWS_DIR]
set spef_file [flow_env VIEWS_SPEF]
file mkdir $views_dir

# Take the corner's cell libraries in place of the slow ones
set liberty_files [string map [list _SS_ _${corner}_] $liberty_files]
read_libraries
read_db $results_dir/final.odb

# Leave out the port drivers. They name the slow library, and the model would
# count the driver's delay into every arc from a port.
set in [open $sdc_file]
set text [read $in]
close $in
set model_sdc $views_dir/${design}_${corner}_model.sdc
set out [open $model_sdc w]
foreach line [split $text \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $out $line
  }
}
close $out

# Time the routed block behind its tree
set ::clock_tree_built 1
read_sdc $model_sdc
file delete $model_sdc
source $platform_dir/setRC.tcl
read_spef $spef_file

# Write the model and the corner's parasitics
write_timing_model -library_name ${design}_${corner} $views_dir/${design}_${corner}.lib
file copy -force $spef_file $views_dir/${design}_${corner}.spef
file mtime $views_dir/${design}_${corner}.spef [clock seconds]
flow_log "wrote the $corner views"
