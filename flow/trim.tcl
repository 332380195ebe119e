# Clock trim stage: the routed tree's cells and delays

source flow/lib.tcl
source flow/[flow_env DESIGN_NAME]/setup.tcl
source flow/incremental.tcl

# Time the functional mode at SS on sign-off's own kind of extraction of the
# routed layout, where the tree's insertion is judged.
set ::clock_tree_built 1
read_stage routed
file delete -force $results_dir/trimmed.spef
# A database taken again from a final one has fillers, which would lock the
# sized cells in place: a later stage fills the rows again.
remove_fillers
set spef [extract_stage routed]
read_parasitics $spef
report_stage trim_start
set block [db_block]
set db [ord::get_db]

# Take every cell that drives a clock net to SLVT. The tree was built of LVT
# buffers and RVT gates, and the SLVT twins share their footprints, so the
# routed wires stay valid.
set swapped 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    set twin [regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL}]
    if {$twin eq $name} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      flow_fail "no SLVT twin $twin of clock cell [$inst getName]"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $held
    incr swapped
  }
}
flow_log "trim: $swapped clock cells taken to SLVT"

set clock_trim_insertion 368.0
set clock_trim_skew 56.0

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Walk the core clock's tree from its pin, noting every clock cell above each
# register's clock pin, root first. Clock gates' own pins and the SRAMs are no
# registers here, as in the clock check. Each sink is its arrival at SS, the
# cells above it and its pin.
proc clock_sinks {block} {
  set sinks {}
  set queue [list [list [[$block findBTerm clk_core] getNet] {}]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net path
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[regexp {^(BUF|ICG)} [$master getName]]} {
        set output [driven_net $inst]
        if {$output ne "NULL"} {
          lappend queue [list $output [concat $path [list [$inst getName]]]]
        }
      } else {
        set pin [get_pins "[inst_name $inst]/[[$iterm getMTerm] getName]"]
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
          lappend sinks [list $arrival $path $pin]
        }
      }
    }
  }
  return $sinks
}

# Read the sinks' arrivals again after a change of cells, and return the
# earliest, the latest and the cells above the latest
proc sink_span {sinks} {
  set low 1e9
  set high -1e9
  set latest {}
  foreach sink $sinks {
    lassign $sink old path pin
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    if {$arrival > $high} {
      set high $arrival
      set latest $path
    }
  }
  return [list $low $high $latest]
}

# Swap an instance's master, through its dont-touch mark
proc swap_cell {inst master} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $held
}

proc arrival_span {sinks removed} {
  set low 1e9
  set high -1e9
  set latest {}
  foreach sink $sinks {
    lassign $sink arrival path
    foreach name $path {
      if {[dict exists $removed $name]} {
        set arrival [expr {$arrival - [dict get $removed $name]}]
      }
    }
    set low [expr {min($low, $arrival)}]
    if {$arrival > $high} {
      set high $arrival
      set latest $path
    }
  }
  return [list $low $high $latest]
}

# Measure, choose and take out the delay buffers in passes, each on the
# extraction of the last, since a buffer taken out loads the cell above it.
set violations 0
set unrouted 0
set timed 0
for {set pass 1} {$pass <= 3} {incr pass} {
  if {$pass > 1} {
    save_stage trimmed
    read_parasitics [extract_stage trimmed]
  }
  set sinks [clock_sinks $block]

  # Measure each delay buffer's own delay, input to output
  set delay_of [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clock_delay* $name]} continue
    set in [get_property [get_pins "[inst_name $inst]/A"] arrival_max_rise]
    set out [get_property [get_pins "[inst_name $inst]/Y"] arrival_max_rise]
    dict set delay_of $name [expr {$out - $in}]
  }

  # Take out delay buffers while the latest register is over the target: the
  # buffer nearest to that register first, so that the fewest registers move,
  # and none that would spread the arrivals over the skew target. The estimate
  # that set them at the tree stage gave the far taps too little wire. The
  # targets stand 12 ps under the insertion limit and 4 ps under the skew
  # limit, for the wires routed again and the hold repair that follows. Where
  # routing already spread the arrivals over the skew target, a buffer may
  # go as long as the spread does not grow.
  set removed [dict create]
  lassign [arrival_span $sinks $removed] low high latest
  flow_log [format "trim: pass %d: registers reached from %.1f to %.1f ps" $pass $low $high]
  set spread_allowed [expr {max($clock_trim_skew, $high - $low)}]
  set barred [dict create]
  while {$high > $clock_trim_insertion} {
    set choice ""
    foreach name [lreverse $latest] {
      if {![dict exists $delay_of $name]} continue
      if {![dict exists $removed $name] && ![dict exists $barred $name]} {
        set choice $name
        break
      }
    }
    if {$choice eq ""} break
    dict set removed $choice [dict get $delay_of $choice]
    lassign [arrival_span $sinks $removed] new_low new_high new_latest
    if {$new_high - $new_low > $spread_allowed} {
      dict unset removed $choice
      dict set barred $choice 1
      continue
    }
    lassign [list $new_low $new_high $new_latest] low high latest
  }
  flow_log [format "trim: %d of %d delay buffers to take out, registers then from %.1f to %.1f ps" \
    [dict size $removed] [dict size $delay_of] $low $high]

  if {[dict size $removed] == 0} {
    set timed 1
    break
  }
  set timed 0

  # Take out the buffers: their loads join the input net, whose wires are then
  # routed again
  global_route -start_incremental
  set rerouted {}
  dict for {name delay} $removed {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [driven_net $inst]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    set held {}
    foreach object [concat [list $inst $input $output] [lmap iterm $loads { $iterm getInst }]] {
      if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    if {[$output getWire] ne "NULL"} {
      odb::dbWire_destroy [$output getWire]
    }
    set held [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $held $inst] $output]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    foreach object $held {
      $object setDoNotTouch 1
    }
    lappend rerouted [$input getName]
  }
  set rerouted [lsort -unique $rerouted]
  flow_log "trim: [dict size $removed] delay buffers taken out; routing [llength $rerouted] nets again"
  # Accept the global route's overflow of a track here and there, which
  # detailed routing resolves, since its violations are counted. The clock
  # nets that take in a buffer's loads keep their double width and spacing.
  lassign [route_again $rerouted trim] overflow violations unrouted
  flow_log "trim: pass $pass routed with $overflow gcell edges over capacity, $violations router violations and $unrouted unrouted nets"
}
save_stage trimmed
if {!$timed || ![file exists $results_dir/trimmed.spef]} {
  read_parasitics [extract_stage trimmed]
}

