// Orrisroot-TBM top-level testbench
`timescale 1ns/1ps
module tbm_tb;

  import tbm_tb_pkg::*;

  logic clk_core = 0;
  logic clk_reg = 0;
  real  period_ns;
  real  reg_phase_ns;
  int   seed;
  string test;

  tbm_ports_if ports (
    .clk_core (clk_core),
    .clk_reg  (clk_reg)
  );

  // Copy the inputs in this module's own processes. The simulator does not
  // count a write through a virtual interface from a class as a change of the
  // logic behind the port, so netlist terms made of port bits alone kept
  // their start-up values without these copies.
  logic in_rst_core_n;
  logic in_rst_reg_n;
  logic in_grant_valid;
  logic [95:0] in_grant_data;
  logic [255:0] in_rlc_tdata;
  logic [31:0] in_rlc_tkeep;
  logic [15:0] in_rlc_tuser;
  logic in_rlc_tlast;
  logic in_rlc_tvalid;
  logic in_rlc_sts_ready;
  logic in_reg_req;
  logic in_reg_we;
  logic [15:0] in_reg_addr;
  logic [31:0] in_reg_wdata;
  logic in_enc0_tready;
  logic in_enc1_tready;

  initial forever begin
    in_rst_core_n = ports.rst_core_n;
    in_rst_reg_n = ports.rst_reg_n;
    in_grant_valid = ports.grant_valid;
    in_grant_data = ports.grant_data;
    in_rlc_tdata = ports.rlc_tdata;
    in_rlc_tkeep = ports.rlc_tkeep;
    in_rlc_tuser = ports.rlc_tuser;
    in_rlc_tlast = ports.rlc_tlast;
    in_rlc_tvalid = ports.rlc_tvalid;
    in_rlc_sts_ready = ports.rlc_sts_ready;
    in_reg_req = ports.reg_req;
    in_reg_we = ports.reg_we;
    in_reg_addr = ports.reg_addr;
    in_reg_wdata = ports.reg_wdata;
    in_enc0_tready = ports.enc_tready[0];
    in_enc1_tready = ports.enc_tready[1];
    @(ports.rst_core_n or
      ports.rst_reg_n or
      ports.grant_valid or
      ports.grant_data or
      ports.rlc_tdata or
      ports.rlc_tkeep or
      ports.rlc_tuser or
      ports.rlc_tlast or
      ports.rlc_tvalid or
      ports.rlc_sts_ready or
      ports.reg_req or
      ports.reg_we or
      ports.reg_addr or
      ports.reg_wdata or
      ports.enc_tready[0] or
      ports.enc_tready[1]);
  end

  orrisroot_tbm dut (
    .clk_core      (clk_core),
    .clk_reg       (clk_reg),
    .rst_core_n    (in_rst_core_n),
    .rst_reg_n     (in_rst_reg_n),
    .grant_valid   (in_grant_valid),
    .grant_ready   (ports.grant_ready),
    .grant_data    (in_grant_data),
    .rlc_tdata     (in_rlc_tdata),
    .rlc_tkeep     (in_rlc_tkeep),
    .rlc_tuser     (in_rlc_tuser),
    .rlc_tlast     (in_rlc_tlast),
    .rlc_tvalid    (in_rlc_tvalid),
    .rlc_tready    (ports.rlc_tready),
    .rlc_sts_valid (ports.rlc_sts_valid),
    .rlc_sts_ready (in_rlc_sts_ready),
    .rlc_sts_data  (ports.rlc_sts_data),
    .enc0_tdata    (ports.enc_tdata[0]),
    .enc0_tkeep    (ports.enc_tkeep[0]),
    .enc0_tuser    (ports.enc_tuser[0]),
    .enc0_tlast    (ports.enc_tlast[0]),
    .enc0_tvalid   (ports.enc_tvalid[0]),
    .enc0_tready   (in_enc0_tready),
    .enc1_tdata    (ports.enc_tdata[1]),
    .enc1_tkeep    (ports.enc_tkeep[1]),
    .enc1_tuser    (ports.enc_tuser[1]),
    .enc1_tlast    (ports.enc_tlast[1]),
    .enc1_tvalid   (ports.enc_tvalid[1]),
    .enc1_tready   (in_enc1_tready),
    .reg_req       (in_reg_req),
    .reg_we        (in_reg_we),
    .reg_addr      (in_reg_addr),
    .reg_wdata     (in_reg_wdata),
    .reg_ack       (ports.reg_ack),
    .reg_rdata     (ports.reg_rdata),
    .scan_in       (24'h0),
    .scan_out      (),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  // read the run's settings
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9042245;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    reg_phase_ns = 0.1 * (seed % 37);
  end

  // core clock
  initial begin
    #0.3;
    forever begin
      #(period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  // register clock, asynchronous to the core
  initial begin
    #1.1;
    #(reg_phase_ns);
    forever begin
      #4.0 clk_reg = ~clk_reg;
    end
  end

  tbm_env   env;
  tbm_tests tests;

  initial begin
    #0.01;
    void'($urandom(seed));
    env = new(ports, period_ns);
    env.ctx.seed = seed;
    env.factory.avoid_um_complete = $test$plusargs("avoid_um_complete");
    tests = new(env);
    $display("bench: test %s, seed %0d, core period %0.4f ns", test, seed, period_ns);
    env.start();
    tests.run(test);
    end_run();
  end

  // end a hung run
  initial begin
    #0.02;
    #(150000.0 * period_ns);
    env.ctx.fail("watchdog: the run did not finish");
    env.sb.report_pending();
    end_run();
  end

  task automatic end_run();
    $display("bench: %0d checks, %0d blocks, %0d words, %0d records, %0d cycles", env.ctx.checks,
             env.sb.blocks_checked, env.sb.words_checked, env.sb.records_checked, env.ctx.cycle);
    $display("FIGURE cycles %0d", env.ctx.cycle);
    if (env.ctx.errors == 0 && env.ctx.checks > 0 && env.sb.blocks_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", env.ctx.errors);
    end
    $finish;
  endtask

endmodule
