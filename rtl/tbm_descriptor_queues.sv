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
  localparam int ENTRY_BITS = 41;

  // per ring pointers and counts
  logic [RINGS-1:0][8:0] count;
  logic [RINGS-1:0][8:0] avail;
  logic [RINGS-1:0][7:0] tail_offset;
  logic [RINGS-1:0][7:0] fetch_offset;
  logic [RINGS-1:0][7:0] fetch_addr;
  logic [RINGS-1:0]      head_full;
  logic [RINGS-1:0]      next_full;
  logic [RINGS-1:0][ENTRY_BITS-1:0] head_entry;

  // push register
  logic                  write_pending;
  logic [4:0]            write_ring;
  logic [7:0]            write_addr;
  logic [ENTRY_BITS-1:0] write_entry;

  // per lane bank access
  logic [LANES-1:0]                   bank_write;
  logic [LANES-1:0]                   bank_read;
  logic [LANES-1:0][2:0]              read_channel;
  logic [LANES-1:0]                   refill;
  logic [LANES-1:0][CHANNELS-1:0]     want;
  logic [LANES-1:0]                   arrive_pending;
  logic [LANES-1:0][2:0]              arrive_channel;
  logic [LANES-1:0]                   bank_ce;
  logic [LANES-1:0][7:0]              bank_addr;
  logic [LANES-1:0][63:0]             bank_rdata;

  // per ring events
  logic [RINGS-1:0] push_hit;
  logic [RINGS-1:0] write_hit;
  logic [RINGS-1:0] read_hit;
  logic [RINGS-1:0] pop_hit;
  logic [RINGS-1:0] arrive_hit;
  logic [RINGS-1:0][1:0] owned;

  logic [RINGS-1:0] head_clk;
  logic [RINGS-1:0] next_clk;

  // decode events per ring
  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      push_hit[r] = push_valid && (push_ring == 5'(r));
      write_hit[r] = write_pending && (write_ring == 5'(r));
      pop_hit[r] = pop_valid[r / CHANNELS] && (pop_channel[r / CHANNELS] == 3'(r % CHANNELS)) && head_full[r];
      arrive_hit[r] = arrive_pending[r / CHANNELS] && (arrive_channel[r / CHANNELS] == 3'(r % CHANNELS));
      read_hit[r] = bank_read[r / CHANNELS] && (read_channel[r / CHANNELS] == 3'(r % CHANNELS));
      owned[r] = 2'(head_full[r]) + 2'(next_full[r]) + 2'(arrive_hit[r]);
    end
  end

  // full flags count the push arriving now
  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      if (push_hit[r]) begin
        ring_full[r] = ({1'b0, count[r]} + 10'd1) >= {1'b0, ring_cfg[r].desc_size};
      end else begin
        ring_full[r] = count[r] >= ring_cfg[r].desc_size;
      end
    end
  end

  // register the push with its entry address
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
      write_addr <= ring_cfg[push_ring].desc_base + tail_offset[push_ring];
      write_entry <= push_desc[ENTRY_BITS-1:0];
    end
  end

  // choose each bank's access: push write, then refill of the popped ring, then any ring short of two entries
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      logic seen;
      logic [CHANNELS-1:0] ready_to_refill;
      logic [2:0] idle_channel;
      bank_write[n] = write_pending && (write_ring[4:3] == 2'(n));
      seen = 1'b0;
      idle_channel = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        ready_to_refill[c] = head_full[n * CHANNELS + c] && (avail[n * CHANNELS + c] != '0);
        want[n][c] = (avail[n * CHANNELS + c] != '0) && (owned[n * CHANNELS + c] < 2'd2);
        if (want[n][c] && !seen) begin
          idle_channel = 3'(c);
        end
        seen = seen || want[n][c];
      end

      // the pop arrives late, so both addresses are ready before it selects one
      refill[n] = pop_valid[n] && ready_to_refill[pop_channel[n]];
      read_channel[n] = refill[n] ? pop_channel[n] : idle_channel;
      bank_read[n] = !bank_write[n] && (refill[n] || seen);
      bank_ce[n] = bank_write[n] || bank_read[n];
      if (bank_write[n]) begin
        bank_addr[n] = write_addr;
      end else if (refill[n]) begin
        bank_addr[n] = fetch_addr[n * CHANNELS + int'(pop_channel[n])];
      end else begin
        bank_addr[n] = fetch_addr[n * CHANNELS + int'(idle_channel)];
      end
    end
  end

  // descriptor banks
  for (genvar n = 0; n < LANES; n++) begin : g_desc
    tbm_sram_256x64 u_desc_bank (
      .clk   (clk),
      .ce    (bank_ce[n]),
      .we    (bank_write[n]),
      .addr  (bank_addr[n]),
      .wdata ({{(64 - ENTRY_BITS){1'b0}}, write_entry}),
      .rdata (bank_rdata[n])
    );
  end

  // mark reads whose data arrives next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_pending <= '0;
    end else begin
      arrive_pending <= bank_read;
    end
  end

  always_ff @(posedge clk) begin
    arrive_channel <= read_channel;
  end

  // ring counts and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      avail <= '0;
      tail_offset <= '0;
      fetch_offset <= '0;
      for (int r = 0; r < RINGS; r++) begin
        fetch_addr[r] <= ring_cfg[r].desc_base;
      end
    end else begin
      for (int r = 0; r < RINGS; r++) begin
        count[r] <= count[r] + 9'(push_hit[r]) - 9'(pop_hit[r]);
        avail[r] <= avail[r] + 9'(write_hit[r]) - 9'(read_hit[r]);

        // restart an empty ring at its base so that a new layout takes effect
        if (count[r] == '0 && !push_hit[r]) begin
          tail_offset[r] <= '0;
          fetch_offset[r] <= '0;
          fetch_addr[r] <= ring_cfg[r].desc_base;
        end else begin
          if (push_hit[r]) begin
            if ({1'b0, tail_offset[r]} + 9'd1 == ring_cfg[r].desc_size) begin
              tail_offset[r] <= '0;
            end else begin
              tail_offset[r] <= tail_offset[r] + 8'd1;
            end
          end
          if (read_hit[r]) begin
            if ({1'b0, fetch_offset[r]} + 9'd1 == ring_cfg[r].desc_size) begin
              fetch_offset[r] <= '0;
              fetch_addr[r] <= ring_cfg[r].desc_base;
            end else begin
              fetch_offset[r] <= fetch_offset[r] + 8'd1;
              fetch_addr[r] <= fetch_addr[r] + 8'd1;
            end
          end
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
          head_full[r] <= next_full[r] || arrive_hit[r];
          next_full[r] <= next_full[r] && arrive_hit[r];
        end else begin
          head_full[r] <= head_full[r] || arrive_hit[r];
          next_full[r] <= next_full[r] || (head_full[r] && arrive_hit[r]);
        end
      end
    end
  end

  // entry registers, gated per ring
  for (genvar r = 0; r < RINGS; r++) begin : g_ring
    tbm_clock_gate u_clock_gate_head (
      .clk         (clk),
      .enable      (pop_hit[r] || (arrive_hit[r] && !head_full[r])),
      .test_enable (scan_en),
      .gclk        (head_clk[r])
    );

    tbm_clock_gate u_clock_gate_next (
      .clk         (clk),
      .enable      (arrive_hit[r]),
      .test_enable (scan_en),
      .gclk        (next_clk[r])
    );

    logic [ENTRY_BITS-1:0] head_word;
    logic [ENTRY_BITS-1:0] next_word;

    // the entry behind the head moves up, else the arriving one lands
    always_ff @(posedge head_clk[r]) begin
      head_word <= next_full[r] ? next_word : bank_rdata[r / CHANNELS][ENTRY_BITS-1:0];
    end

    always_ff @(posedge next_clk[r]) begin
      next_word <= bank_rdata[r / CHANNELS][ENTRY_BITS-1:0];
    end

    assign head_entry[r] = head_word;
  end

  // heads to the lanes
  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      head_valid[r / CHANNELS][r % CHANNELS] = head_full[r];
      head_pending[r / CHANNELS][r % CHANNELS] = !head_full[r] && (count[r] != '0);
      head[r / CHANNELS][r % CHANNELS] = desc_t'({{(64 - ENTRY_BITS){1'b0}}, head_entry[r]});
    end
  end

endmodule
