# Scan insertion

proc scan_port_net {name} {
  set bterm [[db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_fail "no port $name"
  }
  return [$bterm getNet]
}

proc inst_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Swap every flop for its scan twin under the same name, with SE on scan_en and
# SI left open for stitching. Flops that have no twin stop the flow, unless
# they belong to the reset synchronizers.
proc swap_scan_flops {} {
  set block [db_block]
  set twins [dict create {*}$::scan_flops]
  set scan_en [scan_port_net scan_en]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} continue
    set name [$inst getName]
    if {[regexp $::scan_excluded [inst_name $inst]]} {
      incr kept
      continue
    }
    if {![dict exists $twins $master_name]} {
      flow_fail "flop $name ($master_name) has no scan twin"
    }
    set twin [[ord::get_db] findMaster [dict get $twins $master_name]]
    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [inst_pin_net $inst $pin]
    }
    set place [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_en
    if {$status ne "NONE"} {
      $scan setLocation {*}$place
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  flow_log "swapped $swapped flops for scan flops, kept $kept reset synchronizer flops"
  if {$swapped == 0} {
    flow_fail "no flop was swapped"
  }
}

# The clock port that a flop's clock pin traces back to, through clock gates
# and buffers.
proc flop_clock {inst} {
  set net [inst_pin_net $inst CLK]
  if {$net eq "NULL"} {
    flow_fail "flop [$inst getName] has no clock"
  }
  set key [$net getName]
  if {![info exists ::clock_of_net($key)]} {
    set ::clock_of_net($key) [trace_clock_port $inst $net]
  }
  return $::clock_of_net($key)
}

proc trace_clock_port {inst net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  flow_fail "no clock port found for [$inst getName]"
}

# Stitch the scan flops into balanced chains by location. Flops are ordered in a
# snake over bands of the die from north to south, and the list is cut into
# chains that differ by at most one flop. Every chain must begin and end on a
# core flop, because scan_in and scan_out are timed on the core clock in
# functional mode and a register-clock flop at either end would make the port a
# crossing. The register-clock flops therefore go as one group after the first
# core flop, which lies in the north band beside them. A lockup latch on the
# launching clock goes where a chain passes from one clock to the other.
proc stitch_scan_chains {} {
  set block [db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match $::scan_master_pattern [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set count [llength $flops]
  if {$count < $::scan_chains} {
    flow_fail "$count scan flops for $::scan_chains chains"
  }

  # Order by clock, then snake from north to south over bands 20 um tall.
  set band 20.0
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int([to_um $y] / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    set clock [flop_clock $inst]
    set rank [lsearch -exact $::scan_clock_order $clock]
    if {$rank < 0} {
      flow_fail "flop [$inst getName] is on $clock, which the scan clock order lacks"
    }
    lappend keyed [list $rank $row $along $inst $clock]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -decreasing -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]

  # Put the other clocks' flops after the first core flop that is no
  # synchronizer's first stage.
  set main {}
  set others {}
  foreach item $keyed {
    if {[lindex $item 0] == 0} {
      lappend main $item
    } else {
      lappend others $item
    }
  }
  set head 0
  while {$head < [llength $main] && [regexp $::sync_first_stage [inst_name [lindex $main $head 3]]]} {
    incr head
  }
  if {$head >= [llength $main]} {
    flow_fail "no core flop can begin a chain"
  }
  if {[llength $others] + 2 > $count / $::scan_chains} {
    flow_fail "[llength $others] flops of other clocks do not fit inside the first chain"
  }
  set keyed [concat [list [lindex $main $head]] $others [lreplace $main $head $head]]
  set ordered [lmap item $keyed { lindex $item 3 }]
  set clocks [lmap item $keyed { lindex $item 4 }]

  # Write the chain order for the shift simulation.
  set chain_list $::results_dir/scan_chains.txt
  set list_out [open $chain_list w]
  puts $list_out "# chain kind instance clock"

  set lockup [[ord::get_db] findMaster $::lockup_latch]
  set latches 0
  set start 0
  set lengths {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set length [expr {$count / $::scan_chains + ($chain < $count % $::scan_chains)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    set member_clocks [lrange $clocks $start [expr {$start + $length - 1}]]
    set members [keep_ends_off_synchronizers $members]
    set start [expr {$start + $length}]
    lappend lengths $length

    set previous [scan_port_net scan_in\[$chain\]]
    set previous_clock ""
    foreach inst $members {
      set clock [flop_clock $inst]
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        set previous [insert_lockup $lockup $previous $previous_inst $chain $latches]
        puts $list_out "$chain latch scan_lockup_${chain}_$latches $previous_clock"
        incr latches
      }
      [$inst findITerm SI] connect $previous
      puts $list_out "$chain flop [inst_name $inst] $clock"
      set previous [scan_output_net $inst]
      set previous_inst $inst
      set previous_clock $clock
    }
    connect_scan_out $chain $previous
  }
  close $list_out
  flow_log "stitched $count flops into $::scan_chains chains of [lindex [lsort -integer $lengths] 0] to [lindex [lsort -integer $lengths] end], with $latches lockup latches, order in $chain_list"
}

# Move a synchronizer's first stage away from either end of a chain.
proc keep_ends_off_synchronizers {members} {
  set last [expr {[llength $members] - 1}]
  foreach end [list 0 $last] step {1 -1} {
    set index $end
    while {[regexp $::sync_first_stage [inst_name [lindex $members $index]]]} {
      incr index $step
      if {$index < 0 || $index > $last} {
        flow_fail "a chain holds only synchronizer first stages"
      }
    }
    if {$index != $end} {
      set swap [lindex $members $index]
      lset members $index [lindex $members $end]
      lset members $end $swap
    }
  }
  return $members
}

# The net on a flop's QN, made if the flop's output is open.
proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [db_block] [$inst getName]_scan_qn]
    $iterm connect $net
  }
  return $net
}

# A latch transparent while the launching clock is low holds the data until
# the next flop's edge.
proc insert_lockup {master data launcher chain index} {
  set block [db_block]
  set name scan_lockup_${chain}_$index
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect [inst_pin_net $launcher CLK]
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  lassign [$launcher getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $out
}

# Drive scan_out from the chain's last flop, and drop the tie cell that
# synthesis left on the port.
proc connect_scan_out {chain net} {
  set bterm [[db_block] findBTerm scan_out\[$chain\]]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads 0
    set drivers {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach driver $drivers {
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}
