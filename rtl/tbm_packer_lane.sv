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
  localparam logic [2:0] PHASE_IDLE   = 3'd0;
  localparam logic [2:0] PHASE_RUN    = 3'd1;
  localparam logic [2:0] PHASE_SWEEP  = 3'd2;
  localparam logic [2:0] PHASE_REPORT = 3'd3;
  localparam logic [2:0] PHASE_FINISH = 3'd4;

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

  logic        gclk;
  logic [2:0]  phase;
  logic        run;
  logic        plan_take;

  // block parameters
  logic [7:0]                ue_q;
  logic [17:0]               tb_q;
  logic [3:0]                harq_q;
  logic [CHANNELS-1:0][2:0]  order_q;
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
  logic        pick_round2_q;
  logic [2:0]  pick_rank_q;
  logic        pick_done_q;
  logic [18:0] quota_left_q;
  logic        quota_done_q;
  logic [CHANNELS-1:0] head_mine;
  logic [CHANNELS-1:0] head_gone;
  logic [CHANNELS-1:0] chan_take;
  logic [CHANNELS-1:0] chan_skip;
  logic [CHANNELS-1:0] chan_skip_late;
  logic [CHANNELS-1:0] rank_open;
  logic [CHANNELS-1:0] rank_open_late;
  logic        found_now;
  logic [CHANNELS-1:0] rank_take;
  logic [CHANNELS-1:0] first_now;
  logic [CHANNELS-1:0] first_late;
  logic [CHANNELS-1:0] first_sel;
  logic        pick_take;
  logic [CHANNELS-1:0] rank_pop;
  logic        pick_pop;
  logic        found_late;
  logic        pick_enter_round2;
  logic        pick_in_round2;
  logic        pick_active;
  logic        pick_found;
  logic [2:0]  pick_sel_rank;
  logic [2:0]  pick_sel_channel;
  logic        pick_load;
  logic        pick_from_held;
  desc_t       pick_desc;
  logic [CHANNELS-1:0][18:0] chan_quota;
  logic [CHANNELS-1:0]       chan_a_only;
  logic [CHANNELS-1:0][13:0] chan_used;
  logic [CHANNELS-1:0][18:0] chan_quota_next;
  logic [CHANNELS-1:0]       chan_quota_done;
  logic        pick_quota_done;
  logic        pick_a_only;
  logic [18:0] pick_quota_next;
  logic [1:0]  pick_head_len;

  // loop input register
  logic        s_valid_q;
  logic [2:0]  s_channel_q;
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

  // first step of a segment
  logic [5:0]  lcid;
  logic [12:0] seg_len;
  logic [1:0]  seg_head;
  logic [7:0]  seg_si;
  logic [23:0] seg_header;
  logic [5:0]  seg_first_bytes;
  logic [5:0]  seg_at_data;
  logic        seg_header_alone;
  logic [5:0]  pair_at_data;
  logic [5:0]  pair_at_b;
  logic [23:0] pair_header_a;
  logic [15:0] pair_header_b;
  logic [6:0]  pair_end_first;
  logic [6:0]  pair_end_both;
  step_t       loop_op;
  logic [9:0]  s_next_word;

  // continuation words
  logic        cont_valid_q;
  logic [9:0]  cont_addr_q;
  logic [12:0] cont_rest_q;
  logic [4:0]  cont_align_q;
  logic [7:0]  cont_si_q;
  logic [8:0]  cont_free_q;
  logic [2:0]  cont_channel_q;
  logic [5:0]  cont_bytes;
  logic        cont_final;
  logic [9:0]  cont_next_word;
  step_t       cont_op;

  // padding
  logic        pad_header_q;
  logic        pad_active;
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
  logic        d2_valid_q;
  step_t       d2_op_q;
  logic        d3_valid_q;
  logic        d3_read_q;
  logic        d3_ce_q;
  logic [7:0]  d3_si_q;
  logic [4:0]  d3_shift_a_q;
  logic [4:0]  d3_shift_b_q;
  logic [63:0] d3_mask_a_q;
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
  logic [CHANNELS-1:0][17:0] sent_bytes_q;
  close_t      close_q;
  logic        run_end;
  logic [2:0]  sweep_channel_q;
  logic        sweep_first_q;
  logic        sweep_pop;
  logic        free_valid_q;
  logic [2:0]  free_channel_q;
  logic [10:0] free_words_q;
  logic [4:0]  report_index_q;
  logic        sts_valid_q;
  sts_rec_t    sts_rec_q;
  logic        report_need;
  sts_rec_t    report_rec;

  // gate the lane clock while idle
  tbm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      ((phase != PHASE_IDLE) || plan_valid || !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  assign run = (phase == PHASE_RUN);
  assign plan_ready = (phase == PHASE_IDLE);
  assign plan_take = plan_valid && plan_ready;

  // next word of a ring
  function automatic logic [9:0] ring_next(input logic [9:0] addr, input ring_cfg_t cfg);
    logic [10:0] bumped;
    logic [10:0] limit;
    bumped = {1'b0, addr} + 11'd1;
    limit = {1'b0, cfg.word_base} + cfg.word_size;
    return (bumped == limit) ? cfg.word_base : bumped[9:0];
  endfunction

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
      tb_q <= plan.tb_bytes;
      harq_q <= plan.harq;
      order_q <= plan.order;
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

  // classify each ring head
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      head_mine[c] = head_valid[c] && (head[c].ue == ue_q);
      head_gone[c] = head_valid[c] ? (head[c].ue != ue_q) : !head_pending[c];
      chan_take[c] = held_valid_q[c] || head_mine[c];
      chan_skip_late[c] = ended_q[c] || (!held_valid_q[c] && head_gone[c]);
      chan_skip[c] = chan_skip_late[c] || (!pick_round2_q && (quota_q[c] == 18'd0));
    end
  end

  // find the first open rank, looking into round 2 when round 1 has none
  always_comb begin
    for (int k = 0; k < CHANNELS; k++) begin
      rank_open[k] = (3'(k) >= pick_rank_q) && !chan_skip[order_q[k]]
                  && !(!pick_round2_q && (3'(k) == pick_rank_q) && quota_done_q);
      rank_open_late[k] = !chan_skip_late[order_q[k]];
      rank_take[k] = chan_take[order_q[k]];
      rank_pop[k] = head_mine[order_q[k]] && !held_valid_q[order_q[k]];
    end
    for (int k = 0; k < CHANNELS; k++) begin
      first_now[k] = rank_open[k];
      first_late[k] = rank_open_late[k];
      for (int j = 0; j < k; j++) begin
        first_now[k] = first_now[k] && !rank_open[j];
        first_late[k] = first_late[k] && !rank_open_late[j];
      end
    end
    found_now = |rank_open;
    found_late = |rank_open_late;
    pick_enter_round2 = !pick_round2_q && !found_now;
    pick_in_round2 = pick_round2_q || pick_enter_round2;
    pick_found = found_now || (pick_enter_round2 && found_late);
    first_sel = found_now ? first_now : first_late;
    pick_take = |(first_sel & rank_take);
    pick_pop = |(first_sel & rank_pop);
    pick_sel_rank = '0;
    pick_sel_channel = '0;
    for (int k = 0; k < CHANNELS; k++) begin
      pick_sel_rank = pick_sel_rank | ({3{first_sel[k]}} & 3'(k));
      pick_sel_channel = pick_sel_channel | ({3{first_sel[k]}} & order_q[k]);
    end
  end

  assign pick_active = run && !loop_done_q && !pick_done_q;
  assign pick_load = pick_active && pick_take && s_free;
  assign pick_from_held = held_valid_q[pick_sel_channel];
  assign pick_desc = head[pick_sel_channel];

  // round-1 quota after each channel's head, ahead of the choice
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      chan_quota[c] = (3'(c) == order_q[pick_rank_q]) ? quota_left_q : {1'b0, quota_q[c]};
      chan_a_only[c] = head[c].pair && ($signed(chan_quota[c]) <= $signed({6'd0, head[c].len_a}));
      if (head[c].pair && !chan_a_only[c]) begin
        chan_used[c] = {1'b0, head[c].len_a} + {10'd0, head[c].len_b};
      end else begin
        chan_used[c] = {1'b0, head[c].len_a};
      end
      chan_quota_next[c] = chan_quota[c] - {5'd0, chan_used[c]};
      chan_quota_done[c] = chan_quota[c] <= {5'd0, chan_used[c]};
    end
    pick_a_only = 1'b0;
    pick_quota_done = 1'b0;
    pick_quota_next = '0;
    for (int k = 0; k < CHANNELS; k++) begin
      pick_a_only = pick_a_only | (first_sel[k] && chan_a_only[order_q[k]]);
      pick_quota_done = pick_quota_done | (first_sel[k] && chan_quota_done[order_q[k]]);
      pick_quota_next = pick_quota_next | ({19{first_sel[k]}} & chan_quota_next[order_q[k]]);
    end
    pick_a_only = pick_a_only && !pick_in_round2;
    pick_head_len = (pick_desc.len_a > 13'd255) ? 2'd3 : 2'd2;
  end

  // pick state
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pick_done_q <= 1'b0;
    end else if (plan_take) begin
      pick_round2_q <= 1'b0;
      pick_rank_q <= '0;
      pick_done_q <= 1'b0;
      quota_left_q <= {1'b0, plan.quota[plan.order[0]]};
      quota_done_q <= 1'b0;
    end else if (pick_active) begin
      if (!pick_found) begin
        pick_done_q <= 1'b1;
      end else begin
        pick_rank_q <= pick_sel_rank;
        if (pick_enter_round2) begin
          pick_round2_q <= 1'b1;
        end
        if (pick_load) begin
          quota_left_q <= pick_quota_next;
          quota_done_q <= pick_quota_done;
        end else if (pick_sel_rank != pick_rank_q) begin
          quota_left_q <= {1'b0, quota_q[pick_sel_channel]};
          quota_done_q <= 1'b0;
        end
      end
    end
  end

  // held second PDUs of pairs
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      held_valid_q <= '0;
    end else if (pick_load) begin
      if (pick_from_held) begin
        held_valid_q[pick_sel_channel] <= 1'b0;
      end else if (pick_a_only) begin
        held_valid_q[pick_sel_channel] <= 1'b1;
        held_word_q[pick_sel_channel] <= pick_desc.first_word;
        held_len_q[pick_sel_channel] <= pick_desc.len_b;
      end
    end else if (phase == PHASE_SWEEP && sweep_first_q) begin
      held_valid_q[sweep_channel_q] <= 1'b0;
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
      if (pick_from_held) begin
        s_mode_q <= MODE_B_ONLY;
        s_len_a_q <= '0;
        s_len_b_q <= held_len_q[pick_sel_channel];
        s_kind_a_q <= KIND_TM;
        s_split_ok_q <= 1'b0;
        s_word_q <= held_word_q[pick_sel_channel];
        s_head_len_q <= 2'd2;
        s_total1_q <= {10'd0, held_len_q[pick_sel_channel]} + 14'd2;
        s_total2_q <= '0;
        s_words_q <= 9'd1;
      end else begin
        if (!pick_desc.pair) begin
          s_mode_q <= MODE_SINGLE;
        end else if (pick_a_only) begin
          s_mode_q <= MODE_A_ONLY;
        end else begin
          s_mode_q <= MODE_PAIR;
        end
        s_len_a_q <= pick_desc.len_a;
        s_len_b_q <= pick_desc.len_b;
        s_kind_a_q <= pick_desc.kind_a;
        s_split_ok_q <= !pick_desc.pair
                     && ((pick_desc.kind_a == KIND_AMD)
                      || ((pick_desc.kind_a == KIND_UM) && !pick_desc.um_complete));
        s_word_q <= pick_desc.first_word;
        s_head_len_q <= pick_head_len;
        s_total1_q <= {1'b0, pick_desc.len_a} + {12'd0, pick_head_len};
        s_total2_q <= pick_desc.len_a[5:0] + {2'd0, pick_desc.len_b} + 6'd4;
        s_words_q <= pick_desc.pair ? 9'd1 : pdu_words(pick_desc.len_a);
      end
    end
  end

  // loop conditions
  assign remaining_short = (remaining_q < 18'd3);
  assign s_ended = ended_q[s_channel_q];
  assign queue_room = (queue_count_q != 2'd2);
  assign loop_step = s_valid_q && run && !ce_pending_q && !loop_done_q && !remaining_short && !s_ended
                  && !cont_valid_q && queue_room;
  assign loop_discard = s_valid_q && run && !ce_pending_q && (loop_done_q || remaining_short || s_ended);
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
      acct_valid_q <= loop_step || loop_discard || sweep_pop
                   || ((phase == PHASE_SWEEP) && sweep_first_q && held_valid_q[sweep_channel_q]);
    end
  end

  always_ff @(posedge gclk) begin
    acct_channel_q <= (phase == PHASE_SWEEP) ? sweep_channel_q : s_channel_q;
    acct_served_count_q <= '0;
    acct_served_bytes_q <= '0;
    acct_split_q <= '0;
    acct_return_count_q <= '0;
    acct_return_bytes_q <= '0;
    acct_return_words_q <= '0;
    acct_subpdus_q <= '0;
    if (phase == PHASE_SWEEP) begin
      if (sweep_first_q) begin
        acct_return_count_q <= 2'd1;
        acct_return_bytes_q <= {10'd0, held_len_q[sweep_channel_q]};
      end else begin
        acct_return_count_q <= head[sweep_channel_q].pair ? 2'd2 : 2'd1;
        acct_return_bytes_q <= {1'b0, head[sweep_channel_q].len_a}
                             + (head[sweep_channel_q].pair ? {10'd0, head[sweep_channel_q].len_b} : 14'd0);
      end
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

  // channel counters
  always_ff @(posedge gclk) begin
    if (plan_take) begin
      served_count_q <= '0;
      served_bytes_q <= '0;
      split_bytes_q <= '0;
      return_count_q <= '0;
      return_bytes_q <= '0;
      return_words_q <= '0;
      subpdus_q <= '0;
    end else if (acct_valid_q) begin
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
    seg_at_data = {1'b0, align_q} + {4'd0, seg_head};
    seg_header_alone = (7'(seg_at_data) + 7'(seg_first_bytes)) >= 7'd64;
    pair_at_data = {1'b0, align_q} + 6'd2;
    pair_at_b = pair_at_data + s_len_a_q[5:0];
    pair_header_a = {8'd0, 3'd0, s_len_a_q[4:0], 2'b00, lcid};
    pair_header_b = {4'd0, s_len_b_q, 2'b00, lcid};
    pair_end_first = {2'd0, align_q} + s_total1_q[6:0];
    pair_end_both = {2'd0, align_q} + {1'b0, s_total2_q};
    s_next_word = ring_next(s_word_q, ring_cfg[s_channel_q]);
  end

  // first packing step of the loop's choice
  always_comb begin
    loop_op = '0;
    loop_op.addr = s_word_q;
    loop_op.free_channel = s_channel_q;
    loop_op.at_a = align_q;
    if (s_mode_q == MODE_SINGLE) begin
      loop_op.head_a = seg_head;
      loop_op.header_a = seg_header;
      if (seg_header_alone) begin
        loop_op.emit = 1'b1;
      end else begin
        loop_op.read = 1'b1;
        loop_op.si = seg_si;
        loop_op.data_a = seg_at_data;
        loop_op.bytes_a = seg_first_bytes;
        loop_op.emit = (7'(seg_at_data) + 7'(seg_first_bytes)) >= 7'd32;
        loop_op.free_words = (seg_len <= 13'd32) ? {2'd0, s_words_q} : 11'd0;
      end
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
    cont_next_word = ring_next(cont_addr_q, ring_cfg[cont_channel_q]);
    cont_op = '0;
    cont_op.read = 1'b1;
    cont_op.addr = cont_addr_q;
    cont_op.si = cont_si_q;
    cont_op.data_a = {1'b0, cont_align_q};
    cont_op.bytes_a = cont_bytes;
    cont_op.emit = (6'(cont_align_q) + cont_bytes) >= 6'd32;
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
      if (seg_header_alone) begin
        cont_valid_q <= 1'b1;
        cont_addr_q <= s_word_q;
        cont_rest_q <= seg_len;
        cont_align_q <= 5'(seg_at_data - 6'd32);
        cont_si_q <= seg_si;
      end else begin
        cont_valid_q <= (seg_len > 13'd32);
        cont_addr_q <= s_next_word;
        cont_rest_q <= seg_len - 13'd32;
        cont_align_q <= seg_at_data[4:0];
        cont_si_q <= '0;
      end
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
  end

  assign pad_active = run && !ce_pending_q && loop_done_q && !cont_valid_q && (emit_count_q != words_q);

  // queue the next step
  always_comb begin
    queue_push = 1'b0;
    pad_push = 1'b0;
    push_op = loop_op;
    if (cont_valid_q) begin
      queue_push = queue_room;
      push_op = cont_op;
    end else if (ce_pending_q) begin
      queue_push = queue_room && (ce_length != 4'd0);
      push_op = ce_op;
    end else if (loop_step && !take_reject) begin
      queue_push = 1'b1;
      push_op = loop_op;
    end else if (pad_active) begin
      queue_push = queue_room;
      pad_push = queue_room;
      push_op = pad_op;
    end
    push_op.last = push_op.emit && (emit_count_q == last_index_q);
    push_op.first = push_op.emit && (emit_count_q == 14'd0);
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
  assign direct_request = direct_open && (cont_valid_q || (s_valid_q && !ce_pending_q && !loop_done_q));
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
      d2_valid_q <= 1'b0;
      d3_valid_q <= 1'b0;
      direct_last_q <= 1'b0;
    end else begin
      d1_valid_q <= step_issue;
      direct_last_q <= direct_take;
      d2_valid_q <= d1_valid_q;
      d3_valid_q <= d2_valid_q;
    end
  end

  // A direct step also lands in the empty queue, which stands in for the
  // first read stage, so that the loop outputs load no further register.
  always_ff @(posedge gclk) begin
    d1_op_q <= head_op;
    d2_op_q <= direct_last_q ? queue_q[0] : d1_op_q;
  end

  // prepare masks and subheader positions
  always_ff @(posedge gclk) begin
    d3_read_q <= d2_op_q.read;
    d3_ce_q <= d2_op_q.ce;
    d3_si_q <= d2_op_q.si;
    d3_shift_a_q <= d2_op_q.data_a[4:0];
    d3_shift_b_q <= d2_op_q.data_b[4:0];
    for (int i = 0; i < 64; i++) begin
      d3_mask_a_q[i] <= (7'(i) >= 7'(d2_op_q.data_a))
                     && (7'(i) < 7'(d2_op_q.data_a) + 7'(d2_op_q.bytes_a));
      d3_mask_b_q[i] <= (7'(i) >= 7'(d2_op_q.data_b))
                     && (7'(i) < 7'(d2_op_q.data_b) + 7'(d2_op_q.bytes_b));
    end
    for (int i = 0; i < 32; i++) begin
      d3_start_a_q[i] <= (5'(i) == d2_op_q.at_a);
    end
    for (int i = 0; i < 48; i++) begin
      d3_start_b_q[i] <= d2_op_q.head_b && (6'(i) == d2_op_q.at_b);
    end
    d3_enable_a_q <= {d2_op_q.head_a == 2'd3, d2_op_q.head_a >= 2'd2, d2_op_q.head_a >= 2'd1};
    d3_header_a_q <= d2_op_q.header_a;
    d3_header_b_q <= d2_op_q.header_b;
    d3_emit_q <= d2_op_q.emit;
    d3_last_q <= d2_op_q.last;
    d3_first_q <= d2_op_q.first;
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

  // block end once the last word has left
  assign run_end = run && loop_done_q && !s_valid_q && !cont_valid_q && !ce_pending_q
                && (emit_count_q == words_q) && (queue_count_q == 2'd0)
                && !d1_valid_q && !d2_valid_q && !d3_valid_q && !ob_valid && !acct_valid_q;

  // sweep pops
  assign sweep_pop = (phase == PHASE_SWEEP) && !sweep_first_q && head_mine[sweep_channel_q];
  assign pop_valid = (pick_active && s_free && pick_pop) || sweep_pop;
  assign pop_channel = (phase == PHASE_SWEEP) ? sweep_channel_q : pick_sel_channel;

  // status record for the report index
  always_comb begin
    report_rec = '0;
    report_rec.ue = ue_q;
    report_rec.lane = 3'(LANE);
    report_rec.channel = report_index_q[2:0];
    if (report_index_q < 5'd8) begin
      report_rec.kind = STS_SERVED;
      report_rec.count = served_count_q[report_index_q[2:0]];
      report_rec.bytes = served_bytes_q[report_index_q[2:0]];
      report_rec.split_bytes = split_bytes_q[report_index_q[2:0]];
      report_need = (served_count_q[report_index_q[2:0]] != 10'd0)
                 || (split_bytes_q[report_index_q[2:0]] != 14'd0);
    end else if (report_index_q < 5'd16) begin
      report_rec.kind = STS_RETURNED;
      report_rec.count = return_count_q[report_index_q[2:0]];
      report_rec.bytes = return_bytes_q[report_index_q[2:0]];
      report_need = (return_count_q[report_index_q[2:0]] != 10'd0);
    end else begin
      report_rec.kind = STS_BLOCK;
      report_rec.channel = 3'd0;
      report_rec.count = subpdus_q;
      report_rec.bytes = tb_q;
      report_rec.split_bytes = {10'd0, harq_q};
      report_need = 1'b1;
    end
  end

  // block phases
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      close_valid_q <= 1'b0;
      close_pending_q <= 1'b0;
      sts_valid_q <= 1'b0;
      free_valid_q <= 1'b0;
    end else begin
      free_valid_q <= 1'b0;
      close_pending_q <= run_end;
      if (close_pending_q) begin
        close_valid_q <= 1'b1;
      end
      if (close_valid_q && close_ready) begin
        close_valid_q <= 1'b0;
      end
      case (phase)
        PHASE_IDLE: begin
          if (plan_take) begin
            phase <= PHASE_RUN;
          end
        end
        PHASE_RUN: begin
          if (step_issue && issue_op.free_words != 11'd0) begin
            free_valid_q <= 1'b1;
            free_channel_q <= issue_op.free_channel;
            free_words_q <= issue_op.free_words;
          end
          if (run_end) begin
            phase <= PHASE_SWEEP;
            sweep_channel_q <= '0;
            sweep_first_q <= 1'b1;
          end
        end
        PHASE_SWEEP: begin
          if (sweep_first_q) begin
            sweep_first_q <= 1'b0;
            if (held_valid_q[sweep_channel_q] || return_words_q[sweep_channel_q] != 11'd0) begin
              free_valid_q <= 1'b1;
              free_channel_q <= sweep_channel_q;
              free_words_q <= return_words_q[sweep_channel_q] + {10'd0, held_valid_q[sweep_channel_q]};
            end
          end else if (sweep_pop) begin
            free_valid_q <= 1'b1;
            free_channel_q <= sweep_channel_q;
            free_words_q <= head[sweep_channel_q].pair ? 11'd1 : {2'd0, pdu_words(head[sweep_channel_q].len_a)};
          end else if (!head_valid[sweep_channel_q] && head_pending[sweep_channel_q]) begin
            sweep_channel_q <= sweep_channel_q;
          end else if (sweep_channel_q == 3'(CHANNELS - 1)) begin
            phase <= PHASE_REPORT;
            report_index_q <= '0;
          end else begin
            sweep_channel_q <= sweep_channel_q + 3'd1;
            sweep_first_q <= 1'b1;
          end
        end
        PHASE_REPORT: begin
          if (!sts_valid_q || sts_ready) begin
            if (report_index_q == 5'd17) begin
              sts_valid_q <= 1'b0;
              phase <= PHASE_FINISH;
            end else begin
              sts_valid_q <= report_need;
              sts_rec_q <= report_rec;
              report_index_q <= report_index_q + 5'd1;
            end
          end
        end
        PHASE_FINISH: begin
          if (!close_valid_q || close_ready) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // bucket corrections
  always_ff @(posedge gclk) begin
    if (run_end) begin
      for (int c = 0; c < CHANNELS; c++) begin
        sent_bytes_q[c] <= served_bytes_q[c] + {4'd0, split_bytes_q[c]};
      end
    end
    if (close_pending_q) begin
      close_q.ue <= ue_q;
      for (int c = 0; c < CHANNELS; c++) begin
        close_q.correction[c] <= {1'b0, quota_q[c]} - {1'b0, sent_bytes_q[c]};
      end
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
