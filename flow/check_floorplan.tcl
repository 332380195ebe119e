# Floorplan and scan check

source flow/lib.tcl
source flow/[flow_env DESIGN_NAME]/setup.tcl
set def_file [flow_env CHECK_DEF]
set netlist [flow_env CHECK_NETLIST $results_dir/synth.v]

set misses 0
proc verdict {ok name text} {
  if {$ok} {
    puts "check: pass $name: $text"
  } else {
    puts "check: FAIL $name: $text"
    incr ::misses
  }
}

read_layout_views
read_def $def_file
set block [db_block]

proc box_um {box} {
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_w [expr {$core_x1 - $core_x0}]
set core_h [expr {$core_y1 - $core_y0}]
set die_w [expr {$die_x1 - $die_x0}]
set die_h [expr {$die_y1 - $die_y0}]

# Check the outline: 2:1, long edges east and west.
verdict [expr {abs($die_h / $die_w - $aspect) < 0.001 && $die_h > $die_w}] outline \
  [format "die %.2f x %.2f um, height over width %.4f" $die_w $die_h [expr {$die_h / $die_w}]]

# Check the starting utilization from the synthesized netlist.
set cell_area 0.0
set macro_area 0.0
set in [open $netlist]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*([A-Za-z0-9_]+)\s+\S+\s*\($} $line -> master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} continue
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
close $in
set start [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]
verdict [expr {$cell_area > 0 && abs($start - $utilization) <= 0.005}] start_utilization \
  [format "%.2f%% (cells %.1f um2 and macros %.1f um2 of %s over core %.1f um2), target %.0f%%" \
    [expr {100 * $start}] $cell_area $macro_area [file tail $netlist] [expr {$core_w * $core_h}] [expr {100 * $utilization}]]

# Check the macros: count, orientation, pins facing a channel of at least the least width.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set output_count 0
foreach inst $macros {
  if {[regexp [lindex $output_banks 1] [inst_name $inst]]} {
    incr output_count
  }
}
set lanes [expr {$output_count / 2}]
set expected_macros [expr {16 + 4 + 4 + 2 * $lanes}]
verdict [expr {$lanes > 0 && [llength $macros] == $expected_macros}] macro_count "[llength $macros] macros, $expected_macros expected for $lanes lanes"
set boxes [lmap inst $macros { box_um [$inst getBBox] }]

# Check that each lane's band holds its own descriptor banks, in index order.
set store_y0 1e9
set store_y1 -1e9
foreach inst $macros box $boxes {
  if {[regexp [lindex $store_banks 1] [inst_name $inst]]} {
    set store_y0 [expr {min($store_y0, [lindex $box 1])}]
    set store_y1 [expr {max($store_y1, [lindex $box 3])}]
  }
}
set descriptor_count 0
set descriptor_misses 0
foreach inst $macros box $boxes {
  if {![regexp [lindex $descriptor_banks 1] [inst_name $inst]]} continue
  incr descriptor_count
  set index [name_index $inst $descriptor_index]
  set lane [expr {$lanes > 0 ? $index * $lanes / 4 : -1}]
  set band_height [expr {$lanes > 0 ? ($store_y1 - $store_y0) / $lanes : 0}]
  set band0 [expr {$store_y0 + $lane * $band_height}]
  if {$index < 0 || [lindex $box 1] < $band0 - 0.001 || [lindex $box 3] > $band0 + $band_height + 0.001} {
    incr descriptor_misses
    puts "check:   [inst_name $inst] lies outside lane $lane's band"
  }
}
verdict [expr {$descriptor_count == 4 && $descriptor_misses == 0}] descriptor_bands \
  "$descriptor_count descriptor banks, 4 expected, $descriptor_misses outside their lane's band"

proc free_reach {box side boxes} {
  global core_x0 core_y0 core_x1 core_y1
  lassign $box x0 y0 x1 y1
  if {$side eq "west"} {
    set reach [expr {$x0 - $core_x0}]
  } else {
    set reach [expr {$core_x1 - $x1}]
  }
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$oy0 >= $y1 || $oy1 <= $y0} continue
    if {$side eq "west" && $ox1 <= $x0 + 0.001} {
      set reach [expr {min($reach, $x0 - $ox1)}]
    }
    if {$side eq "east" && $ox0 >= $x1 - 0.001} {
      set reach [expr {min($reach, $ox0 - $x1)}]
    }
  }
  return $reach
}

