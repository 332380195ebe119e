// Orrisroot-TBM reference model
package tbm_model_pkg;

  import tbm_pkg::*;

  localparam int MAX_PDU_BYTES = 8191;
  localparam int SDU_SUBHEADER_MIN = 3;

  // Gaps between a short PDU's beat and its partner's, in cycles of acceptance.
  // The block holds a lone short PDU for up to 8 cycles, so gaps near that bound
  // are left out of every test rather than guessed.
  localparam int PAIR_GAP_ALWAYS = 4;
  localparam int PAIR_GAP_NEVER = 13;

  localparam int ID_VALUE = 32'h54424D01;
  localparam int SLOT_PERIOD_RESET = 552960;

  typedef byte unsigned byte_queue_t[$];

  // ingress verdicts
  typedef enum int {
    VERDICT_ACCEPT,
    VERDICT_DROP
  } verdict_e;

  // one RLC PDU as the model stores it
  class tbm_pdu;
    int          id;
    int unsigned ue;
    int unsigned lane;
    int unsigned channel;
    int unsigned kind;
    byte unsigned data[$];
    bit          paired;
    bit          pair_second;

    function int length();
      return data.size();
    endfunction

    // words and descriptors of a pair are held by its first PDU
    function int words();
      return pair_second ? 0 : (data.size() + 31) / 32;
    endfunction

    function int descriptors();
      return pair_second ? 0 : 1;
    endfunction

    function bit splittable();
      if (paired) begin
        return 0;
      end
      if (kind == KIND_AMD) begin
        return 1;
      end
      if (kind == KIND_UM) begin
        return data[0][7:6] != 2'b00;
      end
      return 0;
    endfunction
  endclass

  // one ring of the segment store and descriptor bank
  class tbm_ring;
    tbm_pdu pdus[$];
    int     word_base;
    int     word_size;
    int     desc_base;
    int     desc_size;

    // space taken by PDUs that a block consumed and whose BLOCK record is not yet seen
    int     retired_words;
    int     retired_descs;

    function int words_used();
      int total = 0;
      foreach (pdus[i]) begin
        total += pdus[i].words();
      end
      return total;
    endfunction

    function int descs_used();
      int total = 0;
      foreach (pdus[i]) begin
        total += pdus[i].descriptors();
      end
      return total;
    endfunction

    function void empty_out();
      pdus.delete();
      retired_words = 0;
      retired_descs = 0;
    endfunction
  endclass

  // channel configuration and buckets of every UE
  class tbm_lcp_model;
    int        bucket[UES][CHANNELS];
    chan_cfg_t channel_config[UES][CHANNELS];
    bit        channel_known[UES][CHANNELS];

    function void clear_buckets();
      foreach (bucket[u, c]) begin
        bucket[u][c] = 0;
      end
    endfunction

    function void forget_config();
      foreach (channel_known[u, c]) begin
        channel_known[u][c] = 0;
      end
    endfunction

    // sort by priority, ties by channel number
    function void channel_order(int ue, output int order[CHANNELS]);
      int rank;
      for (int c = 0; c < CHANNELS; c++) begin
        order[c] = c;
      end
      for (int i = 1; i < CHANNELS; i++) begin
        for (int j = i; j > 0; j--) begin
          if (channel_config[ue][order[j]].prio < channel_config[ue][order[j-1]].prio) begin
            rank = order[j];
            order[j] = order[j-1];
            order[j-1] = rank;
          end
        end
      end
    endfunction

    // give round-1 quotas and debit them at once
    function void plan(int ue, output int quota[CHANNELS], output int order[CHANNELS]);
      channel_order(ue, order);
      for (int c = 0; c < CHANNELS; c++) begin
        quota[c] = bucket[ue][c] > 0 ? bucket[ue][c] : 0;
        bucket[ue][c] -= quota[c];
      end
    endfunction

    function void correct(int ue, int quota[CHANNELS], int sent[CHANNELS]);
      for (int c = 0; c < CHANNELS; c++) begin
        bucket[ue][c] += quota[c] - sent[c];
      end
    endfunction

    function bit configured(int ue);
      for (int c = 0; c < CHANNELS; c++) begin
        if (!channel_known[ue][c]) begin
          return 0;
        end
      end
      return 1;
    endfunction
  endclass

  // one transport block as the model builds it
  class tbm_block;
    grant_t       grant;
    byte unsigned bytes[$];
    sts_rec_t     records[$];
    int           quota[CHANNELS];
    int           order[CHANNELS];
    int           sent[CHANNELS];
    int           sdu_count;
    int           sdu_bytes;

    // per item: last byte, and SDU subPDUs closed up to its loop step (-1 for CEs and padding)
    int           item_last[$];
    int           item_closed[$];

    int           retired_words[CHANNELS];
    int           retired_descs[CHANNELS];

    longint       accept_cycle;
    bit           timed;
    longint       word_cycle[$];
    string        trace[$];
    bit           traced;

    function int word_count();
      return (bytes.size() + 31) / 32;
    endfunction

    // SDU subPDUs closed by the step that writes the word's last byte, -1 if no SDU did
    function int closed_at_word(int word);
      int last = word * 32 + 31;
      if (last >= bytes.size()) begin
        last = bytes.size() - 1;
      end
      foreach (item_last[i]) begin
        if (item_last[i] >= last) begin
          return item_closed[i];
        end
      end
      return -1;
    endfunction
  endclass

  // the remaining-grant loop, CEs, padding and closing sweep of one lane
  class tbm_lane_model;
    tbm_block blk;
    tbm_ring  rings[CHANNELS];
    int       left;
    bit       block_end;
    bit       channel_end[CHANNELS];
    int       whole_count[CHANNELS];
    int       whole_bytes[CHANNELS];
    int       split_bytes[CHANNELS];
    int       step;
    int       last_step_channel;
    int       last_step_pdu;

    function void emit_byte(byte unsigned value);
      blk.bytes.push_back(value);
    endfunction

    function void close_item(int closed);
      blk.item_last.push_back(blk.bytes.size() - 1);
      blk.item_closed.push_back(closed);
    endfunction

    function void emit_ce(int lcid, byte unsigned body[$]);
      emit_byte(byte'(lcid));
      foreach (body[i]) begin
        emit_byte(body[i]);
      end
      left -= 1 + body.size();
      close_item(-1);
    endfunction

    function void emit_ces();
      byte unsigned body[$];
      if (blk.grant.ce_due[CE_CRI] && left >= 7) begin
        body.delete();
        for (int k = 0; k < 6; k++) begin
          body.push_back(blk.grant.cri[8*k +: 8]);
        end
        emit_ce(LCID_CRI, body);
      end
      if (blk.grant.ce_due[CE_TA] && left >= 2) begin
        body.delete();
        body.push_back(blk.grant.ta);
        emit_ce(LCID_TA, body);
      end
      if (blk.grant.ce_due[CE_DRX] && left >= 1) begin
        body.delete();
        emit_ce(LCID_DRX, body);
      end
      if (blk.grant.ce_due[CE_LONG_DRX] && left >= 1) begin
        body.delete();
        emit_ce(LCID_LONG_DRX, body);
      end
    endfunction

    // subheader, then the PDU or its first piece
    function void emit_sdu(int channel, tbm_pdu pdu, int piece);
      int lcid = channel + 1;
      byte unsigned first;
      bit shares_step;

      if (piece > 255) begin
        emit_byte(byte'(8'h40 | lcid));
        emit_byte(byte'(piece >> 8));
        emit_byte(byte'(piece));
        left -= 3;
      end else begin
        emit_byte(byte'(lcid));
        emit_byte(byte'(piece));
        left -= 2;
      end

      // set the low SI bit in the first piece of a split
      for (int i = 0; i < piece; i++) begin
        first = pdu.data[i];
        if (i == 0 && piece < pdu.length()) begin
          first |= (pdu.kind == KIND_UM) ? 8'h40 : 8'h10;
        end
        emit_byte(first);
      end
      left -= piece;

      // the second PDU of a pair closes in its partner's step
      shares_step = pdu.pair_second && last_step_channel == channel && last_step_pdu == pdu.id - 1;
      if (!shares_step) begin
        step++;
      end
      last_step_channel = channel;
      last_step_pdu = pdu.id;
      blk.sdu_count++;
      blk.sdu_bytes += piece;
      close_item(blk.sdu_count);
      if (shares_step) begin
        blk.item_closed[blk.item_closed.size() - 2] = blk.sdu_count;
      end
      blk.sent[channel] += piece;
    endfunction

    function void retire(int channel);
      tbm_pdu pdu = rings[channel].pdus.pop_front();
      blk.retired_words[channel] += pdu.words();
      blk.retired_descs[channel] += pdu.descriptors();
    endfunction

    // the largest piece that fills the block, with its subheader
    function int piece_size();
      if (left - 2 <= 255) begin
        return left - 2;
      end
      if (left - 3 >= 256) begin
        return left - 3;
      end
      return 255;
    endfunction

    // one step on a channel: whole PDU, split, or end of the channel
    function void serve_one(int channel);
      tbm_pdu head;
      int length;
      int subheader;
      int piece;

      if (left < SDU_SUBHEADER_MIN) begin
        block_end = 1;
        return;
      end
      if (rings[channel].pdus.size() == 0 || rings[channel].pdus[0].ue != blk.grant.ue) begin
        blk.trace.push_back($sformatf("ch %0d left %0d: %s", channel, left,
                                      rings[channel].pdus.size() == 0 ? "empty" : "head of another UE"));
        channel_end[channel] = 1;
        return;
      end

      head = rings[channel].pdus[0];
      length = head.length();
      subheader = length > 255 ? 3 : 2;
      blk.trace.push_back($sformatf("ch %0d left %0d: PDU %0d of %0d bytes kind %0d byte0 0x%02h%s",
                                    channel, left, head.id, length, head.kind, head.data[0], head.paired ? " paired" : ""));
      if (length + subheader <= left) begin
        emit_sdu(channel, head, length);
        whole_count[channel]++;
        whole_bytes[channel] += length;
        retire(channel);
        if (left < SDU_SUBHEADER_MIN) begin
          block_end = 1;
        end
        return;
      end

      piece = piece_size();
      if (head.splittable() && piece >= SPLIT_MIN_PIECE) begin
        blk.trace.push_back($sformatf("  split, piece %0d", piece));
        emit_sdu(channel, head, piece);
        split_bytes[channel] = piece;
        retire(channel);
        block_end = 1;
        return;
      end
      blk.trace.push_back("  does not fit, channel ends");
      channel_end[channel] = 1;
    endfunction

    function void emit_padding();
      if (left > 0) begin
        emit_byte(byte'(LCID_PADDING));
        left--;
        while (left > 0) begin
          emit_byte(8'h00);
          left--;
        end
        close_item(-1);
      end
    endfunction

    function sts_rec_t record(int kind, int channel, int count, int bytes, int split);
      sts_rec_t r;
      r = '0;
      r.kind = kind[2:0];
      r.ue = blk.grant.ue;
      r.lane = blk.grant.lane;
      r.channel = channel[2:0];
      r.count = count > 1023 ? 10'd1023 : count[9:0];
      r.bytes = bytes[17:0];
      r.split_bytes = split[13:0];
      return r;
    endfunction

    // remove the granted UE's PDUs left at the ring heads
    function void sweep();
      int count;
      int bytes;
      for (int c = 0; c < CHANNELS; c++) begin
        count = 0;
        bytes = 0;
        while (rings[c].pdus.size() > 0 && rings[c].pdus[0].ue == blk.grant.ue) begin
          count++;
          bytes += rings[c].pdus[0].length();
          retire(c);
        end
        if (count > 0) begin
          blk.records.push_back(record(STS_RETURNED, c, count, bytes, 0));
        end
      end
    endfunction

    function tbm_block build(grant_t grant, int quota[CHANNELS], int order[CHANNELS], tbm_ring lane_rings[CHANNELS]);
      int channel;

      blk = new();
      blk.grant = grant;
      blk.quota = quota;
      blk.order = order;
      rings = lane_rings;
      blk.trace.push_back($sformatf("order %p quota %p", order, quota));
      left = grant.tb_bytes;
      block_end = 0;
      step = 0;
      last_step_channel = -1;
      last_step_pdu = -1;
      for (int c = 0; c < CHANNELS; c++) begin
        channel_end[c] = 0;
        whole_count[c] = 0;
        whole_bytes[c] = 0;
        split_bytes[c] = 0;
        blk.sent[c] = 0;
        blk.retired_words[c] = 0;
        blk.retired_descs[c] = 0;
      end

      emit_ces();

      // round 1 within the quotas
      for (int i = 0; i < CHANNELS; i++) begin
        channel = order[i];
        if (quota[channel] > 0) begin
          while (!block_end && !channel_end[channel] && blk.sent[channel] < quota[channel]) begin
            serve_one(channel);
          end
        end
      end

      // round 2 without quotas
      for (int i = 0; i < CHANNELS; i++) begin
        channel = order[i];
        while (!block_end && !channel_end[channel]) begin
          serve_one(channel);
        end
      end

      emit_padding();

      // close records in channel order
      for (int c = 0; c < CHANNELS; c++) begin
        if (whole_count[c] > 0 || split_bytes[c] > 0) begin
          blk.records.push_back(record(STS_SERVED, c, whole_count[c], whole_bytes[c], split_bytes[c]));
        end
      end
      sweep();
      blk.records.push_back(record(STS_BLOCK, 0, blk.sdu_count, grant.tb_bytes, grant.harq));
      return blk;
    endfunction
  endclass

  // pairing and drop rules of the ingress
  class tbm_ingress_model;
    tbm_pdu held;
    longint held_cycle;
    bit     ambiguous;

    function void forget();
      held = null;
    endfunction

    // decide whether the PDU joins the held short PDU
    function bit pairs_with_held(tbm_pdu pdu, longint first_cycle, longint last_cycle);
      longint gap;
      ambiguous = 0;
      if (held == null || pdu.length() > PAIR_MAX_BYTES) begin
        return 0;
      end
      if (held.lane != pdu.lane || held.channel != pdu.channel || held.ue != pdu.ue) begin
        return 0;
      end
      gap = first_cycle - held_cycle;
      if (gap > PAIR_GAP_ALWAYS && gap < PAIR_GAP_NEVER) begin
        ambiguous = 1;
      end
      return gap <= PAIR_GAP_ALWAYS;
    endfunction

    function verdict_e room(tbm_pdu pdu, tbm_ring ring, bit lane_on, bit conservative);
      int words = (pdu.length() + 31) / 32;
      int extra_words = conservative ? ring.retired_words : 0;
      int extra_descs = conservative ? ring.retired_descs : 0;
      if (!lane_on) begin
        return VERDICT_DROP;
      end
      if (pdu.length() > MAX_PDU_BYTES) begin
        return VERDICT_DROP;
      end
      if (ring.words_used() + extra_words + words > ring.word_size) begin
        return VERDICT_DROP;
      end
      if (ring.descs_used() + extra_descs + 1 > ring.desc_size) begin
        return VERDICT_DROP;
      end
      return VERDICT_ACCEPT;
    endfunction
  endclass

  // the whole block: rings, registers, buckets and lanes
  class tbm_model;
    int               lanes;
    tbm_ring          rings[];
    tbm_lcp_model     lcp;
    tbm_ingress_model ingress;
    tbm_lane_model    lane_model;
    int               control;
    int               slot_period;
    int               ring_words[];
    int               ring_desc[];
    int               drops;
    int               grant_errors;
    int               next_id;
    string            last_note;

    function new(int lanes);
      this.lanes = lanes;
      rings = new[lanes * CHANNELS];
      ring_words = new[lanes * CHANNELS];
      ring_desc = new[lanes * CHANNELS];
      lcp = new();
      ingress = new();
      lane_model = new();
      foreach (rings[r]) begin
        rings[r] = new();
      end
      lcp.forget_config();
      lcp.clear_buckets();
      reset_core();
    endfunction

    function void apply_layout(int r);
      rings[r].word_base = ring_words[r] & 32'h3FF;
      rings[r].word_size = (ring_words[r] >> 16) & 32'h7FF;
      rings[r].desc_base = ring_desc[r] & 32'hFF;
      rings[r].desc_size = (ring_desc[r] >> 16) & 32'h1FF;
    endfunction

    function int lane_mask();
      return (1 << lanes) - 1;
    endfunction

    // the reset layout shares the store out evenly over the rings
    function int reset_ring_words();
      return STORE_WORDS / rings.size();
    endfunction

    // Ring r lies in descriptor bank r / 4 and takes a quarter of it at reset,
    // so the lane's channels 0 to 3 share one bank and 4 to 7 the other.
    function int reset_ring_desc(int r);
      return (desc_reset_entries(lanes) << 16) | (desc_reset_entries(lanes) * (r % desc_bank_rings(lanes)));
    endfunction

    function bit ring_register(int addr, int page);
      return addr >= page && addr < page + rings.size();
    endfunction

    // core reset: rings emptied, registers to reset values, buckets cleared
    function void reset_core();
      control = lane_mask();
      slot_period = SLOT_PERIOD_RESET;
      drops = 0;
      grant_errors = 0;
      ingress.forget();
      foreach (rings[r]) begin
        ring_words[r] = (reset_ring_words() << 16) | (reset_ring_words() * r);
        ring_desc[r] = reset_ring_desc(r);
        rings[r].empty_out();
        apply_layout(r);
      end
      lcp.clear_buckets();
    endfunction

    function bit lane_on(int lane);
      return lane < lanes && control[lane];
    endfunction

    function tbm_ring ring_of(tbm_pdu pdu);
      return rings[pdu.lane * CHANNELS + pdu.channel];
    endfunction

    // check a PDU before it is sent, as the RLC does with its credits
    function verdict_e would_accept(tbm_pdu pdu);
      if (!lane_on(pdu.lane)) begin
        return VERDICT_DROP;
      end
      return ingress.room(pdu, ring_of(pdu), 1, 1);
    endfunction

    // a whole PDU seen on the ingress stream
    function verdict_e pdu_arrived(tbm_pdu pdu, longint first_cycle, longint last_cycle);
      verdict_e verdict;
      tbm_ring ring;

      pdu.id = next_id++;
      last_note = "";
      if (!lane_on(pdu.lane) || pdu.length() > MAX_PDU_BYTES) begin
        ingress.forget();
        drops++;
        return VERDICT_DROP;
      end
      ring = ring_of(pdu);

      if (ingress.pairs_with_held(pdu, first_cycle, last_cycle)) begin
        ingress.held.paired = 1;
        pdu.paired = 1;
        pdu.pair_second = 1;
        ring.pdus.push_back(pdu);
        ingress.forget();
        return VERDICT_ACCEPT;
      end
      if (ingress.ambiguous) begin
        last_note = "pairing gap near the hold time";
      end

      verdict = ingress.room(pdu, ring, 1, 0);
      if (verdict == VERDICT_ACCEPT && ingress.room(pdu, ring, 1, 1) == VERDICT_DROP) begin
        last_note = "ring space depends on a block not yet closed";
      end
      if (verdict == VERDICT_DROP) begin
        ingress.forget();
        drops++;
        return VERDICT_DROP;
      end

      ring.pdus.push_back(pdu);
      if (pdu.length() <= PAIR_MAX_BYTES) begin
        ingress.held = pdu;
        ingress.held_cycle = last_cycle;
      end else begin
        ingress.forget();
      end
      return VERDICT_ACCEPT;
    endfunction

    // a grant at acceptance: returns null for a discarded grant
    function tbm_block grant_accepted(grant_t grant, longint cycle);
      int quota[CHANNELS];
      int order[CHANNELS];
      tbm_ring lane_rings[CHANNELS];
      tbm_block blk;

      if (!lane_on(grant.lane)) begin
        grant_errors++;
        return null;
      end
      lcp.plan(grant.ue, quota, order);
      for (int c = 0; c < CHANNELS; c++) begin
        lane_rings[c] = rings[grant.lane * CHANNELS + c];
      end
      blk = lane_model.build(grant, quota, order, lane_rings);
      blk.accept_cycle = cycle;
      for (int c = 0; c < CHANNELS; c++) begin
        lane_rings[c].retired_words += blk.retired_words[c];
        lane_rings[c].retired_descs += blk.retired_descs[c];
      end
      return blk;
    endfunction

    // the BLOCK record: buckets corrected, ring space free
    function void block_closed(tbm_block blk);
      tbm_ring ring;
      lcp.correct(blk.grant.ue, blk.quota, blk.sent);
      for (int c = 0; c < CHANNELS; c++) begin
        ring = rings[blk.grant.lane * CHANNELS + c];
        ring.retired_words -= blk.retired_words[c];
        ring.retired_descs -= blk.retired_descs[c];
      end
    endfunction

    // register writes as the block applies them
    function void register_written(int addr, int data);
      int r;
      if (addr == 16'h0001) begin
        control = data & lane_mask();
      end else if (addr == 16'h0003) begin
        slot_period = data & 32'hFFFFF;
      end else if (ring_register(addr, 16'h0100)) begin
        r = addr - 16'h0100;
        ring_words[r] = data & 32'h07FF03FF;
        apply_layout(r);
      end else if (ring_register(addr, 16'h0200)) begin
        r = addr - 16'h0200;
        ring_desc[r] = data & 32'h01FF00FF;
        apply_layout(r);
      end else if (addr >= 16'h1000 && addr < 16'h1800) begin
        lcp.channel_config[(addr - 16'h1000) / 8][addr % 8] = chan_cfg_t'(data);
        lcp.channel_known[(addr - 16'h1000) / 8][addr % 8] = 1;
      end else if (addr >= 16'h2000 && addr < 16'h2800) begin
        lcp.bucket[(addr - 16'h2000) / 8][addr % 8] = data;
      end
    endfunction

    // expected read data; known is 0 where the model cannot tell
    function int register_value(int addr, output bit known);
      known = 1;
      if (addr == 16'h0000) begin
        return ID_VALUE;
      end
      if (addr == 16'h0001) begin
        return control;
      end
      if (addr == 16'h0002) begin
        return 1;
      end
      if (addr == 16'h0003) begin
        return slot_period;
      end
      if (addr == 16'h0004) begin
        return drops;
      end
      if (addr == 16'h0005) begin
        return grant_errors;
      end
      if (ring_register(addr, 16'h0100)) begin
        return ring_words[addr - 16'h0100];
      end
      if (ring_register(addr, 16'h0200)) begin
        return ring_desc[addr - 16'h0200];
      end
      if (addr >= 16'h1000 && addr < 16'h1800) begin
        known = lcp.channel_known[(addr - 16'h1000) / 8][addr % 8];
        return lcp.channel_config[(addr - 16'h1000) / 8][addr % 8];
      end
      if (addr >= 16'h2000 && addr < 16'h2800) begin
        return lcp.bucket[(addr - 16'h2000) / 8][addr % 8];
      end
      return 0;
    endfunction
  endclass

endpackage
