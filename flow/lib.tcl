# Flow library

proc flow_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flow: environment variable $name is not set"
  }
  return $default
}

proc flow_log {text} {
  puts "flow: $text"
}

proc flow_fail {text} {
  puts "flow: ERROR $text"
  error $text
}

# Run a tool hook of this stage, if the tools give one.
proc run_hook {name} {
  set folder [flow_env FLOW_HOOKS none]
  set file [file join $folder $name.tcl]
  if {$folder ne "none" && [file exists $file]} {
    flow_log "hook $file"
    uplevel #0 [list source $file]
  }
}

proc db_block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc dbu {} {
  return [[db_block] getDbUnitsPerMicron]
}

proc to_dbu {microns} {
  return [expr {round($microns * [dbu])}]
}

proc to_um {units} {
  return [expr {double($units) / [dbu]}]
}

# A stage that sets ::timing_corners before read_stage times both modes at
# each corner of the list (slow, typical, fast), one scene each, as sign-off
# does, so that repair sees hold at FF and the crossings that shift mode times
# as synchronous paths. Other stages time the functional mode at the slow
# corner.
proc timing_corners {} {
  if {[info exists ::timing_corners]} {
    return $::timing_corners
  }
  return {}
}

proc corner_liberty_files {corner} {
  switch $corner {
    fast { return $::fast_liberty_files }
    typical { return $::typical_liberty_files }
    default { return $::liberty_files }
  }
}

# Read the technology, the cells of every Vt and the SRAMs.
proc read_layout_views {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::vt_tags {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::macro_masters {
    read_lef $::platform_dir/lef/$macro.lef
  }
}

# Read the layout views, then the timing views of each corner.
proc read_libraries {} {
  read_layout_views
  set corners [timing_corners]
  if {[llength $corners] > 0} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [corner_liberty_files $corner] {
        read_liberty -corner $corner $file
      }
    }
  } else {
    foreach file $::liberty_files {
      read_liberty $file
    }
  }
  set_dont_use $::dont_use
}

# Read the constraints of each mode that the stage times. Shift mode gets its
# scenes before its constraints, so that its own clock arrival counts in its
# port budgets. Commands then go back to the functional mode at the first
# corner. A stage that times the functional mode alone leaves the scan enable
# free, so that repair also sees the scan chains. The platform's wire values
# come in once, so that a stage's own later values, such as those of the
# clock tree's wires, hold through another reading.
proc read_constraints {} {
  set corners [timing_corners]
  if {[llength $corners] > 0} {
    read_sdc -mode func $::sdc_file
    if {[llength [get_modes shift]] == 0} {
      set_mode shift
      foreach corner $corners {
        define_scene shift_$corner -mode shift -liberty [corner_liberty_files $corner]
      }
    }
    read_sdc -mode shift $::shift_sdc_file
    set_scene [lindex $corners 0]
  } else {
    read_sdc $::sdc_file
    unset_case_analysis [get_ports scan_en]
  }
  if {![info exists ::wire_rc_read]} {
    source $::platform_dir/setRC.tcl
    set ::wire_rc_read 1
  }
  run_hook after_constraints
}

# Read the extraction once for each scene, modes apart, so that each reduces
# its nets with its own corner's pins. ASAP7 has one set of extraction rules,
# so the corners share the file.
proc read_parasitics {file} {
  foreach scene [get_scenes] {
    read_spef -corner [$scene name] $file
  }
}

proc read_stage {name} {
  read_libraries
  read_db $::results_dir/$name.odb
  read_constraints
}

proc save_stage {name} {
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
  write_verilog $::results_dir/$name.v
  flow_log "saved $::results_dir/$name.odb"
}

# An instance's name as the netlist spells it, without the database's escapes.
proc inst_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Instances of a master whose names match the unit's pattern, held to the count
# that the block expects (-1: any number but none).
proc find_instances {master pattern expected} {
  set found {}
  foreach inst [[db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp $pattern [inst_name $inst]]} continue
    lappend found $inst
  }
  if {($expected < 0 && [llength $found] == 0) || ($expected >= 0 && [llength $found] != $expected)} {
    flow_fail "found [llength $found] instances of $master matching $pattern, expected $expected"
  }
  flow_log "found [llength $found] x $master matching $pattern"
  return $found
}

