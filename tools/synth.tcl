# Orrisroot-TBM synthesis

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $results $reports

set_thread_count $::env(NUM_CORES)

# Read LVT first: it sets the units and alone gives the flops and clock cells.
foreach vt {LVT RVT SLVT} {
  read_liberty [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}

# Read the SRAMs last, because their Liberty is in ns and pF.
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# Bar flops without a scan twin, flops and latches of the other Vts, scan flops and
# inferred gates. The scan flops come in after the floorplan.
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
  DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
  SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Price SLVT leakage up, so that its share of cells stays well under the limit after repair.
set_layout_estimate -figures [list leak_price $::env(SYNTH_SLVT_LEAK_PRICE)]

# Keep every register under its RTL name and polarity, for the RTL check and eqcheck.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /

# For the count by unit, keep each unit's module apart.
set tag ""
if {[info exists ::env(SYNTH_KEEP_UNITS)] && $::env(SYNTH_KEEP_UNITS) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP_UNITS)
  set tag _units
}

# Set the top's parameters, such as LANES for a trial count.
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach setting $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $setting
  }
}

read_rtl -top $top -include $::env(RTL_DIR) {*}$parameters {*}$::env(RTL_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Keep every instantiated clock gate, the always-enabled ones too.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Keep the three reset synchronizers' bypass cells as instantiated.
set bypass [get_cells -hierarchical -filter "full_name =~ */u_bypass_*"]
puts "synth: [llength $bypass] reset bypass cells kept"
if {[llength $bypass] != 6} {
  error "synth: expected 6 reset bypass cells, found [llength $bypass]"
}
set_dont_touch $bypass

# Write the inner stages, which guide the equivalence check.
synthesize -stages $results/synth${tag}_stages
report_results
report_results > $reports/synth${tag}_results.txt
report_checks -path_count 20 > $reports/synth${tag}_checks.txt
report_cell_usage -flat > $reports/synth${tag}_cells.txt
report_cell_usage > $reports/synth${tag}_modules.txt
write_netlist $results/synth${tag}.v

# Count cells and area by unit, and the share of each Vt.
set count [dict create]
set area [dict create]
set flavor [dict create L 0 R 0 SL 0]
set total 0
foreach cell [get_cells -hierarchical *] {
  set path [split [get_full_name $cell] /]
  set unit [lindex $path 0]
  if {[llength $path] == 1} {
    set unit (top)
  }
  dict incr count $unit
  set cell_area [get_property $cell area]
  if {![dict exists $area $unit]} {
    dict set area $unit 0.0
  }
  dict set area $unit [expr {[dict get $area $unit] + $cell_area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> vt]} {
    dict incr flavor $vt
  }
  incr total
}
set out [open $reports/synth${tag}_units.txt w]
puts $out [format "%-28s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $count]] {
  puts $out [format "%-28s %8d %12.1f" $unit [dict get $count $unit] [dict get $area $unit]]
}
puts $out [format "%-28s %8d" total $total]
dict for {vt n} $flavor {
  puts $out [format "vt %-25s %8d %11.1f%%" $vt $n [expr {100.0 * $n / max($total, 1)}]]
}
close $out
set in [open $reports/synth${tag}_units.txt]
puts [read $in]
close $in
