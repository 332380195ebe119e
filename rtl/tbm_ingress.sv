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
  localparam int DROP_DEPTH = 5;
  localparam int BEATS_MAX = 8191;

  typedef struct packed {
    logic [17:0] bytes;
    logic [2:0]  channel;
    logic [2:0]  lane;
    logic [7:0]  ue;
  } drop_entry_t;

  // port register
  logic         ready_q;
  logic         accept;
  logic         port_valid;
  logic [255:0] port_data;
  logic [31:0]  port_keep;
  rlc_user_t    port_user;
  logic         port_last;
  logic         port_clk;
  logic [4:0]   port_ring;
  logic [RINGS-1:0] port_select;
  logic         port_forward;

  // beat register
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [31:0]  beat_keep;
  rlc_user_t    beat_user;
  logic         beat_last;
  logic         beat_clk;

  // ring state looked up while the beat is taken
  logic [10:0]  pick_used;
  logic [10:0]  pick_size;
  logic [9:0]   pick_base;
  logic [9:0]   pick_offset;
  logic [9:0]   pick_addr;
  logic [10:0]  pick_free;
  logic [10:0]  look_used;
  logic [10:0]  look_size;
  logic [9:0]   look_base;
  logic [9:0]   look_offset;
  logic [9:0]   look_addr;

  // the last commit, written to its ring a cycle later
  logic         last_commit;
  logic [4:0]   last_ring;
  logic [10:0]  last_used;
  logic [9:0]   last_offset;
  logic [9:0]   last_addr;
  logic [10:0]  last_used_free;
  logic         forward;
  logic [10:0]  used_now;
  logic [10:0]  used_first;

  // current PDU
  logic         in_pdu;
  logic         cur_drop;
  logic [12:0]  cur_beats;
  logic [13:0]  cur_beats_plus;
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
  logic         pair_store;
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
  logic [2:0]   drop_write;
  logic [2:0]   drop_read;
  logic         drop_pop;
  drop_entry_t [DROP_DEPTH-1:0] drop_queue;

  // beat decode
  logic [4:0]   ring;
  logic [RINGS-1:0] beat_select;
  logic         desc_full;
  logic         lane_ok;
  logic         first;
  logic [12:0]  room_start;
  logic         ring_freed;
  logic         no_room;
  logic         too_long;
  logic         beat_drop;
  logic [5:0]   port_len;
  logic [5:0]   last_len;
  logic [17:0]  length;
  logic         use_look;
  logic         look_wrap;
  logic         cur_wrap;
  logic [10:0]  cur_size_now;
  logic [9:0]   cur_base_now;
  logic [9:0]   write_addr;
  logic [9:0]   offset_after;
  logic [9:0]   addr_after;
  logic         beat_same;
  logic [10:0]  commit_words;

  // beat actions
  logic         pair_beat;
  logic         pair_start;
  logic         normal_beat;
  logic         write_beat;
  logic         commit;
  logic         drop_pdu;
  logic         short_pdu;
  logic         next_partner;
  logic         hold_start;
  logic         push_normal;
  logic         waiting;
  logic         flush;

  // descriptor push register
  logic         push_held;
  logic         push_pair;
  logic [7:0]   push_ue;
  logic [12:0]  push_len;
  logic [1:0]   push_kind;
  logic [9:0]   push_first_word;
  logic         push_um_complete;
  logic         held_um_complete;

  // frees
  logic [LANES-1:0]       freed_valid;
  logic [LANES-1:0][2:0]  freed_channel;
  logic [LANES-1:0][10:0] freed_words;
  logic [LANES-1:0]       freed_beat;
  logic [4:0]   beat_ring_next;
  logic [RINGS-1:0]       free_hit;
  logic [LANES-1:0][10:0] lane_used;
  logic [10:0]  ring_free;
  logic [10:0]  commit_used;

  logic         write_clk;

  // Accept beats into a plain register first, because the stream arrives
  // late in the cycle. Every lookup starts from this register.
  assign rlc_tready = ready_q;
  assign accept = rlc_tvalid && ready_q;

  tbm_clock_gate u_clock_gate_port (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  // Decode the ring on entry, which the stream's budget leaves room for, so
  // that the lookups below select with single register bits. The decode is
  // one shift, because sixteen compares leave synthesis a term of the port
  // bits alone shared by all of them, and the simulator evaluates such a
  // term only at start-up when the testbench drives the port from a class.
  always_ff @(posedge port_clk) begin
    port_data <= rlc_tdata;
    port_keep <= rlc_tkeep;
    port_user <= rlc_user_t'(rlc_tuser);
    port_last <= rlc_tlast;
    port_select <= RINGS'(1) << {rlc_tuser[9:8], rlc_tuser[13:11]};
  end

  // move the beat on
  tbm_clock_gate u_clock_gate_beat (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= port_valid;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_data <= port_data;
    beat_keep <= port_keep;
    last_len <= port_len;
    beat_user <= port_user;
    beat_last <= port_last;
    beat_select <= port_select;
  end

  // The ring's word count, layout and tail are read here, a cycle ahead of
  // their use, so the first-beat checks start from registers. The commit
  // still waiting for its ring write is forwarded here, and a commit in this
  // cycle is forwarded at the beat. A free in this cycle is taken off the
  // count here, and a free in the beat's cycle at the beat.
  assign port_ring = {port_user.lane[1:0], port_user.channel};
  assign port_forward = last_commit && (last_ring == port_ring);

  always_comb begin
    pick_used = '0;
    pick_size = '0;
    pick_base = '0;
    pick_offset = '0;
    pick_addr = '0;
    pick_free = '0;
    for (int r = 0; r < RINGS; r++) begin
      pick_used = pick_used | ({11{port_select[r]}} & used[r]);
      pick_size = pick_size | ({11{port_select[r]}} & ring_cfg[r].word_size);
      pick_base = pick_base | ({10{port_select[r]}} & ring_cfg[r].word_base);
      pick_offset = pick_offset | ({10{port_select[r]}} & tail_offset[r]);
      pick_addr = pick_addr | ({10{port_select[r]}} & tail_addr[r]);
      pick_free = pick_free | ({11{port_select[r] && free_hit[r]}} & freed_words[r / CHANNELS]);
    end
  end

  always_ff @(posedge clk) begin
    look_used <= port_forward ? last_used_free : pick_used - pick_free;
    look_size <= pick_size;
    look_base <= pick_base;
    look_offset <= port_forward ? last_offset : pick_offset;
    look_addr <= port_forward ? last_addr : pick_addr;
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

  // Find the length of a last beat from its contiguous keep while the beat
  // moves on, so that the PDU length starts from a register.
  always_comb begin
    port_len = '0;
    for (int k = 0; k < 32; k++) begin
      if (port_keep[k]) begin
        port_len = 6'(k + 1);
      end
    end
  end

  // Take the length from the beat count without an adder. Only a full last
  // beat carries into the count, and cur_beats_plus holds that sum.
  always_comb begin
    if (first) begin
      length = 18'(last_len);
    end else if (!beat_keep[31]) begin
      length = {cur_beats, last_len[4:0]};
    end else if (cur_beats_plus[13]) begin
      length = '1;
    end else begin
      length = {cur_beats_plus[12:0], 5'd0};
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

  // Load on every last beat, pair beats too, so that only last_commit waits
  // for the drop decision, which depends on the late descriptor full flag.
  always_ff @(posedge clk) begin
    if (beat_valid && beat_last) begin
      last_ring <= ring;
      last_used <= commit_used;
      last_offset <= offset_after;
      last_addr <= addr_after;
    end
  end

  // Compare the rings a cycle early. The beat register keeps its ring when
  // no beat moves in.
  always_ff @(posedge clk) begin
    beat_same <= !port_valid || (port_ring == ring);
  end

  assign forward = last_commit && beat_same;
  assign used_first = forward ? last_used : look_used;

  // Check room, length and descriptor space. A ring holds at most its size,
  // so any word freed in this cycle leaves the first beat room.
  assign room_start = {2'd0, look_size} - {2'd0, used_first} + {2'd0, ring_free};
  assign ring_freed = ring_free != '0;
  assign no_room = first ? (forward ? (last_used >= look_size) : (look_used >= look_size)) && !ring_freed
                         : out_of_room;
  assign too_long = !first && (cur_beats == 13'd255) && (!beat_last || beat_keep[31]);
  // pick the late descriptor full flag with the decoded ring
  assign desc_full = |(dq_ring_full & beat_select);
  assign beat_drop = (first ? !lane_ok : cur_drop) || no_room || too_long || (beat_last && desc_full);

  // Find the word address and the ring position after it, kept as offset and
  // address to avoid an adder here. Both sources are stepped before the
  // late forward picks one.
  assign use_look = first && !forward;
  assign cur_size_now = first ? look_size : cur_size;
  assign cur_base_now = first ? look_base : cur_base;
  assign look_wrap = {1'b0, look_offset} + 11'd1 == look_size;
  assign cur_wrap = {1'b0, cur_offset} + 11'd1 == cur_size_now;
  assign write_addr = use_look ? look_addr : cur_addr;

  always_comb begin
    if (use_look) begin
      offset_after = look_wrap ? '0 : look_offset + 10'd1;
      addr_after = look_wrap ? look_base : look_addr + 10'd1;
    end else begin
      offset_after = cur_wrap ? '0 : cur_offset + 10'd1;
      addr_after = cur_wrap ? cur_base_now : cur_addr + 10'd1;
    end
  end
  assign commit_words = first ? 11'd1 : cur_beats[10:0] + 11'd1;

  // classify the beat
  assign normal_beat = beat_valid && !pair_beat;
  assign write_beat = normal_beat && !beat_drop;
  assign commit = write_beat && beat_last;
  assign drop_pdu = normal_beat && beat_last && beat_drop;
  assign short_pdu = first && beat_last && !beat_keep[PAIR_MAX_BYTES];

  // Look ahead at the next beat for a partner. While a PDU is held, the
  // beat register still holds its beat or its partner, because any other
  // beat flushes it, so the partner is matched against the beat register.
  assign next_partner = port_valid && port_last && !port_keep[PAIR_MAX_BYTES] && (port_user[13:0] == beat_user[13:0]);

  // hold a short PDU unless a beat of another PDU follows at once
  assign hold_start = commit && short_pdu && !(port_valid && !next_partner);
  assign push_normal = commit && !hold_start;
  assign waiting = held && !pair_beat;
  assign flush = waiting && !next_partner && (port_valid || (hold_count == 3'(HOLD_CYCLES - 1)));

  // Load the PDU state on every beat. A pair beat is a whole PDU of one
  // beat, so what it loads is replaced at the next first beat, and the
  // wide loads stay off the late pair flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_pdu <= 1'b0;
      cur_drop <= 1'b0;
    end else if (beat_valid) begin
      in_pdu <= !beat_last;
      cur_drop <= beat_drop;
    end
  end

  // Keep the room left after the beats taken, signed, so that the next
  // beat's room check is a register. It may wrap only after the PDU has
  // been dropped, and a drop holds to the last beat.
  always_comb begin
    if (beat_valid && first) begin
      margin_next = room_start - 13'd1;
    end else if (beat_valid) begin
      margin_next = room_margin + {2'd0, ring_free} - 13'd1;
    end else begin
      margin_next = room_margin + {2'd0, ring_free};
    end
  end

  always_ff @(posedge clk) begin
    room_margin <= margin_next;
    out_of_room <= margin_next[12] || (margin_next == '0);
    if (beat_valid && first) begin
      cur_base <= look_base;
      cur_size <= look_size;
      cur_first <= write_addr;
      cur_um_complete <= beat_um_complete;
    end
    if (beat_valid) begin
      cur_offset <= offset_after;
      cur_addr <= addr_after;
      if (first) begin
        cur_beats <= 13'd1;
        cur_beats_plus <= 14'd2;
      end else if (cur_beats != 13'(BEATS_MAX)) begin
        cur_beats <= cur_beats_plus[12:0];
        cur_beats_plus <= cur_beats_plus + 14'd1;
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

  // Match each free against the ring the beat register holds next cycle,
  // to keep the room check short.
  assign beat_ring_next = port_valid ? port_ring : ring;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      freed_beat[l] <= free_valid[l] && (beat_ring_next == 5'(l * CHANNELS + int'(free_channel[l])));
    end
  end

  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      free_hit[r] = freed_valid[r / CHANNELS] && (freed_channel[r / CHANNELS] == 3'(r % CHANNELS));
    end
    for (int l = 0; l < LANES; l++) begin
      lane_used[l] = used[l * CHANNELS + int'(freed_channel[l])] - freed_words[l];
    end
    ring_free = '0;
    for (int l = 0; l < LANES; l++) begin
      if (freed_valid[l] && freed_beat[l]) begin
        ring_free = freed_words[l];
      end
    end
    last_used_free = last_used;
    for (int r = 0; r < RINGS; r++) begin
      if (free_hit[r] && (last_ring == 5'(r))) begin
        last_used_free = last_used - freed_words[r / CHANNELS];
      end
    end
  end

  // the commit of the previous cycle has not reached its ring yet
  assign used_now = forward ? last_used : used[ring];
  assign commit_used = used_now + commit_words - ring_free;

  // Write a commit to its ring a cycle late, from registers, to keep the
  // late drop decision off the ring state. Lookups forward it meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      tail_offset <= '0;
      for (int r = 0; r < RINGS; r++) begin
        tail_addr[r] <= ring_cfg[r].word_base;
      end
    end else begin
      for (int r = 0; r < RINGS; r++) begin
        if (last_commit && (last_ring == 5'(r))) begin
          used[r] <= last_used_free;
          tail_offset[r] <= last_offset;
          tail_addr[r] <= last_addr;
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
      hold_count <= '0;
    end else if (hold_start) begin
      held <= 1'b1;
      hold_count <= '0;
    end else if (pair_beat) begin
      held <= 1'b0;
    end else if (waiting) begin
      if (flush) begin
        held <= 1'b0;
      end else if (!next_partner) begin
        hold_count <= hold_count + 3'd1;
      end
    end
  end

  // Flag the partner's beat a cycle ahead, when it enters the beat register.
  // The store write keeps its own copy, because the flag selects all of its
  // data bits.
  assign pair_start = next_partner && (hold_start || waiting);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_beat <= 1'b0;
      pair_store <= 1'b0;
    end else begin
      pair_beat <= pair_start;
      pair_store <= pair_start;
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
    if (pair_store) begin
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

  // Register the beat's fields and the held flags, and take the held PDU's
  // fields after the register, so that the late held flags drive no wide
  // select. A held PDU is pushed with the beat of its partner, or with its
  // own beat still in the register on a flush, so the ring and UE come from
  // the beat. The held fields keep their values into the next cycle,
  // because no normal beat comes in a pair or flush cycle.
  always_ff @(posedge clk) begin
    push_held <= pair_beat || flush;
    push_pair <= pair_beat;
    dq_push_ring <= ring;
    push_ue <= beat_user.ue;
    push_len <= length[12:0];
    push_kind <= beat_user.kind;
    push_first_word <= first ? write_addr : cur_first;
    push_um_complete <= first ? beat_um_complete : cur_um_complete;
  end

  assign held_um_complete = (held_kind == KIND_UM) && (held_data[7:6] == 2'b00);

  always_comb begin
    dq_push_desc = '0;
    dq_push_desc.ue = push_ue;
    dq_push_desc.first_word = push_held ? held_addr : push_first_word;
    dq_push_desc.pair = push_pair;
    if (push_pair) begin
      dq_push_desc.len_a = 13'(held_len);
      dq_push_desc.kind_a = held_kind;
      dq_push_desc.um_complete = held_um_complete;
      dq_push_desc.len_b = push_len[3:0];
      dq_push_desc.kind_b = push_kind;
    end else begin
      dq_push_desc.len_a = push_len;
      dq_push_desc.kind_a = push_kind;
      dq_push_desc.um_complete = push_um_complete;
    end
  end

  // drop queue, a ring of entries
  assign drop_valid = drop_count != '0;
  assign drop_pop = drop_valid && drop_ready;

  // Step the count from the register, so that the late drop and the
  // status port's ready only select the result.
  always_comb begin
    if (drop_pdu && !drop_pop) begin
      drop_count_next = drop_count + 3'd1;
    end else if (!drop_pdu && drop_pop) begin
      drop_count_next = drop_count - 3'd1;
    end else begin
      drop_count_next = drop_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
      drop_write <= '0;
      drop_read <= '0;
      ready_q <= 1'b0;
    end else begin
      drop_count <= drop_count_next;
      if (drop_pdu) begin
        drop_write <= (drop_write == 3'(DROP_DEPTH - 1)) ? '0 : drop_write + 3'd1;
      end
      if (drop_pop) begin
        drop_read <= (drop_read == 3'(DROP_DEPTH - 1)) ? '0 : drop_read + 3'd1;
      end
      // three beats in flight may still drop, so stop with three free entries
      if (drop_pdu && !drop_pop) begin
        ready_q <= drop_count <= 3'(DROP_DEPTH - 4);
      end else if (!drop_pdu && drop_pop) begin
        ready_q <= drop_count <= 3'(DROP_DEPTH - 2);
      end else begin
        ready_q <= drop_count <= 3'(DROP_DEPTH - 3);
      end
    end
  end

  // Fill the free entry on every last beat and let only the write pointer
  // wait for the drop decision. The queue is never full while a beat is in
  // flight, so the entry is free.
  always_ff @(posedge clk) begin
    for (int k = 0; k < DROP_DEPTH; k++) begin
      if (beat_valid && beat_last && (drop_write == 3'(k))) begin
        drop_queue[k].ue <= beat_user.ue;
        drop_queue[k].lane <= beat_user.lane;
        drop_queue[k].channel <= beat_user.channel;
        drop_queue[k].bytes <= length;
      end
    end
  end

  // drop record
  always_comb begin
    drop_entry_t head_entry;
    head_entry = drop_queue[0];
    for (int k = 1; k < DROP_DEPTH; k++) begin
      if (drop_read == 3'(k)) begin
        head_entry = drop_queue[k];
      end
    end
    drop_rec = '0;
    drop_rec.kind = STS_DROPPED;
    drop_rec.ue = head_entry.ue;
    drop_rec.lane = head_entry.lane;
    drop_rec.channel = head_entry.channel;
    drop_rec.count = 10'd1;
    drop_rec.bytes = head_entry.bytes;
  end

endmodule
