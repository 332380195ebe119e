# Orrisroot-TBM clock tree

# Time clock wires as M5, where the tree is routed, not by the platform's mean.
set_wire_rc -clock -layer M5

# trunk and gate cells
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_pattern ICG*
set tie_high_cell TIEHIx1_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L

set block [db_block]
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set tie_high_master [[ord::get_db] findMaster $tie_high_cell]
set tie_low_master [[ord::get_db] findMaster $tie_low_cell]
set core_box [$block getCoreArea]
set core_x0 [to_um [$core_box xMin]]
set core_y0 [to_um [$core_box yMin]]
set core_y1 [to_um [$core_box yMax]]

# Create a placed cell of the tree. Cells and nets never share a name, since a
# netlist reader takes them from one name space.
proc tree_cell {master name x y} {
  set inst [odb::dbInst_create [db_block] $master $name]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc tree_net {name} {
  set net [odb::dbNet_create [db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [to_um $x] [to_um $y]]
}

proc is_clock_gate {inst} {
  return [string match $::clock_gate_pattern [[$inst getMaster] getName]]
}

# Split a group of clock pins in halves across its longer side until each
# part has at most the given count and span, so that no leaf tree grows deep.
proc split_pins {iterms limit reach} {
  if {[llength $iterms] < 2} {
    return [expr {[llength $iterms] == 0 ? {} : [list $iterms]}]
  }
  set xy [lmap iterm $iterms { pin_xy $iterm }]
  lassign [span [lmap p $xy { lindex $p 0 }]] x0 x1
  lassign [span [lmap p $xy { lindex $p 1 }]] y0 y1
  if {[llength $iterms] <= $limit && max($x1 - $x0, $y1 - $y0) <= $reach} {
    return [list $iterms]
  }
  set axis [expr {$x1 - $x0 > $y1 - $y0 ? 0 : 1}]
  set keyed [lsort -real -index 0 [lmap iterm $iterms p $xy { list [lindex $p $axis] $iterm }]]
  set half [expr {[llength $keyed] / 2}]
  set low [lmap pair [lrange $keyed 0 [expr {$half - 1}]] { lindex $pair 1 }]
  set high [lmap pair [lrange $keyed $half end] { lindex $pair 1 }]
  return [concat [split_pins $low $limit $reach] [split_pins $high $limit $reach]]
}

proc span {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

proc centre {iterms} {
  set xy [lmap iterm $iterms { pin_xy $iterm }]
  return [list [median [lmap p $xy { lindex $p 0 }]] [median [lmap p $xy { lindex $p 1 }]]]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# find the spines between the macro columns
# The prioritization spine runs between its SRAMs and the west store column,
# the store spine down the store channel, and the lane spine between the
# descriptor banks and the output buffers.
proc column_edges {insts} {
  set x0 1e9
  set x1 -1e9
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [to_um [$box xMin]])}]
    set x1 [expr {max($x1, [to_um [$box xMax]])}]
  }
  return [list $x0 $x1]
}
set stores [find_instances {*}$store_banks]
set store_mid [expr {[lindex [column_edges $stores] 0] + [lindex [column_edges $stores] 1]}]
set store_west {}
set store_east {}
foreach inst $stores {
  set box [$inst getBBox]
  if {[to_um [$box xMin]] + [to_um [$box xMax]] < $store_mid} {
    lappend store_west $inst
  } else {
    lappend store_east $inst
  }
}
lassign [column_edges [find_instances {*}$prio_banks]] prio_x0 prio_x1
lassign [column_edges $store_west] west_x0 west_x1
lassign [column_edges $store_east] east_x0 east_x1
lassign [column_edges [find_instances {*}$descriptor_banks]] descriptor_x0 descriptor_x1
lassign [column_edges [find_instances {*}$output_banks]] output_x0 output_x1
set spine_x [list \
  [expr {($prio_x1 + $west_x0) / 2}] \
  [expr {($west_x1 + $east_x0) / 2}] \
  [expr {($descriptor_x1 + $output_x0) / 2}]]
set spine_names {prioritization store lane}
set clock_band_height 50.0
set clock_repeater_pitch 100.0
set spine_bounds [list [expr {($west_x0 + $west_x1) / 2}] [expr {($east_x0 + $east_x1) / 2}]]
set bands [expr {max(1, round(($core_y1 - $core_y0) / $clock_band_height))}]
set band_height [expr {($core_y1 - $core_y0) / $bands}]
set repeater_step [expr {max(1, round($clock_repeater_pitch / $band_height))}]
flow_log [format "spines at x %s, %d bands of %.1f um, a repeater every %d bands" \
  [lmap x $spine_x { format %.2f $x }] $bands $band_height $repeater_step]

proc region_of {x y} {
  set spine 0
  foreach bound $::spine_bounds {
    if {$x >= $bound} {
      incr spine
    }
  }
  set band [expr {int(($y - $::core_y0) / $::band_height)}]
  set band [expr {max(0, min($::bands - 1, $band))}]
  return [list $spine $band]
}

