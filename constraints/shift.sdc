# Orrisroot-TBM scan shift mode

# Run both clocks at 100 MHz from one tester edge, so that crossings between them are timed as synchronous paths.
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 240 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# Hold the design in shift: scan enable high, reset synchronizers bypassed, every clock gate open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Leave hold untimed from the registers to the data pins of the scan flops.
# With scan_en high every scan flop takes SI, so D never reaches its latch,
# but the kit's scan flop keeps hold and setup checks on D that no condition
# turns off. Each SE pin is driven from scan_en through buffers alone (the
# scan enable check of flow/check_floorplan.tcl). Setup stays, so that the
# crossings keep a bound, the ports keep their hold checks, and the chains,
# their lockup latches, the SRAMs and the clock gates stay timed.
set_false_path -hold -from [all_registers] -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == D"]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {grant_valid grant_data[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rlc_tdata[*] rlc_tkeep[*] rlc_tuser[*] rlc_tlast rlc_tvalid rlc_sts_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {enc*_tready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_reg rst_core_n rst_reg_n scan_in[*] scan_en test_mode}]
set_load 4.0 [get_ports grant_ready]
set_load 6.0 [get_ports {rlc_tready rlc_sts_valid rlc_sts_data[*]}]
set_load 4.0 [get_ports {enc*_tdata[*] enc*_tkeep[*] enc*_tuser[*] enc*_tlast enc*_tvalid}]
set_load 4.0 [get_ports {reg_ack reg_rdata[*]}]
set_load 4.0 [get_ports {scan_out[*]}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because their Liberty gives the typical corner only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Count port budgets from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]

# scan chains
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -max 2000 [get_ports {scan_in[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -max 2000 [get_ports {scan_out[*]}]

# grant input
set_input_delay {*}$core -min 0 [get_ports {grant_valid grant_data[*]}]
set_input_delay {*}$core -max 360 [get_ports {grant_valid grant_data[*]}]
set_output_delay {*}$core -min 0 [get_ports grant_ready]
set_output_delay {*}$core -max 360 [get_ports grant_ready]

# RLC ingress and consumption status
set_input_delay {*}$core -min 0 [get_ports {rlc_tdata[*] rlc_tkeep[*] rlc_tuser[*] rlc_tlast rlc_tvalid rlc_sts_ready}]
set_input_delay {*}$core -max 450 [get_ports {rlc_tdata[*] rlc_tkeep[*] rlc_tuser[*] rlc_tlast rlc_tvalid rlc_sts_ready}]
set_output_delay {*}$core -min 0 [get_ports {rlc_tready rlc_sts_valid rlc_sts_data[*]}]
set_output_delay {*}$core -max 450 [get_ports {rlc_tready rlc_sts_valid rlc_sts_data[*]}]

# encoder streams
set_input_delay {*}$core -min 0 [get_ports {enc*_tready}]
set_input_delay {*}$core -max 360 [get_ports {enc*_tready}]
set_output_delay {*}$core -min 0 [get_ports {enc*_tdata[*] enc*_tkeep[*] enc*_tuser[*] enc*_tlast enc*_tvalid}]
set_output_delay {*}$core -max 360 [get_ports {enc*_tdata[*] enc*_tkeep[*] enc*_tuser[*] enc*_tlast enc*_tvalid}]

# register port
set_input_delay {*}$reg -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg -max 3600 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg -min 0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg -max 3600 [get_ports {reg_ack reg_rdata[*]}]

# Time the reset inputs from the clock source, not from the mean arrival at the
# registers, because their bound below is absolute and holds no port budget.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]

# Bound the reset inputs instead of timing them to a clock. The tester holds both resets steady during shift, and test_mode takes them around the synchronizers, so hold does not apply.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
