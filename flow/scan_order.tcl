# Scan order behind the clock tree

# Reorder each chain's flops so that neighbours share a leaf of the clock tree.
# A shift path between two leaves sees the skew and the variation of their
# separate branches, and a stitch by location alone left half of the scan
# inputs needing hold buffers behind the tree. The members of a chain and its
# two ends stay, and so does the order of the leaves along the first stitch.
# Chains with a lockup latch are left as they are.
proc reorder_scan_chains {} {
  set chain_list $::results_dir/scan_chains.txt
  set new_list $::results_dir/scan_chains_cts.txt
  if {![file exists $chain_list]} {
    flow_fail "no chain list $chain_list"
  }
  set in [open $chain_list]
  set chains [dict create]
  foreach line [split [read $in] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    dict lappend chains [lindex $line 0] [lrange $line 1 3]
  }
  close $in

  set block [db_block]
  set moved 0
  set before 0
  set after 0
  set out [open $new_list w]
  puts $out "# chain kind instance clock"
  dict for {chain items} $chains {
    set kinds [lsort -unique [lmap item $items { lindex $item 0 }]]
    set insts {}
    foreach item $items {
      set inst [$block findInst [lindex $item 1]]
      if {$inst eq "NULL"} {
        flow_fail "chain $chain lists [lindex $item 1], which the design lacks"
      }
      lappend insts $inst
    }
    if {$kinds ne "flop"} {
      foreach item $items {
        puts $out "$chain [join $item { }]"
      }
      continue
    }

    # Group the middle flops by leaf net, in the order each leaf first appears.
    set leaves {}
    set groups [dict create]
    foreach inst [lrange $insts 1 end-1] {
      set leaf [[inst_pin_net $inst CLK] getName]
      if {![dict exists $groups $leaf]} {
        lappend leaves $leaf
      }
      dict lappend groups $leaf $inst
    }
    set order [list [lindex $insts 0]]
    foreach leaf $leaves {
      lappend order {*}[dict get $groups $leaf]
    }
    lappend order [lindex $insts end]

    # Count the leaf changes along the chain before and after.
    foreach list [list $insts $order] counter {before after} {
      set previous ""
      foreach inst $list {
        set leaf [[inst_pin_net $inst CLK] getName]
        if {$previous ne "" && $leaf ne $previous} {
          incr $counter
        }
        set previous $leaf
      }
    }

    # Stitch again from the second flop on.
    for {set index 1} {$index < [llength $order]} {incr index} {
      set inst [lindex $order $index]
      set si [$inst findITerm SI]
      set want [scan_output_net [lindex $order [expr {$index - 1}]]]
      if {[$si getNet] ne $want} {
        $si disconnect
        $si connect $want
        incr moved
      }
    }
    foreach inst $order item $items {
      puts $out "$chain flop [inst_name $inst] [lindex $item 2]"
    }
  }
  close $out
  remove_unloaded_buffers
  flow_log "reordered the chains by clock leaf: $moved scan inputs moved, leaf changes along the chains $before before and $after after, order in $new_list"
}

# Take out buffers left with no load by the new stitch, and their nets.
proc remove_unloaded_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[db_block] getInsts] {
      set master [$inst getMaster]
      if {![regexp {^(BUF|HB)} [$master getName]]} continue
      set iterm [$inst findITerm Y]
      if {$iterm eq "NULL"} continue
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
        if {[$net getSigType] in {CLOCK POWER GROUND}} continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  flow_log "removed $removed buffers left without a load"
}
