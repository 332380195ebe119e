# Routing estimate of the placement

# Route a copy for the congestion map of the channels.
check_routability -report_file $::reports_dir/place_congestion.rpt
