# Extraction for the views

source flow/lib.tcl
source flow/[flow_env DESIGN_NAME]/setup.tcl

set def_file [flow_env VIEWS_DEF]
set spef_file [flow_env VIEWS_SPEF]

read_layout_views
read_def $def_file

# Give each cut layer the kit's via resistance, as sign-off does. The
# technology LEF has none, and the extraction takes the layer's own, so
# without this every via would have no resistance. The kit's RC file gives
# kohm per cut.
set cuts 0
set in [open $platform_dir/setRC.tcl]
foreach line [split [read $in] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohms]} {
    set layer [[ord::get_db_tech] findLayer $cut]
    if {$layer eq "NULL"} {
      flow_fail "the kit's RC file names cut layer $cut, which the technology lacks"
    }
    $layer setResistance [expr {$kohms * 1000.0}]
    flow_log [format "via resistance %s %.1f ohm" $cut [expr {$kohms * 1000.0}]]
    incr cuts
  }
}
close $in
if {$cuts == 0} {
  flow_fail "found no via resistance in $platform_dir/setRC.tcl"
}

# Extract with the kit's one set of rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir [file dirname $spef_file]
write_spef $spef_file.[pid]
file rename -force $spef_file.[pid] $spef_file
flow_log "wrote $spef_file"