# sort the core clock's sinks by region
# Each region gets one tap. Registers behind a gate are sorted one by one, so
# that a gate whose registers spread over several regions gets a copy in each.
set core_net [[$block findBTerm clk_core] getNet]
set core_gates {}
set region_sinks [dict create]
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[is_clock_gate $inst]} {
    lappend core_gates $inst
    set gclk [[$inst findITerm GCLK] getNet]
    foreach load [$gclk getITerms] {
      if {[$load isOutputSignal]} continue
      set region [region_of {*}[pin_xy $load]]
      dict lappend region_sinks $region [list gated $load $inst]
    }
  } elseif {[[$inst getMaster] isBlock]} {
    dict lappend region_sinks [region_of {*}[pin_xy $iterm]] [list macro $iterm {}]
  } else {
    dict lappend region_sinks [region_of {*}[pin_xy $iterm]] [list free $iterm {}]
  }
}
flow_log "clk_core drives [llength $core_gates] gates and [llength [$core_net getITerms]] pins directly"

# place the root buffer at the pin and the trunk along the south band
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set clock_trunk_offset 7.0
set trunk_y [expr {$core_y0 + $clock_trunk_offset}]
set root [tree_cell $trunk_master clock_root $pin_x $trunk_y]
foreach iterm [$core_net getITerms] {
  $iterm disconnect
}
[$root findITerm A] connect $core_net
set trunk_net [tree_net clock_trunk]
[$root findITerm Y] connect $trunk_net
set trunk_cells [list $root]
set trunk_nets [list $trunk_net]

# Create an always-enabled gate on a tap net and return its output net. Its
# enable is tied high and its test enable low, as synthesis ties such a gate,
# and dont_touch keeps repair from taking it out.
proc always_gate {name xy tap_net} {
  lassign $xy x y
  set gate [tree_cell $::gate_master $name $x $y]
  set high [tree_cell $::tie_high_master ${name}_tie_high $x $y]
  set low [tree_cell $::tie_low_master ${name}_tie_low $x $y]
  set enable [odb::dbNet_create [db_block] ${name}_enable]
  set test [odb::dbNet_create [db_block] ${name}_test]
  [$high findITerm H] connect $enable
  [$low findITerm L] connect $test
  [$gate findITerm ENA] connect $enable
  [$gate findITerm SE] connect $test
  [$gate findITerm CLK] connect $tap_net
  set gclk [tree_net ${name}_gclk]
  [$gate findITerm GCLK] connect $gclk
  lappend ::always_gates $gate $high $low
  return $gclk
}