# Each group faces its channel: prioritization, west store column and
# descriptor banks pins east (MY), east store column and output banks pins
# west (R0).
set store_x {}
foreach inst $macros box $boxes {
  if {[regexp [lindex $store_banks 1] [inst_name $inst]]} {
    lappend store_x [lindex $box 0]
  }
}
set store_x [lsort -real -unique $store_x]
verdict [expr {[llength $store_x] == 2}] store_columns "store banks in [llength $store_x] columns, 2 expected"
proc wanted_orient {inst box} {
  global prio_banks store_banks output_banks descriptor_banks store_x
  set name [inst_name $inst]
  if {[regexp [lindex $prio_banks 1] $name] || [regexp [lindex $descriptor_banks 1] $name]} {
    return MY
  }
  if {[regexp [lindex $output_banks 1] $name]} {
    return R0
  }
  if {[regexp [lindex $store_banks 1] $name]} {
    return [expr {[lindex $box 0] <= [lindex $store_x 0] + 0.001 ? "MY" : "R0"}]
  }
  return unknown
}

set bad_orient 0
set bad_face 0
set overlaps 0
foreach inst $macros box $boxes {
  set orient [$inst getOrient]
  set wanted [wanted_orient $inst $box]
  if {$orient ne $wanted} {
    incr bad_orient
    puts "check:   [inst_name $inst] is $orient, wanted $wanted"
  }
  if {$orient ni {R0 MY}} {
    continue
  }
  set pin_side [expr {$orient eq "R0" ? "west" : "east"}]
  set reach [free_reach $box $pin_side $boxes]
  if {$reach < $min_channel} {
    incr bad_face
    puts [format "check:   %s has its pins %s against %.2f um" [inst_name $inst] $pin_side $reach]
  }
  foreach other $boxes {
    if {$other eq $box} continue
    lassign $box x0 y0 x1 y1
    lassign $other ox0 oy0 ox1 oy1
    if {$ox0 < $x1 - 0.001 && $ox1 > $x0 + 0.001 && $oy0 < $y1 - 0.001 && $oy1 > $y0 + 0.001} {
      incr overlaps
    }
  }
}
verdict [expr {$bad_orient == 0}] macro_orientation "$bad_orient macros in another orientation"
verdict [expr {$bad_face == 0}] macro_pins_face_channels "$bad_face macros whose pin edge faces less than $min_channel um"
verdict [expr {$overlaps == 0}] macro_overlap "[expr {$overlaps / 2}] overlapping pairs"

# Check the flush edges: prioritization banks west and north, output banks east.
set west_flush 0
set east_flush 0
set north_flush 0
foreach inst $macros box $boxes {
  lassign $box x0 y0 x1 y1
  set name [inst_name $inst]
  if {[regexp [lindex $prio_banks 1] $name] && abs($x0 - $core_x0) < 0.001} {
    incr west_flush
    if {abs($y1 - $core_y1) < 0.001} {
      incr north_flush
    }
  }
  if {[regexp [lindex $output_banks 1] $name] && abs($x1 - $core_x1) < 0.001} {
    incr east_flush
  }
}
verdict [expr {$west_flush == 4 && $north_flush == 1 && $east_flush == 2 * $lanes}] macro_flush \
  "$west_flush prioritization banks on the west edge, $north_flush on the north edge, $east_flush output banks on the east edge"

