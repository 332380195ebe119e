# Layout pictures

source flow/lib.tcl
source flow/[flow_env DESIGN_NAME]/setup.tcl
set def_file [flow_env IMAGE_DEF]
set image_dir [flow_env IMAGE_DIR]

read_layout_views
read_def $def_file
set stem [file rootname [file tail $def_file]]

# Draw the placement small, as cell density over the macros, without the
# supply wires. Single cells are not drawn at this width.
set map_dir [flow_env MAP_DIR $image_dir]
save_image -width 500 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $image_dir/${design}_$stem.png

# congestion estimated from the placement (RUDY); the router's overflow is in
# the placement stage's congestion report
save_image -width 1200 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $map_dir/${design}_${stem}_congestion.png
flow_log "wrote $image_dir/${design}_$stem.png and $map_dir/${design}_${stem}_congestion.png"
