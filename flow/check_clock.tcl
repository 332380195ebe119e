# Clock tree check

source flow/lib.tcl
source flow/[flow_env DESIGN_NAME]/setup.tcl

set corner [flow_env CHECK_CORNER SS]
set mode [flow_env CHECK_MODE func]
set db_file [flow_env CHECK_DB $results_dir/cts.odb]
set max_skew 60.0
set max_insertion 380.0

# Take the corner's own Liberty beside the slow one. The SRAMs have one view
# for every corner, so their files stay.
set liberty_files [lmap file $liberty_files { string map [list _SS_ _${corner}_] $file }]
foreach file $liberty_files {
  if {![file exists $file]} {
    flow_fail "no Liberty for corner $corner: $file"
  }
}

# Read the tree with the mode's constraints, clocks propagated.
read_libraries
read_db $db_file
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Read the routed design's extraction where one is given, else estimate.
set spef_file [flow_env CHECK_SPEF none]
if {$spef_file ne "none"} {
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}
flow_log "read $db_file, mode $mode, corner $corner, parasitics [expr {$spef_file eq {none} ? {estimated} : $spef_file}]"

proc is_macro_pin {pin} {
  set inst [[db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

proc span {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Skip the clock gates, whose clock pins are no registers' pins.
proc is_gate_pin {pin} {
  return [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_clock_gate]
}

set failures 0
set timed 0
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set registers {}
  set late {}
  set early {}
  set macro_late {}
  set untimed 0
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[is_gate_pin $pin]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      incr untimed
      continue
    }
    if {[is_macro_pin $pin]} {
      lappend macro_late $arrival
    } else {
      lappend late $arrival
      lappend early [get_property $pin arrival_min_rise]
    }
  }
  if {[llength $late] == 0} {
    flow_log "ERROR $name reaches no register"
    incr failures
    continue
  }
  incr timed [expr {[llength $late] + [llength $macro_late]}]
  lassign [span $late] first last
  set skew [expr {$last - $first}]
  set line [format "%s %s %s: %d registers, insertion %.1f to %.1f ps, skew %.1f ps, earliest arrival %.1f ps" \
    $mode $corner $name [llength $late] $first $last $skew [lindex [span $early] 0]]

  # Report the SRAMs' lead on the registers' mean arrival.
  if {[llength $macro_late] > 0} {
    set centre [mean $late]
    lassign [span [lmap arrival $macro_late { expr {$centre - $arrival} }]] least most
    append line [format ", %d SRAMs lead by %.1f to %.1f ps" [llength $macro_late] $least $most]
  }
  flow_log $line

  if {$untimed > 0} {
    flow_log "ERROR $name: $untimed register clock pins have no arrival"
    incr failures
  }
  if {$last > $max_insertion} {
    flow_log [format "ERROR %s: insertion %.1f ps is over %.0f ps" $name $last $max_insertion]
    incr failures
  }
  if {$skew > $max_skew} {
    flow_log [format "ERROR %s: skew %.1f ps is over %.0f ps" $name $skew $max_skew]
    incr failures
  }
}

# Every register clock pin must belong to a clock.
set all 0
foreach pin [all_registers -clock_pins] {
  if {![is_gate_pin $pin]} {
    incr all
  }
}
if {$timed != $all} {
  flow_log "ERROR [expr {$all - $timed}] of $all register clock pins are not timed"
  incr failures
}

if {$failures > 0} {
  flow_log "CLOCK FAIL $mode $corner: $failures checks over their limits"
  exit 1
}
flow_log "CLOCK PASS $mode $corner"
