# ECO repair on the extraction of the routed and trimmed ECO

source flow/lib.tcl
source flow/[flow_env DESIGN_NAME]/setup.tcl
source eco/cells.tcl
source flow/incremental.tcl
source eco/lib.tcl
set cells [eco_read_kit]
source $results_dir/start_record.tcl

# Aim hold repair 2 ps past zero, since only the nets of this round's cells
# are estimated here
set eco_hold_margin 2
set eco_hold_setup_margin 27

# Read the routed ECO, its clock tree trimmed, with its own extraction
eco_read_design $results_dir/trimmed.odb $results_dir/trimmed.spef
eco_timing routed
eco_step "timed the routed ECO"

# Repair what the extraction shows, and route the cells that changed. A
# round on the final layout starts by taking its fillers out.
remove_fillers
set before [eco_cells]
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -start_incremental
eco_buffer_inputs $cells 250
set held [hold_clock_tree]
eco_repair $eco_hold_margin $eco_hold_setup_margin
release_held $held
eco_check_none_banned $cells
eco_timing repair2
eco_step "repaired"
eco_legalize $before
set round [eco_changes $before]
set nets [eco_changed_nets $before $round]
flow_log "this round added [llength [dict get $round added]], resized [llength [dict get $round resized]], moved [llength [dict get $round moved]] cells"
lassign [eco_route $nets second] violations open_nets

# Fill the rows with plain fillers of every Vt
filler_placement [lmap vt $vt_tags {string cat FILLER*_ASAP7_75t_ $vt}]
global_connect
check_placement -verbose

# Hold the outline, macros and pins to the start
if {[eco_outline] ne $start_outline} {
  flow_fail "the die or core area changed"
}
foreach inst [[db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [dict get $start_cells [$inst getName]] master location orient status
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    flow_fail "macro [$inst getName] moved"
  }
}
set pins [eco_pins]
dict for {name shapes} $start_pins {
  if {![dict exists $pins $name] || [dict get $pins $name] ne $shapes} {
    flow_fail "pin $name changed"
  }
}
if {[dict size $pins] != [dict size $start_pins]} {
  flow_fail "the ECO has [dict size $pins] pins, the start [dict size $start_pins]"
}
eco_check_none_banned $cells
flow_log "outline, macros and pins as at the start"

# Write the changes against the start, and the removed and moved cells for
# sign-off's frozen placement
set changed [eco_changes $start_cells]
set out [open $reports_dir/eco_changes.rpt w]
foreach kind {added removed resized moved} {
  puts $out [format "%-8s %6d" $kind [llength [dict get $changed $kind]]]
  flow_log [format "instances %-8s %6d" $kind [llength [dict get $changed $kind]]]
}
set total [expr {[llength [dict get $changed added]] + [llength [dict get $changed removed]] + [llength [dict get $changed resized]]}]
puts $out [format "%-8s %6d" changed $total]
close $out
flow_log "instances changed (added, removed, resized) $total"
set out [open $results_dir/frozen_except.toml w]
puts $out "# Cells that the ECO removed or moved, written by eco/repair.tcl"
puts $out "\[frozen\]"
puts $out "except = \["
foreach name [lsort -unique [concat [dict get $changed removed] [dict get $changed moved]]] {
  puts $out "  \"[string map {\\ \\\\ \" \\\"} $name]\","
}
puts $out "\]"
close $out

# Save ahead of the final extraction
save_stage final
if {$violations > 0 || [llength $open_nets] > 0} {
  flow_fail "routing left $violations violations and [llength $open_nets] nets without wire"
}
eco_step "done"
