# ECO extraction

source flow/lib.tcl
source flow/[flow_env DESIGN_NAME]/setup.tcl
set def_file [flow_env EXTRACT_DEF]
set spef_file [flow_env EXTRACT_SPEF]

# Read the layout from its DEF
read_layout_views
read_def $def_file

# Give the cuts the kit's via resistances in ohms, which the technology LEF
# leaves out. Without them the extraction reads every via as a short, and hold
# reads better than the layout will hold.
set cut_ohms {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract on the kit's one set of rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file.[pid]
file rename -force $spef_file.[pid] $spef_file
flow_log "wrote $spef_file"
