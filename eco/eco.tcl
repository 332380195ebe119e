# Late kit update ECO

source flow/lib.tcl
source flow/[flow_env DESIGN_NAME]/setup.tcl
source eco/cells.tcl
set start_dir [flow_env ECO_START_DIR]
set started [clock seconds]

proc eco_step {text} {
  flow_log [format "%s (%d s)" $text [expr {[clock seconds] - $::started}]]
}

# Read the updated kit at SS and FF without the flow's bars, so that only the
# Liberty's own dont_use marks the banned cells
set ::timing_corners {slow fast}
set flow_dont_use $dont_use
set ::dont_use {}
read_libraries
set cells [eco_read_cells]
set banned [eco_banned_names $cells]

# Hold the bars to the kit's list, for the Vts read
set listed {}
set in [open [flow_env ECO_BANNED_LIST]]
foreach line [split [read $in] \n] {
  set name [lindex $line 0]
  if {$name ne "" && ![string match #* $name] && [dict exists $cells $name]} {
    lappend listed $name
  }
}
close $in
if {[lsort $listed] ne $banned} {
  flow_fail "the Liberty bars [llength $banned] cells, the kit lists [llength $listed] of those read"
}
flow_log "[llength $banned] banned cells by their Liberty bar, as the kit lists them"
set ::dont_use $flow_dont_use
set_dont_use $::dont_use
set cells [eco_mark_allowed $cells]

# Read the signed-off database
read_db $start_dir/final.odb
set ::clock_tree_built 1
read_constraints
set block [db_block]

proc eco_box {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Note the outline and the pins
set outline_start [list [eco_box [$block getDieArea]] [eco_box [$block getCoreArea]]]
set pins_start [dict create]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    dict lappend pins_start [$bterm getName] [lmap box [$pin getBoxes] {list [[$box getTechLayer] getName] {*}[eco_box $box]}]
  }
}

# Record the start's cells, fillers aside, to count the changes
set start [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  dict set start [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Time the start on the raised capacitance
proc eco_timing {label file} {
  set out [open $file a]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    set mode [expr {[string match shift_* $name] ? "shift" : "func"}]
    set corner [expr {[string match *slow $name] ? "SS" : "FF"}]
    set line [format "%-6s %-3s %-6s setup WNS %8.1f TNS %11.1f  hold WNS %8.1f TNS %11.1f" $label $corner $mode \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
    flow_log $line
    puts $out $line
  }
  close $out
}
set timing_report $reports_dir/eco_timing.rpt
file delete $timing_report
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/start.spef
read_spef $results_dir/start.spef
eco_timing start $timing_report
eco_step "timed the start"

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
eco_timing swap $timing_report
eco_step "replaced the banned instances"

# Keep the clock tree through repair: its nets and the cells that drive them
set clock_objects {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend clock_objects $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend clock_objects [$iterm getInst]
    }
  }
}
set held {}
foreach object [lsort -unique $clock_objects] {
  if {![$object isDoNotTouch]} {
    $object setDoNotTouch 1
    lappend held $object
  }
}
flow_log "held [llength $held] clock nets and cells through repair"

# Repair slew and load, then setup at SS and hold at FF, in both modes, with
# allowed cells and without moving the start's cells. Setup comes again after
# hold, whose buffers take some of it.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_cell_moves -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
repair_timing -setup -skip_cell_moves -skip_pin_swap
foreach object $held {
  $object setDoNotTouch 0
}
eco_check_none_banned $cells
eco_timing repair $timing_report
eco_step "repaired"

# Legalize with the start's cells of unchanged width locked, so that only new
# and wider cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  set master [[ord::get_db] findMaster [lindex [dict get $start $name] 0]]
  if {[$master getWidth] == [[$inst getMaster] getWidth]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_step "legalized with [llength $locked] cells locked"

# Pins of two masters alike in name and shape
proc eco_same_pins {first second} {
  foreach master [list $first $second] {
    set shapes($master) {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes($master) [list [$mterm getName] [[$box getTechLayer] getName] {*}[eco_box $box]]
        }
      }
    }
  }
  return [expr {[lsort $shapes($first)] eq [lsort $shapes($second)]}]
}

# Count the changes against the start
set changed [dict create]
foreach kind {added removed resized moved} {
  dict set changed $kind {}
}
set current [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set current $name 1
  if {![dict exists $start $name]} {
    dict lappend changed added $name
    continue
  }
  lassign [dict get $start $name] master location orient status
  if {[[$inst getMaster] getName] ne $master} {
    dict lappend changed resized $name
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    dict lappend changed moved $name
  }
}
dict for {name record} $start {
  if {![dict exists $current $name]} {
    dict lappend changed removed $name
  }
}

