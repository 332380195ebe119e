// Bucket refill engine
module tbm_refill (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // slot timing
  input  logic [19:0] slot_period,
  input  logic        run,
  input  logic        run_next,

  // row requests into the bucket pipeline
  output logic        request,
  output logic        urgent,
  output logic        urgent_next,
  output logic [7:0]  row,
  input  logic        issue,
  input  logic        passed
);

  logic        clk_refill;
  logic        active;
  logic [19:0] slot_count;
  logic        slot_end;
  logic        again;
  logic [1:0]  wait_count;
  logic        active_next;
  logic [1:0]  wait_next;

  // gate the engine while refill is stopped and no sweep runs
  tbm_clock_gate u_clock_gate_refill (
    .clk         (clk),
    .enable      (!rst_n || (slot_period != 20'd0) || active),
    .test_enable (scan_en),
    .gclk        (clk_refill)
  );

  // slot timer
  assign slot_end = (slot_period != 20'd0) && (slot_count >= slot_period - 20'd1);

  always_ff @(posedge clk_refill) begin
    if (!rst_n) begin
      slot_count <= 20'd0;
    end else if (slot_end || (slot_period == 20'd0)) begin
      slot_count <= 20'd0;
    end else begin
      slot_count <= slot_count + 20'd1;
    end
  end

  // A slot that ends during a sweep starts one more sweep after it, so a
  // slot period shorter than a sweep merges refills.
  always_ff @(posedge clk_refill) begin
    if (!rst_n) begin
      active <= 1'b0;
      again <= 1'b0;
      row <= 8'd0;
    end else begin
      if (issue) begin
        row <= row + 8'd1;
      end
      if (issue && (row == 8'd255)) begin
        active <= again || slot_end;
        again <= 1'b0;
      end else if (slot_end) begin
        if (active) begin
          again <= 1'b1;
        end else begin
          active <= 1'b1;
        end
      end
    end
  end

  // Take the slot after three passed over, so that refill is never starved.
  always_ff @(posedge clk_refill) begin
    if (!rst_n) begin
      wait_count <= 2'd0;
    end else if (issue) begin
      wait_count <= 2'd0;
    end else if (passed && (wait_count != 2'd3)) begin
      wait_count <= wait_count + 2'd1;
    end
  end

  assign request = active && run;
  assign urgent = request && (wait_count == 2'd3);

  // Give the urgent flag of the next cycle from the registers' next values,
  // so that the grant slot can be settled a cycle ahead.
  always_comb begin
    if (issue && (row == 8'd255)) begin
      active_next = again || slot_end;
    end else begin
      active_next = active || slot_end;
    end
    if (issue) begin
      wait_next = 2'd0;
    end else if (passed && (wait_count != 2'd3)) begin
      wait_next = wait_count + 2'd1;
    end else begin
      wait_next = wait_count;
    end
  end

  assign urgent_next = active_next && run_next && (wait_next == 2'd3);

endmodule
