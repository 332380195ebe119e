// Output buffer of one lane
module tbm_output_buffer
  import tbm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // words from the lane
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_keep,
  input  logic         in_last,
  input  logic [15:0]  in_user,
  output logic         in_space,

  // encoder stream
  output logic [255:0] enc_tdata,
  output logic [31:0]  enc_tkeep,
  output logic [15:0]  enc_tuser,
  output logic         enc_tlast,
  output logic         enc_tvalid,
  input  logic         enc_tready
);

  // A run is a stretch of stored words with one user field, and only its
  // first word can carry the first-word flag, so the user is kept per run.
  localparam int RUNS = 32;
  localparam int SPACE_MARGIN = 9;

  // Eight data groups of 32 bits, keep, and the control bits each take
  // their own copy of the bypass select.
  localparam int DATA_GROUPS = 8;
  localparam int KEEP_COPY = DATA_GROUPS;
  localparam int CONTROL_COPY = DATA_GROUPS + 1;
  localparam int PASS_COPIES = DATA_GROUPS + 2;

  // write side
  logic         gather_valid;
  logic [255:0] gather_data;
  logic [15:0]  gather_user;
  logic [255:0] even_data;
  logic [255:0] odd_data;
  logic         write_valid;
  logic         write_pair;
  logic         write_odd;
  logic [5:0]   write_even_row;
  logic [5:0]   write_odd_row;
  logic [7:0]   assign_pointer;
  logic         previous_valid;
  logic [14:0]  previous_user;

  // word flags and run tables
  logic [OB_WORDS-1:0]   last_flag;
  logic [OB_WORDS-1:0]   start_flag;
  logic [RUNS-1:0][15:0] run_user;
  logic [RUNS-1:0][4:0]  run_keep;
  logic [5:0]            user_write;
  logic [5:0]            user_read;
  logic [5:0]            keep_write;
  logic [5:0]            keep_read;
  logic [14:0]           current_user;

  // delayed table writes
  logic                  flag_store;
  logic [6:0]            flag_index;
  logic                  flag_pair;
  logic                  flag_lone;
  logic                  flag_start;
  logic                  flag_last;
  logic                  user_store;
  logic [4:0]            user_index;
  logic [15:0]           user_value;
  logic                  keep_store;
  logic [4:0]            keep_index;
  logic [4:0]            keep_value;

  // bank access
  logic         read_possible;
  logic         read_issue;
  logic         write_now;
  logic         new_write;
  logic [7:0]   read_pointer;
  logic [6:0]   read_next;
  logic [7:0]   committed;
  logic [5:0]   read_even_row;
  logic [5:0]   read_odd_row;
  logic         read_inflight;
  logic         read_odd;
  logic         read_two;
  logic         read_last0;
  logic         read_last1;
  logic         read_start;
  logic [5:0]   even_row;
  logic [5:0]   odd_row;
  logic         read_blocked;
  logic [255:0] even_rdata;
  logic [255:0] odd_rdata;

  // read register pair
  logic [1:0]        pair_count;
  logic [1:0][255:0] pair_data;
  logic [1:0][31:0]  pair_keep;
  logic [1:0][15:0]  pair_user;
  logic [1:0]        pair_last;

  // gated clocks
  logic clk_gather;
  logic clk_even;
  logic clk_odd;
  logic clk_head;
  logic clk_tail;
  logic clk_out;

  // output register and bypass
  logic         out_valid;
  logic [255:0] out_data;
  logic [31:0]  out_keep;
  logic [15:0]  out_user;
  logic         out_last;
  logic         pass;
  logic [PASS_COPIES-1:0] pass_copy;
  logic [7:0]   held_words;

  // output register sources
  logic use_pair;
  logic use_gather;
  logic memory_empty;

  // input routing
  logic        start_gather;
  logic        start_input;
  logic [15:0] form_user;
  logic [4:0]  in_keep_code;

  // read acceptance
  logic         accept_kept;
  logic         accept_taken;
  logic [15:0]  run_head_user;
  logic [4:0]   run_head_code;
  (* keep *) logic [4:0] head_code_same;
  (* keep *) logic [4:0] head_code_following;
  logic [31:0]  run_head_keep;
  logic [255:0] word0_data;
  logic [255:0] word1_data;
  logic [15:0]  word0_user;
  logic [15:0]  word1_user;
  logic [31:0]  word0_keep;
  logic [31:0]  word1_keep;
  logic [7:0]   used_words;
  logic [5:0]   user_used;
  logic [5:0]   keep_used;

  // decisions and next state of one cycle
  typedef struct packed {
    logic       out_load;
    logic       gather_load;
    logic       even_load;
    logic       odd_load;
    logic       even_gather;
    logic       odd_gather;
    logic       form_write;
    logic       form_pair;
    logic       form_lone;
    logic       form_start;
    logic       user_store;
    logic       keep_store;
    logic       head_load;
    logic       tail_load;
    logic       tail_first;
    logic       keep_pop;
    logic       user_pop;
    logic [7:0] held_words;
    logic       pass;
    logic       out_valid;
    logic       gather_valid;
    logic       write_valid;
    logic [7:0] assign_pointer;
    logic [7:0] committed;
    logic [5:0] user_write;
    logic [5:0] keep_write;
    logic [7:0] read_pointer;
    logic       read_blocked;
    logic [5:0] user_read;
    logic [5:0] keep_read;
    logic [1:0] pair_count;
  } cycle_t;

  // Keep both options as nets. Synthesis would otherwise share their sums
  // and carries and put tready back in front of the adders.
  (* keep *) cycle_t [1:0] option;
  cycle_t chosen;

  // clock gates
  tbm_clock_gate u_clock_gate_gather (
    .clk         (clk),
    .enable      (chosen.gather_load),
    .test_enable (scan_en),
    .gclk        (clk_gather)
  );

  tbm_clock_gate u_clock_gate_even (
    .clk         (clk),
    .enable      (chosen.even_load),
    .test_enable (scan_en),
    .gclk        (clk_even)
  );

  tbm_clock_gate u_clock_gate_odd (
    .clk         (clk),
    .enable      (chosen.odd_load),
    .test_enable (scan_en),
    .gclk        (clk_odd)
  );

  tbm_clock_gate u_clock_gate_head (
    .clk         (clk),
    .enable      (chosen.head_load),
    .test_enable (scan_en),
    .gclk        (clk_head)
  );

  tbm_clock_gate u_clock_gate_tail (
    .clk         (clk),
    .enable      (chosen.tail_load),
    .test_enable (scan_en),
    .gclk        (clk_tail)
  );

  tbm_clock_gate u_clock_gate_out (
    .clk         (clk),
    .enable      (chosen.out_load),
    .test_enable (scan_en),
    .gclk        (clk_out)
  );

  // Drive the encoder port straight from the lane's word while the buffer
  // holds none, so that an empty buffer adds no cycle. The select is a
  // register, which keeps a single mux between the lane and the port. Each
  // group of port bits has its own copy of it, to keep each fanout short.
  for (genvar g = 0; g < DATA_GROUPS; g++) begin : g_data
    assign enc_tdata[32*g +: 32] = pass_copy[g] ? in_data[32*g +: 32] : out_data[32*g +: 32];
  end

  assign enc_tkeep = pass_copy[KEEP_COPY] ? in_keep : out_keep;
  assign enc_tvalid = pass_copy[CONTROL_COPY] ? in_valid : out_valid;
  assign enc_tuser = pass_copy[CONTROL_COPY] ? in_user : out_user;
  assign enc_tlast = pass_copy[CONTROL_COPY] ? in_last : out_last;

  // The output word comes from registered state, oldest first, and tready
  // only decides whether it loads.
  assign memory_empty = (committed == 8'd0) && !write_valid;
  assign use_pair = (pair_count != 2'd0);
  assign use_gather = !use_pair && memory_empty && gather_valid;

  // open a run on a new user field or a first word
  assign start_gather = !previous_valid || gather_user[15] || (gather_user[14:0] != previous_user);
  assign start_input = !previous_valid || in_user[15] || (in_user[14:0] != previous_user);

  // A pending write gives its cycle to a read unless another row forms
  // behind it, so that reads keep one slot in two. A pending write means the
  // memory is busy, so the bypass and thus tready play no part here.
  assign read_possible = !read_inflight && !read_blocked && (committed != 8'd0);
  assign new_write = in_valid && (gather_valid || in_last);
  assign write_now = write_valid && (read_inflight || !read_possible || new_write);
  assign read_issue = read_possible && !write_now;

  // A row that does not fit the pair registers is dropped and read again
  // later, because its words stay in the banks until they are accepted.
  assign accept_kept = read_inflight && ({1'b0, pair_count} + {2'd0, read_two} <= 3'd1);
  assign accept_taken = read_inflight && ({1'b0, pair_count} + {2'd0, read_two} <= 3'd2);

  // Work out the cycle for both values of tready, from registers and the
  // lane's word alone, so that tready only selects between the two results
  // in front of the registers and the clock gates. Option 1 has tready high.
  always_comb begin
    for (int ready = 0; ready < 2; ready++) begin
      logic       high;
      logic       in_through;
      logic       in_stored;
      logic       out_taken;
      logic       out_free;
      logic       take_pair;
      logic       take_gather;
      logic       take_input;
      logic       in_taken;
      logic       hold_gather;
      logic       accept;
      logic [1:0] remain_count;
      cycle_t     result;

      high = (ready == 1);

      // A word that the encoder refuses in the bypass enters the output
      // register and stays on the port from there. Every stored word leaves
      // through the output register, so a count of the stored words tells
      // when the bypass may open again.
      in_through = pass && in_valid && high;
      in_stored = in_valid && !in_through;
      out_taken = out_valid && high;
      result.held_words = held_words + 8'(in_stored) - 8'(out_taken);
      result.pass = !in_stored && ((held_words == 8'd0) || ((held_words == 8'd1) && out_taken));

      // load the output register
      out_free = !out_valid || high;
      take_pair = out_free && use_pair;
      take_gather = out_free && use_gather;
      take_input = out_free && !use_pair && memory_empty && !gather_valid && in_valid && !in_through;
      in_taken = take_input || in_through;
      result.out_load = take_pair || take_gather || take_input;
      result.out_valid = result.out_load || (out_valid && !out_free);

      // Word w lies in bank w mod 2 at row w / 2. The two words of a pair are
      // always in different banks, so a pair may start at an odd word and
      // then spans two rows. A last word without a partner is written alone.
      hold_gather = gather_valid && !take_gather;
      result.form_pair = in_valid && !in_taken && hold_gather;
      result.form_lone = in_valid && !in_taken && !hold_gather && in_last;
      result.form_write = result.form_pair || result.form_lone;
      result.form_start = result.form_pair ? start_gather : start_input;
      result.gather_load = in_valid && !in_taken && !hold_gather && !in_last;
      result.even_load = result.form_pair || (result.form_lone && !assign_pointer[0]);
      result.odd_load = result.form_pair || (result.form_lone && assign_pointer[0]);
      result.even_gather = result.form_pair && !assign_pointer[0];
      result.odd_gather = result.form_pair && assign_pointer[0];
      result.user_store = result.form_write && result.form_start;
      result.keep_store = result.form_write && in_last;

      // write side state
      if (result.form_write) begin
        result.gather_valid = 1'b0;
      end else if (result.gather_load) begin
        result.gather_valid = 1'b1;
      end else if (take_gather) begin
        result.gather_valid = 1'b0;
      end else begin
        result.gather_valid = gather_valid;
      end
      result.write_valid = result.form_write || (write_valid && !write_now);
      if (result.form_pair) begin
        result.assign_pointer = assign_pointer + 8'd2;
      end else if (result.form_lone) begin
        result.assign_pointer = assign_pointer + 8'd1;
      end else begin
        result.assign_pointer = assign_pointer;
      end
      result.user_write = user_write + 6'(result.user_store);
      result.keep_write = keep_write + 6'(result.keep_store);

      // accept the row in flight
      remain_count = pair_count - {1'b0, take_pair};
      accept = take_pair ? accept_taken : accept_kept;
      result.keep_pop = accept && (read_last0 || (read_two && read_last1));
      result.user_pop = accept && read_start;

      // count the words written and not yet accepted
      result.committed = committed + ((write_now && write_pair) ? 8'd2 : 8'(write_now))
        - ((accept && read_two) ? 8'd2 : 8'(accept));

      // read side state
      result.read_pointer = accept ? read_pointer + (read_two ? 8'd2 : 8'd1) : read_pointer;
      if (take_pair) begin
        result.read_blocked = 1'b0;
      end else if (read_inflight && !accept) begin
        result.read_blocked = 1'b1;
      end else begin
        result.read_blocked = read_blocked;
      end
      result.user_read = user_read + 6'(result.user_pop);
      result.keep_read = keep_read + 6'(result.keep_pop);
      result.pair_count = accept ? remain_count + (read_two ? 2'd2 : 2'd1) : remain_count;

      // Shift the read register pair toward the output. The head register
      // takes its source from the count alone.
      result.head_load = (take_pair && (pair_count == 2'd2)) || (accept && (remain_count == 2'd0));
      result.tail_load = accept;
      result.tail_first = (remain_count == 2'd1);

      option[ready] = result;
    end
  end

  // Select with a ternary, so that every bit on which both options agree
  // stays known while tready is unknown.
  assign chosen = enc_tready ? option[1] : option[0];

  // Load the bypass select, its copies and the stored-word count. The copies
  // are equal registers, which synthesis merges unless it keeps every
  // register, as the synthesis script does.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_words <= 8'd0;
      pass <= 1'b1;
      pass_copy <= '1;
    end else begin
      held_words <= chosen.held_words;
      pass <= chosen.pass;
      pass_copy <= {PASS_COPIES{chosen.pass}};
    end
  end

  // encode the byte enables of a last word as a byte count
  always_comb begin
    in_keep_code = 5'd0;
    for (int i = 1; i < 32; i++) begin
      if (in_keep[i-1] && !in_keep[i]) begin
        in_keep_code = 5'(i);
      end
    end
  end

  // write side control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
      write_valid <= 1'b0;
      assign_pointer <= 8'd0;
      committed <= 8'd0;
      previous_valid <= 1'b0;
      user_write <= 6'd0;
      keep_write <= 6'd0;
    end else begin
      gather_valid <= chosen.gather_valid;
      write_valid <= chosen.write_valid;
      assign_pointer <= chosen.assign_pointer;
      committed <= chosen.committed;
      if (chosen.form_write) begin
        previous_valid <= 1'b1;
      end
      user_write <= chosen.user_write;
      keep_write <= chosen.keep_write;
    end
  end

  // row registers
  assign form_user = chosen.form_pair ? gather_user : in_user;

  always_ff @(posedge clk) begin
    if (chosen.form_write) begin
      write_odd <= assign_pointer[0];
      write_even_row <= 6'((assign_pointer[6:0] + 7'd1) >> 1);
      write_odd_row <= assign_pointer[6:1];
      write_pair <= chosen.form_pair;
      previous_user <= form_user[14:0];
    end
    if (chosen.gather_load) begin
      gather_user <= in_user;
    end
  end

  // The word flags and run tables are written a cycle after the row forms,
  // which keeps tready off their write enables. They are first read when
  // the row comes back from the banks, at least two cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_store <= 1'b0;
      user_store <= 1'b0;
      keep_store <= 1'b0;
    end else begin
      flag_store <= chosen.form_write;
      user_store <= chosen.user_store;
      keep_store <= chosen.keep_store;
    end
  end

  always_ff @(posedge clk) begin
    flag_index <= assign_pointer[6:0];
    flag_pair <= chosen.form_pair;
    flag_lone <= chosen.form_lone;
    flag_start <= chosen.form_start;
    flag_last <= in_last;
    user_index <= user_write[4:0];
    user_value <= form_user;
    keep_index <= keep_write[4:0];
    keep_value <= in_keep_code;
  end

  always_ff @(posedge clk) begin
    if (flag_store) begin
      last_flag[flag_index] <= flag_lone;
      start_flag[flag_index] <= flag_start;
    end
    if (flag_store && flag_pair) begin
      last_flag[7'(flag_index + 7'd1)] <= flag_last;
      start_flag[7'(flag_index + 7'd1)] <= 1'b0;
    end
    if (user_store) begin
      run_user[user_index] <= user_value;
    end
    if (keep_store) begin
      run_keep[keep_index] <= keep_value;
    end
  end

  // gather register and pending row
  always_ff @(posedge clk_gather) begin
    gather_data <= in_data;
  end

  always_ff @(posedge clk_even) begin
    even_data <= chosen.even_gather ? gather_data : in_data;
  end

  always_ff @(posedge clk_odd) begin
    odd_data <= chosen.odd_gather ? gather_data : in_data;
  end

  // Both accesses have their rows ready, so the late write decision only
  // selects one of them.
  assign read_even_row = 6'((read_pointer[6:0] + 7'd1) >> 1);
  assign read_odd_row = read_pointer[6:1];
  assign even_row = write_now ? write_even_row : read_even_row;
  assign odd_row = write_now ? write_odd_row : read_odd_row;

  tbm_sram_64x256 u_bank_even (
    .clk   (clk),
    .ce    ((write_now && (write_pair || !write_odd)) || read_issue),
    .we    (write_now),
    .addr  (even_row),
    .wdata (even_data),
    .rdata (even_rdata)
  );

  tbm_sram_64x256 u_bank_odd (
    .clk   (clk),
    .ce    ((write_now && (write_pair || write_odd)) || read_issue),
    .we    (write_now),
    .addr  (odd_row),
    .wdata (odd_data),
    .rdata (odd_rdata)
  );

  // note the flags of the row in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_inflight <= 1'b0;
    end else begin
      read_inflight <= read_issue;
    end
  end

  // Take the second word only when it continues the first word's run, so
  // that one acceptance pops at most one entry of each run table.
  assign read_next = read_pointer[6:0] + 7'd1;

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_odd <= read_pointer[0];
      read_two <= (committed > 8'd1) && !last_flag[read_pointer[6:0]] && !start_flag[read_next];
      read_last0 <= last_flag[read_pointer[6:0]];
      read_last1 <= last_flag[read_next];
      read_start <= start_flag[read_pointer[6:0]];
    end
  end

  // attributes of the accepted words
  assign run_head_user = run_user[user_read[4:0]];

  // Keep the head entry's byte count in a register, with the entry after it
  // ready, so that the late acceptance only chooses between the two. Both
  // reads are kept as nets, or synthesis turns the choice into one read at a
  // chosen index.
  always_comb begin
    logic [4:0] following;
    following = keep_read[4:0] + 5'd1;
    head_code_same = run_keep[keep_read[4:0]];
    head_code_following = run_keep[following];
    if (keep_store && (keep_index == keep_read[4:0])) begin
      head_code_same = keep_value;
    end
    if (keep_store && (keep_index == following)) begin
      head_code_following = keep_value;
    end
  end

  always_ff @(posedge clk) begin
    run_head_code <= chosen.keep_pop ? head_code_following : head_code_same;
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      run_head_keep[i] = (run_head_code == 5'd0) || (5'(i) < run_head_code);
    end
  end

  assign word0_data = read_odd ? odd_rdata : even_rdata;
  assign word1_data = read_odd ? even_rdata : odd_rdata;
  assign word0_user = read_start ? run_head_user : {1'b0, current_user};
  assign word1_user = {1'b0, word0_user[14:0]};
  assign word0_keep = read_last0 ? run_head_keep : '1;
  assign word1_keep = (read_two && read_last1) ? run_head_keep : '1;

  // read side control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 8'd0;
      read_blocked <= 1'b0;
      user_read <= 6'd0;
      keep_read <= 6'd0;
      pair_count <= 2'd0;
    end else begin
      read_pointer <= chosen.read_pointer;
      read_blocked <= chosen.read_blocked;
      user_read <= chosen.user_read;
      keep_read <= chosen.keep_read;
      pair_count <= chosen.pair_count;
    end
  end

  always_ff @(posedge clk) begin
    if (chosen.user_pop) begin
      current_user <= run_head_user[14:0];
    end
  end

  // read register pair
  always_ff @(posedge clk_head) begin
    if (pair_count == 2'd2) begin
      pair_data[0] <= pair_data[1];
      pair_keep[0] <= pair_keep[1];
      pair_user[0] <= pair_user[1];
      pair_last[0] <= pair_last[1];
    end else begin
      pair_data[0] <= word0_data;
      pair_keep[0] <= word0_keep;
      pair_user[0] <= word0_user;
      pair_last[0] <= read_last0;
    end
  end

  always_ff @(posedge clk_tail) begin
    if (chosen.tail_first) begin
      pair_data[1] <= word0_data;
      pair_keep[1] <= word0_keep;
      pair_user[1] <= word0_user;
      pair_last[1] <= read_last0;
    end else begin
      pair_data[1] <= word1_data;
      pair_keep[1] <= word1_keep;
      pair_user[1] <= word1_user;
      pair_last[1] <= read_last1;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= chosen.out_valid;
      if (chosen.out_load) begin
        if (use_pair) begin
          out_last <= pair_last[0];
        end else if (use_gather) begin
          out_last <= 1'b0;
        end else begin
          out_last <= in_last;
        end
      end
    end
  end

  always_ff @(posedge clk_out) begin
    if (use_pair) begin
      out_data <= pair_data[0];
      out_user <= pair_user[0];
    end else if (use_gather) begin
      out_data <= gather_data;
      out_user <= gather_user;
    end else begin
      out_data <= in_data;
      out_user <= in_user;
    end
  end

  // keep is reset so that it is never unknown while tvalid is low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_keep <= '0;
    end else if (chosen.out_load) begin
      if (use_pair) begin
        out_keep <= pair_keep[0];
      end else if (use_gather) begin
        out_keep <= '1;
      end else begin
        out_keep <= in_keep;
      end
    end
  end

  // Compare the current state against one word more than the lane may still
  // send, because this flag is a cycle old when the lane sees it.
  assign used_words = assign_pointer - read_pointer + {7'd0, gather_valid};
  assign user_used = user_write - user_read;
  assign keep_used = keep_write - keep_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_space <= 1'b0;
    end else begin
      in_space <= (used_words <= 8'(OB_WORDS - SPACE_MARGIN))
        && (user_used + {5'd0, gather_valid} <= 6'(RUNS - SPACE_MARGIN))
        && (keep_used <= 6'(RUNS - SPACE_MARGIN));
    end
  end

endmodule
