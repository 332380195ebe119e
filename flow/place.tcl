# Placement stage

source flow/lib.tcl
source flow/scan.tcl
source flow/[flow_env DESIGN_NAME]/setup.tcl

read_stage floorplan

# first global placement, for the scan order
global_placement -timing_driven -density $place_density
stitch_scan_chains

# test_mode, held by case analysis, gets a buffer ahead of its wide fanout.
insert_buffer -net test_mode -buffer_cell $port_buffer -buffer_name test_mode_buffer -net_name test_mode_buffered

# rst_reg_n gets one too. The port buffers below leave the reset inputs to
# repair, which buffers rst_core_n for its fanout but left rst_reg_n, with its
# few loads, meeting logic directly, where no port may.
insert_buffer -net rst_reg_n -buffer_cell $port_buffer -buffer_name rst_reg_n_buffer -net_name rst_reg_n_buffered

# The buffer of a port that insert_buffer made: the one load of the port's
# net. dont_touch keeps repair from taking it out again.
proc port_load {name} {
  set iterms [[[[db_block] findBTerm $name] getNet] getITerms]
  if {[llength $iterms] != 1} {
    flow_fail "port $name has [llength $iterms] loads, not its buffer alone"
  }
  return [[lindex $iterms 0] getInst]
}
set inserted_buffers [list [[port_load test_mode] getName] [[port_load rst_reg_n] getName]]
set_dont_touch [get_cells $inserted_buffers]

# Give each switching output and each data input a buffer of its own between
# the port and the logic, since no port may meet logic directly. The port
# keeps its net, and with it the net's name, and the logic moves to a new net:
# a new net on the port would leave the port's name on the logic's net, and a
# netlist joins a port and a net of one name. dont_touch on an output's buffer
# keeps repair from swapping it for a slow hold buffer, as the repairs did to
# the ports' buffers before (one HB1xp67 cost an output 190 ps). An input's
# buffer is held the same way, and its port's own net stays free, so that
# repair can buffer a long wire from the pin: with that net held, the placer
# pulled some input buffers toward their logic and left up to 314 um of port
# wire that repair could not touch, and rlc_tuser[6] then had 323 ps of slew
# at SS against the 320 ps limit.
proc buffer_port {bterm master prefix} {
  set net [$bterm getNet]
  set name [$bterm getName]
  set plain [regsub -all {[][]} $name _]
  set buffer [odb::dbInst_create [db_block] $master ${prefix}_buffer_$plain]
  set logic_net [odb::dbNet_create [db_block] ${prefix}_$plain]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $logic_net
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    [$buffer findITerm A] connect $logic_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $logic_net
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return [$buffer getName]
}

set output_buffers {}
set input_buffers {}
set input_nets {}

set output_master [[ord::get_db] findMaster $output_buffer]
set input_master [[ord::get_db] findMaster $input_buffer]
foreach bterm [[db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set name [$bterm getName]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lappend output_buffers [buffer_port $bterm $output_master output]
  } elseif {[$bterm getIoType] eq "INPUT"} {
    set data 0
    foreach pattern $buffered_inputs {
      if {[string match $pattern $name]} {
        set data 1
      }
    }
    if {$data && [llength [$net getITerms]] > 0} {
      lappend input_buffers [buffer_port $bterm $input_master input]
      lappend input_nets [$net getName]
    }
  }
}
global_connect
set_dont_touch [get_cells $output_buffers]
set_dont_touch [get_cells $input_buffers]
flow_log "buffered [llength $output_buffers] outputs and [llength $input_nets] inputs"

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
