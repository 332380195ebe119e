# ECO procedures

set ::eco_started [clock seconds]

proc eco_step {text} {
  flow_log [format "%s (%d s)" $text [expr {[clock seconds] - $::eco_started}]]
}

proc eco_box {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Read the updated kit at SS, TT and FF without the flow's bars, so that only
# the Liberty's own dont_use marks the banned cells, and hold those to the
# kit's list. Returns the cells with the flow's bars marked.
proc eco_read_kit {} {
  set ::timing_corners {slow typical fast}
  set flow_dont_use $::dont_use
  set ::dont_use {}
  read_libraries
  set cells [eco_read_cells]
  set banned [eco_banned_names $cells]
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
  return [eco_mark_allowed $cells]
}

# Read a database, its constraints and an extraction of it. Nets that the
# extraction lacks, and those that repair makes or changes, get the
# placement's estimate. The constraints come again on the extracted tree, so
# that port budgets count from its mean clock arrival.
proc eco_read_design {odb spef} {
  read_db $odb
  set ::clock_tree_built 1
  read_constraints
  estimate_parasitics -placement
  read_parasitics $spef
  read_constraints
  read_parasitics $spef
}

# Worst slack and TNS of every scene, in ps, to the log and the ECO's report
proc eco_timing {label} {
  set out [open $::reports_dir/eco_timing.rpt a]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    set mode [expr {[string match shift_* $name] ? "shift" : "func"}]
    set corner [dict get {slow SS typical TT fast FF} [regsub {^shift_} $name ""]]
    set line [format "%-7s %-3s %-6s setup WNS %8.1f TNS %11.1f  hold WNS %8.1f TNS %11.1f" $label $corner $mode \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
    flow_log $line
    puts $out $line
  }
  close $out
}

# Cells of the design, fillers aside: master, location, orientation, status
proc eco_cells {} {
  set record [dict create]
  foreach inst [[db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    dict set record [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $record
}

proc eco_pins {} {
  set pins [dict create]
  foreach bterm [[db_block] getBTerms] {
    set shapes {}
    foreach pin [$bterm getBPins] {
      lappend shapes [lmap box [$pin getBoxes] {list [[$box getTechLayer] getName] {*}[eco_box $box]}]
    }
    dict set pins [$bterm getName] $shapes
  }
  return $pins
}

proc eco_outline {} {
  set block [db_block]
  return [list [eco_box [$block getDieArea]] [eco_box [$block getCoreArea]]]
}

# Repair slew and load, then setup, then hold at every corner in both modes,
# with allowed cells and without moving placed cells. Hold repair keeps the
# flow's setup margin on the paths that it pads, so that its buffers take no
# setup that sign-off needs, and setup comes once more for what sizing took.
# Setup is aimed at the fix stage's margin, because aimed at zero the repair
# left a miss of 0.02 ps that it priced as not worth a step.
# Slew repair runs with the scan enable and test mode free, because under
# their case analysis the layout tool gives their buffer trees no slew, while
# sign-off reads up to 0.39 ns there.
proc eco_repair {hold_margin setup_margin} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin $::fix_setup_margin -skip_cell_moves -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -skip_cell_moves
  repair_timing -setup -setup_margin $::fix_setup_margin -skip_cell_moves -skip_pin_swap
}

# Put a buffer beside the pin of each input port whose net meets logic other
# than a buffer, or reaches a cell further than the given distance in um from
# the pin, so that repair can size the driver of the long wire. Clocks and the
# scan enable keep their trees. Returns the new buffers.
proc eco_buffer_inputs {cells distance} {
  set added {}
  foreach bterm [[db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] eq "scan_en" || [llength [get_clocks -quiet [$bterm getName]]] > 0} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set far 0
    set logic 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set far [expr {max($far, abs($x - $pin_x) + abs($y - $pin_y))}]
      set master [[$iterm getInst] getMaster]
      set cell [expr {[dict exists $cells [$master getName]] ? [dict get $cells [$master getName]] : {}}]
      if {$cell eq {} || [llength [dict get $cell inputs]] != 1 || [dict values [dict get $cell outputs]] ne "01"} {
        set logic 1
      }
    }
    if {!$logic && $far <= [to_dbu $distance]} continue

    # Free the port's net for the insertion, since the flow leaves port nets
    # dont_touch, and hold it again, now from the pin to the new buffer
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    set buffer [insert_buffer -net [$net getName] -buffer_cell $::input_buffer \
      -location [list [to_um $pin_x] [to_um $pin_y]] -buffer_name eco_port_buffer -net_name eco_port_net]
    $net setDoNotTouch $touch
    flow_log [format "buffered input %s, which reached %.1f um%s" [$bterm getName] [to_um $far] \
      [expr {$logic ? " and met logic" : ""}]]
    lappend added $buffer
  }
  return $added
}

# Legalize with the cells of a record that kept their width locked, so that
# only new and wider cells move.
proc eco_legalize {record} {
  set locked {}
  foreach inst [[db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $record $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    set master [[ord::get_db] findMaster [lindex [dict get $record $name] 0]]
    if {[$master getWidth] == [[$inst getMaster] getWidth]} {
      lappend locked $inst
    }
  }
  legalize_around $locked
  eco_step "legalized with [llength $locked] cells locked"
}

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

# Cells added, removed, resized and moved against a record
proc eco_changes {record} {
  set changed [dict create added {} removed {} resized {} moved {}]
  set current [dict create]
  foreach inst [[db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    dict set current $name 1
    if {![dict exists $record $name]} {
      dict lappend changed added $name
      continue
    }
    lassign [dict get $record $name] master location orient status
    if {[[$inst getMaster] getName] ne $master} {
      dict lappend changed resized $name
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      dict lappend changed moved $name
    }
  }
  dict for {name entry} $record {
    if {![dict exists $current $name]} {
      dict lappend changed removed $name
    }
  }
  return $changed
}

# Nets whose pins changed or moved against a record, supplies aside
proc eco_changed_nets {record changed} {
  set nets [dict create]
  foreach kind {added resized moved} {
    foreach name [dict get $changed $kind] {
      set inst [[db_block] findInst $name]
      if {$kind eq "resized" && $name ni [dict get $changed moved]} {
        set before [[ord::get_db] findMaster [lindex [dict get $record $name] 0]]
        if {[eco_same_pins $before [$inst getMaster]]} continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] 1
        }
      }
    }
  }
  return [dict keys $nets]
}

# Count the router's violations and the nets that they name
proc eco_violations {report} {
  if {![file exists $report]} {
    flow_fail "the router wrote no violation report"
  }
  set in [open $report]
  set text [read $in]
  close $in
  set nets [lsort -unique [regexp -all -inline {net:[^ \n]+} $text]]
  return [list [regexp -all -line {^\s*violation type:} $text] [lmap word $nets {string range $word 4 end}]]
}

proc eco_destroy_wires {names} {
  set destroyed 0
  foreach name $names {
    set net [[db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

# Route the given nets again, inside an open incremental global route: destroy
# their wires, route globally and in detail, and route the nets of any
# violation again from fresh guides. Accept the global route's overflow of a
# track here and there, which detailed routing resolves, since its violations
# are counted. Returns the violations and the nets left without wire.
proc eco_route {names label} {
  if {[llength $names] == 0} {
    global_route -end_incremental
    flow_log "no net to route again"
    return [list 0 {}]
  }
  flow_log "destroyed the wires of [eco_destroy_wires $names] nets"
  set overflow [end_incremental_route eco_$label]
  eco_step "routed globally with $overflow gcell edges over capacity"
  lassign [split $::signal_layers -] bottom_layer top_layer
  set drc_report [file normalize $::reports_dir/eco_${label}_drc.rpt]
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  eco_step "routed in detail"
  lassign [eco_violations $drc_report] violations violation_nets
  for {set round 1} {$round <= 2 && $violations > 0} {incr round} {
    flow_log "round $round: routing $violations violations' [llength $violation_nets] nets again"
    global_route -start_incremental
    eco_destroy_wires $violation_nets
    global_route -end_incremental
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    lassign [eco_violations $drc_report] violations violation_nets
  }
  set open_nets {}
  foreach net [[db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open_nets [$net getName]
    }
  }
  flow_log "router violations $violations, nets without wire [llength $open_nets]"
  return [list $violations $open_nets]
}
