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
# netlist reader takes them from one name space, so a net of the tree is named
# after its driver with _out added.
proc tree_cell {master name x y} {
  set inst [odb::dbInst_create [db_block] $master $name]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc tree_net {name} {
  set net [odb::dbNet_create [db_block] ${name}_out]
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
flow_log [format "spines at x %s, %d bands of %.1f um" \
  [lmap x $spine_x { format %.2f $x }] $bands $band_height]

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

# Feed a spine's taps through a binary tree of buffers that splits each group
# at its middle, so that every tap is about the same wire length and number of
# stages from the trunk and no tap needs delay to match the top of the spine.
# One branch buffer drives all taps within the span. Returns the height and
# the cell that take the group's feed.
set clock_branch_span 200.0
proc spine_branch {name x taps} {
  if {[llength $taps] == 1} {
    return [lindex $taps 0]
  }
  set ys [lsort -real [lmap tap $taps { lindex $tap 0 }]]
  set low [lindex $ys 0]
  set high [lindex $ys end]
  set y [expr {($low + $high) / 2}]
  set branch [tree_cell $::trunk_master clock_branch_${name}_[llength $::trunk_cells] $x $y]
  set net [tree_net [$branch getName]]
  [$branch findITerm Y] connect $net
  lappend ::trunk_cells $branch
  lappend ::trunk_nets $net
  if {$high - $low <= $::clock_branch_span} {
    set parts [list $taps]
  } else {
    set sorted [lsort -real -index 0 $taps]
    set half [expr {[llength $sorted] / 2}]
    set parts [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  }
  foreach part $parts {
    if {[llength $part] == 1 || $parts eq [list $taps]} {
      foreach tap $part {
        [[lindex $tap 1] findITerm A] connect $net
      }
    } else {
      [[lindex [spine_branch $name $x $part] 1] findITerm A] connect $net
    }
  }
  return [list $y $branch]
}

# Give each region a tap at its load centre, fed by its spine.
set gated_nets {}
set always_gates {}
set sram_gates {}
set leaf_drivers [dict create]
set leaf_taps [dict create]
set tap_spines [dict create]
set spine_bases [dict create]
set taps 0
set clones 0
set gate_loads [dict create]
set clock_gate_loads 30
set clock_gate_reach 20.0
set clock_leaf_loads 8
set clock_leaf_reach 30.0
set clock_leaf_buffer BUFx12_ASAP7_75t_L
set clock_sram_buffer BUFx12_ASAP7_75t_L
set sram_master [[ord::get_db] findMaster $clock_sram_buffer]
set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
foreach spine {0 1 2} {
  set x [lindex $spine_x $spine]
  set name [lindex $spine_names $spine]
  set spine_taps {}

  for {set band 0} {$band < $bands} {incr band} {
    set region [list $spine $band]
    if {![dict exists $region_sinks $region]} continue
    set sinks [dict get $region_sinks $region]
    set ys [lmap sink $sinks { lindex [pin_xy [lindex $sink 1]] 1 }]
    set tap_y [median $ys]
    set tap [tree_cell $trunk_master clock_tap_${name}_$band $x $tap_y]
    set tap_net [tree_net clock_tap_${name}_$band]
    [$tap findITerm Y] connect $tap_net
    lappend trunk_cells $tap
    lappend trunk_nets $tap_net
    lappend spine_taps [list $tap_y $tap]
    dict set tap_spines $tap $name
    incr taps

    # Copy each gate into the region, at the centre of its registers there,
    # with the enable and test enable of the original.
    set by_gate [dict create]
    set free {}
    set macros {}
    set gate_clocks {}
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
        lappend gate_clocks [$copy findITerm CLK]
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
      set gate [[$gclk getFirstOutput] getInst]
      lappend gate_clocks [$gate findITerm CLK]
      foreach iterm $group {
        $iterm connect $gclk
      }
      lappend gated_nets $gclk
      dict set gate_loads $gate $group
      incr part
    }

    # Drive the gates' clock pins from leaf drivers placed among them, so that
    # every gate is exactly one driver below its tap.
    set part 0
    foreach group [split_pins $gate_clocks $clock_leaf_loads $clock_leaf_reach] {
      set driver [tree_cell $leaf_master clock_leaf_${name}_${band}_$part {*}[centre $group]]
      [$driver findITerm A] connect $tap_net
      set net [tree_net [$driver getName]]
      [$driver findITerm Y] connect $net
      foreach iterm $group {
        move_pin $iterm $net
      }
      dict set leaf_drivers $driver [lmap iterm $group { $iterm getInst }]
      dict set leaf_taps $driver $tap
      lappend trunk_cells $driver
      incr part
    }

    # Give each SRAM a gate of its own on the tap net, one stage above the
    # registers' gates, and a strong buffer beside its clock pin.
    foreach iterm $macros {
      set gclk [always_gate clock_gate_sram_${name}_${band}_$part [pin_xy $iterm] $tap_net]
      set driver [tree_cell $sram_master clock_sram_${name}_${band}_$part {*}[pin_xy $iterm]]
      [$driver findITerm A] connect $gclk
      set net [tree_net [$driver getName]]
      [$driver findITerm Y] connect $net
      $iterm connect $net
      lappend trunk_cells $driver
      lappend sram_gates [[$gclk getFirstOutput] getInst] $iterm
      incr part
    }
  }
  if {[llength $spine_taps] == 0} continue

  # Space repeaters evenly up from the trunk to the root of the spine's tree.
  lassign [spine_branch $name $x $spine_taps] spine_top branch
  set steps [expr {max(1, round(($spine_top - $trunk_y) / $clock_repeater_pitch))}]
  set feed $trunk_net
  for {set step 0} {$step < $steps} {incr step} {
    set y [expr {$trunk_y + $step * ($spine_top - $trunk_y) / $steps}]
    set repeater [tree_cell $trunk_master clock_spine_${name}_$step $x $y]
    if {$step == 0} {
      dict set spine_bases $name $repeater
    }
    [$repeater findITerm A] connect $feed
    set feed [tree_net clock_spine_${name}_$step]
    [$repeater findITerm Y] connect $feed
    lappend trunk_cells $repeater
    lappend trunk_nets $feed
  }
  [$branch findITerm A] connect $feed
}

# Remove the original gates, whose registers all went to their copies.
foreach gate $core_gates {
  foreach iterm [$gate getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $gate
}
flow_log "built [llength $trunk_cells] trunk, spine, tap, leaf and SRAM buffers, $taps taps, $clones gate copies, [expr {[llength $always_gates] / 3}] always-enabled gates"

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

# Build the leaf trees below the gates and the register clock's tree.
set leaf_nets [concat $gated_nets [list $reg_tree]]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -clk_nets [lmap net $leaf_nets { $net getName }] -max_skew $clock_max_skew

# Balance the leaf trees to the latest one. The builder balances each listed
# net alone and not the trees against each other, so the gates whose
# registers are reached early get delay buffers ahead of their clock pins.
# A delay that every gate below a leaf driver, a tap or a spine needs goes
# once ahead of that cell, which keeps the branches common as far down as
# they can be.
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
      dict set arrivals $gate [list [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] [llength $registers]]
    }
  }
  return $arrivals
}

