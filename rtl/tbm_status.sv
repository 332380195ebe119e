// Consumption status merge
module tbm_status
  import tbm_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        drop_valid,
  output logic        drop_ready,
  input  sts_rec_t    drop_rec,

  input  logic     [LANES-1:0] lane_valid,
  output logic     [LANES-1:0] lane_ready,
  input  sts_rec_t [LANES-1:0] lane_rec,

  output logic        rlc_sts_valid,
  input  logic        rlc_sts_ready,
  output logic [63:0] rlc_sts_data
);

  localparam int SOURCES = LANES + 1;
  localparam int SOURCE_BITS = $clog2(SOURCES);
  localparam int DEPTH = 4;
  localparam int RECORD_BITS = 59;

  // one input buffer per source, the drop source first
  logic [SOURCES-1:0]                  in_valid;
  logic [SOURCES-1:0][RECORD_BITS-1:0] in_record;
  logic [SOURCES-1:0]                  in_ready;
  logic [SOURCES-1:0]                  buffer_full;
  logic [SOURCES-1:0][RECORD_BITS-1:0] buffer_record;

  // arbitration
  logic [SOURCE_BITS-1:0] rr_first;
  logic [SOURCE_BITS-1:0] rr_next;
  logic [SOURCES-1:0]     pick;
  logic                   enqueue;
  logic [RECORD_BITS-1:0] pick_record;

  // output queue, head in entry 0
  logic [DEPTH-1:0]                  queue_valid;
  logic [DEPTH-1:0][RECORD_BITS-1:0] queue_record;
  logic                              dequeue;
  logic [DEPTH-1:0]                  shifted_valid;
  logic [DEPTH-1:0][RECORD_BITS-1:0] shifted_record;
  logic [DEPTH-1:0]                  write_slot;

  // gather the sources
  always_comb begin
    in_valid[0] = drop_valid;
    in_record[0] = drop_rec[RECORD_BITS-1:0];
    for (int n = 0; n < LANES; n++) begin
      in_valid[n + 1] = lane_valid[n];
      in_record[n + 1] = lane_rec[n][RECORD_BITS-1:0];
    end
  end

  assign drop_ready = in_ready[0];
  assign lane_ready = in_ready[SOURCES-1:1];

  // pick one full buffer by round robin while the queue has room
  always_comb begin
    logic seen_upper;
    logic seen_any;
    logic [SOURCES-1:0] upper;
    logic [SOURCES-1:0] lowest_upper;
    logic [SOURCES-1:0] lowest_any;
    seen_upper = 1'b0;
    seen_any = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      upper[s] = buffer_full[s] && (SOURCE_BITS'(s) >= rr_first);
      lowest_upper[s] = upper[s] && !seen_upper;
      lowest_any[s] = buffer_full[s] && !seen_any;
      seen_upper = seen_upper || upper[s];
      seen_any = seen_any || buffer_full[s];
    end
    if (queue_valid[DEPTH-1]) begin
      pick = '0;
    end else if (seen_upper) begin
      pick = lowest_upper;
    end else begin
      pick = lowest_any;
    end
  end

  always_comb begin
    enqueue = |pick;
    pick_record = '0;
    rr_next = rr_first;
    for (int s = 0; s < SOURCES; s++) begin
      if (pick[s]) begin
        pick_record = buffer_record[s];
        rr_next = (s == SOURCES - 1) ? '0 : SOURCE_BITS'(s + 1);
      end
    end
  end

  // a buffer takes a record when empty or emptied this cycle
  assign in_ready = ~buffer_full | pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= '0;
      rr_first <= '0;
    end else begin
      buffer_full <= (buffer_full & ~pick) | (in_valid & in_ready);
      rr_first <= rr_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      if (in_valid[s] && in_ready[s]) begin
        buffer_record[s] <= in_record[s];
      end
    end
  end

  // shift out the head, then fill the first free entry
  assign dequeue = queue_valid[0] && rlc_sts_ready;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      if (dequeue) begin
        shifted_valid[k] = (k + 1 < DEPTH) ? queue_valid[(k + 1 < DEPTH) ? k + 1 : k] : 1'b0;
        shifted_record[k] = queue_record[(k + 1 < DEPTH) ? k + 1 : k];
      end else begin
        shifted_valid[k] = queue_valid[k];
        shifted_record[k] = queue_record[k];
      end
    end
    for (int k = 0; k < DEPTH; k++) begin
      write_slot[k] = enqueue && !shifted_valid[k] && ((k == 0) || shifted_valid[(k > 0) ? k - 1 : 0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= shifted_valid | write_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (write_slot[k]) begin
        queue_record[k] <= pick_record;
      end else begin
        queue_record[k] <= shifted_record[k];
      end
    end
  end

  // status port
  assign rlc_sts_valid = queue_valid[0];
  assign rlc_sts_data = {5'd0, queue_record[0]};

endmodule
