// Reference model against hand-derived blocks
`timescale 1ns/1ps
module tbm_model_cases;

  import tbm_pkg::*;
  import tbm_model_pkg::*;

  tbm_model model;
  int errors;
  int cases;

  function automatic tbm_pdu pdu_of(int ue, int lane, int channel, int kind, byte unsigned data[$]);
    tbm_pdu pdu = new();
    pdu.ue = ue;
    pdu.lane = lane;
    pdu.channel = channel;
    pdu.kind = kind;
    pdu.data = data;
    return pdu;
  endfunction

  function automatic byte_queue_t counting(int first, int length);
    byte_queue_t data;
    for (int i = 0; i < length; i++) begin
      data.push_back(8'(first + i));
    end
    return data;
  endfunction

  function automatic grant_t grant_of(int ue, int lane, int tb_bytes, int ce_due = 0);
    grant_t g = '0;
    g.ue = ue;
    g.lane = lane;
    g.tb_bytes = tb_bytes;
    g.harq = 4'h5;
    g.ce_due = ce_due;
    g.ta = 8'hAB;
    g.cri = 48'h665544332211;
    return g;
  endfunction

  function automatic sts_rec_t rec(int kind, int ue, int lane, int channel, int count, int bytes, int split);
    sts_rec_t r = '0;
    r.kind = kind;
    r.ue = ue;
    r.lane = lane;
    r.channel = channel;
    r.count = count;
    r.bytes = bytes;
    r.split_bytes = split;
    return r;
  endfunction

  function automatic void compare(string name, tbm_block blk, byte_queue_t bytes, sts_rec_t records[$]);
    cases++;
    if (blk.bytes.size() != bytes.size()) begin
      $display("ERROR %s: %0d bytes, expected %0d", name, blk.bytes.size(), bytes.size());
      errors++;
      return;
    end
    foreach (bytes[i]) begin
      if (blk.bytes[i] != bytes[i]) begin
        $display("ERROR %s: byte %0d is 0x%02h, expected 0x%02h", name, i, blk.bytes[i], bytes[i]);
        errors++;
        return;
      end
    end
    if (blk.records.size() != records.size()) begin
      $display("ERROR %s: %0d records, expected %0d", name, blk.records.size(), records.size());
      errors++;
      return;
    end
    foreach (records[i]) begin
      if (blk.records[i] != records[i]) begin
        $display("ERROR %s: record %0d is 0x%016h, expected 0x%016h", name, i, blk.records[i], records[i]);
        errors++;
      end
    end
    $display("case %s: ok", name);
  endfunction

  function automatic void check_register(int addr, int expected);
    bit known;
    int value = model.register_value(addr, known);
    cases++;
    if (!known || value != expected) begin
      $display("ERROR register 0x%04h reads 0x%08h, expected 0x%08h", addr, value, expected);
      errors++;
    end
  endfunction

  function automatic void pad(ref byte_queue_t bytes, input int total);
    if (bytes.size() < total) begin
      bytes.push_back(8'h3F);
    end
    while (bytes.size() < total) begin
      bytes.push_back(8'h00);
    end
  endfunction

  // stage PDUs of 20 bytes, one store word and one descriptor each, and check each verdict
  function automatic void fill_ring(string name, int ue, int lane, int channel, int count, int accepted, ref int cycle);
    verdict_e expected;
    for (int i = 0; i < count; i++) begin
      expected = i < accepted ? VERDICT_ACCEPT : VERDICT_DROP;
      cases++;
      if (model.pdu_arrived(pdu_of(ue, lane, channel, KIND_TM, counting(channel * 64 + i, 20)), cycle, cycle) != expected) begin
        $display("ERROR %s: PDU %0d of ring %0d not %s", name, i, lane * 8 + channel, expected == VERDICT_ACCEPT ? "accepted" : "dropped");
        errors++;
      end
      cycle += 2;
    end
  endfunction

  // the block that serves every PDU of fill_ring on the given channels in channel order
  function automatic void expect_filled(int ue, int lane, int channels[$], int per_ring, int tb_bytes,
                                        ref byte_queue_t exp, ref sts_rec_t recs[$]);
    exp.delete();
    recs.delete();
    foreach (channels[k]) begin
      for (int i = 0; i < per_ring; i++) begin
        exp.push_back(8'(channels[k] + 1));
        exp.push_back(8'd20);
        exp = {exp, counting(channels[k] * 64 + i, 20)};
      end
      recs.push_back(rec(STS_SERVED, ue, lane, channels[k], per_ring, 20 * per_ring, 0));
    end
    pad(exp, tb_bytes);
    recs.push_back(rec(STS_BLOCK, ue, lane, 0, per_ring * channels.size(), tb_bytes, 5));
  endfunction

  function automatic int descs_staged();
    int total = 0;
    foreach (model.rings[r]) begin
      total += model.rings[r].descs_used();
    end
    return total;
  endfunction


  initial begin
    byte_queue_t data;
    byte_queue_t exp;
    sts_rec_t recs[$];
    tbm_block blk;
    int cycle = 100;

    model = new(2);
    for (int u = 0; u < 16; u++) begin
      for (int c = 0; c < 8; c++) begin
        model.register_written(16'h1000 + 8 * u + c, c << 28);
      end
    end

    // one TM PDU and padding
    void'(model.pdu_arrived(pdu_of(3, 0, 2, KIND_TM, '{8'h11, 8'h22, 8'h33, 8'h44, 8'h55}), cycle, cycle));
    cycle += 40;
    blk = model.grant_accepted(grant_of(3, 0, 20), cycle);
    exp = '{8'h03, 8'h05, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55};
    pad(exp, 20);
    recs = '{rec(STS_SERVED, 3, 0, 2, 1, 5, 0), rec(STS_BLOCK, 3, 0, 0, 1, 20, 5)};
    compare("tm_whole", blk, exp, recs);

    // AM split after a TA CE, SI 00 becomes 01
    data = counting(1, 100);
    data[0] = 8'h80;
    void'(model.pdu_arrived(pdu_of(4, 1, 0, KIND_AMD, data), cycle, cycle + 3));
    cycle += 40;
    blk = model.grant_accepted(grant_of(4, 1, 50, 4'h1), cycle);
    exp = '{8'h3D, 8'hAB, 8'h01, 8'd46, 8'h90};
    for (int i = 1; i < 46; i++) begin
      exp.push_back(8'(1 + i));
    end
    recs = '{rec(STS_SERVED, 4, 1, 0, 0, 0, 46), rec(STS_BLOCK, 4, 1, 0, 1, 50, 5)};
    compare("am_split", blk, exp, recs);

    // complete UM is never split and is returned
    data = counting(0, 30);
    data[0] = 8'h00;
    void'(model.pdu_arrived(pdu_of(5, 0, 4, KIND_UM, data), cycle, cycle));
    cycle += 40;
    blk = model.grant_accepted(grant_of(5, 0, 20), cycle);
    exp.delete();
    pad(exp, 20);
    recs = '{rec(STS_RETURNED, 5, 0, 4, 1, 30, 0), rec(STS_BLOCK, 5, 0, 0, 0, 20, 5)};
    compare("um_complete_kept", blk, exp, recs);

    // 3-byte subheader
    data = counting(7, 300);
    void'(model.pdu_arrived(pdu_of(6, 1, 5, KIND_TM, data), cycle, cycle + 9));
    cycle += 40;
    blk = model.grant_accepted(grant_of(6, 1, 310), cycle);
    exp = '{8'h46, 8'h01, 8'h2C};
    foreach (data[i]) begin
      exp.push_back(data[i]);
    end
    pad(exp, 310);
    recs = '{rec(STS_SERVED, 6, 1, 5, 1, 300, 0), rec(STS_BLOCK, 6, 1, 0, 1, 310, 5)};
    compare("long_subheader", blk, exp, recs);

    // 258 bytes left: a 255-byte piece and one padding byte
    data = counting(0, 600);
    data[0] = 8'hA0;
    void'(model.pdu_arrived(pdu_of(7, 0, 1, KIND_AMD, data), cycle, cycle + 19));
    cycle += 40;
    blk = model.grant_accepted(grant_of(7, 0, 258), cycle);
    exp = '{8'h02, 8'hFF, 8'hB0};
    for (int i = 1; i < 255; i++) begin
      exp.push_back(data[i]);
    end
    exp.push_back(8'h3F);
    recs = '{rec(STS_SERVED, 7, 0, 1, 0, 0, 255), rec(STS_BLOCK, 7, 0, 0, 1, 258, 5)};
    compare("piece_one_short", blk, exp, recs);

    // CRI does not fit in 5 bytes, TA does
    blk = model.grant_accepted(grant_of(8, 1, 5, 4'h9), cycle);
    exp = '{8'h3D, 8'hAB, 8'h3F, 8'h00, 8'h00};
    recs = '{rec(STS_BLOCK, 8, 1, 0, 0, 5, 5)};
    compare("ce_fit", blk, exp, recs);

    // all four CEs in order
    blk = model.grant_accepted(grant_of(8, 1, 12, 4'hF), cycle);
    exp = '{8'h3E, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h3D, 8'hAB, 8'h3C, 8'h3B, 8'h3F};
    recs = '{rec(STS_BLOCK, 8, 1, 0, 0, 12, 5)};
    compare("ce_order", blk, exp, recs);

    // a pair is never split, the same PDUs apart are
    for (int apart = 0; apart < 2; apart++) begin
      data = counting(16, 14);
      data[0] = 8'h80;
      void'(model.pdu_arrived(pdu_of(9, 1, 1, KIND_AMD, data), cycle, cycle));
      cycle += apart ? 20 : 1;
      data = counting(48, 14);
      data[0] = 8'h80;
      void'(model.pdu_arrived(pdu_of(9, 1, 1, KIND_AMD, data), cycle, cycle));
      cycle += 40;
      blk = model.grant_accepted(grant_of(9, 1, 28), cycle);
      exp = '{8'h02, 8'd14, 8'h80};
      for (int i = 1; i < 14; i++) begin
        exp.push_back(8'(16 + i));
      end
      if (apart) begin
        exp.push_back(8'h02);
        exp.push_back(8'd10);
        exp.push_back(8'h90);
        for (int i = 1; i < 10; i++) begin
          exp.push_back(8'(48 + i));
        end
        recs = '{rec(STS_SERVED, 9, 1, 1, 1, 14, 10), rec(STS_BLOCK, 9, 1, 0, 2, 28, 5)};
      end else begin
        pad(exp, 28);
        recs = '{rec(STS_SERVED, 9, 1, 1, 1, 14, 0), rec(STS_RETURNED, 9, 1, 1, 1, 14, 0),
                 rec(STS_BLOCK, 9, 1, 0, 1, 28, 5)};
      end
      compare(apart ? "apart_split" : "pair_kept", blk, exp, recs);
    end

    // round 1 quota, then round 2 in priority order
    model.register_written(16'h1000 + 8 * 10 + 0, 1 << 28);
    model.register_written(16'h1000 + 8 * 10 + 1, 0 << 28);
    model.register_written(16'h2000 + 8 * 10 + 0, 10);
    void'(model.pdu_arrived(pdu_of(10, 0, 0, KIND_TM, counting(100, 20)), cycle, cycle));
    void'(model.pdu_arrived(pdu_of(10, 0, 0, KIND_TM, counting(120, 20)), cycle + 1, cycle + 1));
    void'(model.pdu_arrived(pdu_of(10, 0, 1, KIND_TM, counting(200, 5)), cycle + 2, cycle + 2));
    cycle += 40;
    blk = model.grant_accepted(grant_of(10, 0, 100), cycle);
    exp = '{8'h01, 8'd20};
    exp = {exp, counting(100, 20), '{8'h02, 8'd5}, counting(200, 5), '{8'h01, 8'd20}, counting(120, 20)};
    pad(exp, 100);
    recs = '{rec(STS_SERVED, 10, 0, 0, 2, 40, 0), rec(STS_SERVED, 10, 0, 1, 1, 5, 0), rec(STS_BLOCK, 10, 0, 0, 3, 100, 5)};
    compare("quota_rounds", blk, exp, recs);
    model.block_closed(blk);
    cases++;
    if (model.lcp.bucket[10][0] != -30 || model.lcp.bucket[10][1] != -5) begin
      $display("ERROR buckets after close: %0d %0d, expected -30 -5", model.lcp.bucket[10][0], model.lcp.bucket[10][1]);
      errors++;
    end

    // a full 64-word store ring drops the seventeenth 4-word PDU
    for (int i = 0; i < 17; i++) begin
      cases++;
      if (model.pdu_arrived(pdu_of(11, 1, 7, KIND_TM, counting(0, 100)), cycle, cycle + 3) != (i == 16 ? VERDICT_DROP : VERDICT_ACCEPT)) begin
        $display("ERROR ring fill: PDU %0d verdict wrong", i);
        errors++;
      end
      cycle += 4;
    end

    // lane 2 does not exist: its PDU is dropped and its grant discarded
    cases++;
    if (model.pdu_arrived(pdu_of(12, 2, 0, KIND_TM, counting(0, 40)), cycle, cycle + 1) != VERDICT_DROP
        || model.grant_accepted(grant_of(12, 2, 100), cycle + 40) != null || model.grant_errors != 1) begin
      $display("ERROR lane 2: PDU kept or grant built");
      errors++;
    end
    cycle += 80;

    // lane enables, ring layout and unmapped ring registers after reset
    model.reset_core();
    check_register(16'h0001, 32'h3);
    check_register(16'h0100 + 15, (64 << 16) | 960);
    check_register(16'h0200 + 15, (64 << 16) | 192);
    check_register(16'h0200 + 4, (64 << 16) | 0);
    check_register(16'h0200 + 6, (64 << 16) | 128);
    check_register(16'h0100 + 16, 0);
    check_register(16'h0200 + 16, 0);
    model.register_written(16'h0001, 32'hE);
    model.register_written(16'h0100 + 16, 32'h0010_0000);
    check_register(16'h0001, 32'h2);
    check_register(16'h0100 + 16, 0);
    check_register(16'h0100, 64 << 16);

    // 1,024 descriptors staged in the reset layout, 64 in each ring, and the 65th dropped
    model.reset_core();
    for (int r = 0; r < 16; r++) begin
      fill_ring("reset layout", 13, r / 8, r % 8, r == 7 ? 65 : 64, 64, cycle);
    end
    cases++;
    if (descs_staged() != 1024) begin
      $display("ERROR reset layout: %0d descriptors staged, expected 1024", descs_staged());
      errors++;
    end
    blk = model.grant_accepted(grant_of(13, 0, 8 * 64 * 22), cycle);
    expect_filled(13, 0, '{0, 1, 2, 3, 4, 5, 6, 7}, 64, 8 * 64 * 22, exp, recs);
    compare("reset_layout_lane0", blk, exp, recs);
    model.block_closed(blk);
    fill_ring("reset layout refill", 13, 0, 3, 65, 64, cycle);
    cases++;
    if (descs_staged() != 576) begin
      $display("ERROR reset layout after the block: %0d descriptors staged, expected 576", descs_staged());
      errors++;
    end

    // A ring of 256 entries in each bank, the bank's other rings of no size
    // and the store given to that ring alone, so that only descriptors run out.
    for (int b = 0; b < 4; b++) begin
      int ring;
      int other;
      ring = 4 * b + b;
      other = ring ^ 1;
      model.reset_core();
      for (int r = 0; r < 16; r++) begin
        model.register_written(16'h0100 + r, r == ring ? (512 << 16) : r == other ? ((64 << 16) | 512) : 0);
        if (r / 4 == b) begin
          model.register_written(16'h0200 + r, r == ring ? (256 << 16) : 0);
        end
      end
      check_register(16'h0200 + ring, 256 << 16);
      fill_ring($sformatf("bank %0d", b), 14, ring / 8, ring % 8, 257, 256, cycle);
      fill_ring($sformatf("bank %0d, ring of no size", b), 14, other / 8, other % 8, 1, 0, cycle);
      check_register(16'h0004, 2);
      blk = model.grant_accepted(grant_of(14, ring / 8, 256 * 22 + 10), cycle);
      expect_filled(14, ring / 8, '{ring % 8}, 256, 256 * 22 + 10, exp, recs);
      compare($sformatf("full_ring_bank%0d", b), blk, exp, recs);
      model.block_closed(blk);
      fill_ring($sformatf("bank %0d after the block", b), 14, ring / 8, ring % 8, 256, 256, cycle);
    end

    $display("%0d model cases, %0d errors", cases, errors);
    if (errors == 0) begin
      $display("MODEL PASS");
    end else begin
      $display("MODEL FAIL");
      $fatal(1, "model cases failed");
    end
    $finish;
  end

endmodule
