# Extraction of a saved stage, as sign-off extracts: OpenRCX on the stage's
# DEF with the kit's extraction rules, in a session of its own. The kit's wire
# figures (setRC.tcl) give each cut layer its resistance in kohm; the
# technology LEF gives none, so each cut takes that figure in ohm here.

source flow/lib.tcl
source flow/[flow_env DESIGN_NAME]/setup.tcl

set def_file [flow_env EXTRACT_DEF]
set spef_file [flow_env EXTRACT_SPEF]
set rules [flow_env EXTRACT_RULES $platform_dir/rcx_patterns.rules]
set wire_figures [flow_env EXTRACT_WIRES $platform_dir/setRC.tcl]

read_layout_views
read_def $def_file

set in [open $wire_figures]
set cuts 0
foreach line [split [read $in] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> layer kohm]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      flow_fail "the wire figures name a cut layer $layer that the technology lacks"
    }
    $tech_layer setResistance [expr {$kohm * 1000.0}]
    flow_log "cut $layer [expr {$kohm * 1000.0}] ohm"
    incr cuts
  }
}
close $in
if {$cuts == 0} {
  flow_fail "found no cut resistance in $wire_figures"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef_file
flow_log "wrote $spef_file"
