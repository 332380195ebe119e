# Clock trim stage: the routed tree's cells and delays

source flow/lib.tcl
source flow/[flow_env DESIGN_NAME]/setup.tcl

# Time the functional mode at SS on sign-off's own kind of extraction of the
# routed layout, where the tree's insertion is judged.
set ::clock_tree_built 1
read_stage routed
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

proc arrival_span {sinks removed} {
  set low 1e9
  set high -1e9
  set latest {}
  foreach sink $sinks {
    lassign $sink arrival delays
    foreach name $delays {
      if {[dict exists $removed $name]} {
        set arrival [expr {$arrival - [dict get $removed $name]}]
      }
    }
    set low [expr {min($low, $arrival)}]
    if {$arrival > $high} {
      set high $arrival
      set latest $delays
    }
  }
  return [list $low $high $latest]
}

# Measure, choose and take out the delay buffers in passes, each on the
# extraction of the last, since a buffer taken out loads the cell above it.
set violations 0
set unrouted 0
for {set pass 1} {$pass <= 3} {incr pass} {
  if {$pass > 1} {
    save_stage trimmed
    read_parasitics [extract_stage trimmed]
  }
  # Walk the core clock's tree from its pin, noting the delay buffers above
  # each register's clock pin. Clock gates' own pins and the SRAMs are no
  # registers here, as in the clock check.
  set sinks {}
  set queue [list [list [[$block findBTerm clk_core] getNet] {}]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net delays
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[regexp {^(BUF|ICG)} [$master getName]]} {
        set below $delays
        if {[string match clock_delay* [$inst getName]]} {
          lappend below [$inst getName]
        }
        set output [driven_net $inst]
        if {$output ne "NULL"} {
          lappend queue [list $output $below]
        }
      } else {
        set pin [get_pins "[inst_name $inst]/[[$iterm getMTerm] getName]"]
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
          lappend sinks [list $arrival $delays]
        }
      }
    }
  }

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
  # limit, for the wires routed again and the hold repair that follows.
  set removed [dict create]
  lassign [arrival_span $sinks $removed] low high latest
  flow_log [format "trim: pass %d: registers reached from %.1f to %.1f ps" $pass $low $high]
  set barred [dict create]
  while {$high > $clock_trim_insertion} {
    set choice ""
    foreach name [lreverse $latest] {
      if {![dict exists $removed $name] && ![dict exists $barred $name]} {
        set choice $name
        break
      }
    }
    if {$choice eq ""} break
    dict set removed $choice [dict get $delay_of $choice]
    lassign [arrival_span $sinks $removed] new_low new_high new_latest
    if {$new_high - $new_low > $clock_trim_skew} {
      dict unset removed $choice
      dict set barred $choice 1
      continue
    }
    lassign [list $new_low $new_high $new_latest] low high latest
  }
  flow_log [format "trim: %d of %d delay buffers to take out, registers then from %.1f to %.1f ps" \
    [dict size $removed] [dict size $delay_of] $low $high]

  if {[dict size $removed] == 0} break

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
  foreach name $rerouted {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  flow_log "trim: [dict size $removed] delay buffers taken out; routing [llength $rerouted] nets again"
  # Accept the global route's overflow of a track here and there, which
  # detailed routing resolves, since its violations are counted. The clock
  # nets that take in a buffer's loads keep their double width and spacing.
  set congestion_report [file normalize $reports_dir/trim_congestion.rpt]
  file delete -force $congestion_report
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
  set overflow 0
  if {[file exists $congestion_report]} {
    set in [open $congestion_report]
    set overflow [regexp -all -line {^violation type:} [read $in]]
    close $in
  }
  flow_log "trim: pass $pass routed globally with $overflow gcell edges over capacity"
  lassign [route_in_detail [file normalize $reports_dir/trim_drc.rpt]] violations unrouted
  flow_log "trim: pass $pass routed, $violations router violations and $unrouted unrouted nets"
}
save_stage trimmed

if {$violations > 0 || $unrouted > 0} {
  flow_fail "the trim stage left $violations router violations and $unrouted unrouted nets"
}
