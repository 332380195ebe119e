// Segment descriptor queues
module tbm_descriptor_queues
  import tbm_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  ring_cfg_t [LANES*CHANNELS-1:0] ring_cfg,

  // push from ingress
  input  logic        push_valid,
  input  logic [4:0]  push_ring,
  input  desc_t       push_desc,
  output logic [LANES*CHANNELS-1:0] ring_full,

  // prefetched heads and pops, one set per lane
  output logic  [LANES-1:0][CHANNELS-1:0] head_valid,
  output logic  [LANES-1:0][CHANNELS-1:0] head_pending,
  output desc_t [LANES-1:0][CHANNELS-1:0] head,
  input  logic  [LANES-1:0]               pop_valid,
  input  logic  [LANES-1:0][2:0]          pop_channel
);

  localparam int RINGS = LANES * CHANNELS;
  localparam int DESC_BANKS_PER_LANE = desc_lane_banks(LANES);
  localparam int DESC_BANK_RINGS = desc_bank_rings(LANES);
  localparam int BANKS = DESC_BANKS;
  localparam int BANK_BITS = $clog2(DESC_BANK_RINGS);
  localparam int ENTRY_BITS = 41;

  // Per ring pointers and counts. A push and a pop reach the count a cycle
  // later, through pushed and popped, and a read reaches avail and the fetch
  // position a cycle later, through arriving, to keep them off the late push
  // and pop.
  logic [RINGS-1:0][8:0] count;
  logic [RINGS-1:0][8:0] count_total;
  logic [RINGS-1:0][8:0] avail;
  logic [RINGS-1:0]      pushed;
  logic [RINGS-1:0]      popped;
  logic [RINGS-1:0]      avail_left;
  logic [RINGS-1:0]      avail_some;
  logic [RINGS-1:0]      avail_one;
  logic [RINGS-1:0][8:0] avail_next;
  logic [RINGS-1:0][7:0] tail_offset;
  logic [RINGS-1:0][7:0] fetch_offset;
  logic [RINGS-1:0][7:0] fetch_addr;
  logic [RINGS-1:0][7:0] fetch_offset_now;
  logic [RINGS-1:0][7:0] fetch_addr_now;
  logic [RINGS-1:0][7:0] fetch_offset_next;
  logic [RINGS-1:0]      fetch_wrap;
  logic [RINGS-1:0]      restart;
  logic [RINGS-1:0][7:0] tail_start;
  logic [RINGS-1:0][7:0] tail_next;
  logic [RINGS-1:0]      head_full;
  logic [RINGS-1:0]      next_full;
  logic [RINGS-1:0]      pending;
  logic [RINGS-1:0]      arriving;
  logic [RINGS-1:0]      idle_select;
  logic [RINGS-1:0]      ready_to_refill;
  logic [RINGS-1:0][ENTRY_BITS-1:0] head_entry;

  // push register
  logic                  write_pending;
  logic [4:0]            write_ring;
  logic [7:0]            write_base;
  logic [7:0]            write_offset;
  logic [7:0]            write_addr;
  logic [ENTRY_BITS-1:0] write_entry;

  // per bank access
  logic [LANES-1:0][CHANNELS-1:0]     pop_select;
  logic [BANKS-1:0]                   pop_here;
  logic [BANKS-1:0]                   bank_write;
  logic [BANKS-1:0]                   idle_read;
  logic [BANKS-1:0][7:0]              early_addr;
  logic [BANKS-1:0][DESC_BANK_RINGS-1:0][7:0] refill_addr;
  logic [BANKS-1:0]                   bank_ce;
  logic [BANKS-1:0][7:0]              bank_addr;
  logic [BANKS-1:0][63:0]             bank_rdata;

  // per ring events
  logic [RINGS-1:0] push_hit;
  logic [RINGS-1:0] write_hit;
  logic [RINGS-1:0] read_hit;
  logic [RINGS-1:0] pop_hit;

  logic [RINGS-1:0] head_clk;
  logic [RINGS-1:0] next_clk;

  // decode events per ring
  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      avail_left[r] = avail_some[r] && !(avail_one[r] && arriving[r]);
      push_hit[r] = push_valid && (push_ring == 5'(r));
      write_hit[r] = write_pending && (write_ring == 5'(r));
      pop_hit[r] = pop_select[r / CHANNELS][r % CHANNELS] && head_full[r];
      read_hit[r] = (pop_select[r / CHANNELS][r % CHANNELS] && !bank_write[r / DESC_BANK_RINGS] && ready_to_refill[r])
        || (idle_read[r / DESC_BANK_RINGS] && !pop_here[r / DESC_BANK_RINGS] && idle_select[r]);
    end
  end

  // Full flags count the push arriving now and the one before it. The count
  // sees a pop a cycle late, which only delays a free entry.
  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      count_total[r] = count[r] + 9'(pushed[r]);
      if (push_hit[r]) begin
        ring_full[r] = ({1'b0, count_total[r]} + 10'd1) >= {1'b0, ring_cfg[r].desc_size};
      end else begin
        ring_full[r] = count_total[r] >= ring_cfg[r].desc_size;
      end
    end
  end

  // Register the push with its ring base and offset, and add them in the
  // write cycle, because the push ring arrives late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      write_ring <= push_ring;
      write_base <= ring_cfg[push_ring].desc_base;
      write_offset <= tail_start[push_ring];
      write_entry <= push_desc[ENTRY_BITS-1:0];
    end
  end

  assign write_addr = write_base + write_offset;

  // Decode each lane's pop, by channel and by the bank that holds the
  // channel's ring. Channels 0 to 3 of lane n lie in bank 2n, 4 to 7 in 2n + 1.
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        pop_select[n][c] = pop_valid[n] && (pop_channel[n] == 3'(c));
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      pop_here[b] = pop_valid[b / DESC_BANKS_PER_LANE]
        && (int'(pop_channel[b / DESC_BANKS_PER_LANE][2:BANK_BITS]) == b % DESC_BANKS_PER_LANE);
    end
  end

  // Choose each bank's access from registered state first: the push write,
  // else the lowest ring of the bank short of two entries. The pop arrives
  // late, so it only overrides that choice with the popped ring's refill at
  // the last mux.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic seen;
      logic [7:0] idle_addr;
      bank_write[b] = write_pending && (int'(write_ring[4:BANK_BITS]) == b);
      seen = 1'b0;
      idle_addr = '0;
      for (int k = 0; k < DESC_BANK_RINGS; k++) begin
        int r;
        logic want;
        logic [1:0] owned;
        r = b * DESC_BANK_RINGS + k;
        owned = 2'(head_full[r]) + 2'(next_full[r]) + 2'(arriving[r]);
        want = avail_left[r] && (owned < 2'd2);
        ready_to_refill[r] = head_full[r] && avail_left[r];
        idle_select[r] = want && !seen;
        if (idle_select[r]) begin
          idle_addr = fetch_addr_now[r];
        end
        seen = seen || want;
      end
      idle_read[b] = !bank_write[b] && seen;
      early_addr[b] = bank_write[b] ? write_addr : idle_addr;

      // A pop takes its bank even when its ring has nothing to fetch, so that
      // the late pop drives only the last mux. That read is then discarded.
      // The push write wins over the pop, so each ring's refill address is
      // settled against it before the pop arrives.
      for (int k = 0; k < DESC_BANK_RINGS; k++) begin
        refill_addr[b][k] = bank_write[b] ? write_addr : fetch_addr_now[b * DESC_BANK_RINGS + k];
      end
      bank_ce[b] = bank_write[b] || idle_read[b] || pop_here[b];
      bank_addr[b] = pop_here[b] ? refill_addr[b][pop_channel[b / DESC_BANKS_PER_LANE][BANK_BITS-1:0]] : early_addr[b];
    end
  end

  // descriptor banks
  for (genvar b = 0; b < BANKS; b++) begin : g_desc
    tbm_sram_256x64 u_desc_bank (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_write[b]),
      .addr  (bank_addr[b]),
      .wdata ({{(64 - ENTRY_BITS){1'b0}}, write_entry}),
      .rdata (bank_rdata[b])
    );
  end

  // Restart an empty ring at its base, so that a new layout takes effect.
  // A push into an empty ring lands at the base too, so that the restart
  // needs no push term. The fetch registers lag the read issued in the
  // previous cycle, which is added here from registers.
  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      restart[r] = (count[r] == 9'(popped[r])) && !pushed[r];
      tail_start[r] = restart[r] ? 8'd0 : tail_offset[r];
      if ({1'b0, tail_start[r]} + 9'd1 == ring_cfg[r].desc_size) begin
        tail_next[r] = '0;
      end else begin
        tail_next[r] = tail_start[r] + 8'd1;
      end
      if (!arriving[r]) begin
        fetch_offset_now[r] = fetch_offset[r];
        fetch_addr_now[r] = fetch_addr[r];
      end else if (fetch_wrap[r]) begin
        fetch_offset_now[r] = '0;
        fetch_addr_now[r] = ring_cfg[r].desc_base;
      end else begin
        fetch_offset_now[r] = fetch_offset[r] + 8'd1;
        fetch_addr_now[r] = fetch_addr[r] + 8'd1;
      end
      fetch_offset_next[r] = restart[r] ? 8'd0 : fetch_offset_now[r];
    end
  end

  // Keep the entries left to fetch with flags for none and one, so that the
  // fetch choice starts from registers.
  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      avail_next[r] = avail[r] + 9'(write_hit[r]) - 9'(arriving[r]);
    end
  end

  // ring counts, pointers and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      avail <= '0;
      pushed <= '0;
      popped <= '0;
      tail_offset <= '0;
      fetch_offset <= '0;
      arriving <= '0;
      pending <= '0;
      avail_some <= '0;
      avail_one <= '0;
      for (int r = 0; r < RINGS; r++) begin
        fetch_addr[r] <= ring_cfg[r].desc_base;
        fetch_wrap[r] <= ring_cfg[r].desc_size == 9'd1;
      end
    end else begin
      arriving <= read_hit;
      pushed <= push_hit;
      popped <= pop_hit;
      for (int r = 0; r < RINGS; r++) begin
        logic       head_after;

        count[r] <= count[r] + 9'(pushed[r]) - 9'(popped[r]);
        avail[r] <= avail_next[r];
        avail_some[r] <= avail_next[r] != '0;
        avail_one[r] <= avail_next[r] == 9'd1;

        // An empty head has no entry behind it, so a descriptor is pending
        // when one waits in the push register, the bank or the read.
        head_after = pop_hit[r] ? (next_full[r] || arriving[r]) : (head_full[r] || arriving[r]);
        pending[r] <= !head_after && (push_hit[r] || write_hit[r] || avail_left[r] || read_hit[r]);

        // move the tail and the fetch position
        tail_offset[r] <= push_hit[r] ? tail_next[r] : tail_start[r];
        // Compare the fetch position with the ring's end a cycle ahead, so
        // that the bank address waits for no compare. The compare takes the
        // layout a cycle early, which matters only for a ring in use, whose
        // layout must not change.
        fetch_offset[r] <= fetch_offset_next[r];
        fetch_wrap[r] <= {1'b0, fetch_offset_next[r]} + 9'd1 == ring_cfg[r].desc_size;
        if (restart[r]) begin
          fetch_addr[r] <= ring_cfg[r].desc_base;
        end else begin
          fetch_addr[r] <= fetch_addr_now[r];
        end
      end
    end
  end

  // prefetch state: head and one entry behind it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_full <= '0;
      next_full <= '0;
    end else begin
      for (int r = 0; r < RINGS; r++) begin
        if (pop_hit[r]) begin
          head_full[r] <= next_full[r] || arriving[r];
          next_full[r] <= next_full[r] && arriving[r];
        end else begin
          head_full[r] <= head_full[r] || arriving[r];
          next_full[r] <= next_full[r] || (head_full[r] && arriving[r]);
        end
      end
    end
  end

  // entry registers, gated per ring
  for (genvar r = 0; r < RINGS; r++) begin : g_ring
    tbm_clock_gate u_clock_gate_head (
      .clk         (clk),
      .enable      (pop_hit[r] || (arriving[r] && !head_full[r])),
      .test_enable (scan_en),
      .gclk        (head_clk[r])
    );

    tbm_clock_gate u_clock_gate_next (
      .clk         (clk),
      .enable      (arriving[r]),
      .test_enable (scan_en),
      .gclk        (next_clk[r])
    );

    logic [ENTRY_BITS-1:0] head_word;
    logic [ENTRY_BITS-1:0] next_word;

    // the entry behind the head moves up, else the arriving one lands
    always_ff @(posedge head_clk[r]) begin
      head_word <= next_full[r] ? next_word : bank_rdata[r / DESC_BANK_RINGS][ENTRY_BITS-1:0];
    end

    always_ff @(posedge next_clk[r]) begin
      next_word <= bank_rdata[r / DESC_BANK_RINGS][ENTRY_BITS-1:0];
    end

    assign head_entry[r] = head_word;
  end

  // heads to the lanes, straight from registers
  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      head_valid[r / CHANNELS][r % CHANNELS] = head_full[r];
      head_pending[r / CHANNELS][r % CHANNELS] = pending[r];
      head[r / CHANNELS][r % CHANNELS] = desc_t'({{(64 - ENTRY_BITS){1'b0}}, head_entry[r]});
    end
  end

endmodule
