# Kit update cells

set eco_name_pattern {^(.+)_ASAP7_75t_(L|R|SL|SRAM)$}

# Truth table of a Liberty function, one digit a row with the first input as
# the lowest bit, or "" where the function names a state or internal pin.
proc eco_truth_table {function inputs} {
  set pattern {[A-Za-z_][A-Za-z0-9_]*}
  if {$function eq ""} {
    return ""
  }
  foreach name [regexp -all -inline $pattern $function] {
    if {$name ni $inputs} {
      return ""
    }
  }
  set text [regsub -all $pattern [string map {* " && " + " || "} $function] {$value(&)}]
  set table ""
  for {set row 0} {$row < (1 << [llength $inputs])} {incr row} {
    set bits $row
    foreach name $inputs {
      set value($name) [expr {$bits & 1}]
      set bits [expr {$bits >> 1}]
    }
    append table [expr $text]
  }
  return $table
}

# Read each library cell once by name: inputs, output tables, footprint, Vt and
# whether any corner's Liberty bars it.
proc eco_read_cells {} {
  set cells [dict create]
  foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    set barred [get_property $cell dont_use]
    if {[dict exists $cells $name]} {
      if {$barred} {
        dict set cells $name barred 1
      }
      continue
    }
    set inputs {}
    set functions {}
    foreach pin [get_lib_pins -of_objects $cell] {
      switch [get_property $pin direction] {
        input {lappend inputs [get_name $pin]}
        output {lappend functions [get_name $pin] [get_property $pin function]}
      }
    }
    set inputs [lsort $inputs]
    set outputs [dict create]
    foreach {pin function} $functions {
      dict set outputs $pin [eco_truth_table $function $inputs]
    }
    set combinational [expr {[dict size $outputs] > 0 && "" ni [dict values $outputs]}]
    set master [[ord::get_db] findMaster $name]
    set width [expr {$master eq "NULL" ? 0 : [$master getWidth]}]
    set base $name
    set vt ""
    regexp $::eco_name_pattern $name -> base vt
    dict set cells $name [dict create barred $barred inputs $inputs outputs $outputs \
      combinational $combinational width $width base $base vt $vt]
  }
  return $cells
}

# Mark the cells that the flow may place now, after its own bars.
proc eco_mark_allowed {cells} {
  foreach name [dict keys $cells] {
    dict set cells $name allowed 1
  }
  foreach cell [get_lib_cells *] {
    if {[get_property $cell dont_use]} {
      dict set cells [get_name $cell] allowed 0
    }
  }
  return $cells
}

proc eco_banned_names {cells} {
  set names {}
  dict for {name cell} $cells {
    if {[dict get $cell barred]} {
      lappend names $name
    }
  }
  return [lsort $names]
}

# Rank of a Vt against the banned cell's: its own first, then the nearest.
proc eco_vt_rank {from to} {
  set order {SL L R}
  set distance [expr {abs([lsearch $order $from] - [lsearch $order $to])}]
  return [expr {$to eq $from ? 0 : 2 * $distance - ([lsearch $order $to] < [lsearch $order $from])}]
}

# The allowed cell of the same pins and function, nearest in Vt and then in
# width, so that a same-footprint swap wins where the kit has one.
proc eco_replacement {cells name} {
  set banned [dict get $cells $name]
  if {![dict get $banned combinational]} {
    return ""
  }
  set keys {}
  foreach candidate [dict keys $cells] {
    set cell [dict get $cells $candidate]
    if {![dict get $cell allowed] || ![dict get $cell combinational] || [dict get $cell width] == 0} continue
    if {[dict get $cell inputs] ne [dict get $banned inputs] || [dict get $cell outputs] ne [dict get $banned outputs]} continue
    set width [dict get $cell width]
    lappend keys [list [eco_vt_rank [dict get $banned vt] [dict get $cell vt]] \
      [expr {$width == [dict get $banned width] ? 0 : 1}] $width $candidate]
  }
  return [lindex [lsort -dictionary $keys] 0 end]
}

# Tables of majority and parity over three inputs.
proc eco_three_input_tables {} {
  set majority ""
  set parity ""
  for {set row 0} {$row < 8} {incr row} {
    set ones [expr {($row & 1) + (($row >> 1) & 1) + (($row >> 2) & 1)}]
    append majority [expr {$ones >= 2}]
    append parity [expr {$ones & 1}]
  }
  return [list $majority $parity]
}

proc eco_inverted {table} {
  return [string map {0 1 1 0} $table]
}

