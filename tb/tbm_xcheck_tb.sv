// Orrisroot-TBM control outputs known after reset
`timescale 1ns/1ps
module tbm_xcheck_tb;

  import tbm_pkg::*;

  localparam int LANES = 2;

  logic clk_core = 0;
  logic clk_reg = 0;
  logic rst_core_n = 0;
  logic rst_reg_n = 0;

  logic         grant_valid = 0;
  logic         grant_ready;
  logic [95:0]  grant_data = '0;
  logic [255:0] rlc_tdata = '0;
  logic [31:0]  rlc_tkeep = '0;
  logic [15:0]  rlc_tuser = '0;
  logic         rlc_tlast = 0;
  logic         rlc_tvalid = 0;
  logic         rlc_tready;
  logic         rlc_sts_valid;
  logic         rlc_sts_ready = 1;
  logic [63:0]  rlc_sts_data;
  logic [LANES-1:0][255:0] enc_tdata;
  logic [LANES-1:0][31:0]  enc_tkeep;
  logic [LANES-1:0][15:0]  enc_tuser;
  logic [LANES-1:0]        enc_tlast;
  logic [LANES-1:0]        enc_tvalid;
  logic [LANES-1:0]        enc_tready = '1;
  logic         reg_req = 0;
  logic         reg_we = 0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [23:0]  scan_out;

  bit checking;
  int unknowns;
  int samples;
  int unknown_by_name[string];

  orrisroot_tbm dut (
    .clk_core, .clk_reg, .rst_core_n, .rst_reg_n,
    .grant_valid, .grant_ready, .grant_data,
    .rlc_tdata, .rlc_tkeep, .rlc_tuser, .rlc_tlast, .rlc_tvalid, .rlc_tready,
    .rlc_sts_valid, .rlc_sts_ready, .rlc_sts_data,
    .enc0_tdata (enc_tdata[0]), .enc0_tkeep (enc_tkeep[0]), .enc0_tuser (enc_tuser[0]),
    .enc0_tlast (enc_tlast[0]), .enc0_tvalid (enc_tvalid[0]), .enc0_tready (enc_tready[0]),
    .enc1_tdata (enc_tdata[1]), .enc1_tkeep (enc_tkeep[1]), .enc1_tuser (enc_tuser[1]),
    .enc1_tlast (enc_tlast[1]), .enc1_tvalid (enc_tvalid[1]), .enc1_tready (enc_tready[1]),
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .scan_in (24'h0), .scan_out, .scan_en (1'b0), .test_mode (1'b0)
  );

  // clocks
  always #0.452 clk_core = ~clk_core;
  always #4.0 clk_reg = ~clk_reg;

  // report every unknown control output
  function automatic void check(string name, logic [31:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknown_by_name.exists(name)) begin
        unknown_by_name[name]++;
      end else begin
        unknown_by_name[name] = 1;
      end
      if (unknowns <= 10) begin
        $display("unknown %s = %b at %t", name, value, $realtime);
      end
    end
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      check("grant_ready", grant_ready);
      check("rlc_tready", rlc_tready);
      check("rlc_sts_valid", rlc_sts_valid);
      for (int lane = 0; lane < LANES; lane++) begin
        check($sformatf("enc%0d_tvalid", lane), enc_tvalid[lane]);
        check($sformatf("enc%0d_tlast", lane), enc_tlast[lane]);
        check($sformatf("enc%0d_tkeep", lane), enc_tkeep[lane]);
      end
    end
  end

  always @(negedge clk_reg) begin
    if (checking) begin
      check("reg_ack", reg_ack);
    end
  end

  task automatic reg_write(int addr, int data);
    @(negedge clk_reg);
    reg_we = 1;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1;
    repeat (200) begin
      @(negedge clk_reg);
      if (reg_ack === 1'b1) begin
        break;
      end
    end
    reg_req = 0;
    @(negedge clk_reg);
  endtask

  initial begin
    // both resets at their minimum length
    repeat (4) @(posedge clk_reg);
    #1.3 rst_reg_n = 1;
    repeat (8) @(posedge clk_core);
    #0.2 rst_core_n = 1;
    checking = 1;
    $display("resets released at %t", $realtime);

    // configure one UE, stage one PDU and grant it
    for (int c = 0; c < 8; c++) begin
      reg_write(16'h1000 + 8 * 3 + c, c << 28);
    end
    reg_write(16'h0003, 0);
    @(negedge clk_core);
    rlc_tdata = {8{32'hA5A5_0102}};
    rlc_tkeep = 32'h0000_FFFF;
    rlc_tuser = {KIND_TM, 3'd2, 3'd1, 8'd3};
    rlc_tlast = 1;
    rlc_tvalid = 1;
    do @(negedge clk_core); while (rlc_tready !== 1'b1);
    rlc_tvalid = 0;
    repeat (40) @(negedge clk_core);
    grant_data = '0;
    grant_data[7:0] = 3;
    grant_data[25:8] = 100;
    grant_data[28:26] = 1;
    grant_valid = 1;
    do @(negedge clk_core); while (grant_ready !== 1'b1);
    grant_valid = 0;
    repeat (400) @(negedge clk_core);

    $display("%0d samples, %0d unknown", samples, unknowns);
    foreach (unknown_by_name[name]) begin
      $display("  %s unknown in %0d samples", name, unknown_by_name[name]);
    end
    if (unknowns == 0 && samples > 1000) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL");
    end
    $finish;
  end

  // end a hung run
  initial begin
    #20000;
    $error("XCHECK FAIL: time-out");
    $finish;
  end

endmodule