# Check the keep-outs: every gap under the least channel width between macros
# or a macro and the core edge is covered by a hard placement blockage.
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [box_um [$blockage getBBox]]
  }
}
proc covered {x0 y0 x1 y1} {
  foreach blockage $::blockages {
    lassign $blockage bx0 by0 bx1 by1
    if {$bx0 <= $x0 + 0.001 && $by0 <= $y0 + 0.001 && $bx1 >= $x1 - 0.001 && $by1 >= $y1 - 0.001} {
      return 1
    }
  }
  return 0
}
set open_gaps 0
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  foreach side {west east} {
    set reach [free_reach $box $side $boxes]
    if {$reach > 0.001 && $reach < $min_channel} {
      if {$side eq "east"} {
        set gap [list $x1 $y0 [expr {$x1 + $reach}] $y1]
      } else {
        set gap [list [expr {$x0 - $reach}] $y0 $x0 $y1]
      }
      if {![covered {*}$gap]} {
        incr open_gaps
        puts [format "check:   open %.2f um gap %s of the macro at %.2f %.2f" $reach $side $x0 $y0]
      }
    }
  }
}
verdict [expr {$open_gaps == 0}] keep_outs "$open_gaps gaps under $min_channel um without a blockage"

set in_keep_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach box [concat $boxes $blockages] {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 - 0.001 && $x1 > $bx0 + 0.001 && $y0 < $by1 - 0.001 && $y1 > $by0 + 0.001} {
      incr in_keep_out
      break
    }
  }
}
verdict [expr {$in_keep_out == 0}] cells_outside_keep_outs "$in_keep_out cells overlap a macro or a hard blockage"

# Check the pins: edge, band and layer of every group.
proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([to_um [$box xMin]] + [to_um [$box xMax]]) / 2}]
      set y [expr {([to_um [$box yMin]] + [to_um [$box yMax]]) / 2}]
      return [list $x $y $layer]
    }
  }
  return {}
}
proc pin_edge {x y} {
  global die_x0 die_y0 die_x1 die_y1
  set distances [list [expr {$y - $die_y0}] south [expr {$die_y1 - $y}] north [expr {$x - $die_x0}] west [expr {$die_x1 - $x}] east]
  set best [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  return $best
}

# Lane bands from the output banks.
set bands [dict create]
foreach inst $macros box $boxes {
  if {[regexp [lindex $output_banks 1] [inst_name $inst]]} {
    set lane [name_index $inst $output_index]
    lassign $box x0 y0 x1 y1
    if {[dict exists $bands $lane]} {
      lassign [dict get $bands $lane] low high
      dict set bands $lane [list [expr {min($low, $y0)}] [expr {max($high, $y1)}]]
    } else {
      dict set bands $lane [list $y0 $y1]
    }
  }
}

set pin_misses 0
set pin_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set place [pin_place $bterm]
  incr pin_count
  if {$place eq ""} {
    incr pin_misses
    puts "check:   $name has no pin"
    continue
  }
  lassign $place x y layer
  set edge [pin_edge $x $y]
  set want ""
  set ok 1
  if {[regexp {^enc([0-9]+)_} $name -> lane]} {
    set want "east, M6, lane $lane band"
    lassign [dict get $bands $lane] low high
    set ok [expr {$edge eq "east" && $layer eq $pin_layer_east && $y >= $low && $y <= $high}]
  } elseif {[string match rlc_* $name]} {
    set want "west, y 16 to 100 from the core"
    set ok [expr {$edge eq "west" && $y - $core_y0 >= [lindex $rlc_pins_y 0] - 0.01 && $y - $core_y0 <= [lindex $rlc_pins_y 1] + 0.01}]
  } elseif {[string match grant_* $name] || [string match reg_* $name] || $name in {clk_reg rst_reg_n}} {
    set want north
    set ok [expr {$edge eq "north"}]
  } elseif {$name eq "clk_core"} {
    set want "south, near the southwest corner"
    set ok [expr {$edge eq "south" && abs($x - $core_x0 - $clock_pin_x) < 1.0}]
  } elseif {[regexp {^(rst_core_n|scan_|test_mode)} $name]} {
    set want south
    set ok [expr {$edge eq "south"}]
  } else {
    set want "a group"
    set ok 0
  }
  if {$layer ni {M4 M5 M6}} {
    set ok 0
  }
  if {!$ok} {
    incr pin_misses
    if {$pin_misses <= 20} {
      puts [format "check:   %s at %.2f %.2f on %s (%s), wanted %s" $name $x $y $layer $edge $want]
    }
  }
}
verdict [expr {$pin_misses == 0 && $pin_count > 0}] pin_sides "$pin_misses of $pin_count signal pins off their edge, band or layer"

