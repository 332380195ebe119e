// Lane byte shifter and word merge
module tbm_lane_shifter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,

  // prepared step
  input  logic         step_valid,
  input  logic         step_read,
  input  logic         step_ce,
  input  logic [7:0]   step_si,
  input  logic [4:0]   step_shift_a,
  input  logic [4:0]   step_shift_b,
  input  logic [65:0]  step_mask_a,
  input  logic [63:0]  step_mask_b,
  input  logic [31:0]  step_start_a,
  input  logic [2:0]   step_enable_a,
  input  logic [23:0]  step_header_a,
  input  logic [47:0]  step_start_b,
  input  logic [15:0]  step_header_b,
  input  logic         step_emit,
  input  logic         step_last,
  input  logic         step_first,

  // sources
  input  logic [255:0] rd_data,
  input  logic [87:0]  ce_bytes,
  input  logic [31:0]  keep_last,
  input  logic [14:0]  user_base,

  // output word
  output logic         ob_valid,
  output logic [255:0] ob_data,
  output logic [31:0]  ob_keep,
  output logic         ob_last,
  output logic [15:0]  ob_user
);

  logic [255:0] source;
  logic [255:0] upper;
  logic [255:0] rotated_a;
  logic [255:0] rotated_b;
  logic [527:0] data_window;
  logic [511:0] header_window;
  logic [271:0] current;
  logic [255:0] word_low;
  logic [255:0] word_high;

  // rotate bytes up by a shift amount
  function automatic logic [255:0] rotate_up(input logic [255:0] value, input logic [4:0] shift);
    logic [255:0] stage1;
    logic [255:0] stage2;
    logic [255:0] stage3;
    logic [255:0] stage4;
    logic [255:0] stage5;
    stage1 = shift[0] ? {value[247:0], value[255:248]} : value;
    stage2 = shift[1] ? {stage1[239:0], stage1[255:240]} : stage1;
    stage3 = shift[2] ? {stage2[223:0], stage2[255:224]} : stage2;
    stage4 = shift[3] ? {stage3[191:0], stage3[255:192]} : stage3;
    stage5 = shift[4] ? {stage4[127:0], stage4[255:128]} : stage4;
    return stage5;
  endfunction

  // select the source word
  always_comb begin
    source = '0;
    if (step_read) begin
      source = rd_data;
    end else if (step_ce) begin
      source[87:0] = ce_bytes;
    end
    source[7:0] = source[7:0] | step_si;
  end

  assign upper = {128'd0, source[255:128]};
  assign rotated_a = rotate_up(source, step_shift_a);
  assign rotated_b = rotate_up(upper, step_shift_b);

  // Place data and subheaders in the window of two words and two bytes. A
  // segment's data can end two bytes into a third word, after a 3-byte
  // subheader in the last byte of the first.
  always_comb begin
    data_window = '0;
    header_window = '0;
    for (int i = 0; i < 66; i++) begin
      data_window[8*i +: 8] = rotated_a[8*(i%32) +: 8] & {8{step_mask_a[i]}};
    end
    for (int i = 0; i < 64; i++) begin
      data_window[8*i +: 8] = data_window[8*i +: 8] | (rotated_b[8*(i%32) +: 8] & {8{step_mask_b[i]}});
      if (i < 32) begin
        if (step_start_a[i] && step_enable_a[0]) begin
          header_window[8*i +: 8] = header_window[8*i +: 8] | step_header_a[7:0];
        end
      end
      if (i >= 1 && i <= 32) begin
        if (step_start_a[i-1] && step_enable_a[1]) begin
          header_window[8*i +: 8] = header_window[8*i +: 8] | step_header_a[15:8];
        end
      end
      if (i >= 2 && i <= 33) begin
        if (step_start_a[i-2] && step_enable_a[2]) begin
          header_window[8*i +: 8] = header_window[8*i +: 8] | step_header_a[23:16];
        end
      end
      if (i < 48) begin
        if (step_start_b[i]) begin
          header_window[8*i +: 8] = header_window[8*i +: 8] | step_header_b[7:0];
        end
      end
      if (i >= 1 && i <= 48) begin
        if (step_start_b[i-1]) begin
          header_window[8*i +: 8] = header_window[8*i +: 8] | step_header_b[15:8];
        end
      end
    end
  end

  assign word_low = current[255:0] | data_window[255:0] | header_window[255:0];
  assign word_high = data_window[511:256] | header_window[511:256] | {240'd0, current[271:256]};

  // Keep the partial word. It can hold a whole word and two bytes, which the
  // lane then sends with a step that adds nothing.
  always_ff @(posedge clk) begin
    if (clear) begin
      current <= '0;
    end else if (step_valid) begin
      if (step_emit) begin
        current <= step_last ? '0 : {data_window[527:512], word_high};
      end else begin
        current <= {16'd0, word_low};
      end
    end
  end

  // register the finished word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ob_valid <= 1'b0;
    end else begin
      ob_valid <= step_valid && step_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid && step_emit) begin
      ob_data <= word_low;
    end
  end

  // Reset keep, last and user, because the output buffer's bypass shows them
  // on the encoder port while tvalid is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ob_keep <= '0;
      ob_last <= 1'b0;
      ob_user <= '0;
    end else if (step_valid && step_emit) begin
      ob_keep <= step_last ? keep_last : '1;
      ob_last <= step_last;
      ob_user <= {step_first, user_base};
    end
  end

endmodule