# The first number in an instance's name after the unit prefix, or -1.
proc name_index {inst pattern} {
  if {[regexp $pattern [inst_name $inst] -> index]} {
    return $index
  }
  return -1
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Cell and macro areas of the netlist as read, in um2.
proc design_areas {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Cells of each Vt, taps and fillers aside.
proc vt_mix {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  set text ""
  dict for {vt count} $counts {
    append text [format "vt %-2s %7d cells %5.1f%%\n" $vt $count [expr {100.0 * $count / max($total, 1)}]]
  }
  return $text
}

# Worst slack, TNS and failing ends of one scene, in ps.
proc scene_figures {scene side} {
  set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
  set tns [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
  set ends [sta::find_timing_paths -path_delay $side -scenes [$scene name] -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]
  set pins [dict create]
  foreach end $ends {
    dict set pins [get_full_name [$end pin]] 1
  }
  return [format "%-11s %-5s worst %8.1f ps  TNS %10.1f ps  %5d ends failing" \
    [$scene name] [expr {$side eq "max" ? "setup" : "hold"}] $worst $tns [dict size $pins]]
}

proc report_stage {name} {
  set file $::reports_dir/$name.rpt
  report_design_area
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  set figures {}
  foreach scene [get_scenes] {
    foreach side {max min} {
      lappend figures [scene_figures $scene $side]
      flow_log [lindex $figures end]
    }
    if {[llength [get_scenes]] > 1} {
      report_checks -path_delay min -scenes [$scene name] -format end -group_path_count 3 > $::reports_dir/${name}_hold_[$scene name].rpt
    }
  }
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $::reports_dir/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 10 > $::reports_dir/${name}_hold.rpt
  check_setup -verbose > $::reports_dir/${name}_check_setup.rpt
  with_output_to_variable text {
    report_design_area
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
  }
  set mix [vt_mix]
  puts -nonewline $mix
  set out [open $file w]
  puts $out $text
  puts $out [join $figures \n]
  puts -nonewline $out $mix
  close $out
}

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

# Route in detail on the signal layers, then route the nets of a violation
# again from new guides, since the router's last passes can leave a short
# between two nets that it never moves apart. Returns the violations left and
# the nets left without wire.
proc route_in_detail {drc_report} {
  lassign [split $::signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  lassign [read_violations $drc_report] violations violation_nets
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
  return [list $violations $unrouted]
}

# Repair slew and load with the scan enable free in the functional mode, then
# hold it again. Both modes hold scan_en constant, and the timer computes no
# slew on a constant net, so repair left the scan enable's tree over the slew
# limit that sign-off holds it to (253 pins at SS in runs/27_four_descriptor_banks).
proc repair_design_scan_free {} {
  set_mode func
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  set_case_analysis 0 [get_ports scan_en]
  set_scene [lindex [timing_corners] 0]
}

# Extract a saved stage's layout as sign-off does, with OpenRCX in a session
# of its own (flow/extract.tcl), on the stage's DEF, with the kit's extraction
# rules and the via resistances of its wire figures. The layout tool's own
# extractor spreads a wire's capacitance along it and read hold at FF up to
# 15 ps better than sign-off (runs/23_flow_timing_against_signoff). Returns the
# SPEF's path.
proc extract_stage {name} {
  set spef $::results_dir/$name.spef
  file delete -force $spef
  set ::env(EXTRACT_DEF) $::results_dir/$name.def
  set ::env(EXTRACT_SPEF) $spef
  set log $::results_dir/logs/extract_$name.log
  flow_log "extracting $name, log $log"
  if {[catch {exec {*}[flow_env EXTRACT] flow/extract.tcl > $log 2>@1} message]} {
    flow_fail "extraction of $name failed: $message"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    flow_fail "extraction of $name wrote no SPEF"
  }
  return $spef
}

# Hold the clock tree through repair: its nets and the cells that drive them.
# Returns what was not held before, for release_held.
proc hold_clock_tree {} {
  set objects {}
  foreach net [[db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend objects $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend objects [$iterm getInst]
      }
    }
  }
  set held {}
  foreach object [lsort -unique $objects] {
    if {![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend held $object
    }
  }
  flow_log "held [llength $held] clock nets and cells"
  return $held
}

proc release_held {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# Legalize with the given placed instances locked, so that only the others
# move, and place them again after.
proc legalize_around {locked} {
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