# Hold every pin to the committed pin order: edge, place along it, layer and centre.
set order_file flow/$design/pin_order.txt
set order_misses 0
set order_count 0
if {![file exists $order_file]} {
  verdict 0 pin_order "$order_file is missing"
} else {
  set wanted [dict create]
  set in [open $order_file]
  while {[gets $in line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 6} {
      incr order_misses
      puts "check:   unreadable pin order line: $line"
      continue
    }
    dict set wanted [lindex $line 0] [lrange $line 3 5]
    incr order_count
  }
  close $in
  set seen 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    incr seen
    set place [pin_place $bterm]
    if {![dict exists $wanted $name] || $place eq ""} {
      incr order_misses
      puts "check:   $name is not in $order_file or has no pin"
      continue
    }
    lassign [dict get $wanted $name] layer x y
    lassign $place px py player
    if {$player ne $layer || abs($px - $x) > 0.001 || abs($py - $y) > 0.001} {
      incr order_misses
      puts [format "check:   %s at %.3f %.3f on %s, the pin order has %.3f %.3f on %s" $name $px $py $player $x $y $layer]
    }
  }
  verdict [expr {$order_misses == 0 && $seen == $order_count && $seen > 0}] pin_order \
    "$order_misses of $seen pins away from $order_file, which lists $order_count"
}

# Check the supply grid: M6 and M7 straps within a tenth of their tracks,
# M8 and M9 present, and supply pins on M9 only.
proc strap_share {layer_name} {
  global core_w core_h
  set width 0.0
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set pitch [to_um [$layer getPitch]]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks 0
  foreach net [[db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        set across [expr {$horizontal ? [$box getDY] : [$box getDX]}]
        set along [expr {$horizontal ? [$box getDX] : [$box getDY]}]
        set span [expr {$horizontal ? $core_w : $core_h}]
        if {[to_um $along] < 0.5 * $span} continue
        # a strap takes its width plus one track of spacing on each side
        set tracks [expr {$tracks + ceil([to_um $across] / $pitch) + 1}]
      }
    }
  }
  set all [expr {($horizontal ? $core_h : $core_w) / $pitch}]
  return [list $tracks [expr {$tracks / $all}]]
}
foreach layer {M6 M7} {
  lassign [strap_share $layer] tracks share
  verdict [expr {$tracks > 0 && $share <= 0.10}] straps_$layer [format "%d tracks, %.1f%% of the layer" [expr {int($tracks)}] [expr {100 * $share}]]
}
foreach layer {M8 M9} {
  lassign [strap_share $layer] tracks share
  verdict [expr {$tracks > 0}] straps_$layer [format "%d tracks under straps" [expr {int($tracks)}]]
}
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_pins [[$box getTechLayer] getName]
    }
  }
}
verdict [expr {[llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq "M9"}] supply_pins \
  "[llength $supply_pins] supply pin shapes on [lsort -unique $supply_pins]"

# Check the routing layers of the flow against the specification's M1 to M7.
set top [lindex [split $signal_layers -] 1]
verdict [expr {$signal_layers eq "M2-M7"}] routing_layers "signals on $signal_layers, pins on [lsort -unique [list $pin_layer_ns $pin_layer_west $pin_layer_east]]"

# Check the scan chains: trace each from scan_in to scan_out.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend pins $iterm
    }
  }
  return $pins
}
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  return [expr {[llength [signal_pins $inst input]] == 1 && [llength [signal_pins $inst output]] == 1}]
}
proc repeater_output {inst} {
  return [[lindex [signal_pins $inst output] 0] getNet]
}

