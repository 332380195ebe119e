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
  logic gather_load;
  logic even_load;
  logic odd_load;
  logic head_load;
  logic tail_load;
  logic out_load;

  // output register and bypass
  logic         out_valid;
  logic [255:0] out_data;
  logic [31:0]  out_keep;
  logic [15:0]  out_user;
  logic         out_last;
  logic         pass;
  logic [7:0]   held_words;
  logic         in_through;
  logic         in_stored;
  logic         out_taken;
  logic         in_taken;

  // output register sources
  logic out_free;
  logic take_pair;
  logic take_gather;
  logic take_input;
  logic use_pair;
  logic use_gather;
  logic memory_empty;

  // input routing
  logic        hold_gather;
  logic        form_pair;
  logic        form_lone;
  logic        form_write;
  logic [15:0] form_user;
  logic        form_start;
  logic        start_gather;
  logic        start_input;
  logic [4:0]  in_keep_code;

  // read acceptance
  logic [1:0]   remain_count;
  logic         accept;
  logic         accept_kept;
  logic         accept_taken;
  logic [15:0]  run_head_user;
  logic [4:0]   run_head_code;
  logic [4:0]   head_code_same;
  logic [4:0]   head_code_following;
  logic         keep_pop;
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

  // clock gates
  tbm_clock_gate u_clock_gate_gather (
    .clk         (clk),
    .enable      (gather_load),
    .test_enable (scan_en),
    .gclk        (clk_gather)
  );

  tbm_clock_gate u_clock_gate_even (
    .clk         (clk),
    .enable      (even_load),
    .test_enable (scan_en),
    .gclk        (clk_even)
  );

  tbm_clock_gate u_clock_gate_odd (
    .clk         (clk),
    .enable      (odd_load),
    .test_enable (scan_en),
    .gclk        (clk_odd)
  );

  tbm_clock_gate u_clock_gate_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (clk_head)
  );

  tbm_clock_gate u_clock_gate_tail (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gclk        (clk_tail)
  );

  tbm_clock_gate u_clock_gate_out (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gclk        (clk_out)
  );

  // Drive the encoder port straight from the lane's word while the buffer
  // holds none, so that an empty buffer adds no cycle. The select is a
  // register, which keeps a single mux between the lane and the port.
  assign enc_tvalid = pass ? in_valid : out_valid;
  assign enc_tdata = pass ? in_data : out_data;
  assign enc_tkeep = pass ? in_keep : out_keep;
  assign enc_tuser = pass ? in_user : out_user;
  assign enc_tlast = pass ? in_last : out_last;

  // A word that the encoder refuses in the bypass enters the output
  // register and stays on the port from there. Every stored word leaves
  // through the output register, so a count of the stored words tells when
  // the bypass may open again.
  assign in_through = pass && in_valid && enc_tready;
  assign in_stored = in_valid && !in_through;
  assign out_taken = out_valid && enc_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_words <= 8'd0;
      pass <= 1'b1;
    end else begin
      held_words <= held_words + 8'(in_stored) - 8'(out_taken);
      pass <= !in_stored && ((held_words == 8'd0) || ((held_words == 8'd1) && out_taken));
    end
  end

  // Pick the output word, oldest first. The source is chosen from registered
  // state and the late tready only enables the load.
  assign memory_empty = (committed == 8'd0) && !write_valid;
  assign out_free = !out_valid || enc_tready;
  assign use_pair = (pair_count != 2'd0);
  assign use_gather = !use_pair && memory_empty && gather_valid;
  assign take_pair = out_free && use_pair;
  assign take_gather = out_free && use_gather;
  assign take_input = out_free && !use_pair && memory_empty && !gather_valid && in_valid && !in_through;
  assign out_load = take_pair || take_gather || take_input;
  assign in_taken = take_input || in_through;

  // Word w lies in bank w mod 2 at row w / 2. The two words of a pair are
  // always in different banks, so a pair may start at an odd word and then
  // spans two rows. A last word without a partner is written alone.
  assign hold_gather = gather_valid && !take_gather;
  assign form_pair = in_valid && !in_taken && hold_gather;
  assign form_lone = in_valid && !in_taken && !hold_gather && in_last;
  assign form_write = form_pair || form_lone;
  assign gather_load = in_valid && !in_taken && !hold_gather && !in_last;
  assign even_load = form_pair || (form_lone && !assign_pointer[0]);
  assign odd_load = form_pair || (form_lone && assign_pointer[0]);

  // open a run on a new user field or a first word
  assign form_user = form_pair ? gather_user : in_user;
  assign start_gather = !previous_valid || gather_user[15] || (gather_user[14:0] != previous_user);
  assign start_input = !previous_valid || in_user[15] || (in_user[14:0] != previous_user);
  assign form_start = form_pair ? start_gather : start_input;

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
      // count the words written and not yet accepted
      committed <= committed + ((write_now && write_pair) ? 8'd2 : 8'(write_now))
        - ((accept && read_two) ? 8'd2 : 8'(accept));
      write_valid <= form_write || (write_valid && !write_now);
      if (form_pair) begin
        assign_pointer <= assign_pointer + 8'd2;
      end else if (form_lone) begin
        assign_pointer <= assign_pointer + 8'd1;
      end
      if (form_write) begin
        gather_valid <= 1'b0;
        previous_valid <= 1'b1;
      end else if (gather_load) begin
        gather_valid <= 1'b1;
      end else if (take_gather) begin
        gather_valid <= 1'b0;
      end
      if (form_write && form_start) begin
        user_write <= user_write + 6'd1;
      end
      if (form_write && in_last) begin
        keep_write <= keep_write + 6'd1;
      end
    end
  end

  // row registers
  always_ff @(posedge clk) begin
    if (form_write) begin
      write_odd <= assign_pointer[0];
      write_even_row <= 6'((assign_pointer[6:0] + 7'd1) >> 1);
      write_odd_row <= assign_pointer[6:1];
      write_pair <= form_pair;
      previous_user <= form_user[14:0];
    end
    if (gather_load) begin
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
      flag_store <= form_write;
      user_store <= form_write && form_start;
      keep_store <= form_write && in_last;
    end
  end

  always_ff @(posedge clk) begin
    flag_index <= assign_pointer[6:0];
    flag_pair <= form_pair;
    flag_lone <= form_lone;
    flag_start <= form_start;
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
    even_data <= (form_pair && !assign_pointer[0]) ? gather_data : in_data;
  end

  always_ff @(posedge clk_odd) begin
    odd_data <= (form_pair && assign_pointer[0]) ? gather_data : in_data;
  end

  // A pending write gives its cycle to a read unless another row forms
  // behind it, so that reads keep one slot in two. A pending write means the
  // memory is busy, so the bypass and thus tready play no part here.
  assign read_possible = !read_inflight && !read_blocked && (committed != 8'd0);
  assign new_write = in_valid && (gather_valid || in_last);
  assign write_now = write_valid && (read_inflight || !read_possible || new_write);
  assign read_issue = read_possible && !write_now;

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

  // A row that does not fit the pair registers is dropped and read again
  // later, because its words stay in the banks until they are accepted.
  assign remain_count = pair_count - {1'b0, take_pair};
  assign accept_kept = read_inflight && ({1'b0, pair_count} + {2'd0, read_two} <= 3'd1);
  assign accept_taken = read_inflight && ({1'b0, pair_count} + {2'd0, read_two} <= 3'd2);
  assign accept = take_pair ? accept_taken : accept_kept;

  // attributes of the accepted words
  assign run_head_user = run_user[user_read[4:0]];

  // Keep the head entry's byte count in a register, with the entry after it
  // ready, so that the late acceptance only chooses between the two.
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

  assign keep_pop = accept && (read_last0 || (read_two && read_last1));

  always_ff @(posedge clk) begin
    run_head_code <= keep_pop ? head_code_following : head_code_same;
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
      if (accept) begin
        read_pointer <= read_pointer + (read_two ? 8'd2 : 8'd1);
      end
      if (take_pair) begin
        read_blocked <= 1'b0;
      end else if (read_inflight && !accept) begin
        read_blocked <= 1'b1;
      end
      if (accept && read_start) begin
        user_read <= user_read + 6'd1;
      end
      if (keep_pop) begin
        keep_read <= keep_read + 6'd1;
      end
      if (accept) begin
        pair_count <= remain_count + (read_two ? 2'd2 : 2'd1);
      end else begin
        pair_count <= remain_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && read_start) begin
      current_user <= run_head_user[14:0];
    end
  end

  // Shift the read register pair toward the output. The head register
  // takes its source from the count alone, so that tready only enables it.
  assign head_load = (take_pair && (pair_count == 2'd2)) || (accept && (remain_count == 2'd0));
  assign tail_load = accept;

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
    if (remain_count == 2'd1) begin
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
      if (out_load) begin
        out_valid <= 1'b1;
      end else if (out_free) begin
        out_valid <= 1'b0;
      end
      if (out_load) begin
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
    end else if (out_load) begin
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
