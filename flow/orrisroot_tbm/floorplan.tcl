# Orrisroot-TBM floorplan

# Size the core from the synthesized area.
lassign [design_areas] cell_area macro_area
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Keep the core width a multiple of 1.08 um, so that the height is on both the
# row grid and the M4 track grid and the north macros sit flush on track. The
# nearest multiple keeps utilization within half a point of the aim.
set core_width [snap [expr {sqrt($core_area / $aspect)}] 1.08]
set core_height [expr {$aspect * $core_width}]
set x0 $die_margin_x
set y0 $die_margin_y
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set die_width [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]
flow_log [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $x0 $y0 $x1 $y1]
source $platform_dir/openRoad/make_tracks.tcl

# Record the start for the floorplan check.
set out [open $reports_dir/floorplan_start.txt w]
puts $out [format "cell_area_um2 %.3f" $cell_area]
puts $out [format "macro_area_um2 %.3f" $macro_area]
puts $out [format "core_um %.3f %.3f" $core_width $core_height]
close $out

# find the memories and take their sizes from the LEF
# Each lane brings two output banks and owns two of the four descriptor
# banks; the lanes share the store rows evenly.
set outputs [find_instances {*}$output_banks]
set lanes [expr {[llength $outputs] / 2}]
if {$lanes < 1 || 8 % $lanes != 0} {
  flow_fail "[llength $outputs] output banks: the eight store rows do not split into $lanes lanes"
}
set stores [find_instances {*}$store_banks]
set prios [find_instances {*}$prio_banks]
set descriptors [find_instances {*}$descriptor_banks]
if {[llength $descriptors] % $lanes != 0} {
  flow_fail "[llength $descriptors] descriptor banks do not split into $lanes lanes"
}
set lane_descriptors [expr {[llength $descriptors] / $lanes}]
set blocks 0
foreach inst [[db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr blocks
  }
}
set expected [expr {[llength $stores] + [llength $prios] + [llength $descriptors] + 2 * $lanes}]
if {$blocks != $expected} {
  flow_fail "$blocks macros in the netlist, expected $expected for $lanes lanes"
}
flow_log "$lanes lanes, $blocks macros, [format %.1f $macro_area] um2"
proc master_size {inst} {
  set master [$inst getMaster]
  return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}
lassign [master_size [lindex $stores 0]] bank_width bank_height
lassign [master_size [lindex $prios 0]] prio_width prio_bank_height
lassign [master_size [lindex $descriptors 0]] descriptor_width descriptor_height

# Leave a gap between stacked macros. The pin nearest a macro's lower corner
# sits 48 nm above its edge, and a wire to it broke M4 spacing to the
# obstruction of an abutting macro below.
set stack_gap 0.144
set bank_pitch [expr {$bank_height + $stack_gap}]

# Scale the prioritization channel and the lane strip to the core width; the
# store channel keeps its width.
set fixed [expr {$prio_width + 3 * $bank_width + $store_channel}]
set scale [expr {($core_width - $fixed) / ($prio_channel + $lane_strip)}]
set prio_gap [expr {max($prio_channel, $prio_channel * $scale)}]
set lane_gap [expr {$core_width - $fixed - $prio_gap}]
if {$lane_gap < $descriptor_width + $min_channel} {
  flow_fail [format "lane strip %.2f um is too narrow" $lane_gap]
}
set north_band [expr {$core_height - $south_band - 8 * $bank_height - 7 * $stack_gap}]
# Rows run along the north band, so its height does not bound its taps, only
# the room for the logic there.
if {$north_band < $min_band} {
  flow_fail [format "north band %.2f um is under %.1f um" $north_band $min_band]
}
if {$north_band < $min_channel} {
  flow_log [format "warning: north band %.2f um is under %.1f um" $north_band $min_channel]
}
flow_log [format "prioritization channel %.2f um, store channel %.2f um, lane strip %.2f um, north band %.2f um" \
  $prio_gap $store_channel $lane_gap $north_band]