# The next element of a chain behind a net: a scan input, a lockup latch or
# the chain's scan_out, through any buffers and inverters that repair added.
proc chain_next {net chain depth} {
  if {$net eq "NULL" || $depth > 64} {
    return {}
  }
  foreach iterm [net_loads $net] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list si $iterm]
    }
    if {[[$iterm getMTerm] getName] eq "D" && [string match DLL* [[[$iterm getInst] getMaster] getName]]} {
      return [list latch $iterm]
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getName] eq "scan_out\[$chain\]"} {
      return [list out $port]
    }
  }
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set found [chain_next [repeater_output $inst] $chain [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return {}
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {![info exists ::clock_of_net($key)]} {
    set ::clock_of_net($key) [trace_clock_port $net]
  }
  return $::clock_of_net($key)
}
proc trace_clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set scan_total 0
foreach inst [$block getInsts] {
  if {[string match $scan_master_pattern [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
# Check the scan ports: one input and one output for each chain.
set scan_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[[0-9]+\]$} [$bterm getName] -> direction]} {
    dict incr scan_ports $direction
  }
}
set scan_in_count [expr {[dict exists $scan_ports in] ? [dict get $scan_ports in] : 0}]
set scan_out_count [expr {[dict exists $scan_ports out] ? [dict get $scan_ports out] : 0}]
verdict [expr {$scan_in_count == $scan_chains && $scan_out_count == $scan_chains}] scan_ports \
  "$scan_in_count scan inputs and $scan_out_count scan outputs for $scan_chains chains"

set lengths {}
set chain_faults 0
set seen 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    incr chain_faults
    puts "check:   chain $chain has no connected scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set previous_clock ""
  set latch_clock ""
  set first ""
  set last ""
  set ended 0
  for {set step 0} {$step < 100000} {incr step} {
    lassign [chain_next $net $chain 0] kind next
    if {$kind eq "out"} {
      set ended 1
      break
    }
    if {$kind eq ""} break
    set inst [$next getInst]
    if {$kind eq "latch"} {
      set latch_clock [clock_port $inst]
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set clock [clock_port $inst]
    if {$clock eq ""} {
      incr chain_faults
      puts "check:   chain $chain holds [inst_name $inst], whose clock reaches no port"
    }

    # A crossing needs a lockup latch on the launching clock.
    if {$previous_clock ne "" && $clock ne $previous_clock && $latch_clock ne $previous_clock} {
      incr chain_faults
      if {$latch_clock eq ""} {
        puts "check:   chain $chain passes from $previous_clock to $clock without a lockup latch"
      } else {
        puts "check:   chain $chain passes from $previous_clock to $clock through a latch on $latch_clock"
      }
    }
    set latch_clock ""
    set previous_clock $clock
    if {$first eq ""} {
      set first $inst
    }
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  if {!$ended} {
    incr chain_faults
    puts "check:   chain $chain does not reach scan_out\[$chain\]"
  }
  foreach end [list $first $last] {
    if {$end ne "" && [regexp $sync_first_stage [inst_name $end]]} {
      incr chain_faults
      puts "check:   chain $chain ends on synchronizer stage [inst_name $end]"
    }
  }
  incr seen $length
  lappend lengths $length
}
set sorted [lsort -integer $lengths]
set spread [expr {[llength $sorted] ? [lindex $sorted end] - [lindex $sorted 0] : -1}]
verdict [expr {[llength $lengths] == $scan_chains && $chain_faults == 0}] scan_chains \
  "[llength $lengths] chains traced, $chain_faults faults"
verdict [expr {$spread >= 0 && $spread <= 1}] scan_balance \
  "chains of [lindex $sorted 0] to [lindex $sorted end] flops"
verdict [expr {$seen == $scan_total && $scan_total > 0}] scan_coverage \
  "$seen of $scan_total scan flops on the chains"

# Check the scan enable: each scan flop's SE pin is driven from scan_en through
# buffers or an even number of inverters alone. Shift mode leaves the flops' D
# pins untimed on the ground that scan_en holds every SE at 1.
proc scan_enable_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set key [$net getName]
    if {[info exists ::enable_source($key)]} {
      lassign $::enable_source($key) source parity
      return [list $source [expr {($parity + $inversions) % 2}]]
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [expr {$inversions % 2}]]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [list "" 0]
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master] || [string match CKINV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master] && ![string match HB* $master]} {
      return [list $master 0]
    }
    set net [[lindex [signal_pins $driver input] 0] getNet]
  }
  return [list "" 0]
}
set enable_faults 0
set enable_pins 0
foreach inst [$block getInsts] {
  if {![string match $scan_master_pattern [[$inst getMaster] getName]]} continue
  incr enable_pins
  set net [[$inst findITerm SE] getNet]
  lassign [scan_enable_source $net] source parity
  if {$net ne "NULL"} {
    set enable_source([$net getName]) [list $source $parity]
  }
  if {$source ne "scan_en" || $parity != 0} {
    incr enable_faults
    if {$enable_faults <= 10} {
      puts "check:   [inst_name $inst]/SE is driven from [expr {$source eq {} ? {nothing} : $source}][expr {$parity ? { inverted} : {}}]"
    }
  }
}
verdict [expr {$enable_pins > 0 && $enable_faults == 0}] scan_enable \
  "[expr {$enable_pins - $enable_faults}] of $enable_pins scan flops take SE from scan_en through buffers"

