// Channel order by priority
module tbm_priority_sort
  import tbm_pkg::*;
(
  input  logic [CHANNELS-1:0][3:0] priority_level,
  output logic [CHANNELS-1:0][2:0] order
);

  logic [CHANNELS-1:0][CHANNELS-1:0] ahead;
  logic [CHANNELS-1:0][2:0]          rank;

  // mark every channel that goes ahead of channel c, ties by channel number
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int j = 0; j < CHANNELS; j++) begin
        if (j < c) begin
          ahead[c][j] = (priority_level[j] <= priority_level[c]);
        end else begin
          ahead[c][j] = (priority_level[j] < priority_level[c]);
        end
      end
    end
  end

  // count them into a rank
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      rank[c] = '0;
      for (int j = 0; j < CHANNELS; j++) begin
        rank[c] = rank[c] + 3'(ahead[c][j]);
      end
    end
  end

  // place each channel at its rank
  always_comb begin
    for (int k = 0; k < CHANNELS; k++) begin
      order[k] = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (rank[c] == 3'(k)) begin
          order[k] = order[k] | 3'(c);
        end
      end
    end
  end

endmodule
