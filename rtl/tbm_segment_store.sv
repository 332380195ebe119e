// Segment store with bank-to-lane read crossbar
module tbm_segment_store
  import tbm_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // ingress write, always served first
  input  logic         wr_valid,
  input  logic [9:0]   wr_addr,
  input  logic [255:0] wr_data,

  // lane reads
  input  logic [LANES-1:0]        rd_req,
  input  logic [LANES-1:0][9:0]   rd_addr,
  output logic [LANES-1:0]        rd_gnt,
  output logic [LANES-1:0]        rd_valid,
  output logic [LANES-1:0][255:0] rd_data
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  logic [3:0]                         write_bank;
  logic [LANES-1:0][3:0]              read_bank;
  logic [STORE_BANKS-1:0]             bank_write;
  logic [STORE_BANKS-1:0][LANES-1:0]  bank_request;
  logic [STORE_BANKS-1:0][LANES-1:0]  bank_grant;
  logic [STORE_BANKS-1:0]             bank_read;
  logic [STORE_BANKS-1:0][5:0]        read_row;
  logic [STORE_BANKS-1:0][LANE_BITS-1:0] rr_first;
  logic [STORE_BANKS-1:0][LANE_BITS-1:0] rr_next;

  logic [STORE_BANKS-1:0]             write_pending;
  logic [5:0]                         write_row;
  logic [255:0]                       write_data;
  logic [STORE_BANKS-1:0]             bank_ce;
  logic [STORE_BANKS-1:0][5:0]        bank_row;
  logic [STORE_BANKS-1:0][255:0]      bank_rdata;

  logic [LANES-1:0]                   read_active;
  logic [LANES-1:0][STORE_BANKS-1:0]  active_select;
  logic [LANES-1:0][255:0]            crossbar;

  logic                               write_clk;
  logic [LANES-1:0]                   read_clk;

  // decode banks
  assign write_bank = {wr_addr[9:8], wr_addr[1:0]};

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      read_bank[n] = {rd_addr[n][9:8], rd_addr[n][1:0]};
    end
  end

  // Register the ingress write once, with its data, and let it block its bank
  // in the next cycle. A lane reads in its request cycle, so a read of a word
  // that is still pending meets this block and waits for the write.
  always_comb begin
    for (int b = 0; b < STORE_BANKS; b++) begin
      bank_write[b] = wr_valid && (write_bank == 4'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= '0;
    end else begin
      write_pending <= bank_write;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      write_row <= wr_addr[7:2];
    end
  end

  // collect requests per bank
  always_comb begin
    for (int b = 0; b < STORE_BANKS; b++) begin
      for (int n = 0; n < LANES; n++) begin
        bank_request[b][n] = rd_req[n] && (read_bank[n] == 4'(b)) && !write_pending[b];
      end
    end
  end

  // arbitrate each bank by round robin
  always_comb begin
    for (int b = 0; b < STORE_BANKS; b++) begin
      logic [LANES-1:0] upper;
      logic [LANES-1:0] masked;
      logic             seen_upper;
      logic             seen_any;
      for (int n = 0; n < LANES; n++) begin
        upper[n] = (LANE_BITS'(n) >= rr_first[b]);
      end
      masked = bank_request[b] & upper;
      seen_upper = 1'b0;
      seen_any = 1'b0;
      for (int n = 0; n < LANES; n++) begin
        bank_grant[b][n] = (|masked) ? (masked[n] && !seen_upper) : (bank_request[b][n] && !seen_any);
        seen_upper = seen_upper || masked[n];
        seen_any = seen_any || bank_request[b][n];
      end
      bank_read[b] = |bank_request[b];
    end
  end

  // return grants to the lanes
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      rd_gnt[n] = 1'b0;
      for (int b = 0; b < STORE_BANKS; b++) begin
        rd_gnt[n] = rd_gnt[n] | bank_grant[b][n];
      end
    end
  end

  // Select the winning row and the next round-robin start. Lane 0's row is
  // the default, because the row does not matter without a read, and that
  // keeps the row select on the SRAM pins one grant term deep per lane.
  always_comb begin
    for (int b = 0; b < STORE_BANKS; b++) begin
      read_row[b] = rd_addr[0][7:2];
      rr_next[b] = rr_first[b];
      for (int n = 0; n < LANES; n++) begin
        if (bank_grant[b][n]) begin
          read_row[b] = rd_addr[n][7:2];
          rr_next[b] = (n == LANES - 1) ? '0 : LANE_BITS'(n + 1);
        end
      end
    end
  end

  // The granted read drives its bank in the request cycle. The pending write
  // comes from registers, so the lane's request only selects the read row.
  always_comb begin
    for (int b = 0; b < STORE_BANKS; b++) begin
      bank_ce[b] = write_pending[b] || bank_read[b];
      bank_row[b] = write_pending[b] ? write_row : read_row[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_first <= '0;
    end else begin
      rr_first <= rr_next;
    end
  end

  // write bus register
  tbm_clock_gate u_clock_gate_write (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= wr_data;
  end

  // banks
  for (genvar i = 0; i < STORE_BANKS; i++) begin : g_bank
    tbm_sram_64x256 u_bank (
      .clk   (clk),
      .ce    (bank_ce[i]),
      .we    (write_pending[i]),
      .addr  (bank_row[i]),
      .wdata (write_data),
      .rdata (bank_rdata[i])
    );
  end

  // track each lane's read up to the crossbar
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= '0;
      rd_valid <= '0;
    end else begin
      read_active <= rd_gnt;
      rd_valid <= read_active;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      for (int b = 0; b < STORE_BANKS; b++) begin
        active_select[n][b] <= (read_bank[n] == 4'(b));
      end
    end
  end

  // crossbar, one-hot select so that an idle bank contributes zero
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      crossbar[n] = '0;
      for (int b = 0; b < STORE_BANKS; b++) begin
        crossbar[n] = crossbar[n] | ({256{active_select[n][b]}} & bank_rdata[b]);
      end
    end
  end

  // crossbar output registers
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    tbm_clock_gate u_clock_gate_read (
      .clk         (clk),
      .enable      (read_active[n]),
      .test_enable (scan_en),
      .gclk        (read_clk[n])
    );

    logic [255:0] read_word;

    always_ff @(posedge read_clk[n]) begin
      read_word <= crossbar[n];
    end

    assign rd_data[n] = read_word;
  end

endmodule
