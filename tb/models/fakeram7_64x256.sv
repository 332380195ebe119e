// Simulation model of fakeram7_64x256
module fakeram7_64x256 (
  output logic [256-1:0] rd_out,
  input  logic [6-1:0] addr_in,
  input  logic          we_in,
  input  logic [256-1:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [256-1:0] mem [0:64-1];

  // write replaces the word, read returns the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