# Gates of allowed base cells for a banned cell without an equivalent, each as
# base, output net and pin-net pairs. Nets i1 to i3 are the banned cell's
# inputs and carry and sum or out its outputs. Only majority gates and full
# adders are known, whose outputs are symmetric in the inputs, so that any
# input may take any role, and i3 passes the fewest gates.
proc eco_decomposition {cells name} {
  set cell [dict get $cells $name]
  set inputs [dict get $cell inputs]
  set outputs [dict get $cell outputs]
  if {[llength $inputs] != 3 || ![dict get $cell combinational]} {
    return ""
  }
  lassign [eco_three_input_tables] majority parity
  # Split a majority gate as i3 and (i1 or i2), or (i1 and i2), so that i3
  # passes one fast gate. A single AOI222xp33 in its place, with its stack of
  # three, made the prioritization's chains of majority gates the worst paths.
  if {[dict size $outputs] == 1} {
    set table [lindex [dict values $outputs] 0]
    set gates [list [list OR2x2 either {A i1 B i2}] [list AND2x2 both {A i1 B i2}]]
    set pins {A1 i3 A2 either B both}
    if {$table eq $majority} {
      return [lappend gates [list AO21x2 out $pins]]
    }
    if {$table eq [eco_inverted $majority]} {
      return [lappend gates [list AOI21xp5 out $pins]]
    }
    return ""
  }
  if {[dict size $outputs] != 2} {
    return ""
  }
  set gates [list [list XOR2xp5 half {A i1 B i2}]]
  foreach table [dict values $outputs] {
    switch -- $table \
      $majority {lappend gates [list AO22x1 carry {A1 i1 A2 i2 B1 i3 B2 half}]} \
      [eco_inverted $majority] {lappend gates [list AOI22xp5 carry {A1 i1 A2 i2 B1 i3 B2 half}]} \
      $parity {lappend gates [list XOR2xp5 sum {A half B i3}]} \
      [eco_inverted $parity] {lappend gates [list XNOR2xp5 sum {A half B i3}]} \
      default {return ""}
  }
  return $gates
}

# The banned cell's pin for each role of its decomposition.
proc eco_roles {cells name} {
  set cell [dict get $cells $name]
  lassign [eco_three_input_tables] majority parity
  set roles [dict create]
  foreach pin [dict get $cell inputs] role {i1 i2 i3} {
    dict set roles $role $pin
  }
  dict for {pin table} [dict get $cell outputs] {
    if {[dict size [dict get $cell outputs]] == 1} {
      dict set roles out $pin
    } elseif {$table in [list $majority [eco_inverted $majority]]} {
      dict set roles carry $pin
    } else {
      dict set roles sum $pin
    }
  }
  return $roles
}

# The allowed cell of a base name nearest in Vt to the banned cell's.
proc eco_base_cell {cells base vt} {
  set best ""
  foreach candidate [lsort [dict keys $cells]] {
    set cell [dict get $cells $candidate]
    if {[dict get $cell base] ne $base || ![dict get $cell allowed]} continue
    set rank [eco_vt_rank $vt [dict get $cell vt]]
    if {$best eq "" || $rank < [lindex $best 0]} {
      set best [list $rank $candidate]
    }
  }
  if {$best eq ""} {
    flow_fail "no allowed cell of base $base"
  }
  return [lindex $best 1]
}

# Prove a decomposition by its truth tables against the banned cell's outputs.
proc eco_prove {cells name gates masters} {
  set cell [dict get $cells $name]
  set roles [eco_roles $cells $name]
  for {set row 0} {$row < 8} {incr row} {
    set value(i1) [expr {$row & 1}]
    set value(i2) [expr {($row >> 1) & 1}]
    set value(i3) [expr {($row >> 2) & 1}]
    foreach gate $gates master $masters {
      lassign $gate base output pins
      set gate_cell [dict get $cells $master]
      set index 0
      set bit 0
      foreach pin [dict get $gate_cell inputs] {
        set index [expr {$index | ($value([dict get $pins $pin]) << $bit)}]
        incr bit
      }
      set value($output) [string index [lindex [dict values [dict get $gate_cell outputs]] 0] $index]
    }
    set index 0
    foreach role {i1 i2 i3} bit {0 1 2} {
      set index [expr {$index | ($value($role) << $bit)}]
    }
    dict for {role pin} $roles {
      if {$role in {i1 i2 i3} || ![info exists value($role)]} continue
      if {$value($role) ne [string index [dict get $cell outputs $pin] $index]} {
        flow_fail "decomposition of $name into $masters differs on $pin in row $row"
      }
    }
  }
}

# A net that reaches a pin or port besides the given instance's own.
proc eco_net_used {net inst} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      return 1
    }
  }
  return 0
}