# Place one macro, with its lower left corner on the site grid in x and the M4
# track grid in y, so that its pins sit on tracks.
proc put_macro {inst x y orient} {
  set x [snap_up [expr {$x - $::x0}] $::site_width]
  set x [expr {$::x0 + $x}]
  set y [snap_up $y 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Place one flush with the east core edge.
proc put_macro_east {inst y orient} {
  set width [to_um [[$inst getMaster] getWidth]]
  set y [snap_up $y 0.048]
  place_macro -macro_name [$inst getName] -location [list [expr {$::x1 - $width}] $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Sort banks by the index that their name carries, which must run from 0 up.
proc by_index {insts pattern} {
  set keyed {}
  foreach inst $insts {
    set index [name_index $inst $pattern]
    if {$index < 0} {
      flow_fail "no index in [inst_name $inst]"
    }
    lappend keyed [list $index $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set indexes [lmap pair $keyed { lindex $pair 0 }]
  set expected {}
  for {set i 0} {$i < [llength $insts]} {incr i} {
    lappend expected $i
  }
  if {$indexes ne $expected} {
    flow_fail "bank indexes $indexes, expected $expected"
  }
  return [lmap pair $keyed { lindex $pair 1 }]
}

proc by_name {insts} {
  set keyed [lmap inst $insts { list [inst_name $inst] $inst }]
  return [lmap pair [lsort -dictionary -index 0 $keyed] { lindex $pair 1 }]
}

# Stack the bucket state banks, then the channel configuration, down from the
# north edge against the west edge, pins east.
set buckets {}
set configs {}
foreach inst $prios {
  if {[string match -nocase *bucket* [inst_name $inst]]} {
    lappend buckets $inst
  } elseif {[string match -nocase *config* [inst_name $inst]]} {
    lappend configs $inst
  } else {
    flow_fail "[inst_name $inst] is neither a bucket nor a configuration bank"
  }
}
if {[llength $buckets] != 2 || [llength $configs] != 2} {
  flow_fail "found [llength $buckets] bucket and [llength $configs] configuration banks, expected 2 and 2"
}
set y [expr {$y1 + $stack_gap}]
foreach inst [concat [by_name $buckets] [by_name $configs]] {
  set y [expr {$y - $prio_bank_height - $stack_gap}]
  put_macro $inst $x0 $y MY
}
set prio_bottom $y

# Place the store banks. Lane N's group (banks 4N to 4N+3) takes rows 2N and
# 2N+1 of both columns, level with the lane, pins facing the store channel.
set store_west [expr {$x0 + $prio_width + $prio_gap}]
set store_east [expr {$store_west + $bank_width + $store_channel}]
set row0 [snap_up [expr {$y0 + $south_band}] 0.048]
set bank 0
set east_banks {}
foreach inst [by_index $stores $store_index] {
  set group [expr {$bank / 4}]
  set row [expr {2 * $group + ($bank % 4) / 2}]
  set y [expr {$row0 + $row * $bank_pitch}]
  if {$bank % 2 == 0} {
    put_macro $inst $store_west $y MY
  } else {
    put_macro $inst $store_east $y R0
    lappend east_banks $inst
  }
  incr bank
}

# Stack each lane's descriptor banks against the east store column, pins
# east, around the store row boundary nearest the middle of the lane's band.
# Lane N owns the banks that follow in index order, two at two lanes. The gap
# between the stacked banks lines up with the store column's own gap, because
# corners of the two columns that missed each other by 48 nm left M4 spacing
# violations that the router could not clear.
set lane_height [expr {8 * $bank_pitch / $lanes}]
set lane_rows [expr {8 / $lanes}]
set below [expr {$lane_descriptors / 2}]
set edge [to_um [[[lindex $east_banks 0] getBBox] xMax]]
set bank 0
foreach inst [by_index $descriptors $descriptor_index] {
  set lane [expr {$bank / $lane_descriptors}]
  set slot [expr {$bank % $lane_descriptors}]
  set boundary [expr {$row0 + ($lane * $lane_rows + $lane_rows / 2) * $bank_pitch}]
  set y [expr {$boundary + ($slot - $below) * ($descriptor_height + $stack_gap)}]
  place_macro -macro_name [$inst getName] -location [list $edge [snap_up $y 0.048]] -orientation MY -exact
  $inst setPlacementStatus FIRM
  incr bank
}

# Put each lane's two output banks in the middle of its band, flush with the
# east edge, pins west.
set by_lane [dict create]
foreach inst $outputs {
  dict lappend by_lane [name_index $inst $output_index] $inst
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {![dict exists $by_lane $lane] || [llength [dict get $by_lane $lane]] != 2} {
    flow_fail "lane $lane has no pair of output banks"
  }
  set pair [by_name [dict get $by_lane $lane]]
  foreach inst $pair half {0 1} {
    put_macro_east $inst [expr {$row0 + $lane * $lane_height + ($lane_height / 2 - $bank_height) + $half * $bank_pitch}] R0
  }
}

# Block every gap under the least channel width between a macro and its east
# neighbour or the core edge, since rows there would get no taps. Rows along a
# gap above a macro are as long as the macro is wide, so only slivers under a
# band's least height are blocked there.
proc block_narrow_gaps {} {
  set boxes {}
  foreach inst [[db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
    }
  }
  set count 0
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    # east and north of each macro
    foreach side {east north} {
      set limit [expr {$side eq "east" ? $::min_channel : $::min_sliver}]
      set gap $limit
      set reach [expr {$side eq "east" ? $::x1 - $bx1 : $::y1 - $by1}]
      if {$reach > 0 && $reach < $gap} {
        set gap $reach
      }
      foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$side eq "east" && $oy0 < $by1 && $oy1 > $by0 && $ox0 >= $bx1} {
          set gap [expr {min($gap, $ox0 - $bx1)}]
        }
        if {$side eq "north" && $ox0 < $bx1 && $ox1 > $bx0 && $oy0 >= $by1} {
          set gap [expr {min($gap, $oy0 - $by1)}]
        }
      }
      if {$gap > 0.001 && $gap < $limit} {
        if {$side eq "east"} {
          create_blockage -region [list $bx1 $by0 [expr {$bx1 + $gap}] $by1]
        } else {
          create_blockage -region [list $bx0 $by1 $bx1 [expr {$by1 + $gap}]]
        }
        flow_log [format "blocked a %.3f um gap %s of the macro at %.2f %.2f" $gap $side $bx0 $by0]
        incr count
      }
    }
    # west and south of each macro, against the core edge only
    if {$bx0 - $::x0 > 0.001 && $bx0 - $::x0 < $::min_channel} {
      create_blockage -region [list $::x0 $by0 $bx0 $by1]
      incr count
    }
    if {$by0 - $::y0 > 0.001 && $by0 - $::y0 < $::min_channel} {
      create_blockage -region [list $bx0 $::y0 $bx1 $by0]
      incr count
    }
  }
  flow_log "$count narrow gaps blocked"
}
block_narrow_gaps

# Keep general logic out of the south band east of the ingress, so that the
# clock trunk's buffers find room there along the M6 trunk.
create_blockage -soft -region [list $store_west $y0 $x1 [expr {$row0 - 0.5}]]

# Rows, taps and end caps. Stop the rows short of each macro's side, because
# their M1 and M2 rails would otherwise end on the macro's obstruction, closer
# than the spacing rules allow.
set row_halo 0.216
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $row_halo -halo_width_y $row_halo
set_routing_layers -signal $signal_layers

# Put each lane's stream on M6 in its own band of the east edge, over its output banks.
set m6_pitch 0.064
set m6_offset 0.016
for {set lane 0} {$lane < $lanes} {incr lane} {
  set names [lsort -dictionary [lmap port [get_ports enc${lane}_*] { get_full_name $port }]]
  set band0 [expr {$row0 + $lane * $lane_height + ($lane_height / 2 - $bank_height)}]
  set band_height [expr {2 * $bank_height}]
  set step [expr {floor($band_height / ([llength $names] + 1) / $m6_pitch) * $m6_pitch}]
  if {$step < 2 * $m6_pitch} {
    flow_fail "lane $lane has too many pins for its band"
  }
  set y [expr {$band0 + ($band_height - $step * ([llength $names] - 1)) / 2}]
  foreach name $names {
    set track [expr {$m6_offset + round(($y - $m6_offset) / $m6_pitch) * $m6_pitch}]
    place_pin -pin_name $name -layer $pin_layer_east -location [list $die_width $track] -force_to_die_boundary
    set y [expr {$y + $step}]
  }
  flow_log "placed [llength $names] pins of enc$lane on the east edge, y [format %.1f $band0] to [format %.1f [expr {$band0 + $band_height}]]"
}

# Bring the core clock in at the southwest corner.
set m5_pitch 0.048
set m5_offset 0.012
set clock_x [expr {$m5_offset + round(($x0 + $clock_pin_x - $m5_offset) / $m5_pitch) * $m5_pitch}]
place_pin -pin_name clk_core -layer $pin_layer_ns -location [list $clock_x 0] -force_to_die_boundary

# Give the other groups their edges, at positions scaled from the 220 um core.
set width_scale [expr {$core_width / 220.0}]
proc edge_range {edge from to} {
  return [format "%s:%.2f-%.2f" $edge $from $to]
}
proc port_names {patterns} {
  return [lmap port [get_ports $patterns] { get_full_name $port }]
}
set grant [port_names {grant_*}]
set register [port_names {reg_* clk_reg rst_reg_n}]
set rlc [port_names {rlc_*}]
set south [port_names {rst_core_n scan_in* scan_out* scan_en test_mode}]
lassign $grant_pins_x from to
set_io_pin_constraint -pin_names $grant -region [edge_range top \
  [expr {$x0 + $from * $width_scale}] [expr {$x0 + $to * $width_scale}]]
lassign $register_pins_x from to
set_io_pin_constraint -pin_names $register -region [edge_range top \
  [expr {$x0 + $from * $width_scale}] [expr {$x0 + $to * $width_scale}]]
lassign $rlc_pins_y from to
set to [expr {min($to, $prio_bottom - $y0 - 4.0)}]
set_io_pin_constraint -pin_names $rlc -region [edge_range left [expr {$y0 + $from}] [expr {$y0 + $to}]]
set_io_pin_constraint -pin_names $south -region [edge_range bottom [expr {$clock_x + 2.0}] [expr {$x1 - 4.0}]]
place_pins -hor_layers $pin_layer_west -ver_layers $pin_layer_ns
