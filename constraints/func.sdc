# Orrisroot-TBM functional mode

# core clock
create_clock -name clk_core -period 904.2245 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# register-port clock
create_clock -name clk_reg -period 8000 [get_ports clk_reg]
set_clock_uncertainty -setup 240 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# Hold scan off: shift enable low, reset synchronizers in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# test ports
set_input_delay {*}$core 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core 0 [get_ports {scan_out[*]}]

# Leave the scan ports untimed here. The tester drives scan_in and reads scan_out only while scan_en is high, and shift mode times them.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# Time the reset inputs from the clock source, not from the mean arrival at the
# registers, because their bound below is absolute and holds no port budget.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]

# Bound each reset input at its synchronizers instead of timing it to a clock. Assertion is asynchronous and release is retimed by the synchronizer, so hold does not apply. rst_core_n gets one core period, also at its second synchronizer on clk_reg, and rst_reg_n one clk_reg period.
set_max_delay -ignore_clock_latency 904.2245 -from [get_ports rst_core_n] -to [all_registers -async_pins]
set_max_delay -ignore_clock_latency 8000 -from [get_ports rst_reg_n] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# Bound the register-port handshake from clk_reg into the core. Each word is held until its request has passed a two-stage synchronizer, so one core period keeps every bit ahead of it.
set_max_delay -ignore_clock_latency 904.2245 -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Bound the acknowledge and read data from the core into clk_reg. The core loads the read word before it raises the acknowledge and holds both until the request falls. clk_reg takes the word only in the cycle in which its synchronizer shows the acknowledge to a request that it raised after any core reset, and drops the request in that cycle. One core period keeps their skew below a core cycle.
set_max_delay -ignore_clock_latency 904.2245 -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
