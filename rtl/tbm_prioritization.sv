// Logical-channel prioritization
module tbm_prioritization
  import tbm_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // grant input
  input  logic        grant_valid,
  output logic        grant_ready,
  input  logic [95:0] grant_data,

  // block plans to the lanes
  output logic  [LANES-1:0] plan_valid,
  input  logic  [LANES-1:0] plan_ready,
  output plan_t [LANES-1:0] plan,

  // block close reports from the lanes
  input  logic   [LANES-1:0] close_valid,
  output logic   [LANES-1:0] close_ready,
  input  close_t [LANES-1:0] close,

  // indirect access from the register port
  input  logic        mem_req_valid,
  output logic        mem_req_ready,
  input  logic        mem_req_we,
  input  logic        mem_req_bucket,
  input  logic [7:0]  mem_req_ue,
  input  logic [2:0]  mem_req_channel,
  input  logic [31:0] mem_req_wdata,
  output logic        mem_rsp_valid,
  output logic [31:0] mem_rsp_rdata,

  // control and status
  input  logic [19:0] slot_period,
  input  logic [LANES-1:0] lane_enable,
  output logic        clear_done,
  output logic        grant_error_event
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam logic [17:0] QUOTA_MAX = 18'h3ffff;

  // bucket pipeline operations
  typedef enum logic [2:0] {
    OP_CLEAR,
    OP_REFILL,
    OP_GRANT,
    OP_CLOSE,
    OP_ACCESS
  } op_kind_t;

  // grant input register
  logic         grant_held;
  logic         grant_error;
  grant_t       grant_reg;
  logic         grant_take;
  logic         grant_held_next;
  logic         slot_open;
  logic         grant_slot;
  logic         grant_fast;
  logic         grant_new_error;

  // close report hold register
  logic                    close_held;
  close_t                  close_reg;
  logic [LANE_BITS-1:0]    close_turn;
  logic [LANE_BITS-1:0]    close_next;
  logic                    close_take;
  logic                    clk_close;

  // register access hold register
  logic         access_held;
  logic         access_we;
  logic         access_bucket;
  logic [7:0]   access_ue;
  logic [2:0]   access_channel;
  logic [31:0]  access_wdata;
  logic         access_take;

  // clear after reset
  logic         clearing;
  logic [7:0]   clear_row;
  logic         clear_done_next;

  // refill engine
  logic         refill_request;
  logic         refill_urgent;
  logic         refill_urgent_next;
  logic [7:0]   refill_row;
  logic         refill_issue;
  logic         refill_passed;

  // issue slot
  logic         issue_valid;
  op_kind_t     issue_kind;
  logic [7:0]   issue_ue;
  logic         issue_read;
  logic         grant_room;
  logic         pick_clear;
  logic         pick_refill;
  logic         pick_grant;
  logic         pick_close;
  logic         pick_access;
  logic         wait_clear;
  logic         wait_refill;
  logic         wait_grant;
  logic         wait_close;
  logic         wait_access;
  logic         wait_valid;
  op_kind_t     wait_kind;
  logic [7:0]   wait_ue;

  // compute stage
  logic         compute_valid;
  op_kind_t     compute_kind;
  logic [7:0]   compute_ue;

  // pending write-back rows, also used for forwarding
  logic         bucket_pending;
  logic         bucket_known;
  logic [7:0]   bucket_write_ue;
  logic [CHANNELS-1:0][31:0] bucket_write_row;
  logic         config_pending;
  logic         config_known;
  logic [7:0]   config_write_ue;
  logic [CHANNELS-1:0][31:0] config_write_row;
  logic [CHANNELS-1:0] bucket_forward;
  logic [CHANNELS-1:0] config_forward;
  logic         bucket_match;
  logic         config_match;
  logic         bucket_wait_write;
  logic         config_wait_write;
  logic         bucket_write;
  logic         config_write;
  logic [7:0]   bucket_address;
  logic [7:0]   config_address;
  logic         clk_bucket_row;
  logic         clk_config_row;
  logic         bucket_load;
  logic         config_load;
  logic         bucket_row_load;

  // modify stage
  logic         modify_valid;
  logic         modify_refill;
  logic         modify_carry;
  logic [CHANNELS-1:0][18:0] modify_addend;
  logic [CHANNELS-1:0][13:0] modify_depth;
  logic [CHANNELS-1:0][14:0] modify_limit;
  logic [CHANNELS-1:0][14:0] refill_limit;
  logic [CHANNELS-1:0][14:0] read_limit;
  logic [CHANNELS-1:0][14:0] pending_limit;
  logic [CHANNELS-1:0][19:0] modify_low;
  logic [CHANNELS-1:0][13:0] modify_base;
  logic [CHANNELS-1:0][13:0] modify_high;
  logic [CHANNELS-1:0][13:0] modify_high_up;
  logic [CHANNELS-1:0][13:0] modify_high_down;
  logic [CHANNELS-1:0]       modify_clamp;
  logic [CHANNELS-1:0][31:0] bucket_operand;
  logic [CHANNELS-1:0][18:0] bucket_addend;
  logic [CHANNELS-1:0][31:0] modify_sum;
  logic [CHANNELS-1:0][31:0] modify_result;
  logic         clk_modify;

  // memory rows
  logic [255:0] bucket_rdata;
  logic [255:0] config_rdata;
  logic [CHANNELS-1:0][31:0] bucket_row;
  chan_cfg_t [CHANNELS-1:0]  config_row;
  logic [CHANNELS-1:0][31:0] config_next;
  logic [CHANNELS-1:0][3:0]  priority_level;
  logic [CHANNELS-1:0][2:0]  order;
  logic [CHANNELS-1:0][17:0] quota;
  logic [31:0]  access_rdata;

  // plan registers
  plan_t            plan_now;
  logic [LANES-1:0] plan_load;
  logic [LANES-1:0] plan_hold;
  logic [LANES-1:0] clk_plan;
  logic [LANES-1:0] plan_held;
  logic [LANES-1:0] plan_busy;

  // grant input register
  assign grant_ready = clear_done && !grant_held;
  assign grant_take = grant_valid && grant_ready;

  // Keep this register on the free clock. It samples a port of the block,
  // and in Verilator a gated clock races a testbench that drives the port
  // with a nonblocking assignment on the same edge.
  always_ff @(posedge clk) begin
    if (grant_take) begin
      grant_reg <= grant_t'(grant_data);
    end
  end

  // Check the lane on entry and drop a bad grant in the next cycle.
  assign grant_new_error = (grant_data[28:26] >= 3'(LANES)) || !lane_enable[LANE_BITS'(grant_data[28:26])];

  always_comb begin
    grant_held_next = grant_held;
    if (grant_take) begin
      grant_held_next = !grant_fast;
    end else if (pick_grant || (grant_held && grant_error)) begin
      grant_held_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_held <= 1'b0;
      grant_error <= 1'b0;
      grant_error_event <= 1'b0;
    end else begin
      grant_error_event <= grant_held && grant_error;
      grant_held <= grant_held_next;
      if (grant_take) begin
        grant_error <= grant_new_error;
      end
    end
  end

  // Offer the close slot to one lane at a time from a register, so that
  // close_ready does not depend on the requests in the same cycle.
  always_comb begin
    close_next = close_turn;
    for (int step = LANES - 1; step >= 1; step--) begin
      if (close_valid[(int'(close_turn) + step) % LANES]) begin
        close_next = LANE_BITS'((int'(close_turn) + step) % LANES);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      close_ready[lane] = !close_held && (close_turn == LANE_BITS'(lane));
    end
  end

  assign close_take = !close_held && close_valid[close_turn];

  tbm_clock_gate u_clock_gate_close (
    .clk         (clk),
    .enable      (close_take),
    .test_enable (scan_en),
    .gclk        (clk_close)
  );

  always_ff @(posedge clk_close) begin
    close_reg <= close[close_turn];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_held <= 1'b0;
      close_turn <= '0;
    end else begin
      if (close_take) begin
        close_held <= 1'b1;
      end else if (pick_close) begin
        close_held <= 1'b0;
      end
      if (close_take || !close_valid[close_turn]) begin
        close_turn <= close_next;
      end
    end
  end

  // register access hold register
  assign mem_req_ready = clear_done && !access_held;
  assign access_take = mem_req_valid && mem_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_held <= 1'b0;
    end else if (access_take) begin
      access_held <= 1'b1;
    end else if (pick_access) begin
      access_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_take) begin
      access_we <= mem_req_we;
      access_bucket <= mem_req_bucket;
      access_ue <= mem_req_ue;
      access_channel <= mem_req_channel;
      access_wdata <= mem_req_wdata;
    end
  end

  // refill engine
  tbm_refill u_refill (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .slot_period (slot_period),
    .run         (clear_done),
    .run_next    (clear_done_next),
    .request     (refill_request),
    .urgent      (refill_urgent),
    .urgent_next (refill_urgent_next),
    .row         (refill_row),
    .issue       (refill_issue),
    .passed      (refill_passed)
  );

  // One operation may enter every other cycle. The cycle after an entry is
  // free for the write-back, so single-port rows never see a read and a
  // write together and a pending write is always gone before the next one.
  assign issue_read = !compute_valid;
  assign grant_room = grant_held && !grant_error && !plan_busy[LANE_BITS'(grant_reg.lane)];

  // Read the rows of a grant in the cycle it is accepted when the slot is
  // free and no clear or urgent refill is due, and issue it then unless its
  // lane is invalid or still holds a plan. Such a grant leaves the read
  // unused and waits in its register. Whether the slot is free is settled a
  // cycle ahead in slot_open, from the next values of the registers that
  // decide it, so that grant_valid meets one gate ahead of the row address
  // multiplexer and the grant's UE that multiplexer alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_open <= 1'b0;
    end else begin
      slot_open <= clear_done_next && !grant_held_next && !issue_valid && !refill_urgent_next;
    end
  end

  assign grant_slot = grant_valid && slot_open;
  assign grant_fast = grant_slot && !grant_new_error && !plan_busy[LANE_BITS'(grant_data[28:26])];

  // pick among the operations that wait in their registers
  always_comb begin
    wait_clear = 1'b0;
    wait_refill = 1'b0;
    wait_grant = 1'b0;
    wait_close = 1'b0;
    wait_access = 1'b0;
    if (issue_read) begin
      if (clearing) begin
        wait_clear = 1'b1;
      end else if (refill_urgent) begin
        wait_refill = 1'b1;
      end else if (grant_room) begin
        wait_grant = 1'b1;
      end else if (close_held) begin
        wait_close = 1'b1;
      end else if (access_held) begin
        wait_access = 1'b1;
      end else if (refill_request) begin
        wait_refill = 1'b1;
      end
    end
  end

  always_comb begin
    wait_kind = OP_CLEAR;
    wait_ue = clear_row;
    if (wait_refill) begin
      wait_kind = OP_REFILL;
      wait_ue = refill_row;
    end else if (wait_grant) begin
      wait_kind = OP_GRANT;
      wait_ue = grant_reg.ue;
    end else if (wait_close) begin
      wait_kind = OP_CLOSE;
      wait_ue = close_reg.ue;
    end else if (wait_access) begin
      wait_kind = OP_ACCESS;
      wait_ue = access_ue;
    end
  end

  assign wait_valid = wait_clear || wait_refill || wait_grant || wait_close || wait_access;

  // a grant taken in this cycle goes ahead of what waits behind it
  assign pick_clear = wait_clear;
  assign pick_refill = wait_refill && !grant_slot;
  assign pick_grant = wait_grant || grant_fast;
  assign pick_close = wait_close && !grant_slot;
  assign pick_access = wait_access && !grant_slot;
  assign issue_valid = (wait_valid && !grant_slot) || grant_fast;
  assign issue_kind = grant_fast ? OP_GRANT : wait_kind;
  assign issue_ue = grant_fast ? grant_data[7:0] : wait_ue;
  assign refill_issue = pick_refill;
  assign refill_passed = refill_request && issue_valid && !pick_refill;

  // clear every bucket row after reset
  assign clear_done_next = clear_done || (pick_clear && (clear_row == 8'd255));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= 8'd0;
      clear_done <= 1'b0;
    end else if (pick_clear) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'd255) begin
        clearing <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // compute stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compute_valid <= 1'b0;
    end else begin
      compute_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      compute_kind <= issue_kind;
      compute_ue <= issue_ue;
    end
  end

  // write back in the free cycle
  assign bucket_wait_write = bucket_pending && !wait_valid;
  assign config_wait_write = config_pending && !wait_valid;
  assign bucket_write = bucket_wait_write && !grant_slot;
  assign config_write = config_wait_write && !grant_slot;
  assign bucket_address = grant_slot ? grant_data[7:0] : (bucket_wait_write ? bucket_write_ue : wait_ue);
  assign config_address = grant_slot ? grant_data[7:0] : (config_wait_write ? config_write_ue : wait_ue);

  // bucket state and channel configuration rows
  for (genvar half = 0; half < 2; half++) begin : g_row
    tbm_sram_256x128 u_bucket (
      .clk   (clk),
      .ce    (grant_slot || (wait_valid && !wait_clear) || bucket_wait_write),
      .we    (bucket_write),
      .addr  (bucket_address),
      .wdata (bucket_write_row[4*half +: 4]),
      .rdata (bucket_rdata[128*half +: 128])
    );

    tbm_sram_256x128 u_config (
      .clk   (clk),
      .ce    (grant_slot || (wait_valid && !wait_clear) || config_wait_write),
      .we    (config_write),
      .addr  (config_address),
      .wdata (config_write_row[4*half +: 4]),
      .rdata (config_rdata[128*half +: 128])
    );
  end

  // Register the forwarding select with the read address. No row is loaded
  // in an issue cycle, so the pending UE seen here is the one at compute time.
  assign bucket_match = bucket_known && (grant_fast ? (bucket_write_ue == grant_data[7:0]) : (bucket_write_ue == wait_ue));
  assign config_match = config_known && (grant_fast ? (config_write_ue == grant_data[7:0]) : (config_write_ue == wait_ue));

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      bucket_forward <= {CHANNELS{bucket_match}};
      config_forward <= {CHANNELS{config_match}};
    end
  end

  // select the newest row per channel
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      bucket_row[c] = bucket_forward[c] ? bucket_write_row[c] : bucket_rdata[32*c +: 32];
      config_row[c] = config_forward[c] ? chan_cfg_t'(config_write_row[c]) : chan_cfg_t'(config_rdata[32*c +: 32]);
    end
  end

  // round-1 quotas and priorities
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (bucket_row[c][31]) begin
        quota[c] = 18'd0;
      end else if (bucket_row[c][30:18] != 13'd0) begin
        quota[c] = QUOTA_MAX;
      end else begin
        quota[c] = bucket_row[c][17:0];
      end
      priority_level[c] = config_row[c].prio;
    end
  end

  // Form one operand and one signed addend per channel for the modify cycle.
  // A grant adds the inverted quota with a carry in, so its sum is the debit.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      bucket_operand[c] = bucket_row[c];
      bucket_addend[c] = 19'd0;
      config_next[c] = config_row[c];
      case (compute_kind)
        OP_REFILL: begin
          bucket_addend[c] = {5'd0, config_row[c].rate};
        end
        OP_GRANT: begin
          bucket_addend[c] = ~{1'b0, quota[c]};
        end
        OP_CLOSE: begin
          bucket_addend[c] = close_reg.correction[c];
        end
        OP_ACCESS: begin
          if (access_channel == 3'(c)) begin
            bucket_operand[c] = access_wdata;
            config_next[c] = access_wdata;
          end
        end
        default: begin
          bucket_operand[c] = 32'd0;
        end
      endcase
    end
  end

  // A refill that passes the depth lands on it. Compare the bucket with depth
  // minus rate instead of the sum, so the test runs beside the adder. The
  // limit lies within 15 bits, so a bucket outside them decides by its sign.
  // Subtract on the memory row and on the pending row apart, and forward
  // after the subtractor, to keep the forwarding select off the memory's
  // late read data.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      chan_cfg_t read_config;
      chan_cfg_t pending_config;
      read_config = chan_cfg_t'(config_rdata[32*c +: 32]);
      pending_config = chan_cfg_t'(config_write_row[c]);
      read_limit[c] = {1'b0, read_config.depth} - {1'b0, read_config.rate};
      pending_limit[c] = {1'b0, pending_config.depth} - {1'b0, pending_config.rate};
      refill_limit[c] = config_forward[c] ? pending_limit[c] : read_limit[c];
    end
  end

  // Add the low 19 bits, then pick the high bits as one up, down or unchanged
  // by the carry, so that only the short adder sits ahead of the limits.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      modify_low[c] = {1'b0, bucket_write_row[c][18:0]} + {1'b0, modify_addend[c]} + 20'(modify_carry);
      modify_base[c] = {bucket_write_row[c][31], bucket_write_row[c][31:19]};
      modify_high_up[c] = modify_base[c] + 14'd1;
      modify_high_down[c] = modify_base[c] - 14'd1;
      if (modify_addend[c][18] == modify_low[c][19]) begin
        modify_high[c] = modify_base[c];
      end else if (modify_low[c][19]) begin
        modify_high[c] = modify_high_up[c];
      end else begin
        modify_high[c] = modify_high_down[c];
      end
      modify_sum[c] = {modify_high[c][12:0], modify_low[c][18:0]};
      modify_clamp[c] = modify_refill && ((!bucket_write_row[c][31] && (bucket_write_row[c][30:14] != 17'd0))
                                          || (((bucket_write_row[c][31:14] == 18'd0) || (bucket_write_row[c][31:14] == 18'h3ffff))
                                              && ($signed(bucket_write_row[c][14:0]) > $signed(modify_limit[c]))));
    end
  end

  // limit to the depth on refill and to the signed range otherwise
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (modify_clamp[c]) begin
        modify_result[c] = {18'd0, modify_depth[c]};
      end else if (modify_high[c][13] != modify_high[c][12]) begin
        modify_result[c] = modify_high[c][13] ? 32'h8000_0000 : 32'h7fff_ffff;
      end else begin
        modify_result[c] = modify_sum[c];
      end
    end
  end

  // channel order of the plan
  tbm_priority_sort u_priority_sort (
    .priority_level (priority_level),
    .order          (order)
  );

  // pending rows
  assign bucket_load = compute_valid && ((compute_kind != OP_ACCESS) || (access_we && access_bucket));
  assign config_load = compute_valid && (compute_kind == OP_ACCESS) && access_we && !access_bucket;
  assign bucket_row_load = bucket_load || modify_valid;

  tbm_clock_gate u_clock_gate_bucket_row (
    .clk         (clk),
    .enable      (bucket_row_load),
    .test_enable (scan_en),
    .gclk        (clk_bucket_row)
  );

  tbm_clock_gate u_clock_gate_config_row (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gclk        (clk_config_row)
  );

  tbm_clock_gate u_clock_gate_modify (
    .clk         (clk),
    .enable      (bucket_load),
    .test_enable (scan_en),
    .gclk        (clk_modify)
  );

  // The bucket row holds the operand in the modify cycle and the result after
  // it. Nothing reads or writes it back in that cycle, because it is an issue slot.
  always_ff @(posedge clk_bucket_row) begin
    if (modify_valid) begin
      bucket_write_row <= modify_result;
    end else begin
      bucket_write_ue <= compute_ue;
      bucket_write_row <= bucket_operand;
    end
  end

  always_ff @(posedge clk_modify) begin
    modify_refill <= (compute_kind == OP_REFILL);
    modify_carry <= (compute_kind == OP_GRANT);
    modify_addend <= bucket_addend;
    modify_limit <= refill_limit;
    for (int c = 0; c < CHANNELS; c++) begin
      modify_depth[c] <= config_row[c].depth;
    end
  end

  always_ff @(posedge clk_config_row) begin
    config_write_ue <= compute_ue;
    config_write_row <= config_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      modify_valid <= 1'b0;
      bucket_pending <= 1'b0;
      bucket_known <= 1'b0;
      config_pending <= 1'b0;
      config_known <= 1'b0;
    end else begin
      modify_valid <= bucket_load;
      if (bucket_load) begin
        bucket_known <= 1'b1;
      end
      if (modify_valid) begin
        bucket_pending <= 1'b1;
      end else if (bucket_write) begin
        bucket_pending <= 1'b0;
      end
      if (config_load) begin
        config_pending <= 1'b1;
        config_known <= 1'b1;
      end else if (config_write) begin
        config_pending <= 1'b0;
      end
    end
  end

  // register access response
  assign access_rdata = access_bucket ? bucket_row[access_channel] : config_row[access_channel];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_rsp_valid <= 1'b0;
    end else begin
      mem_rsp_valid <= compute_valid && (compute_kind == OP_ACCESS);
    end
  end

  always_ff @(posedge clk) begin
    if (compute_valid && (compute_kind == OP_ACCESS)) begin
      mem_rsp_rdata <= access_we ? 32'd0 : access_rdata;
    end
  end

  // The grant stays in its input register through the compute cycle,
  // because a new grant can be taken at the end of that cycle at the earliest.
  always_comb begin
    plan_now.quota = quota;
    plan_now.order = order;
    plan_now.cri = grant_reg.cri;
    plan_now.ta = grant_reg.ta;
    plan_now.ce_due = grant_reg.ce_due;
    plan_now.harq = grant_reg.harq;
    plan_now.tb_bytes = grant_reg.tb_bytes;
    plan_now.ue = grant_reg.ue;
  end

  // An idle lane takes the plan in the compute cycle. The plan register
  // holds it only for a lane that is still busy, which saves the hand-off
  // cycle on the grant latency.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_plan
    assign plan_load[lane] = compute_valid && (compute_kind == OP_GRANT) && (grant_reg.lane == 3'(lane));
    assign plan_hold[lane] = plan_load[lane] && !plan_ready[lane];

    tbm_clock_gate u_clock_gate_plan (
      .clk         (clk),
      .enable      (plan_hold[lane]),
      .test_enable (scan_en),
      .gclk        (clk_plan[lane])
    );

    plan_t plan_reg;

    always_ff @(posedge clk_plan[lane]) begin
      plan_reg <= plan_now;
    end

    assign plan_valid[lane] = plan_held[lane] || plan_load[lane];
    assign plan[lane] = plan_held[lane] ? plan_reg : plan_now;

    // Keep a copy of the held flag, plan_busy, for the issue choice, so that
    // it can sit beside the row memories while the flag itself sits at the
    // lanes.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        plan_held[lane] <= 1'b0;
        plan_busy[lane] <= 1'b0;
      end else if (plan_hold[lane]) begin
        plan_held[lane] <= 1'b1;
        plan_busy[lane] <= 1'b1;
      end else if (plan_ready[lane]) begin
        plan_held[lane] <= 1'b0;
        plan_busy[lane] <= 1'b0;
      end
    end
  end

endmodule