set sync_on_chain 0
foreach inst [$block getInsts] {
  if {[regexp $scan_excluded [inst_name $inst]] && [string match SDF* [[$inst getMaster] getName]]} {
    incr sync_on_chain
  }
}
verdict [expr {$sync_on_chain == 0}] reset_synchronizers_off_chains "$sync_on_chain reset synchronizer flops are scan flops"

# Check the local density in 10 um windows of free core.
set step 10.0
set columns [expr {int(ceil($core_w / $step))}]
set rows [expr {int(ceil($core_h / $step))}]
array set used {}
array set blocked {}
proc add_area {name x0 y0 x1 y1} {
  upvar #0 $name bins
  global core_x0 core_y0 step columns rows
  set c0 [expr {max(0, int(($x0 - $core_x0) / $step))}]
  set c1 [expr {min($columns - 1, int(($x1 - $core_x0) / $step))}]
  set r0 [expr {max(0, int(($y0 - $core_y0) / $step))}]
  set r1 [expr {min($rows - 1, int(($y1 - $core_y0) / $step))}]
  for {set c $c0} {$c <= $c1} {incr c} {
    for {set r $r0} {$r <= $r1} {incr r} {
      set bx0 [expr {$core_x0 + $c * $step}]
      set by0 [expr {$core_y0 + $r * $step}]
      set w [expr {min($x1, $bx0 + $step) - max($x0, $bx0)}]
      set h [expr {min($y1, $by0 + $step) - max($y0, $by0)}]
      if {$w > 0 && $h > 0} {
        set key $c,$r
        if {![info exists bins($key)]} {
          set bins($key) 0.0
        }
        set bins($key) [expr {$bins($key) + $w * $h}]
      }
    }
  }
}
foreach box [concat $boxes $blockages] {
  add_area blocked {*}$box
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  add_area used {*}[box_um [$inst getBBox]]
}
set worst 0.0
set worst_at ""
foreach key [array names used] {
  set free [expr {$step * $step - ([info exists blocked($key)] ? $blocked($key) : 0.0)}]
  if {$free < 0.5 * $step * $step} continue
  set density [expr {$used($key) / $free}]
  if {$density > $worst} {
    set worst $density
    set worst_at $key
  }
}
verdict [expr {$worst > 0 && $worst <= $max_local_density}] local_density \
  [format "worst %.1f%% in the %.0f um window %s, limit %.0f%%" [expr {100 * $worst}] $step $worst_at [expr {100 * $max_local_density}]]

# Check the share of SLVT cells, taps and fillers aside.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master_name]} {
    incr slvt
  }
}
set slvt_share [expr {$cells ? double($slvt) / $cells : 1.0}]
verdict [expr {$cells > 0 && $slvt_share <= $max_slvt_share}] slvt_share \
  [format "%d of %d cells are SLVT (%.1f%%), limit %.0f%%" $slvt $cells [expr {100 * $slvt_share}] [expr {100 * $max_slvt_share}]]

if {$misses} {
  puts "check: $misses checks failed"
  exit 1
}
puts "check: all checks passed"
