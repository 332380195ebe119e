# Placement stage

source flow/lib.tcl
source flow/scan.tcl
source flow/[flow_env DESIGN_NAME]/setup.tcl

read_stage floorplan

# first global placement, for the scan order
global_placement -timing_driven -density $place_density
stitch_scan_chains

# Leave the timed ports unbuffered. The repairs left port buffers weak, and one
# HB1xp67 cost an output 190 ps. test_mode, held by case analysis, still
# gets a buffer ahead of its wide fanout.
insert_buffer -net test_mode -buffer_cell $port_buffer -buffer_name test_mode_buffer -net_name test_mode_buffered

# Give each switching output a buffer that drives the port alone, since no
# port may meet logic directly. dont_touch keeps repair from taking it out or
# swapping it for a slow hold buffer.
set output_buffers {}
set output_master [[ord::get_db] findMaster $output_buffer]
foreach bterm [[db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set name [$bterm getName]
  set buffer [odb::dbInst_create [db_block] $output_master output_buffer_$name]
  set port_net [odb::dbNet_create [db_block] output_$name]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend output_buffers $name
}
set_dont_touch [get_cells [lmap name $output_buffers { string cat output_buffer_ $name }]]
flow_log "buffered [llength $output_buffers] output ports"

# Place again with the chains in.
global_placement -timing_driven -density $place_density -incremental

# Repair slews and loads, then setup, on the placement's wire estimate. The
# constraints carry the sign-off derates and uncertainty.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
run_hook before_repair
repair_timing -setup
detailed_placement

# Repair again on the legal placement. Legalizing moves some cells of late
# paths far (34 um at most), and their drivers were sized for the old place.
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Let the timer move the cells of late paths.
estimate_parasitics -placement
improve_placement -timing_only
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage placed

# Estimate routing on a copy, for the congestion map of the channels.
run_hook place/after_save
