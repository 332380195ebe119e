# Late kit update ECO

source flow/lib.tcl
source flow/[flow_env DESIGN_NAME]/setup.tcl
source eco/cells.tcl
source flow/incremental.tcl
source eco/lib.tcl
set start_dir [flow_env ECO_START_DIR]
set cells [eco_read_kit]
set banned [eco_banned_names $cells]

# Aim hold repair 5 ps past zero, since new and moved nets are estimated until
# the next extraction, and keep the flow's 27 ps of setup on padded paths
set eco_hold_margin 5
set eco_hold_setup_margin 27

# Read the signed-off database with its extraction on the raised capacitance
eco_read_design $start_dir/final.odb $results_dir/start.spef
set block [db_block]
file delete $reports_dir/eco_timing.rpt
eco_timing start
eco_step "timed the start"

# Record the start's cells, outline and pins, against which the changes count
set start [eco_cells]
set out [open $results_dir/start_record.tcl w]
puts $out [list set start_cells $start]
puts $out [list set start_outline [eco_outline]]
puts $out [list set start_pins [eco_pins]]
close $out

# Free the rows and open an incremental route
remove_fillers
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -start_incremental

# Note the nets of the instances to be split, whose pins go
set split_nets [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $banned} continue
  if {![info exists replacement($master)]} {
    set replacement($master) [eco_replacement $cells $master]
  }
  if {$replacement($master) ne ""} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set split_nets [[$iterm getNet] getName] 1
    }
  }
}

# Replace the banned instances
lassign [eco_replace_banned $cells 1] swaps removed added
dict for {pair names} $swaps {
  flow_log "swapped [llength $names] x $pair"
}
flow_log "split [llength $removed] instances into [llength $added] gates"
eco_check_none_banned $cells
eco_timing swap
eco_step "replaced the banned instances"

# Buffer the inputs at their pins, then repair on the start's extraction
eco_buffer_inputs $cells 250
set held [hold_clock_tree]
eco_repair $eco_hold_margin $eco_hold_setup_margin
release_held $held
eco_check_none_banned $cells
eco_timing repair
eco_step "repaired"
eco_legalize $start

# Route the nets of the split cells and of every cell that changed or moved
set changed [eco_changes $start]
set nets [lsort -unique [concat [dict keys $split_nets] [eco_changed_nets $start $changed]]]
lassign [eco_route $nets first] violations open_nets

# Save the routed ECO for its extraction, without fillers
save_stage routed
if {$violations > 0 || [llength $open_nets] > 0} {
  flow_fail "routing left $violations violations and [llength $open_nets] nets without wire"
}
eco_step "done"
