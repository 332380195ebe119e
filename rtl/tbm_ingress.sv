// RLC ingress
module tbm_ingress
  import tbm_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // RLC PDU stream
  input  logic [255:0] rlc_tdata,
  input  logic [31:0]  rlc_tkeep,
  input  logic [15:0]  rlc_tuser,
  input  logic         rlc_tlast,
  input  logic         rlc_tvalid,
  output logic         rlc_tready,

  input  ring_cfg_t [LANES*CHANNELS-1:0] ring_cfg,
  input  logic [LANES-1:0] lane_enable,

  // segment store write
  output logic         st_wr_valid,
  output logic [9:0]   st_wr_addr,
  output logic [255:0] st_wr_data,

  // descriptor push
  output logic         dq_push_valid,
  output logic [4:0]   dq_push_ring,
  output desc_t        dq_push_desc,
  input  logic [LANES*CHANNELS-1:0] dq_ring_full,

  // words freed by the lanes
  input  logic [LANES-1:0]       free_valid,
  input  logic [LANES-1:0][2:0]  free_channel,
  input  logic [LANES-1:0][10:0] free_words,

  // drop reports
  output logic         drop_valid,
  input  logic         drop_ready,
  output sts_rec_t     drop_rec
);

  localparam int RINGS = LANES * CHANNELS;
  localparam int HOLD_CYCLES = 8;
  localparam int DROP_DEPTH = 4;
  localparam int BEATS_MAX = 8191;

  typedef struct packed {
    logic [17:0] bytes;
    logic [2:0]  channel;
    logic [2:0]  lane;
    logic [7:0]  ue;
  } drop_entry_t;

  // input register
  logic         ready_q;
  logic         accept;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [31:0]  beat_keep;
  rlc_user_t    beat_user;
  logic         beat_last;
  logic         beat_clk;

  // ring state looked up while the beat is taken
  logic [10:0]  look_used;
  logic [10:0]  look_size;
  logic [9:0]   look_base;
  logic [9:0]   look_offset;
  logic [9:0]   look_addr;

  // the last commit, for a beat of the same ring right behind it
  logic         last_commit;
  logic [4:0]   last_ring;
  logic [10:0]  last_used;
  logic         forward;
  logic [10:0]  used_first;

  // current PDU
  logic         in_pdu;
  logic         cur_drop;
  logic [12:0]  cur_beats;
  logic [12:0]  room_margin;
  logic [12:0]  margin_next;
  logic         out_of_room;
  logic [9:0]   cur_offset;
  logic [9:0]   cur_addr;
  logic [9:0]   cur_base;
  logic [10:0]  cur_size;
  logic [9:0]   cur_first;
  logic         cur_um_complete;
  logic         beat_um_complete;

  // per ring word accounting
  logic [RINGS-1:0][10:0] used;
  logic [RINGS-1:0][9:0]  tail_offset;
  logic [RINGS-1:0][9:0]  tail_addr;

  // short PDU held for a partner
  logic         held;
  logic         pair_next;
  logic [2:0]   hold_count;
  logic [9:0]   held_addr;
  logic [111:0] held_data;
  logic [3:0]   held_len;
  logic [1:0]   held_kind;
  logic [13:0]  held_user;
  logic         held_clk;

  // drop queue
  logic [2:0]   drop_count;
  logic [2:0]   drop_count_next;
  drop_entry_t [DROP_DEPTH-1:0] drop_queue;

  // beat decode
  logic [4:0]   ring;
  logic         lane_ok;
  logic         first;
  logic [10:0]  room_start;
  logic         no_room;
  logic         too_long;
  logic         beat_drop;
  logic [5:0]   last_len;
  logic [18:0]  length_sum;
  logic [17:0]  length;
  logic [9:0]   offset_now;
  logic [10:0]  size_now;
  logic [9:0]   base_now;
  logic [9:0]   write_addr;
  logic [9:0]   offset_after;
  logic [9:0]   addr_after;
  logic [10:0]  commit_words;

  // beat actions
  logic         pair_beat;
  logic         normal_beat;
  logic         write_beat;
  logic         commit;
  logic         drop_pdu;
  logic         short_pdu;
  logic [13:0]  partner_user;
  logic         next_partner;
  logic         hold_start;
  logic         push_normal;
  logic         waiting;
  logic         flush;

  // frees
  logic [LANES-1:0]       freed_valid;
  logic [LANES-1:0][2:0]  freed_channel;
  logic [LANES-1:0][10:0] freed_words;
  logic [RINGS-1:0]       free_hit;
  logic [LANES-1:0][10:0] lane_used;
  logic [10:0]  ring_free;
  logic [10:0]  commit_used;

  logic         write_clk;

  // accept beats
  assign rlc_tready = ready_q;
  assign accept = rlc_tvalid && ready_q;

  tbm_clock_gate u_clock_gate_beat (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_data <= rlc_tdata;
    beat_keep <= rlc_tkeep;
    beat_user <= rlc_user_t'(rlc_tuser);
    beat_last <= rlc_tlast;
  end

  // The ring's word count, layout and tail are read here, a cycle ahead of
  // their use, so the first-beat checks start from registers. A commit in
  // that cycle is forwarded below, and a free in that cycle is seen late.
  always_ff @(posedge clk) begin
    logic [4:0] port_ring;
    port_ring = {rlc_tuser[9:8], rlc_tuser[13:11]};
    look_used <= used[port_ring];
    look_size <= ring_cfg[port_ring].word_size;
    look_base <= ring_cfg[port_ring].word_base;
    look_offset <= tail_offset[port_ring];
    look_addr <= tail_addr[port_ring];
  end

  // look up the beat's ring
  assign ring = {beat_user.lane[1:0], beat_user.channel};
  assign first = !in_pdu;

  always_comb begin
    lane_ok = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (beat_user.lane == 3'(l)) begin
        lane_ok = lane_enable[l];
      end
    end
  end

  // length of the last beat from its contiguous keep
  always_comb begin
    last_len = '0;
    for (int k = 0; k < 32; k++) begin
      if (beat_keep[k]) begin
        last_len = 6'(k + 1);
      end
    end
  end

  assign length_sum = {1'b0, cur_beats, 5'd0} + 19'(last_len);

  always_comb begin
    if (first) begin
      length = 18'(last_len);
    end else if (length_sum[18]) begin
      length = '1;
    end else begin
      length = length_sum[17:0];
    end
  end

  // take the ring state of a commit in the previous cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_commit <= 1'b0;
    end else begin
      last_commit <= commit;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      last_ring <= ring;
      last_used <= commit_used;
    end
  end

  assign forward = last_commit && (last_ring == ring);
  assign used_first = forward ? last_used : look_used;

  // check room, length and descriptor space
  assign room_start = look_size - used_first;
  assign no_room = first ? (forward ? (last_used >= look_size) : (look_used >= look_size)) : out_of_room;
  assign too_long = !first && (cur_beats == 13'd255) && (!beat_last || beat_keep[31]);
  assign beat_drop = (first ? !lane_ok : cur_drop) || no_room || too_long || (beat_last && dq_ring_full[ring]);

  // word address and the ring position after it, kept as offset and address to avoid an adder here
  assign offset_now = (first && !forward) ? look_offset : cur_offset;
  assign size_now = first ? look_size : cur_size;
  assign base_now = first ? look_base : cur_base;
  assign write_addr = (first && !forward) ? look_addr : cur_addr;
  assign offset_after = ({1'b0, offset_now} + 11'd1 == size_now) ? '0 : offset_now + 10'd1;
  assign addr_after = ({1'b0, offset_now} + 11'd1 == size_now) ? base_now : write_addr + 10'd1;
  assign commit_words = first ? 11'd1 : cur_beats[10:0] + 11'd1;

  // classify the beat
  assign pair_beat = beat_valid && held && pair_next;
  assign normal_beat = beat_valid && !pair_beat;
  assign write_beat = normal_beat && !beat_drop;
  assign commit = write_beat && beat_last;
  assign drop_pdu = normal_beat && beat_last && beat_drop;
  assign short_pdu = first && beat_last && !beat_keep[PAIR_MAX_BYTES];

  // look ahead at the next beat for a partner
  assign partner_user = held ? held_user : beat_user[13:0];
  assign next_partner = accept && rlc_tlast && !rlc_tkeep[PAIR_MAX_BYTES] && (rlc_tuser[13:0] == partner_user);

  // hold a short PDU unless a beat of another PDU follows at once
  assign hold_start = commit && short_pdu && !(accept && !next_partner);
  assign push_normal = commit && !hold_start;
  assign waiting = held && !pair_next;
  assign flush = waiting && !next_partner && (accept || (hold_count == 3'(HOLD_CYCLES - 1)));

  // current PDU state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_pdu <= 1'b0;
      cur_drop <= 1'b0;
    end else if (normal_beat) begin
      in_pdu <= !beat_last;
      cur_drop <= beat_drop;
    end
  end

  // Keep the room left after the beats taken, signed, so that the next
  // beat's room check is a register. It may wrap only after the PDU has
  // been dropped, and a drop holds to the last beat.
  always_comb begin
    if (normal_beat && first) begin
      margin_next = {2'd0, room_start} - 13'd1;
    end else if (normal_beat) begin
      margin_next = room_margin + {2'd0, ring_free} - 13'd1;
    end else begin
      margin_next = room_margin + {2'd0, ring_free};
    end
  end

  always_ff @(posedge clk) begin
    room_margin <= margin_next;
    if (normal_beat && first) begin
      out_of_room <= forward ? ({1'b0, last_used} + 12'd1 >= {1'b0, look_size})
                             : ({1'b0, look_used} + 12'd1 >= {1'b0, look_size});
    end else begin
      out_of_room <= margin_next[12] || (margin_next == '0);
    end
    if (normal_beat && first) begin
      cur_base <= look_base;
      cur_size <= look_size;
      cur_first <= write_addr;
      cur_um_complete <= beat_um_complete;
    end
    if (normal_beat) begin
      cur_offset <= offset_after;
      cur_addr <= addr_after;
      if (first) begin
        cur_beats <= 13'd1;
      end else if (cur_beats != 13'(BEATS_MAX)) begin
        cur_beats <= cur_beats + 13'd1;
      end
    end
  end

  // Register the words freed by the lanes, one ring per lane and cycle, so
  // that the word counts update from registers. A free counts a cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_valid <= '0;
    end else begin
      freed_valid <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    freed_channel <= free_channel;
    freed_words <= free_words;
  end

  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      free_hit[r] = freed_valid[r / CHANNELS] && (freed_channel[r / CHANNELS] == 3'(r % CHANNELS));
    end
    for (int l = 0; l < LANES; l++) begin
      lane_used[l] = used[l * CHANNELS + int'(freed_channel[l])] - freed_words[l];
    end
    ring_free = '0;
    for (int r = 0; r < RINGS; r++) begin
      if (free_hit[r] && (ring == 5'(r))) begin
        ring_free = freed_words[r / CHANNELS];
      end
    end
  end

  assign commit_used = used[ring] + commit_words - ring_free;

  // ring tails and word counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      tail_offset <= '0;
      for (int r = 0; r < RINGS; r++) begin
        tail_addr[r] <= ring_cfg[r].word_base;
      end
    end else begin
      for (int r = 0; r < RINGS; r++) begin
        if (commit && (ring == 5'(r))) begin
          used[r] <= commit_used;
          tail_offset[r] <= offset_after;
          tail_addr[r] <= addr_after;
        end else begin
          if (free_hit[r]) begin
            used[r] <= lane_used[r / CHANNELS];
          end
          // restart an empty ring at its base so that a new layout takes effect
          if (used[r] == '0) begin
            tail_offset[r] <= '0;
            tail_addr[r] <= ring_cfg[r].word_base;
          end
        end
      end
    end
  end

  // pairing state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      pair_next <= 1'b0;
      hold_count <= '0;
    end else if (hold_start) begin
      held <= 1'b1;
      pair_next <= next_partner;
      hold_count <= '0;
    end else if (pair_beat) begin
      held <= 1'b0;
      pair_next <= 1'b0;
    end else if (waiting) begin
      if (next_partner) begin
        pair_next <= 1'b1;
      end else if (flush) begin
        held <= 1'b0;
      end else begin
        hold_count <= hold_count + 3'd1;
      end
    end
  end

  // Load the held PDU on every short single-beat PDU, not only when it is
  // held, so that the gate does not wait for the drop decision. A normal
  // beat never meets a PDU still held, because a following beat flushes it.
  tbm_clock_gate u_clock_gate_held (
    .clk         (clk),
    .enable      (normal_beat && short_pdu),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_addr <= write_addr;
    held_data <= beat_data[111:0];
    held_len <= last_len[3:0];
    held_kind <= beat_user.kind;
    held_user <= beat_user[13:0];
  end

  // store write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_wr_valid <= 1'b0;
    end else begin
      st_wr_valid <= write_beat || pair_beat;
    end
  end

  tbm_clock_gate u_clock_gate_write (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  // a pair puts the second PDU at byte 16
  always_ff @(posedge write_clk) begin
    if (pair_beat) begin
      st_wr_addr <= held_addr;
      st_wr_data <= {beat_data[127:0], 16'd0, held_data};
    end else begin
      st_wr_addr <= write_addr;
      st_wr_data <= beat_data;
    end
  end

  // a complete UM PDU has SI = 00 in byte 0 and carries no sequence number
  assign beat_um_complete = (beat_user.kind == KIND_UM) && (beat_data[7:6] == 2'b00);

  // descriptor push
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dq_push_valid <= 1'b0;
    end else begin
      dq_push_valid <= push_normal || pair_beat || flush;
    end
  end

  always_ff @(posedge clk) begin
    dq_push_desc.reserved <= '0;
    if (pair_beat || flush) begin
      dq_push_ring <= {held_user[9:8], held_user[13:11]};
      dq_push_desc.ue <= held_user[7:0];
      dq_push_desc.len_a <= 13'(held_len);
      dq_push_desc.kind_a <= held_kind;
      dq_push_desc.first_word <= held_addr;
      dq_push_desc.pair <= pair_beat;
      dq_push_desc.um_complete <= (held_kind == KIND_UM) && (held_data[7:6] == 2'b00);
      dq_push_desc.len_b <= pair_beat ? last_len[3:0] : 4'd0;
      dq_push_desc.kind_b <= pair_beat ? beat_user.kind : 2'd0;
    end else begin
      dq_push_ring <= ring;
      dq_push_desc.ue <= beat_user.ue;
      dq_push_desc.len_a <= length[12:0];
      dq_push_desc.kind_a <= beat_user.kind;
      dq_push_desc.first_word <= first ? write_addr : cur_first;
      dq_push_desc.pair <= 1'b0;
      dq_push_desc.um_complete <= first ? beat_um_complete : cur_um_complete;
      dq_push_desc.len_b <= '0;
      dq_push_desc.kind_b <= '0;
    end
  end

  // drop queue, head in entry 0
  assign drop_valid = drop_count != '0;

  always_comb begin
    drop_count_next = drop_count + 3'(drop_pdu) - 3'(drop_valid && drop_ready);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
      ready_q <= 1'b0;
    end else begin
      drop_count <= drop_count_next;
      // two beats in flight may still drop, so stop with two free entries
      ready_q <= drop_count_next <= 3'(DROP_DEPTH - 2);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DROP_DEPTH; k++) begin
      if (drop_pdu && (drop_count_next == 3'(k + 1))) begin
        drop_queue[k].ue <= beat_user.ue;
        drop_queue[k].lane <= beat_user.lane;
        drop_queue[k].channel <= beat_user.channel;
        drop_queue[k].bytes <= length;
      end else if (drop_valid && drop_ready) begin
        drop_queue[k] <= drop_queue[(k + 1 < DROP_DEPTH) ? k + 1 : k];
      end
    end
  end

  // drop record
  always_comb begin
    drop_rec = '0;
    drop_rec.kind = STS_DROPPED;
    drop_rec.ue = drop_queue[0].ue;
    drop_rec.lane = drop_queue[0].lane;
    drop_rec.channel = drop_queue[0].channel;
    drop_rec.count = 10'd1;
    drop_rec.bytes = drop_queue[0].bytes;
  end

endmodule
