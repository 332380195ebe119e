// Packer lane
module tbm_packer_lane
  import tbm_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // block plan
  input  logic         plan_valid,
  output logic         plan_ready,
  input  plan_t        plan,

  // block close report
  output logic         close_valid,
  input  logic         close_ready,
  output close_t       close,

  // descriptor heads of this lane's rings
  input  logic  [CHANNELS-1:0] head_valid,
  input  logic  [CHANNELS-1:0] head_pending,
  input  desc_t [CHANNELS-1:0] head,
  output logic         pop_valid,
  output logic [2:0]   pop_channel,

  // segment store reads
  output logic         rd_req,
  output logic [9:0]   rd_addr,
  input  logic         rd_gnt,
  input  logic         rd_valid,
  input  logic [255:0] rd_data,

  input  ring_cfg_t [CHANNELS-1:0] ring_cfg,

  // words freed in this lane's rings
  output logic         free_valid,
  output logic [2:0]   free_channel,
  output logic [10:0]  free_words,

  // consumption status
  output logic         sts_valid,
  input  logic         sts_ready,
  output sts_rec_t     sts_rec,

  // words to the output buffer
  output logic         ob_valid,
  output logic [255:0] ob_data,
  output logic [31:0]  ob_keep,
  output logic         ob_last,
  output logic [15:0]  ob_user,
  input  logic         ob_space
);

  // loop input kinds
  localparam logic [1:0] MODE_SINGLE = 2'd0;
  localparam logic [1:0] MODE_PAIR   = 2'd1;
  localparam logic [1:0] MODE_A_ONLY = 2'd2;
  localparam logic [1:0] MODE_B_ONLY = 2'd3;

  // block phases
  localparam logic [1:0] PHASE_IDLE  = 2'd0;
  localparam logic [1:0] PHASE_RUN   = 2'd1;
  localparam logic [1:0] PHASE_CLOSE = 2'd2;

  // Ingress marks a UM PDU whose SI field is 00 in this spare descriptor bit,
  // because the SI field lies in the stored bytes, which the loop never sees.

  // one packing step, as queued for the store read
  typedef struct packed {
    logic        read;
    logic        ce;
    logic [9:0]  addr;
    logic [7:0]  si;
    logic [4:0]  at_a;
    logic [1:0]  head_a;
    logic [23:0] header_a;
    logic [5:0]  data_a;
    logic [5:0]  bytes_a;
    logic        head_b;
    logic [5:0]  at_b;
    logic [15:0] header_b;
    logic [5:0]  data_b;
    logic [3:0]  bytes_b;
    logic        emit;
    logic        last;
    logic        first;
    logic [10:0] free_words;
    logic [2:0]  free_channel;
  } step_t;

  // loop input that one channel would give
  typedef struct packed {
    logic        held;
    logic        pair;
    logic [12:0] len_a;
    logic [3:0]  len_b;
    logic [1:0]  kind_a;
    logic        split_ok;
    logic [9:0]  word;
    logic [1:0]  head_len;
    logic [13:0] total1;
    logic [5:0]  total2;
    logic [8:0]  words;
  } cand_t;

  logic        gclk;
  logic [1:0]  phase;
  logic        run;
  logic        closing;
  logic        plan_take;

  // block parameters
  logic [7:0]                ue_q;
  logic [17:0]               tb_q;
  logic [3:0]                harq_q;
  logic [CHANNELS-1:0][17:0] quota_q;
  logic [13:0]               words_q;
  logic [13:0]               last_index_q;
  logic [31:0]               keep_last_q;
  logic [87:0]               ce_bytes_q;
  logic [3:0]                ce_due_q;
  logic [7:0]                ta_q;
  logic [47:0]               cri_q;
  logic                      ce_pending_q;

  // control element build
  logic [4:0]  ce_room0;
  logic [4:0]  ce_room1;
  logic [4:0]  ce_room2;
  logic [4:0]  ce_room3;
  logic        ce_cri;
  logic        ce_ta;
  logic        ce_drx;
  logic        ce_long_drx;
  logic [3:0]  ce_at_ta;
  logic [3:0]  ce_at_drx;
  logic [3:0]  ce_at_long_drx;
  logic [3:0]  ce_length;
  logic [87:0] ce_build;

  // channel state
  logic [CHANNELS-1:0]       ended_q;
  logic [CHANNELS-1:0]       held_valid_q;
  logic [CHANNELS-1:0][9:0]  held_word_q;
  logic [CHANNELS-1:0][3:0]  held_len_q;

  // pick stage
  logic [CHANNELS-1:0][2:0]         plan_rank;
  logic [CHANNELS-1:0][CHANNELS-1:0] plan_ahead;
  logic [CHANNELS-1:0][CHANNELS-1:0] ahead_q;
  logic [CHANNELS-1:0]       passed_q;
  logic        pick_round2_q;
  logic        pick_done_q;
  logic [CHANNELS-1:0][18:0] quota_left_q;
  logic [CHANNELS-1:0]       quota_done_q;
  logic [CHANNELS-1:0]       quota_zero_q;
  logic [CHANNELS-1:0] head_mine;
  logic [CHANNELS-1:0] head_gone;
  logic [CHANNELS-1:0] chan_take;
  logic [CHANNELS-1:0] chan_pop;
  logic [CHANNELS-1:0] chan_skip_late;
  logic [CHANNELS-1:0] chan_open;
  logic [CHANNELS-1:0] chan_open_late;
  logic [CHANNELS-1:0] first_now;
  logic [CHANNELS-1:0] first_late;
  logic [CHANNELS-1:0] first_sel;
  logic        found_now;
  logic        found_late;
  logic        pick_take;
  logic        pick_pop;
  logic        pick_enter_round2;
  logic        pick_in_round2;
  logic        pick_active;
  logic        pick_found;
  logic [2:0]  pick_sel_channel;
  logic [CHANNELS-1:0] pick_passed;
  logic        pick_load;
  logic [CHANNELS-1:0]       chan_a_only;
  logic [CHANNELS-1:0][13:0] chan_used;
  logic [CHANNELS-1:0][18:0] chan_quota_next;
  logic [CHANNELS-1:0]       chan_quota_done;
  logic        pick_a_only;
  cand_t [CHANNELS-1:0] cand;
  cand_t       pick_cand;

  // loop input register
  logic        s_valid_q;
  logic [2:0]  s_channel_q;
  logic [CHANNELS-1:0] s_select_q;
  logic [1:0]  s_mode_q;
  logic [12:0] s_len_a_q;
  logic [3:0]  s_len_b_q;
  logic [1:0]  s_kind_a_q;
  logic        s_split_ok_q;
  logic [9:0]  s_word_q;
  logic [1:0]  s_head_len_q;
  logic [13:0] s_total1_q;
  logic [5:0]  s_total2_q;
  logic [8:0]  s_words_q;
  logic        s_free;
  logic        s_consume;

  // remaining-grant loop
  logic [17:0] remaining_q;
  logic [4:0]  align_q;
  logic        loop_done_q;
  logic        remaining_short;
  logic        s_ended;
  logic        loop_step;
  logic        loop_discard;
  logic [18:0] after_first;
  logic [18:0] after_both;
  logic        fit_first;
  logic        fit_both;
  logic        take_first;
  logic        take_pair;
  logic        take_a_fit;
  logic        take_split;
  logic        take_reject;
  logic        split_long;
  logic        split_exact;
  logic [12:0] split_piece;
  logic [1:0]  split_head;

  // accounting
  logic        acct_valid_q;
  logic [2:0]  acct_channel_q;
  logic [1:0]  acct_served_count_q;
  logic [13:0] acct_served_bytes_q;
  logic [13:0] acct_split_q;
  logic [1:0]  acct_return_count_q;
  logic [13:0] acct_return_bytes_q;
  logic [8:0]  acct_return_words_q;
  logic [1:0]  acct_subpdus_q;
  logic [1:0]  return_count;
  logic [13:0] return_bytes;
  logic [8:0]  return_words;
  logic [CHANNELS-1:0][9:0]  served_count_q;
  logic [CHANNELS-1:0][17:0] served_bytes_q;
  logic [CHANNELS-1:0][13:0] split_bytes_q;
  logic [CHANNELS-1:0][9:0]  return_count_q;
  logic [CHANNELS-1:0][17:0] return_bytes_q;
  logic [CHANNELS-1:0][10:0] return_words_q;
  logic [9:0]  subpdus_q;
  logic [CHANNELS-1:0]       served_any_q;
  logic [CHANNELS-1:0]       returned_any_q;
  logic        counts_clear_q;

  // first step of a segment
  logic [5:0]  lcid;
  logic [12:0] seg_len;
  logic [1:0]  seg_head;
  logic [7:0]  seg_si;
  logic [23:0] seg_header;
  logic [5:0]  seg_first_bytes;
  logic [5:0]  seg_at_data;
  logic        seg_ends_full;
  logic        seg_short;
  logic [5:0]  pair_at_data;
  logic [5:0]  pair_at_b;
  logic [23:0] pair_header_a;
  logic [15:0] pair_header_b;
  logic [6:0]  pair_end_first;
  logic [6:0]  pair_end_both;
  step_t       loop_op;
  logic [9:0]  s_next_word;
  logic [9:0]  s_ring_base;
  logic [10:0] s_ring_last;
  logic [CHANNELS-1:0][10:0] ring_last_q;

  // continuation words
  logic        cont_valid_q;
  logic [9:0]  cont_addr_q;
  logic [12:0] cont_rest_q;
  logic [5:0]  cont_align_q;
  logic [7:0]  cont_si_q;
  logic [8:0]  cont_free_q;
  logic [2:0]  cont_channel_q;
  logic [5:0]  cont_bytes;
  logic        cont_final;
  logic [9:0]  cont_next_word;
  step_t       cont_op;

  // padding
  logic        pad_header_q;
  logic        loop_over;
  logic        pad_active;
  logic        full_q;
  logic        push_full;
  step_t       flush_op;
  logic        pad_push;
  step_t       pad_op;
  step_t       ce_op;

  // step queue
  step_t       queue_q [2];
  logic [1:0]  queue_count_q;
  logic        queue_room;
  logic        queue_push;
  logic        queue_pop;
  logic        direct_open;
  logic        direct_request;
  logic        direct_take;
  logic        step_issue;
  step_t       issue_op;
  logic        direct_last_q;
  step_t       push_op;
  step_t       head_op;
  logic [13:0] emit_count_q;
  logic        issue_open;
  logic        hold_request_q;
  logic        ob_space_q;

  // read latency line
  logic        d1_valid_q;
  step_t       d1_op_q;
  step_t       read_op;
  logic        d3_valid_q;
  logic        d3_read_q;
  logic        d3_ce_q;
  logic [7:0]  d3_si_q;
  logic [4:0]  d3_shift_a_q;
  logic [4:0]  d3_shift_b_q;
  logic [65:0] d3_mask_a_q;
  logic [63:0] d3_mask_b_q;
  logic [31:0] d3_start_a_q;
  logic [2:0]  d3_enable_a_q;
  logic [23:0] d3_header_a_q;
  logic [47:0] d3_start_b_q;
  logic [15:0] d3_header_b_q;
  logic        d3_emit_q;
  logic        d3_last_q;
  logic        d3_first_q;

  // close, sweep and report
  logic        close_valid_q;
  logic        close_pending_q;
  logic        close_done_q;
  logic [CHANNELS-1:0][18:0] correction_q;
  close_t      close_q;
  logic        loop_settled;
  logic        steps_issued;
  logic        report_start;
  logic        close_start;
  logic        sweep_idle;
  logic        close_end;
  logic        report_busy_q;
  logic        report_begun_q;
  logic [7:0]  report_ue_q;
  logic [17:0] report_tb_q;
  logic [3:0]  report_harq_q;
  logic [CHANNELS-1:0] sweep_due_q;
  logic        sweep_done_q;
  logic [CHANNELS-1:0] sweep_act;
  logic [CHANNELS-1:0] sweep_wait;
  logic [CHANNELS-1:0] sweep_first;
  logic [2:0]  sweep_channel;
  logic [CHANNELS-1:0][1:0]  sweep_count;
  logic [CHANNELS-1:0][13:0] sweep_bytes;
  logic [CHANNELS-1:0][10:0] sweep_words;
  logic [1:0]  sweep_pick_count;
  logic [13:0] sweep_pick_bytes;
  logic [10:0] sweep_pick_words;
  logic        sweep_any;
  logic        sweep_free;
  logic        sweep_pop;
  logic        sweep_held;
  logic        free_valid_q;
  logic [2:0]  free_channel_q;
  logic [10:0] free_words_q;
  logic [16:0] report_sent_q;
  logic [16:0] report_need;
  logic [16:0] report_open;
  logic [16:0] report_first;
  logic        report_load;
  logic        sts_valid_q;
  sts_rec_t    sts_rec_q;
  sts_rec_t    report_rec;

  // gate the lane clock while idle and drained
  tbm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      ((phase != PHASE_IDLE) || plan_valid || !rst_n || d3_valid_q || ob_valid || sts_valid_q
                  || report_busy_q),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  assign run = (phase == PHASE_RUN);
  assign closing = (phase == PHASE_CLOSE);
  assign plan_ready = (phase == PHASE_IDLE);
  assign plan_take = plan_valid && plan_ready;

  // next word of a ring
  function automatic logic [9:0] ring_next(input logic [9:0] addr, input logic [9:0] base, input logic [10:0] last);
    return ({1'b0, addr} == last) ? base : addr + 10'd1;
  endfunction

  // The last word of each ring is registered here, so that the ring adder
  // stays off the loop's word paths. The ring registers change only while
  // the block is idle.
  always_ff @(posedge gclk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      ring_last_q[c] <= {1'b0, ring_cfg[c].word_base} + ring_cfg[c].word_size - 11'd1;
    end
  end

  // store words of a PDU
  function automatic logic [8:0] pdu_words(input logic [12:0] length);
    logic [13:0] rounded;
    rounded = {1'b0, length} + 14'd31;
    return rounded[13:5];
  endfunction

  // choose the control elements that fit
  always_comb begin
    ce_room0 = (tb_q > 18'd16) ? 5'd16 : tb_q[4:0];
    ce_cri = ce_due_q[CE_CRI] && (ce_room0 >= 5'd7);
    ce_room1 = ce_room0 - (ce_cri ? 5'd7 : 5'd0);
    ce_ta = ce_due_q[CE_TA] && (ce_room1 >= 5'd2);
    ce_room2 = ce_room1 - (ce_ta ? 5'd2 : 5'd0);
    ce_drx = ce_due_q[CE_DRX] && (ce_room2 >= 5'd1);
    ce_room3 = ce_room2 - {4'd0, ce_drx};
    ce_long_drx = ce_due_q[CE_LONG_DRX] && (ce_room3 >= 5'd1);
    ce_at_ta = ce_cri ? 4'd7 : 4'd0;
    ce_at_drx = ce_at_ta + (ce_ta ? 4'd2 : 4'd0);
    ce_at_long_drx = ce_at_drx + {3'd0, ce_drx};
    ce_length = ce_at_long_drx + {3'd0, ce_long_drx};
  end

  // lay out the control element bytes
  always_comb begin
    ce_build = '0;
    for (int i = 0; i < 11; i++) begin
      if (ce_cri && i == 0) begin
        ce_build[8*i +: 8] = {2'b00, LCID_CRI};
      end
      if (ce_cri && i >= 1 && i <= 6) begin
        ce_build[8*i +: 8] = cri_q[8*(i-1) +: 8];
      end
      if (ce_ta && i == int'(ce_at_ta)) begin
        ce_build[8*i +: 8] = {2'b00, LCID_TA};
      end
      if (ce_ta && i == int'(ce_at_ta) + 1) begin
        ce_build[8*i +: 8] = ta_q;
      end
      if (ce_drx && i == int'(ce_at_drx)) begin
        ce_build[8*i +: 8] = {2'b00, LCID_DRX};
      end
      if (ce_long_drx && i == int'(ce_at_long_drx)) begin
        ce_build[8*i +: 8] = {2'b00, LCID_LONG_DRX};
      end
    end
  end

  // capture the plan
  always_ff @(posedge gclk) begin
    if (plan_take) begin
      ue_q <= plan.ue;
      harq_q <= plan.harq;
    end
    // Load the fields that no step in flight reads on every idle cycle,
    // which keeps plan_valid off their enables.
    if (plan_ready) begin
      tb_q <= plan.tb_bytes;
      quota_q <= plan.quota;
      ce_due_q <= plan.ce_due;
      ta_q <= plan.ta;
      cri_q <= plan.cri;
    end
    if (ce_pending_q) begin
      ce_bytes_q <= ce_build;
      words_q <= 14'(({1'b0, tb_q} + 19'd31) >> 5);
      last_index_q <= 14'((tb_q - 18'd1) >> 5);
      keep_last_q <= (tb_q[4:0] == 5'd0) ? '1 : ((32'd1 << tb_q[4:0]) - 32'd1);
    end
  end

  // rank of each channel and the channels ahead of it
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      plan_rank[c] = '0;
      for (int k = 0; k < CHANNELS; k++) begin
        if (plan.order[k] == 3'(c)) begin
          plan_rank[c] = 3'(k);
        end
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int j = 0; j < CHANNELS; j++) begin
        plan_ahead[c][j] = (plan_rank[j] < plan_rank[c]);
      end
    end
  end

  // classify each ring head
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      head_mine[c] = head_valid[c] && (head[c].ue == ue_q);
      head_gone[c] = head_valid[c] ? (head[c].ue != ue_q) : !head_pending[c];
      chan_take[c] = held_valid_q[c] || head_mine[c];
      chan_pop[c] = head_mine[c] && !held_valid_q[c];
      chan_skip_late[c] = ended_q[c] || (!held_valid_q[c] && head_gone[c]);
      chan_open[c] = !passed_q[c] && !chan_skip_late[c]
                  && (pick_round2_q || (!quota_zero_q[c] && !quota_done_q[c]));
      chan_open_late[c] = !chan_skip_late[c];
    end
  end

  // The choice works on channels rather than ranks, with the plan's order
  // kept as a mask of the channels ahead of each, to keep the order
  // multiplexers off the path from the ring heads.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      first_now[c] = chan_open[c] && !(|(chan_open & ahead_q[c]));
      first_late[c] = chan_open_late[c] && !(|(chan_open_late & ahead_q[c]));
    end
    found_now = |chan_open;
    found_late = |chan_open_late;
    pick_enter_round2 = !pick_round2_q && !found_now;
    pick_in_round2 = pick_round2_q || pick_enter_round2;
    pick_found = found_now || (pick_enter_round2 && found_late);
    first_sel = found_now ? first_now : first_late;
    pick_take = |(first_sel & chan_take);
    pick_pop = |(first_sel & chan_pop);
    pick_sel_channel = '0;
    pick_passed = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      pick_sel_channel = pick_sel_channel | ({3{first_sel[c]}} & 3'(c));
      pick_passed = pick_passed | ({CHANNELS{first_sel[c]}} & ahead_q[c]);
    end
  end

  assign pick_active = run && !loop_done_q && !pick_done_q;
  assign pick_load = pick_active && pick_take && s_free;

  // round-1 quota of each channel after its head
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      chan_a_only[c] = head[c].pair && ($signed(quota_left_q[c]) <= $signed({6'd0, head[c].len_a}));
      if (head[c].pair && !chan_a_only[c]) begin
        chan_used[c] = {1'b0, head[c].len_a} + {10'd0, head[c].len_b};
      end else begin
        chan_used[c] = {1'b0, head[c].len_a};
      end
      chan_quota_next[c] = quota_left_q[c] - {5'd0, chan_used[c]};
      chan_quota_done[c] = quota_left_q[c] <= {5'd0, chan_used[c]};
    end
    pick_a_only = |(first_sel & chan_a_only) && !pick_in_round2;
  end

  // loop input of each channel, ahead of the choice
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      cand[c] = '0;
      if (held_valid_q[c]) begin
        cand[c].held = 1'b1;
        cand[c].len_b = held_len_q[c];
        cand[c].kind_a = KIND_TM;
        cand[c].word = held_word_q[c];
        cand[c].head_len = 2'd2;
        cand[c].total1 = {10'd0, held_len_q[c]} + 14'd2;
        cand[c].words = 9'd1;
      end else begin
        cand[c].pair = head[c].pair;
        cand[c].len_a = head[c].len_a;
        cand[c].len_b = head[c].len_b;
        cand[c].kind_a = head[c].kind_a;
        cand[c].split_ok = !head[c].pair
                        && ((head[c].kind_a == KIND_AMD)
                         || ((head[c].kind_a == KIND_UM) && !head[c].um_complete));
        cand[c].word = head[c].first_word;
        cand[c].head_len = (head[c].len_a > 13'd255) ? 2'd3 : 2'd2;
        cand[c].total1 = {1'b0, head[c].len_a} + ((head[c].len_a > 13'd255) ? 14'd3 : 14'd2);
        cand[c].total2 = head[c].len_a[5:0] + {2'd0, head[c].len_b} + 6'd4;
        cand[c].words = head[c].pair ? 9'd1 : pdu_words(head[c].len_a);
      end
    end
    pick_cand = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      pick_cand = pick_cand | ({$bits(cand_t){first_sel[c]}} & cand[c]);
    end
  end

  // pick state
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pick_done_q <= 1'b0;
    end else if (plan_take) begin
      pick_round2_q <= 1'b0;
      passed_q <= '0;
      pick_done_q <= 1'b0;
      ahead_q <= plan_ahead;
      for (int c = 0; c < CHANNELS; c++) begin
        quota_left_q[c] <= {1'b0, plan.quota[c]};
        quota_zero_q[c] <= (plan.quota[c] == 18'd0);
      end
      quota_done_q <= '0;
    end else if (pick_active) begin
      if (!pick_found) begin
        pick_done_q <= 1'b1;
      end else begin
        passed_q <= pick_passed;
        if (pick_enter_round2) begin
          pick_round2_q <= 1'b1;
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (pick_load && first_sel[c]) begin
          quota_left_q[c] <= chan_quota_next[c];
          quota_done_q[c] <= chan_quota_done[c];
        end
      end
    end
  end

  // held second PDUs of pairs
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      held_valid_q <= '0;
    end else if (pick_load) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (first_sel[c] && held_valid_q[c]) begin
          held_valid_q[c] <= 1'b0;
        end else if (first_sel[c] && pick_a_only) begin
          held_valid_q[c] <= 1'b1;
          held_word_q[c] <= head[c].first_word;
          held_len_q[c] <= head[c].len_b;
        end
      end
    end else if (sweep_free) begin
      held_valid_q[sweep_channel] <= 1'b0;
    end
  end

  // load the loop input
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s_valid_q <= 1'b0;
    end else if (plan_take) begin
      s_valid_q <= 1'b0;
    end else if (s_free) begin
      s_valid_q <= pick_load;
    end
  end

  always_ff @(posedge gclk) begin
    if (pick_load) begin
      s_channel_q <= pick_sel_channel;
      s_select_q <= first_sel;
      if (pick_cand.held) begin
        s_mode_q <= MODE_B_ONLY;
      end else if (!pick_cand.pair) begin
        s_mode_q <= MODE_SINGLE;
      end else if (pick_a_only) begin
        s_mode_q <= MODE_A_ONLY;
      end else begin
        s_mode_q <= MODE_PAIR;
      end
      s_len_a_q <= pick_cand.len_a;
      s_len_b_q <= pick_cand.len_b;
      s_kind_a_q <= pick_cand.kind_a;
      s_split_ok_q <= pick_cand.split_ok;
      s_word_q <= pick_cand.word;
      s_head_len_q <= pick_cand.head_len;
      s_total1_q <= pick_cand.total1;
      s_total2_q <= pick_cand.total2;
      s_words_q <= pick_cand.words;
    end
  end

  // loop conditions
  assign remaining_short = (remaining_q < 18'd3);
  assign s_ended = |(ended_q & s_select_q);
  assign queue_room = (queue_count_q != 2'd2);
  assign loop_step = s_valid_q && run && !ce_pending_q && !report_busy_q && !loop_done_q && !remaining_short && !s_ended
                  && !cont_valid_q && !full_q && queue_room;
  assign loop_discard = s_valid_q && run && !ce_pending_q && !report_busy_q
                     && (loop_done_q || remaining_short || s_ended);
  assign s_consume = loop_step || loop_discard;
  assign s_free = !s_valid_q || s_consume;

  // fit or split
  always_comb begin
    after_first = {1'b0, remaining_q} - {5'd0, s_total1_q};
    after_both = {1'b0, remaining_q} - {13'd0, s_total2_q};
    fit_first = !after_first[18];
    fit_both = !after_both[18];
    take_pair = (s_mode_q == MODE_PAIR) && fit_both;
    take_a_fit = (s_mode_q == MODE_PAIR) && !fit_both && fit_first;
    take_first = (s_mode_q != MODE_PAIR) && fit_first;
    take_split = (s_mode_q == MODE_SINGLE) && !fit_first && s_split_ok_q && (remaining_q >= 18'd10);
    take_reject = !take_pair && !take_a_fit && !take_first && !take_split;
    split_long = (remaining_q >= 18'd259);
    split_exact = (remaining_q == 18'd258);
    if (split_long) begin
      split_piece = 13'(remaining_q - 18'd3);
    end else if (split_exact) begin
      split_piece = 13'd255;
    end else begin
      split_piece = 13'(remaining_q - 18'd2);
    end
    split_head = split_long ? 2'd3 : 2'd2;
  end

  // loop registers
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      loop_done_q <= 1'b0;
    end else if (plan_take) begin
      loop_done_q <= 1'b0;
    end else if (ce_pending_q) begin
      remaining_q <= tb_q - {14'd0, ce_length};
      align_q <= {1'b0, ce_length};
    end else if (run) begin
      if (loop_step) begin
        if (take_pair) begin
          remaining_q <= after_both[17:0];
          align_q <= align_q + s_total2_q[4:0];
        end else if (take_first || take_a_fit) begin
          remaining_q <= after_first[17:0];
          align_q <= align_q + s_total1_q[4:0];
        end else if (take_split) begin
          remaining_q <= split_exact ? 18'd1 : 18'd0;
          align_q <= align_q + remaining_q[4:0] - {4'd0, split_exact};
        end
      end
      if ((loop_step && take_split) || remaining_short || (pick_done_q && !s_valid_q)) begin
        loop_done_q <= 1'b1;
      end
    end
  end

  // channels ended for the block
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ended_q <= '0;
    end else if (plan_take) begin
      ended_q <= '0;
    end else if (loop_step && (take_reject || take_a_fit)) begin
      ended_q[s_channel_q] <= 1'b1;
    end
  end

  // what a returned loop input gives back
  always_comb begin
    case (s_mode_q)
      MODE_SINGLE: begin
        return_count = 2'd1;
        return_bytes = {1'b0, s_len_a_q};
        return_words = s_words_q;
      end
      MODE_PAIR: begin
        return_count = 2'd2;
        return_bytes = {1'b0, s_len_a_q} + {10'd0, s_len_b_q};
        return_words = 9'd1;
      end
      MODE_A_ONLY: begin
        return_count = 2'd1;
        return_bytes = {1'b0, s_len_a_q};
        return_words = 9'd0;
      end
      default: begin
        return_count = 2'd1;
        return_bytes = {10'd0, s_len_b_q};
        return_words = 9'd1;
      end
    endcase
  end

  // record the step for the channel counters
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      acct_valid_q <= 1'b0;
    end else begin
      acct_valid_q <= loop_step || loop_discard || sweep_pop || sweep_held;
    end
  end

  always_ff @(posedge gclk) begin
    acct_channel_q <= closing ? sweep_channel : s_channel_q;
    acct_served_count_q <= '0;
    acct_served_bytes_q <= '0;
    acct_split_q <= '0;
    acct_return_count_q <= '0;
    acct_return_bytes_q <= '0;
    acct_return_words_q <= '0;
    acct_subpdus_q <= '0;
    if (closing) begin
      acct_return_count_q <= sweep_pick_count;
      acct_return_bytes_q <= sweep_pick_bytes;
    end else if (loop_discard || (loop_step && take_reject)) begin
      acct_return_count_q <= return_count;
      acct_return_bytes_q <= return_bytes;
      acct_return_words_q <= return_words;
    end else if (loop_step) begin
      if (take_pair) begin
        acct_served_count_q <= 2'd2;
        acct_served_bytes_q <= {1'b0, s_len_a_q} + {10'd0, s_len_b_q};
        acct_subpdus_q <= 2'd2;
      end else if (take_split) begin
        acct_split_q <= {1'b0, split_piece};
        acct_subpdus_q <= 2'd1;
      end else begin
        acct_served_count_q <= 2'd1;
        acct_served_bytes_q <= (s_mode_q == MODE_B_ONLY) ? {10'd0, s_len_b_q} : {1'b0, s_len_a_q};
        acct_subpdus_q <= 2'd1;
        if (take_a_fit) begin
          acct_return_count_q <= 2'd1;
          acct_return_bytes_q <= {10'd0, s_len_b_q};
          acct_return_words_q <= 9'd1;
        end
      end
    end
  end

  // The counters clear in the cycle after the block record is loaded, to
  // keep the record choice off their enables. No step is recorded in that
  // cycle, because the next block's loop waits for the records.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      counts_clear_q <= 1'b0;
    end else begin
      counts_clear_q <= report_load && report_first[16];
    end
  end

  // channel counters
  always_ff @(posedge gclk) begin
    if (counts_clear_q || (plan_take && !report_busy_q)) begin
      served_count_q <= '0;
      served_bytes_q <= '0;
      split_bytes_q <= '0;
      return_count_q <= '0;
      return_bytes_q <= '0;
      return_words_q <= '0;
      subpdus_q <= '0;
      served_any_q <= '0;
      returned_any_q <= '0;
    end else if (acct_valid_q) begin
      if ((acct_served_count_q != 2'd0) || (acct_split_q != 14'd0)) begin
        served_any_q[acct_channel_q] <= 1'b1;
      end
      if (acct_return_count_q != 2'd0) begin
        returned_any_q[acct_channel_q] <= 1'b1;
      end
      served_count_q[acct_channel_q] <= (served_count_q[acct_channel_q] > 10'd1021)
                                      ? 10'd1023 : served_count_q[acct_channel_q] + {8'd0, acct_served_count_q};
      served_bytes_q[acct_channel_q] <= served_bytes_q[acct_channel_q] + {4'd0, acct_served_bytes_q};
      split_bytes_q[acct_channel_q] <= split_bytes_q[acct_channel_q] | acct_split_q;
      return_count_q[acct_channel_q] <= (return_count_q[acct_channel_q] > 10'd1021)
                                      ? 10'd1023 : return_count_q[acct_channel_q] + {8'd0, acct_return_count_q};
      return_bytes_q[acct_channel_q] <= return_bytes_q[acct_channel_q] + {4'd0, acct_return_bytes_q};
      return_words_q[acct_channel_q] <= return_words_q[acct_channel_q] + {2'd0, acct_return_words_q};
      subpdus_q <= (subpdus_q > 10'd1021) ? 10'd1023 : subpdus_q + {8'd0, acct_subpdus_q};
    end
  end

  // subheaders of the loop input
  always_comb begin
    lcid = {3'd0, s_channel_q} + 6'd1;
    seg_len = take_split ? split_piece : s_len_a_q;
    seg_head = take_split ? split_head : s_head_len_q;
    seg_si = '0;
    if (take_split) begin
      seg_si = (s_kind_a_q == KIND_UM) ? 8'h40 : 8'h10;
    end
    if (seg_head == 2'd3) begin
      seg_header = {seg_len[7:0], 3'd0, seg_len[12:8], 2'b01, lcid};
    end else begin
      seg_header = {8'd0, seg_len[7:0], 2'b00, lcid};
    end
    seg_first_bytes = (seg_len >= 13'd32) ? 6'd32 : seg_len[5:0];
    // A split piece fits one word exactly when it leaves at most 34 bytes of
    // grant, which takes the piece's subtraction off the freed-words path.
    seg_short = take_split ? (remaining_q <= 18'd34) : (s_len_a_q <= 13'd32);
    seg_at_data = {1'b0, align_q} + {4'd0, seg_head};
    seg_ends_full = (7'(seg_at_data) + 7'(seg_first_bytes)) >= 7'd64;
    pair_at_data = {1'b0, align_q} + 6'd2;
    pair_at_b = pair_at_data + s_len_a_q[5:0];
    pair_header_a = {8'd0, 3'd0, s_len_a_q[4:0], 2'b00, lcid};
    pair_header_b = {4'd0, s_len_b_q, 2'b00, lcid};
    pair_end_first = {2'd0, align_q} + s_total1_q[6:0];
    pair_end_both = {2'd0, align_q} + {1'b0, s_total2_q};
    s_ring_base = '0;
    s_ring_last = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      s_ring_base = s_ring_base | ({10{s_select_q[c]}} & ring_cfg[c].word_base);
      s_ring_last = s_ring_last | ({11{s_select_q[c]}} & ring_last_q[c]);
    end
    s_next_word = ring_next(s_word_q, s_ring_base, s_ring_last);
  end

  // first packing step of the loop's choice
  always_comb begin
    loop_op = '0;
    loop_op.addr = s_word_q;
    loop_op.free_channel = s_channel_q;
    loop_op.at_a = align_q;
    if (s_mode_q == MODE_SINGLE) begin
      loop_op.read = 1'b1;
      loop_op.head_a = seg_head;
      loop_op.header_a = seg_header;
      loop_op.si = seg_si;
      loop_op.data_a = seg_at_data;
      loop_op.bytes_a = seg_first_bytes;
      loop_op.emit = (7'(seg_at_data) + 7'(seg_first_bytes)) >= 7'd32;
      loop_op.free_words = seg_short ? {2'd0, s_words_q} : 11'd0;
    end else if (s_mode_q == MODE_B_ONLY) begin
      loop_op.read = 1'b1;
      loop_op.head_b = 1'b1;
      loop_op.at_b = {1'b0, align_q};
      loop_op.header_b = pair_header_b;
      loop_op.data_b = pair_at_data;
      loop_op.bytes_b = s_len_b_q;
      loop_op.emit = pair_end_first >= 7'd32;
      loop_op.free_words = 11'd1;
    end else begin
      loop_op.read = 1'b1;
      loop_op.head_a = 2'd2;
      loop_op.header_a = pair_header_a;
      loop_op.data_a = pair_at_data;
      loop_op.bytes_a = {1'b0, s_len_a_q[4:0]};
      if (take_pair) begin
        loop_op.head_b = 1'b1;
        loop_op.at_b = pair_at_b;
        loop_op.header_b = pair_header_b;
        loop_op.data_b = pair_at_b + 6'd2;
        loop_op.bytes_b = s_len_b_q;
        loop_op.emit = pair_end_both >= 7'd32;
        loop_op.free_words = 11'd1;
      end else begin
        loop_op.emit = pair_end_first >= 7'd32;
      end
    end
  end

  // continuation words of a long segment
  always_comb begin
    cont_bytes = (cont_rest_q >= 13'd32) ? 6'd32 : cont_rest_q[5:0];
    cont_final = (cont_rest_q <= 13'd32);
    cont_next_word = ring_next(cont_addr_q, ring_cfg[cont_channel_q].word_base, ring_last_q[cont_channel_q]);
    cont_op = '0;
    cont_op.read = 1'b1;
    cont_op.addr = cont_addr_q;
    cont_op.si = cont_si_q;
    cont_op.data_a = cont_align_q;
    cont_op.bytes_a = cont_bytes;
    cont_op.emit = (7'(cont_align_q) + 7'(cont_bytes)) >= 7'd32;
    cont_op.free_words = cont_final ? {2'd0, cont_free_q} : 11'd0;
    cont_op.free_channel = cont_channel_q;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      cont_valid_q <= 1'b0;
    end else if (plan_take) begin
      cont_valid_q <= 1'b0;
    end else if (cont_valid_q) begin
      if (queue_room) begin
        cont_rest_q <= cont_rest_q - 13'd32;
        cont_addr_q <= cont_next_word;
        cont_si_q <= '0;
        cont_valid_q <= !cont_final;
      end
    end else if (loop_step && s_mode_q == MODE_SINGLE && !take_reject) begin
      cont_channel_q <= s_channel_q;
      cont_free_q <= s_words_q;
      cont_valid_q <= (seg_len > 13'd32);
      cont_addr_q <= s_next_word;
      cont_rest_q <= seg_len - 13'd32;
      cont_align_q <= seg_at_data;
      cont_si_q <= '0;
    end
  end

  // control elements and padding steps
  always_comb begin
    ce_op = '0;
    ce_op.ce = 1'b1;
    ce_op.bytes_a = {2'd0, ce_length};
    pad_op = '0;
    pad_op.at_a = align_q;
    pad_op.head_a = (pad_header_q && remaining_q != 18'd0) ? 2'd1 : 2'd0;
    pad_op.header_a = {16'd0, 2'b00, LCID_PADDING};
    pad_op.emit = 1'b1;
    flush_op = '0;
    flush_op.emit = 1'b1;
  end

  // Start the padding in the cycle after the loop's last step, which the
  // short grant or the empty pick already show, rather than a cycle later
  // from loop_done_q.
  assign loop_over = loop_done_q || remaining_short || (pick_done_q && !s_valid_q);
  assign pad_active = run && !ce_pending_q && loop_over && !cont_valid_q && (emit_count_q != words_q);

  // queue the next step
  always_comb begin
    queue_push = 1'b0;
    pad_push = 1'b0;
    push_op = loop_op;
    push_full = 1'b0;
    if (cont_valid_q) begin
      queue_push = queue_room;
      push_op = cont_op;
      push_full = (7'(cont_align_q) + 7'(cont_bytes)) >= 7'd64;
    end else if (ce_pending_q) begin
      queue_push = queue_room && (ce_length != 4'd0);
      push_op = ce_op;
    end else if (full_q) begin
      queue_push = queue_room;
      push_op = flush_op;
    end else if (loop_step && !take_reject) begin
      queue_push = 1'b1;
      push_op = loop_op;
      push_full = (s_mode_q == MODE_SINGLE) && seg_ends_full;
    end else if (pad_active) begin
      queue_push = queue_room;
      pad_push = queue_room;
      push_op = pad_op;
    end
    push_op.last = push_op.emit && (emit_count_q == last_index_q);
    push_op.first = push_op.emit && (emit_count_q == 14'd0);
  end

  // A step that reaches past the second output word leaves a whole word and up
  // to two bytes in the shifter. The next step that starts a subPDU or the
  // padding first sends that word alone, so that every step fits the
  // shifter's window.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      full_q <= 1'b0;
    end else if (plan_take) begin
      full_q <= 1'b0;
    end else if (queue_push) begin
      full_q <= push_full;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ce_pending_q <= 1'b0;
      pad_header_q <= 1'b0;
    end else if (plan_take) begin
      ce_pending_q <= 1'b1;
      pad_header_q <= 1'b1;
      emit_count_q <= '0;
    end else begin
      if (ce_pending_q && !cont_valid_q && queue_room) begin
        ce_pending_q <= 1'b0;
      end
      if (pad_push) begin
        pad_header_q <= 1'b0;
      end
      if (queue_push && push_op.emit) begin
        emit_count_q <= emit_count_q + 14'd1;
      end
    end
  end

  // step queue
  assign head_op = queue_q[0];
  assign issue_open = ob_space_q || hold_request_q;
  assign queue_pop = (queue_count_q != 2'd0) && issue_open && (!head_op.read || rd_gnt);

  // An empty queue lets a step go straight to the read line. The word of a
  // loop step is requested before the loop decides and is left unused if no
  // read follows. Control element and padding steps need no grant.
  assign direct_open = run && (queue_count_q == 2'd0) && issue_open;
  assign direct_request = direct_open && (cont_valid_q || (s_valid_q && !ce_pending_q && !report_busy_q && !loop_done_q && !full_q));
  assign direct_take = direct_open && queue_push && (!direct_request || rd_gnt);
  assign step_issue = queue_pop || direct_take;
  assign issue_op = (queue_count_q != 2'd0) ? head_op : push_op;

  // request the queue head or the direct word
  assign rd_req = direct_request || ((queue_count_q != 2'd0) && head_op.read && issue_open);
  assign rd_addr = ((queue_count_q == 2'd0) && cont_valid_q) ? cont_addr_q : ((queue_count_q != 2'd0) ? head_op.addr : s_word_q);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      queue_count_q <= '0;
      hold_request_q <= 1'b0;
      ob_space_q <= 1'b0;
    end else begin
      ob_space_q <= ob_space;
      hold_request_q <= rd_req && !rd_gnt;
      case ({queue_push && !direct_take, queue_pop})
        2'b10: queue_count_q <= queue_count_q + 2'd1;
        2'b01: queue_count_q <= queue_count_q - 2'd1;
        default: queue_count_q <= queue_count_q;
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (queue_pop) begin
      queue_q[0] <= queue_q[1];
    end
    if (queue_push) begin
      if (queue_count_q == 2'd0 || (queue_count_q == 2'd1 && queue_pop)) begin
        queue_q[0] <= push_op;
      end else if (queue_count_q == 2'd1 || queue_pop) begin
        queue_q[1] <= push_op;
      end
    end
  end

  // follow the store read latency
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      d1_valid_q <= 1'b0;
      d3_valid_q <= 1'b0;
      direct_last_q <= 1'b0;
    end else begin
      d1_valid_q <= step_issue;
      direct_last_q <= direct_take;
      d3_valid_q <= d1_valid_q;
    end
  end

  // A direct step also lands in the empty queue, which stands in for the
  // first read stage, so that the loop outputs load no further register.
  always_ff @(posedge gclk) begin
    d1_op_q <= head_op;
  end

  assign read_op = direct_last_q ? queue_q[0] : d1_op_q;

  // prepare masks and subheader positions
  always_ff @(posedge gclk) begin
    d3_read_q <= read_op.read;
    d3_ce_q <= read_op.ce;
    d3_si_q <= read_op.si;
    d3_shift_a_q <= read_op.data_a[4:0];
    d3_shift_b_q <= read_op.data_b[4:0];
    for (int i = 0; i < 66; i++) begin
      d3_mask_a_q[i] <= (7'(i) >= 7'(read_op.data_a))
                     && (7'(i) < 7'(read_op.data_a) + 7'(read_op.bytes_a));
    end
    for (int i = 0; i < 64; i++) begin
      d3_mask_b_q[i] <= (7'(i) >= 7'(read_op.data_b))
                     && (7'(i) < 7'(read_op.data_b) + 7'(read_op.bytes_b));
    end
    for (int i = 0; i < 32; i++) begin
      d3_start_a_q[i] <= (5'(i) == read_op.at_a);
    end
    for (int i = 0; i < 48; i++) begin
      d3_start_b_q[i] <= read_op.head_b && (6'(i) == read_op.at_b);
    end
    d3_enable_a_q <= {read_op.head_a == 2'd3, read_op.head_a >= 2'd2, read_op.head_a >= 2'd1};
    d3_header_a_q <= read_op.header_a;
    d3_header_b_q <= read_op.header_b;
    d3_emit_q <= read_op.emit;
    d3_last_q <= read_op.last;
    d3_first_q <= read_op.first;
  end

  tbm_lane_shifter u_shifter (
    .clk           (gclk),
    .rst_n         (rst_n),
    .clear         (plan_take),
    .step_valid    (d3_valid_q),
    .step_read     (d3_read_q),
    .step_ce       (d3_ce_q),
    .step_si       (d3_si_q),
    .step_shift_a  (d3_shift_a_q),
    .step_shift_b  (d3_shift_b_q),
    .step_mask_a   (d3_mask_a_q),
    .step_mask_b   (d3_mask_b_q),
    .step_start_a  (d3_start_a_q),
    .step_enable_a (d3_enable_a_q),
    .step_header_a (d3_header_a_q),
    .step_start_b  (d3_start_b_q),
    .step_header_b (d3_header_b_q),
    .step_emit     (d3_emit_q),
    .step_last     (d3_last_q),
    .step_first    (d3_first_q),
    .rd_data       (rd_data),
    .ce_bytes      (ce_bytes_q),
    .keep_last     (keep_last_q),
    .user_base     ({3'(LANE), harq_q, ue_q}),
    .ob_valid      (ob_valid),
    .ob_data       (ob_data),
    .ob_keep       (ob_keep),
    .ob_last       (ob_last),
    .ob_user       (ob_user)
  );

  // The records and the close report start once the loop has settled, and
  // the sweep once the last step has been issued, so that they overlap the
  // words still in the read line. The records of a block may still drain
  // while the next block starts, whose loop waits for them.
  assign loop_settled = run && loop_done_q && !s_valid_q && !ce_pending_q && !acct_valid_q;
  assign steps_issued = !cont_valid_q && (emit_count_q == words_q) && (queue_count_q == 2'd0);
  assign report_start = loop_settled && !report_begun_q && !report_busy_q;
  assign close_start = loop_settled && report_begun_q && steps_issued;

  // what each ring would give back in this cycle
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      sweep_act[c] = sweep_due_q[c] || head_mine[c];
      sweep_wait[c] = !head_valid[c] && head_pending[c];
      if (sweep_due_q[c]) begin
        sweep_count[c] = 2'd1;
        sweep_bytes[c] = held_valid_q[c] ? {10'd0, held_len_q[c]} : 14'd0;
        sweep_words[c] = return_words_q[c] + {10'd0, held_valid_q[c]};
      end else begin
        sweep_count[c] = head[c].pair ? 2'd2 : 2'd1;
        sweep_bytes[c] = {1'b0, head[c].len_a} + (head[c].pair ? {10'd0, head[c].len_b} : 14'd0);
        sweep_words[c] = head[c].pair ? 11'd1 : {2'd0, pdu_words(head[c].len_a)};
      end
    end
  end

  // choose one sweep action over all rings
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      sweep_first[c] = sweep_act[c];
      for (int j = 0; j < c; j++) begin
        sweep_first[c] = sweep_first[c] && !sweep_act[j];
      end
    end
    sweep_channel = '0;
    sweep_pick_count = '0;
    sweep_pick_bytes = '0;
    sweep_pick_words = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      sweep_channel = sweep_channel | ({3{sweep_first[c]}} & 3'(c));
      sweep_pick_count = sweep_pick_count | ({2{sweep_first[c]}} & sweep_count[c]);
      sweep_pick_bytes = sweep_pick_bytes | ({14{sweep_first[c]}} & sweep_bytes[c]);
      sweep_pick_words = sweep_pick_words | ({11{sweep_first[c]}} & sweep_words[c]);
    end
  end

  assign sweep_any = closing && !sweep_done_q && (|sweep_act);
  assign sweep_free = sweep_any && (|(sweep_first & sweep_due_q));
  assign sweep_held = sweep_any && (|(sweep_first & sweep_due_q & held_valid_q));
  assign sweep_pop = sweep_any && !(|(sweep_first & sweep_due_q));
  assign pop_valid = (pick_active && s_free && pick_pop) || sweep_pop;
  assign pop_channel = closing ? sweep_channel : pick_sel_channel;

  // records still owed, served first, then returned, then the block
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      report_need[c] = served_any_q[c];
      report_need[CHANNELS + c] = returned_any_q[c];
    end
    report_need[16] = 1'b1;
    report_open = report_need & ~report_sent_q;
    for (int k = 0; k < 17; k++) begin
      report_first[k] = report_open[k];
      for (int j = 0; j < k; j++) begin
        report_first[k] = report_first[k] && !report_open[j];
      end
    end
  end

  // Returned records and the block record wait until the sweep has settled.
  assign report_load = report_busy_q && (|report_open) && (!sts_valid_q || sts_ready)
                    && ((|report_first[7:0]) || (sweep_done_q && !acct_valid_q));

  // status record of the first record owed
  always_comb begin
    report_rec = '0;
    report_rec.ue = report_ue_q;
    report_rec.lane = 3'(LANE);
    if (|report_first[7:0]) begin
      report_rec.kind = STS_SERVED;
    end else if (|report_first[15:8]) begin
      report_rec.kind = STS_RETURNED;
    end else begin
      report_rec.kind = STS_BLOCK;
      report_rec.count = subpdus_q;
      report_rec.bytes = report_tb_q;
      report_rec.split_bytes = {10'd0, report_harq_q};
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (report_first[c]) begin
        report_rec.channel = 3'(c);
        report_rec.count = served_count_q[c];
        report_rec.bytes = served_bytes_q[c];
        report_rec.split_bytes = split_bytes_q[c];
      end
      if (report_first[CHANNELS + c]) begin
        report_rec.channel = 3'(c);
        report_rec.count = return_count_q[c];
        report_rec.bytes = return_bytes_q[c];
      end
    end
  end

  // The next plan may enter once the last step has left the first read
  // stage. The block registers that the shifter reads change one cycle after
  // the plan is taken, when that step has passed the shifter.
  assign sweep_idle = !(|sweep_act) && !(|sweep_wait);
  assign close_end = closing && (sweep_done_q || sweep_idle)
                  && (close_done_q || (close_valid_q && close_ready)) && !d1_valid_q;

  // block phases
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      close_valid_q <= 1'b0;
      close_pending_q <= 1'b0;
      sts_valid_q <= 1'b0;
      free_valid_q <= 1'b0;
      report_busy_q <= 1'b0;
      report_begun_q <= 1'b0;
    end else begin
      free_valid_q <= 1'b0;
      close_pending_q <= report_start;
      if (close_pending_q) begin
        close_valid_q <= 1'b1;
      end
      if (close_valid_q && close_ready) begin
        close_valid_q <= 1'b0;
        close_done_q <= 1'b1;
      end
      if (sts_valid_q && sts_ready) begin
        sts_valid_q <= 1'b0;
      end
      if (report_start) begin
        report_busy_q <= 1'b1;
        report_begun_q <= 1'b1;
        report_sent_q <= '0;
        report_ue_q <= ue_q;
        report_tb_q <= tb_q;
        report_harq_q <= harq_q;
        sweep_done_q <= 1'b0;
        close_done_q <= 1'b0;
      end
      if (report_load) begin
        sts_valid_q <= 1'b1;
        sts_rec_q <= report_rec;
        report_sent_q <= report_sent_q | report_first;
        if (report_first[16]) begin
          report_busy_q <= 1'b0;
        end
      end
      case (phase)
        PHASE_IDLE: begin
          if (plan_take) begin
            phase <= PHASE_RUN;
            report_begun_q <= 1'b0;
          end
        end
        PHASE_RUN: begin
          if (step_issue && issue_op.free_words != 11'd0) begin
            free_valid_q <= 1'b1;
            free_channel_q <= issue_op.free_channel;
            free_words_q <= issue_op.free_words;
          end
          if (close_start) begin
            phase <= PHASE_CLOSE;
            for (int c = 0; c < CHANNELS; c++) begin
              sweep_due_q[c] <= held_valid_q[c] || (return_words_q[c] != 11'd0);
            end
          end
        end
        PHASE_CLOSE: begin
          if (sweep_free) begin
            sweep_due_q[sweep_channel] <= 1'b0;
            free_valid_q <= 1'b1;
            free_channel_q <= sweep_channel;
            free_words_q <= sweep_pick_words;
          end else if (sweep_pop) begin
            free_valid_q <= 1'b1;
            free_channel_q <= sweep_channel;
            free_words_q <= sweep_pick_words;
          end else if (!(|sweep_wait)) begin
            sweep_done_q <= 1'b1;
          end
          if (close_end) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // Compute the bucket corrections inside the lane and copy them into the
  // report a cycle later, which leaves that cycle to the wires towards
  // prioritization. A block without steps can start its report while the
  // last block's counters are still clearing, and then nothing was sent.
  always_ff @(posedge gclk) begin
    if (report_start) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (counts_clear_q) begin
          correction_q[c] <= {1'b0, quota_q[c]};
        end else begin
          correction_q[c] <= {1'b0, quota_q[c]} - {1'b0, served_bytes_q[c]} - {5'd0, split_bytes_q[c]};
        end
      end
    end
    if (close_pending_q) begin
      close_q.ue <= ue_q;
      close_q.correction <= correction_q;
    end
  end

  assign close_valid = close_valid_q;
  assign close = close_q;
  assign free_valid = free_valid_q;
  assign free_channel = free_channel_q;
  assign free_words = free_words_q;
  assign sts_valid = sts_valid_q;
  assign sts_rec = sts_rec_q;

endmodule