# Size the clock cells above the latest registers. The delay buffers that are
# left each hold a whole spine or branch back against the others, so that
# taking one out spreads the arrivals, and the arrivals stand as a wall below
# the latest register, so that no one cell moves the latest by much. So each
# round takes, above every register over the target, the nearest clock gate,
# leaf buffer and delay buffer one size up, times the whole tree on the routed
# wires, and keeps the round only while the latest register comes earlier and
# the arrivals keep within the skew target, or do not spread further where
# they start over it. A gate of more drive also loads its leaf more, so a
# later round can lose what an earlier one won.
set clock_size_next [dict create \
  ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL \
  BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL \
  BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL]
proc sizing_kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return gate
  } elseif {[string match clock_leaf* $name]} {
    return leaf
  } elseif {[string match clock_delay* $name]} {
    return delay
  }
  return ""
}
set sinks [clock_sinks $block]
lassign [sink_span $sinks] low high latest
flow_log [format "trim: sizing from %.1f to %.1f ps" $low $high]
set spread_allowed [expr {max($clock_trim_skew, $high - $low)}]
set sized [dict create]
for {set round 1} {$round <= 4 && $high > $clock_trim_insertion} {incr round} {
  set chosen [dict create]
  set late 0
  foreach sink $sinks {
    lassign $sink old path pin
    if {[get_property $pin arrival_max_rise] <= $clock_trim_insertion} continue
    incr late
    set kinds {}
    foreach name [lreverse $path] {
      set inst [$block findInst $name]
      set kind [sizing_kind $inst]
      if {$kind ne "" && $kind ni $kinds} {
        lappend kinds $kind
        dict set chosen $name $inst
      }
    }
  }
  set undo {}
  dict for {name inst} $chosen {
    set master [[$inst getMaster] getName]
    if {![dict exists $clock_size_next $master]} continue
    lappend undo $inst $master
    swap_cell $inst [$db findMaster [dict get $clock_size_next $master]]
  }
  lassign [sink_span $sinks] new_low new_high new_latest
  flow_log [format "trim: round %d: %d registers over %.1f ps, %d cells one size up, registers then from %.1f to %.1f ps" \
    $round $late $clock_trim_insertion [expr {[llength $undo] / 2}] $new_low $new_high]
  if {[llength $undo] == 0 || $new_high > $high - 0.2 || $new_high - $new_low > $spread_allowed} {
    foreach {inst master} $undo {
      swap_cell $inst [$db findMaster $master]
    }
    flow_log "trim: round $round undone"
    break
  }
  foreach {inst master} $undo {
    if {![dict exists $sized [$inst getName]]} {
      dict set sized [$inst getName] $master
    }
  }
  lassign [list $new_low $new_high $new_latest] low high latest
}
flow_log [format "trim: %d clock cells sized up, registers from %.1f to %.1f ps" [dict size $sized] $low $high]

# Place and route the sized cells: back to their first sizes for the
# incremental route to see the change, then sized again, legalized with every
# other cell locked, and their nets routed again
if {[dict size $sized] > 0} {
  set final_masters [dict create]
  dict for {name master} $sized {
    set inst [$block findInst $name]
    dict set final_masters $name [$inst getMaster]
    swap_cell $inst [$db findMaster $master]
  }
  global_route -start_incremental
  dict for {name master} $final_masters {
    swap_cell [$block findInst $name] $master
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $sized [$inst getName]]} {
      lappend locked $inst
    }
  }
  legalize_around $locked
  set nets [dict create]
  dict for {name master} $sized {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  flow_log "trim: routing [dict size $nets] nets of the sized cells again"
  lassign [route_again [dict keys $nets] trim_size] overflow violations unrouted
  flow_log "trim: sizing routed with $overflow gcell edges over capacity, $violations router violations and $unrouted unrouted nets"
  save_stage trimmed
  read_parasitics [extract_stage trimmed]
  lassign [sink_span $sinks] low high latest
  flow_log [format "trim: registers reached from %.1f to %.1f ps once sized and routed" $low $high]
}

if {$violations > 0 || $unrouted > 0} {
  flow_fail "the trim stage left $violations router violations and $unrouted unrouted nets"
}