# The banned cell's inputs in role order, the one with the least setup slack
# last, where it reaches only the last gate of each output.
proc eco_input_order {inst pins by_slack} {
  if {!$by_slack} {
    return $pins
  }
  set keyed {}
  foreach pin $pins {
    set slack [get_property [get_pins [inst_name $inst]/$pin] slack_max]
    if {![string is double -strict $slack]} {
      set slack 1e30
    }
    lappend keyed [list $slack $pin]
  }
  return [lmap entry [lsort -real -decreasing -index 0 $keyed] {lindex $entry 1}]
}

# Take out one banned instance and put its decomposition in its place, with
# the gates side by side from its origin for legalization to settle. Gates
# whose outputs nothing reads are left out.
proc eco_decompose {cells inst gates masters inputs} {
  set block [db_block]
  set roles [eco_roles $cells [[$inst getMaster] getName]]
  foreach role {i1 i2 i3} pin $inputs {
    set net($role) [[$inst findITerm $pin] getNet]
    if {$net($role) eq "NULL"} {
      flow_fail "[$inst getName] has no net on input $pin"
    }
  }
  set needed {}
  foreach role {carry sum out} {
    if {[dict exists $roles $role]} {
      set net($role) [[$inst findITerm [dict get $roles $role]] getNet]
      if {[eco_net_used $net($role) $inst]} {
        lappend needed $role
      }
    }
  }
  set kept {}
  foreach gate [lreverse $gates] master [lreverse $masters] {
    lassign $gate base output pins
    if {$output in $needed} {
      lappend needed {*}[dict values $pins]
      set kept [linsert $kept 0 [list $output $pins $master]]
    }
  }

  # place the gates from the banned instance's origin
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set prefix [$inst getName]
  odb::dbInst_destroy $inst
  set added {}
  foreach gate $kept {
    lassign $gate output pins master
    if {![info exists net($output)]} {
      set net($output) [odb::dbNet_create $block ${prefix}_eco_${output}_y]
    }
    set new [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_eco_$output]
    if {$status ne "NONE"} {
      $new setOrient $orient
      $new setLocation $x $y
      $new setPlacementStatus PLACED
      incr x [[$new getMaster] getWidth]
    }
    foreach {pin role} $pins {
      [$new findITerm $pin] connect $net($role)
    }
    [$new findITerm [lindex [dict keys [dict get $cells $master outputs]] 0]] connect $net($output)
    lappend added [$new getName]
  }
  return $added
}

# Replace every banned instance: a swap to its replacement where the kit has
# one, else its decomposition. Returns the swaps by masters, and the removed
# and added instances.
proc eco_replace_banned {cells by_slack} {
  set swaps [dict create]
  set removed {}
  set added {}
  set targets {}
  foreach inst [[db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $cells $name] && [dict get $cells $name barred]} {
      lappend targets $inst
    }
  }

  # plan each banned master once, and order the inputs of each split before
  # any edit, since every edit sends the timer to work again
  foreach inst $targets {
    set name [[$inst getMaster] getName]
    if {![info exists plan($name)]} {
      set replacement [eco_replacement $cells $name]
      if {$replacement ne ""} {
        set plan($name) [list swap $replacement]
      } else {
        set gates [eco_decomposition $cells $name]
        if {$gates eq ""} {
          flow_fail "$name has neither an allowed equivalent nor a known decomposition"
        }
        set masters [lmap gate $gates {eco_base_cell $cells [lindex $gate 0] [dict get $cells $name vt]}]
        eco_prove $cells $name $gates $masters
        set plan($name) [list split $gates $masters]
      }
      flow_log "plan for $name: $plan($name)"
    }
    if {[lindex $plan($name) 0] eq "split"} {
      set roles [eco_roles $cells $name]
      set order($inst) [eco_input_order $inst [lmap role {i1 i2 i3} {dict get $roles $role}] $by_slack]
    }
  }

  foreach inst $targets {
    set name [[$inst getMaster] getName]
    lassign $plan($name) kind first second
    if {$kind eq "swap"} {
      if {![$inst swapMaster [[ord::get_db] findMaster $first]]} {
        flow_fail "swapMaster of [$inst getName] to $first failed"
      }
      dict lappend swaps "$name $first" [$inst getName]
    } else {
      lappend removed [$inst getName]
      lappend added {*}[eco_decompose $cells $inst $first $second $order($inst)]
    }
  }
  return [list $swaps $removed $added]
}

# Fail on any instance of a banned master.
proc eco_check_none_banned {cells} {
  set left [dict create]
  foreach inst [[db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $cells $name] && [dict get $cells $name barred]} {
      dict incr left $name
    }
  }
  if {[dict size $left] > 0} {
    flow_fail "banned instances left: $left"
  }
  flow_log "no banned instance left"
}
