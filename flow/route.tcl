# Routing stage

source flow/lib.tcl
source flow/[flow_env DESIGN_NAME]/setup.tcl

# Time both modes at SS and FF, so that hold repair sees what sign-off times.
set ::timing_corners {slow fast}
set ::clock_tree_built 1
read_stage cts

# Route globally on the signal layers
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock $signal_layers
set congestion_report [file normalize $reports_dir/route_congestion.rpt]
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report

# Stop on a congestion report, since the router writes one only for overflow
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  flow_fail "global route left overflow, see $congestion_report"
}
flow_log "global route without overflow"

# Read the constraints again on the routed tree, and repair on global-route
# parasitics
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Legalize and route the moved nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  flow_fail "incremental global route left overflow, see $congestion_report"
}
check_placement -verbose
estimate_parasitics -global_routing
report_stage global_route

# Route in detail
set drc_report [file normalize $reports_dir/route_drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# Count the router's violations and the nets that they name
proc read_violations {report} {
  if {![file exists $report]} {
    flow_fail "the router wrote no violation report"
  }
  set count 0
  set nets {}
  set in [open $report]
  foreach line [split [read $in] \n] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[string match "srcs:*" $line]} {
      foreach word [lrange [split $line " "] 1 end] {
        if {[string match net:* $word]} {
          lappend nets [string range $word 4 end]
        }
      }
    }
  }
  close $in
  return [list $count [lsort -unique $nets]]
}
lassign [read_violations $drc_report] violations violation_nets

# Route the nets of a violation again from new guides, since the router's
# last passes can leave a short between two nets that it never moves apart.
for {set round 1} {$round <= 2 && [llength $violation_nets] > 0} {incr round} {
  flow_log "round $round: routing [llength $violation_nets] nets of $violations violations again"
  global_route -start_incremental
  foreach name $violation_nets {
    set net [[db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  lassign [read_violations $drc_report] violations violation_nets
}

# Count the nets left without wire
set unrouted 0
foreach net [[db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    flow_log "unrouted net [$net getName]"
  }
}
flow_log "router violations $violations, unrouted nets $unrouted"

# Time the routed design on the final stage's extraction, not here
save_stage routed

if {$violations > 0 || $unrouted > 0} {
  flow_fail "routing left $violations violations and $unrouted unrouted nets"
}
