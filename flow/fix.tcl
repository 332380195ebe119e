# Fix stage: the last slew, setup and hold misses, mended on the routed database

source flow/lib.tcl
source flow/[flow_env DESIGN_NAME]/setup.tcl
source flow/incremental.tcl

# Time both modes at every corner that sign-off times, on sign-off's own kind
# of extraction of the routed layout.
set ::timing_corners {slow typical fast}
set ::clock_tree_built 1
read_stage trimmed
set spef $results_dir/trimmed.spef
if {![file exists $spef]} {
  flow_fail "the trim stage left no extraction of its database"
}
read_parasitics $spef
read_constraints
read_parasitics $spef
report_stage fix_start

# Note each instance's master and place, to find what the repairs change
set block [db_block]
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Keep the clock tree as built: its nets and the cells that drive them
set held [hold_clock_tree]

# Open an incremental route, then repair slew with the scan enable free,
# setup, and hold at every scene with setup kept in hand, without moving the
# routed cells. Setup repair only sizes and adds buffers, because the nets of a
# removed buffer or of swapped pins would keep their old wires.
global_route -start_incremental

# Free test_mode as well as scan_en for the slew repair. Both modes hold
# test_mode constant, which hides its nets from the repair, but sign-off
# limits their slew too, and the test_mode net runs to the three reset
# synchronizers' bypass gates across the die.
set_mode func
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_scene [lindex [timing_corners] 0]
repair_timing -setup -setup_margin $fix_setup_margin -sequence {size buffer vt_swap}
repair_timing -hold -hold_margin $fix_hold_margin -setup_margin $hold_setup_margin -skip_cell_moves
release_held $held

# Legalize with the unchanged cells locked, so that only new and resized
# cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
    lappend locked $inst
  }
}
legalize_around $locked

# Count the changes, and destroy the wires of every net whose pins changed
set added 0
set resized 0
set moved 0
set rerouted [dict create]
set current [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set current $name 1
  set touched 0
  if {![dict exists $start $name]} {
    incr added
    set touched 1
  } else {
    lassign [dict get $start $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
      set touched 1
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr moved
      set touched 1
    }
  }
  if {$touched} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set rerouted [$net getName] 1
      }
    }
  }
}
set removed 0
dict for {name record} $start {
  if {![dict exists $current $name]} {
    incr removed
  }
}
set destroyed 0
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
flow_log "fix: $added added, $removed removed, $resized resized, $moved moved; routing $destroyed nets again"

# Route the changed nets globally and in detail
# The trim stage's clock nets, routed again with their double width and
# spacing, can stand a track over their gcell edges' adjusted capacity, which
# detailed routing resolved there. Those edges are carried and counted; an
# edge over capacity on a net that this stage routes fails it.
set overflow [end_incremental_route fix]
set own 0
set text ""
if {$overflow > 0} {
  set in [open $reports_dir/fix_congestion.rpt]
  set text [read $in]
  close $in
}
foreach line [split $text \n] {
  if {![string match "*srcs:*" $line]} continue
  foreach word [lrange [split [string trim $line] " "] 1 end] {
    if {[string match net:* $word] && [dict exists $rerouted [string range $word 4 end]]} {
      incr own
      break
    }
  }
}
flow_log "fix: global route: $overflow gcell edges over capacity, $own of them on nets of this stage"
if {$own > 0} {
  flow_fail "the fix stage's global route left overflow on its own nets, see $reports_dir/fix_congestion.rpt"
}
lassign [route_in_detail [file normalize $reports_dir/fix_drc.rpt]] violations unrouted
save_stage fixed

if {$violations > 0 || $unrouted > 0} {
  flow_fail "the fix stage left $violations router violations and $unrouted unrouted nets"
}
