# Incremental routing shared by the trim stage and the ECO

# End an incremental global route, accepting an overflow of a track here and
# there, which detailed routing resolves, and return the number of gcell edges
# over capacity from the route's congestion report
proc end_incremental_route {label} {
  set report [file normalize $::reports_dir/${label}_congestion.rpt]
  file delete -force $report
  global_route -end_incremental -allow_congestion -congestion_report_file $report
  set overflow 0
  if {[file exists $report]} {
    set in [open $report]
    set overflow [regexp -all -line {^violation type:} [read $in]]
    close $in
  }
  return $overflow
}

# Destroy the wires of the named nets, end the incremental global route and
# route in detail. Returns the gcell edges over capacity, the router's
# violations and the nets left without wire.
proc route_again {names label} {
  foreach name $names {
    set net [[db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set overflow [end_incremental_route $label]
  lassign [route_in_detail [file normalize $::reports_dir/${label}_drc.rpt]] violations unrouted
  return [list $overflow $violations $unrouted]
}
