# Orrisroot-TBM setup

set design orrisroot_tbm
set platform_dir [flow_env PLATFORM_DIR]
set results_dir [flow_env RESULTS_DIR]
set reports_dir [flow_env REPORTS_DIR]
file mkdir $results_dir $reports_dir
set sdc_file constraints/func.sdc
set shift_sdc_file constraints/shift.sdc

set_thread_count [flow_env NUM_CORES 8]

# libraries, slow corner
set vt_tags {L R SL}
set macro_masters {fakeram7_64x256 fakeram_256x128 fakeram_256x64}
set liberty_files {}
foreach vt {LVT RVT SLVT} {
  lappend liberty_files {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}

# Mark the SRAM views as macros in run-time copies. Port budgets count from
# the registers' mean clock arrival, which leaves macros out, and the layout
# tool knows a macro only by this attribute. Without it an SRAM's clock pin
# became the budgets' reference pin, unlike in sign-off.
set macro_liberty [dict create]
file mkdir $results_dir/liberty
foreach macro $macro_masters {
  set in [open $platform_dir/lib/NLDM/$macro.lib]
  set text [read $in]
  close $in
  set head [string first "cell($macro)" $text]
  set body [string first "\n" $text $head]
  if {$head < 0 || $body < 0} {
    flow_fail "found no cell $macro in its Liberty"
  }
  set text [string replace $text $body $body "\n    is_macro_cell : true;\n"]
  set copy $results_dir/liberty/$macro.lib
  set out [open $copy.[pid] w]
  puts -nonewline $out $text
  close $out
  file rename -force $copy.[pid] $copy
  dict set macro_liberty $macro $copy
  lappend liberty_files $copy
}

# libraries, fast corner, for the stages that repair hold, with the same
# releases as the slow corner; the SRAMs have one typical view for all
set fast_liberty_files {}
foreach vt {LVT RVT SLVT} {
  foreach {kind release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend fast_liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_${kind}_${vt}_FF_nldm_${release}.lib.gz
  }
  lappend fast_liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
lappend fast_liberty_files {*}[dict values $macro_liberty]

# libraries, typical corner, for the final report
set typical_liberty_files [string map {_FF_ _TT_} $fast_liberty_files]

# Bar flops without a scan twin, flops, latches and scan flops of the other
# Vts, and new clock gates, as synthesis does. Scan flops and lockup latches
# come in by script.
set dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL
  DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* ICG*_ASAP7_75t_*
}

# Bar SLVT buffers. Repeaters on long wires gain little from SLVT, and they
# made up half of the SLVT cells after the first repairs.
lappend dont_use BUF*_ASAP7_75t_SL

# Bar the fractional-drive inverters and buffers (INVxp33, INVxp67, the
# CKINVDC cells of fractional drive, and the hold buffers HB1xp67 to HB4xp67).
# The late kit update bans them, so repair adds none that the ECO must
# change: hold repair pads with plain buffers, and repair no longer builds
# the scan enable's tree of xp33 and xp67 inverters over long wires that
# broke the slew limit. Synthesis still maps some, which the ECO replaces.
lappend dont_use INVxp*_ASAP7_75t_* CKINVDCx*p*_ASAP7_75t_* HB*_ASAP7_75t_*
set port_buffer BUFx2_ASAP7_75t_L
set output_buffer BUFx4_ASAP7_75t_L
set input_buffer BUFx4_ASAP7_75t_L
set buffered_inputs {grant_* rlc_* enc*_tready reg_* scan_in*}

# outline
set utilization 0.62
set aspect 2.0
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set die_margin_x 1.08
set die_margin_y 2.16

# floorplan bands and channels for the outline of 220 x 440 um
set south_band 14.0
set min_channel 14.0
set min_band 8.0
set min_sliver 1.0
set prio_channel 14.28
set store_channel 27.75
set lane_strip 61.5

# memories by master and unit, with their expected counts
set store_banks {fakeram7_64x256 {^u_segment_store[./]} 16}
set output_banks {fakeram7_64x256 {^g_lane\[[0-9]+\][./]u_output_buffer[./]} -1}
set prio_banks {fakeram_256x128 {^u_prioritization[./]} 4}
set descriptor_banks {fakeram_256x64 {^u_descriptor_queues[./]} 4}
set store_index {bank[^0-9]*([0-9]+)}
set descriptor_index {^u_descriptor_queues[./][^0-9]*([0-9]+)}
set output_index {^g_lane\[([0-9]+)\]}

# pins
set pin_layer_ns M5
set pin_layer_west M4
set pin_layer_east M6
# Keep the grant pins over the prioritization channel, because the grant's UE
# addresses all four of its SRAMs in the cycle it arrives.
set grant_pins_x {14 64}
set register_pins_x {120 200}
set rlc_pins_y {16 100}
set clock_pin_x 2.0

# layers
set signal_layers M2-M7
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# placement
set place_density 0.55
set max_local_density 0.70
set max_slvt_share 0.28

# Keep slew and load margins for the wires that routing adds over the estimate.
set slew_margin 10
set cap_margin 10

# scan
set scan_chains 24
set scan_flops {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_clock_order {clk_core clk_reg}
set scan_master_pattern SDFH*
set scan_excluded {^u_rst_(core|reg|core_seen)[./]}
set sync_first_stage {[./]stage1(_reg)?(\[[0-9]+\])?(\$|$)}
set lockup_latch DLLx1_ASAP7_75t_L

# power grid
set m6_strap_pitch 21.6
set m7_strap_pitch 21.6
set mesh_pitch 21.6

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 60
# Repair hold to 5 ps and keep 27 ps of setup (3% of the period) on the
# paths that take hold buffers. A margin of 20 ps on every end cost 13,877
# hold buffers behind the tree alone (runs/23_flow_timing_against_signoff,
# run G). The last misses are mended after routing on the extraction that
# sign-off makes (flow/fix.tcl).
set hold_margin 5
set hold_setup_margin 27
# After routing, on sign-off's kind of extraction, hold is repaired to 4 ps:
# the flow's timing on that extraction agreed with sign-off within 3.8 ps
# (runs/23_flow_timing_against_signoff).
set fix_hold_margin 4
# Setup is repaired there too, to the same 4 ps, where the trim's tree leaves
# a miss.
set fix_setup_margin 4
set filler_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