# Give each region a tap at its load centre, fed by its spine.
set tap_nets {}
set gated_nets {}
set always_gates {}
set sram_gates {}
set taps 0
set clones 0
set gate_loads [dict create]
set clock_gate_loads 150
set clock_gate_reach 40.0
foreach spine {0 1 2} {
  set x [lindex $spine_x $spine]
  set name [lindex $spine_names $spine]
  set top -1
  for {set band 0} {$band < $bands} {incr band} {
    if {[dict exists $region_sinks [list $spine $band]]} {
      set top $band
    }
  }
  if {$top < 0} continue

  # repeaters up the spine, at the foot of every few bands
  set feed $trunk_net
  set spine_nets {}
  for {set band 0} {$band <= $top} {incr band $repeater_step} {
    set y [expr {$band == 0 ? $trunk_y : $core_y0 + $band * $band_height}]
    set repeater [tree_cell $trunk_master clock_spine_${name}_$band $x $y]
    [$repeater findITerm A] connect $feed
    set feed [tree_net clock_spine_${name}_${band}_out]
    [$repeater findITerm Y] connect $feed
    lappend trunk_cells $repeater
    lappend trunk_nets $feed
    lappend spine_nets $feed
  }

  for {set band 0} {$band <= $top} {incr band} {
    set region [list $spine $band]
    if {![dict exists $region_sinks $region]} continue
    set sinks [dict get $region_sinks $region]
    set ys [lmap sink $sinks { lindex [pin_xy [lindex $sink 1]] 1 }]
    set tap [tree_cell $trunk_master clock_tap_${name}_$band $x [median $ys]]
    [$tap findITerm A] connect [lindex $spine_nets [expr {$band / $repeater_step}]]
    set tap_net [tree_net clock_tap_${name}_${band}_out]
    [$tap findITerm Y] connect $tap_net
    lappend trunk_cells $tap
    lappend tap_nets $tap_net
    incr taps

    # Copy each gate into the region, at the centre of its registers there,
    # with the enable and test enable of the original.
    set by_gate [dict create]
    set free {}
    set macros {}
    foreach sink $sinks {
      lassign $sink kind iterm gate
      if {$kind eq "gated"} {
        dict lappend by_gate [$gate getName] $iterm
      } elseif {$kind eq "free"} {
        lappend free $iterm
      } else {
        lappend macros $iterm
      }
    }
    dict for {gate_name loads} $by_gate {
      set gate [$block findInst $gate_name]
      set part 0
      foreach group [split_pins $loads $clock_gate_loads $clock_gate_reach] {
        set copy [tree_cell [$gate getMaster] ${gate_name}_tap_${name}_${band}_$part {*}[centre $group]]
        [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
        [$copy findITerm SE] connect [[$gate findITerm SE] getNet]
        [$copy findITerm CLK] connect $tap_net
        set gclk [tree_net [$copy getName]_gclk]
        [$copy findITerm GCLK] connect $gclk
        foreach iterm $group {
          move_pin $iterm $gclk
        }
        lappend gated_nets $gclk
        dict set gate_loads $copy $group
        incr clones
        incr part
      }
    }

    # Head the region's ungated registers with an always-enabled gate of the
    # same cell, so that every leaf tree has one gate level.
    set part 0
    foreach group [split_pins $free $clock_gate_loads $clock_gate_reach] {
      set gclk [always_gate clock_gate_free_${name}_${band}_$part [centre $group] $tap_net]
      foreach iterm $group {
        $iterm connect $gclk
      }
      lappend gated_nets $gclk
      dict set gate_loads [[$gclk getFirstOutput] getInst] $group
      incr part
    }

    # Give each SRAM a gate of its own beside its clock pin.
    foreach iterm $macros {
      set gclk [always_gate clock_gate_sram_${name}_${band}_$part [pin_xy $iterm] $tap_net]
      $iterm connect $gclk
      lappend sram_gates [[$gclk getFirstOutput] getInst] $iterm
      incr part
    }
  }
}

# Remove the original gates, whose registers all went to their copies.
foreach gate $core_gates {
  foreach iterm [$gate getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $gate
}
flow_log "built [llength $trunk_cells] trunk, spine and tap buffers, $taps taps, $clones gate copies, [expr {[llength $always_gates] / 3}] always-enabled gates"

# Route the trunk and spines at double width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set ::clock_trunk_nets [lmap net $trunk_nets { $net getName }]
run_hook cts/clock_trunk

# Give the register clock its own root buffer at its pin in the north band.
set reg_net [[$block findBTerm clk_reg] getNet]
set pin_box [[$block findBTerm clk_reg] getBBox]
set reg_root [tree_cell $trunk_master clock_reg_root \
  [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [expr {$core_y1 - $clock_trunk_offset}]]
set reg_loads {}
foreach iterm [$reg_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend reg_loads $iterm
    $iterm disconnect
  }
}
[$reg_root findITerm A] connect $reg_net
set reg_tree [tree_net clock_reg_tree]
[$reg_root findITerm Y] connect $reg_tree
foreach iterm $reg_loads {
  $iterm connect $reg_tree
}
lappend trunk_cells $reg_root

# Legalize the hand-placed cells.
detailed_placement

set clock_delay_buffer BUFx2_ASAP7_75t_L
set sram_lead 40.0

# Build the leaf trees below the taps and the register clock's tree.
set leaf_nets [concat $tap_nets $gated_nets [list $reg_tree]]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -clk_nets [lmap net $leaf_nets { $net getName }] -max_skew $clock_max_skew

# Balance the leaf trees to the latest one. Each gate whose registers are
# reached early gets delay buffers ahead of its clock pin, because the builder
# balances each listed net alone and not the trees against each other. The
# SRAMs' gates are balanced to lead the registers' mean arrival by one leaf
# buffer's delay.
proc pin_of {iterm} {
  return [get_pins "[inst_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
}

proc gate_arrivals {gate_loads} {
  estimate_parasitics -placement
  set arrivals [dict create]
  dict for {gate loads} $gate_loads {
    set registers {}
    foreach iterm $loads {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        set arrival [get_property [pin_of $iterm] arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
          lappend registers $arrival
        }
      }
    }
    if {[llength $registers] > 0} {
      dict set arrivals $gate [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    }
  }
  return $arrivals
}

set delay_step 20.0
set delays 0
for {set pass 0} {$pass < 3} {incr pass} {
  set arrivals [gate_arrivals $gate_loads]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  flow_log [format "leaf trees reached from %.1f to %.1f ps" $earliest $latest]
  set targets [dict create]
  dict for {gate arrival} $arrivals {
    dict set targets $gate [list $arrival $latest]
  }
  foreach {gate iterm} $sram_gates {
    dict set targets $gate [list [get_property [pin_of $iterm] arrival_max_rise] [expr {$latest - $sram_lead}]]
  }
  set added 0
  dict for {gate target} $targets {
    lassign $target arrival aim
    set count [expr {int(($aim - $arrival) / $delay_step + 0.5)}]
    set clock_pin [pin_of [$gate findITerm CLK]]
    lassign [centre [list [$gate findITerm CLK]]] x y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $clock_delay_buffer -load_pins $clock_pin -location [list $x $y] \
        -buffer_name clock_delay -net_name clock_delay
      incr added
    }
  }
  incr delays $added
  if {$added == 0} break
}
flow_log "added $delays delay buffers ahead of the gates"

# Keep the trunk and the always-enabled gates through repair.
set_dont_touch [get_cells [lmap inst [concat $trunk_cells $always_gates] { $inst getName }]]

repair_clock_nets
detailed_placement
