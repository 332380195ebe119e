# Pin order writer

source flow/lib.tcl
source flow/[flow_env DESIGN_NAME]/setup.tcl
set def_file [flow_env CHECK_DEF]
set out_file [flow_env PIN_ORDER_FILE]

read_layout_views
read_def $def_file
set block [db_block]
set die [$block getDieArea]
set die_x0 [to_um [$die xMin]]
set die_y0 [to_um [$die yMin]]
set die_x1 [to_um [$die xMax]]
set die_y1 [to_um [$die yMax]]

# collect each signal pin's edge, layer and centre
set rows {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    flow_fail "[$bterm getName] has [llength $bpins] pins, one shape expected"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([to_um [$box xMin]] + [to_um [$box xMax]]) / 2}]
  set y [expr {([to_um [$box yMin]] + [to_um [$box yMax]]) / 2}]
  set distances [list [expr {$y - $die_y0}] south [expr {$die_y1 - $y}] north \
    [expr {$x - $die_x0}] west [expr {$die_x1 - $x}] east]
  set edge [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  set along [expr {$edge in {north south} ? $x : $y}]
  lappend rows [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
}

# Number the pins along each edge from its west or south end.
set out [open $out_file w]
puts $out "# Pin order of $design, written by flow/write_pin_order.tcl from the placed design."
puts $out "# Columns: pin, edge, place along the edge counted from its west or south end,"
puts $out "# layer, and the pin's centre in um from the die's lower left corner."
foreach edge {north east south west} {
  set order 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name layer x y
    puts $out [format "%-24s %-5s %4d %s %9.3f %9.3f" $name $edge $order $layer $x $y]
    incr order
  }
}
close $out
flow_log "wrote [llength $rows] pins to $out_file"