proc add_delays {inst pin count} {
  set iterm [$inst findITerm $pin]
  set clock_pin [pin_of $iterm]
  lassign [centre [list $iterm]] x y
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $::clock_delay_buffer -load_pins $clock_pin -location [list $x $y] \
      -buffer_name clock_delay -net_name clock_delay
  }
  return $count
}

set delay_step 24.0
set delays 0
for {set pass 0} {$pass < 5} {incr pass} {
  set arrivals [gate_arrivals $gate_loads]
  set means [lmap entry [dict values $arrivals] { lindex $entry 0 }]
  set latest [tcl::mathfunc::max {*}$means]
  set earliest [tcl::mathfunc::min {*}$means]
  flow_log [format "leaf trees reached from %.1f to %.1f ps" $earliest $latest]

  # Count the delay each gate needs, rounded down so that no gate passes the
  # latest, then take the part common to a leaf driver's gates, to a tap's
  # leaf drivers and to a spine's taps.
  set needs [dict create]
  dict for {gate entry} $arrivals {
    dict set needs $gate [expr {max(0, int(($latest - [lindex $entry 0]) / $delay_step))}]
  }
  set driver_needs [dict create]
  set tap_needs [dict create]
  dict for {driver gates} $leaf_drivers {
    set counts [lmap gate $gates { expr {[dict exists $needs $gate] ? [dict get $needs $gate] : 0} }]
    set common [tcl::mathfunc::min {*}$counts]
    dict set driver_needs $driver $common
    set tap [dict get $leaf_taps $driver]
    if {![dict exists $tap_needs $tap] || [dict get $tap_needs $tap] > $common} {
      dict set tap_needs $tap $common
    }
  }

  set spine_needs [dict create]
  dict for {tap count} $tap_needs {
    set spine [dict get $tap_spines $tap]
    if {![dict exists $spine_needs $spine] || [dict get $spine_needs $spine] > $count} {
      dict set spine_needs $spine $count
    }
  }

  set added 0
  dict for {spine count} $spine_needs {
    incr added [add_delays [dict get $spine_bases $spine] A $count]
  }
  dict for {tap count} $tap_needs {
    incr added [add_delays $tap A [expr {$count - [dict get $spine_needs [dict get $tap_spines $tap]]}]]
  }
  dict for {driver gates} $leaf_drivers {
    set common [dict get $driver_needs $driver]
    incr added [add_delays $driver A [expr {$common - [dict get $tap_needs [dict get $leaf_taps $driver]]}]]
    foreach gate $gates {
      if {[dict exists $needs $gate]} {
        incr added [add_delays $gate CLK [expr {[dict get $needs $gate] - $common}]]
      }
    }
  }
  incr delays $added
  if {$added == 0} break
}

# Set the SRAMs' gates to lead the registers' mean arrival.
set arrivals [gate_arrivals $gate_loads]
set weighted 0.0
set registers 0
dict for {gate entry} $arrivals {
  lassign $entry mean count
  set weighted [expr {$weighted + $mean * $count}]
  incr registers $count
}
set register_mean [expr {$weighted / $registers}]
foreach {gate iterm} $sram_gates {
  set arrival [get_property [pin_of $iterm] arrival_max_rise]
  set count [expr {max(0, int(($register_mean - $sram_lead - $arrival) / $delay_step + 0.5))}]
  incr delays [add_delays $gate CLK $count]
}
flow_log [format "added %d delay buffers, registers' mean arrival %.1f ps" $delays $register_mean]

# Keep the hand-built tree, the SRAMs' branches and the delays through repair.
set delay_cells {}
foreach inst [$block getInsts] {
  if {[string match clock_delay* [$inst getName]]} {
    lappend delay_cells $inst
  }
}
set_dont_touch [get_cells [lmap inst [concat $trunk_cells $always_gates $delay_cells] { $inst getName }]]

repair_clock_nets
detailed_placement