# Destroy the wires of every net whose pins changed or moved
set rerouted $split_nets
foreach kind {added resized moved} {
  foreach name [dict get $changed $kind] {
    set inst [$block findInst $name]
    if {$kind eq "resized" && [dict exists $start $name]} {
      set before [[ord::get_db] findMaster [lindex [dict get $start $name] 0]]
      if {[eco_same_pins $before [$inst getMaster]] && $name ni [dict get $changed moved]} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set rerouted [$net getName] 1
      }
    }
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
flow_log "destroyed the wires of $destroyed nets"

# Route the changed nets globally and in detail. Accept the global route's
# overflow of a track here and there, which detailed routing resolves, since
# its violations are counted below.
set congestion_report [file normalize $reports_dir/eco_congestion.rpt]
file delete -force $congestion_report
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
set overflow 0
if {[file exists $congestion_report]} {
  set in [open $congestion_report]
  set overflow [regexp -all -line {^violation type:} [read $in]]
  close $in
}
eco_step "routed globally with $overflow gcell edges over capacity"
lassign [split $signal_layers -] bottom_layer top_layer
set drc_report [file normalize $reports_dir/eco_drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
eco_step "routed in detail"

# Route the nets of any violation again, from fresh guides
proc eco_violations {report} {
  set in [open $report]
  set text [read $in]
  close $in
  set nets [lsort -unique [regexp -all -inline {net:[^ \n]+} $text]]
  return [list [regexp -all -line {^\s*violation type:} $text] [lmap word $nets {string range $word 4 end}]]
}
lassign [eco_violations $drc_report] violations violation_nets
if {$violations > 0} {
  flow_log "routing $violations violations' [llength $violation_nets] nets again"
  global_route -start_incremental
  foreach name $violation_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  lassign [eco_violations $drc_report] violations violation_nets
}
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets [$net getName]
  }
}
flow_log "router violations $violations, nets without wire [llength $open_nets]"
write_db $results_dir/routed.odb

# Fill the rows with plain fillers of every Vt
filler_placement [lmap vt $vt_tags {string cat FILLER*_ASAP7_75t_ $vt}]
global_connect
check_placement -verbose

# Hold the outline, macros and pins to the start
if {[list [eco_box [$block getDieArea]] [eco_box [$block getCoreArea]]] ne $outline_start} {
  flow_fail "the die or core area changed"
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [dict get $start [$inst getName]] master location orient status
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    flow_fail "macro [$inst getName] moved"
  }
}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach pin [$bterm getBPins] {
    lappend shapes [lmap box [$pin getBoxes] {list [[$box getTechLayer] getName] {*}[eco_box $box]}]
  }
  if {![dict exists $pins_start [$bterm getName]] || [dict get $pins_start [$bterm getName]] ne $shapes} {
    flow_fail "pin [$bterm getName] changed"
  }
}
eco_check_none_banned $cells
flow_log "outline, macros and pins as at the start"

# Write the changes, and the removed and moved cells for sign-off's frozen placement
set out [open $reports_dir/eco_changes.rpt w]
foreach kind {added removed resized moved} {
  puts $out [format "%-8s %6d" $kind [llength [dict get $changed $kind]]]
  flow_log [format "instances %-8s %6d" $kind [llength [dict get $changed $kind]]]
}
set total [expr {[llength [dict get $changed added]] + [llength [dict get $changed removed]] + [llength [dict get $changed resized]]}]
puts $out [format "%-8s %6d" changed $total]
puts $out ""
dict for {pair names} $swaps {
  puts $out [format "swapped  %6d %s" [llength $names] $pair]
}
puts $out [format "split    %6d into %d gates" [llength $removed] [llength $added]]
puts $out [format "rerouted %6d nets" $destroyed]
close $out
flow_log "instances changed (added, removed, resized) $total"
set out [open $results_dir/frozen_except.toml w]
puts $out "# Cells that the ECO removed or moved, written by eco/eco.tcl"
puts $out "\[frozen\]"
puts $out "except = \["
foreach name [lsort -unique [concat [dict get $changed removed] [dict get $changed moved]]] {
  puts $out "  \"[string map {\\ \\\\ \" \\\"} $name]\","
}
puts $out "\]"
close $out

if {$violations > 0 || [llength $open_nets] > 0} {
  save_stage final
  flow_fail "routing left $violations violations and [llength $open_nets] nets without wire"
}

# Save ahead of extraction, then extract with the raised capacitance and time
save_stage final
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef
report_stage final
eco_timing final $timing_report
eco_step "done"
