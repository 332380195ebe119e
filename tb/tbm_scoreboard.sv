// Expected blocks and records against what the ports show
class tbm_scoreboard;
  tbm_context ctx;
  tbm_model_pkg::tbm_model model;

  tbm_model_pkg::tbm_block exp_blocks[LANES][$];
  tbm_model_pkg::tbm_block closing[LANES][$];
  tbm_pkg::sts_rec_t       exp_records[LANES][$];
  tbm_pkg::sts_rec_t       exp_drops[$];
  int                      word_index[LANES];
  bit                      first_valid_seen[LANES];

  // grants queued or open per UE and lane, and when each UE last closed
  int     open_grants[256][LANES];
  longint settled_at[256];
  longint last_arrival[256][LANES];

  int     grants_seen;
  int     max_latency;
  int     last_latency;
  int     timed_grants;
  int     blocks_checked;
  int     words_checked;
  int     records_checked;
  int     drops_seen;
  longint last_drop_cycle;
  int     word_errors[LANES];
  int     last_rate[LANES];

  function new(tbm_context ctx, tbm_model_pkg::tbm_model model);
    this.ctx = ctx;
    this.model = model;
    last_drop_cycle = -1;
  endfunction

  function bit ue_settled(int ue, int margin = 40);
    for (int lane = 0; lane < LANES; lane++) begin
      if (open_grants[ue][lane] != 0) begin
        return 0;
      end
    end
    return ctx.cycle >= settled_at[ue] + margin;
  endfunction

  function bit lane_quiet(int lane);
    return exp_blocks[lane].size() == 0 && exp_records[lane].size() == 0;
  endfunction

  function bit quiet();
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_quiet(lane)) begin
        return 0;
      end
    end
    return exp_drops.size() == 0;
  endfunction

  function string record_text(tbm_pkg::sts_rec_t r);
    return $sformatf("kind %0d ue %0d lane %0d channel %0d count %0d bytes %0d split %0d rsv %0d",
                     r.kind, r.ue, r.lane, r.channel, r.count, r.bytes, r.split_bytes, r.reserved);
  endfunction

  // everything in flight is lost in a core reset
  function void core_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      exp_blocks[lane].delete();
      closing[lane].delete();
      exp_records[lane].delete();
      word_index[lane] = 0;
      first_valid_seen[lane] = 0;
    end
    exp_drops.delete();
    foreach (open_grants[u, l]) begin
      open_grants[u][l] = 0;
    end
    foreach (settled_at[u]) begin
      settled_at[u] = ctx.cycle;
    end
  endfunction

  // one whole PDU on the ingress stream
  function void pdu_seen(tbm_model_pkg::tbm_pdu pdu, longint first_cycle, longint last_cycle);
    tbm_model_pkg::verdict_e verdict;
    tbm_pkg::sts_rec_t r;
    if (pdu.lane < LANES) begin
      foreach (closing[pdu.lane][i]) begin
        if (closing[pdu.lane][i].grant.ue == pdu.ue) begin
          ctx.fail($sformatf("bench raced a PDU of UE %0d into lane %0d during its grant", pdu.ue, pdu.lane));
        end
      end
    end
    verdict = model.pdu_arrived(pdu, first_cycle, last_cycle);
    if (model.last_note != "") begin
      ctx.fail($sformatf("bench left an undecided case: %s (UE %0d lane %0d channel %0d)",
                         model.last_note, pdu.ue, pdu.lane, pdu.channel));
    end
    if (pdu.lane < LANES) begin
      last_arrival[pdu.ue][pdu.lane] = last_cycle;
    end
    if (verdict == tbm_model_pkg::VERDICT_DROP) begin
      r = '0;
      r.kind = tbm_pkg::STS_DROPPED;
      r.ue = pdu.ue;
      r.lane = pdu.lane;
      r.channel = pdu.channel;
      r.count = 1;
      r.bytes = pdu.length();
      exp_drops.push_back(r);
    end
  endfunction

  // a grant at acceptance
  function void grant_seen(tbm_pkg::grant_t grant, bit timed);
    tbm_model_pkg::tbm_block blk;
    if (grant.lane < LANES && ctx.cycle - last_arrival[grant.ue][grant.lane] < 16 && last_arrival[grant.ue][grant.lane] > 0) begin
      ctx.fail($sformatf("bench granted UE %0d on lane %0d too soon after its PDUs", grant.ue, grant.lane));
    end
    grants_seen++;
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (closing[lane][i]) begin
        if (closing[lane][i].grant.ue == grant.ue && closing[lane][i].accept_cycle < ctx.cycle - 12) begin
          ctx.fail($sformatf("bench granted UE %0d while its block on lane %0d may be closing", grant.ue, lane));
        end
      end
    end
    blk = model.grant_accepted(grant, ctx.cycle);
    if (blk == null) begin
      if (grant.lane < LANES && open_grants[grant.ue][grant.lane] > 0) begin
        open_grants[grant.ue][grant.lane]--;
      end
      settled_at[grant.ue] = ctx.cycle;
      return;
    end
    blk.timed = timed;
    exp_blocks[grant.lane].push_back(blk);
    closing[grant.lane].push_back(blk);
    foreach (blk.records[i]) begin
      exp_records[grant.lane].push_back(blk.records[i]);
    end
  endfunction

  // the first cycle a block's first word is valid
  function void valid_seen(int lane);
    tbm_model_pkg::tbm_block blk;
    int latency;
    if (exp_blocks[lane].size() == 0 || first_valid_seen[lane]) begin
      return;
    end
    blk = exp_blocks[lane][0];
    first_valid_seen[lane] = 1;
    latency = ctx.cycle - blk.accept_cycle;
    last_latency = latency;
    if (blk.timed) begin
      timed_grants++;
      if (latency > max_latency) begin
        max_latency = latency;
      end
    end
  endfunction

  // one word accepted by an encoder
  function void word_seen(int lane, logic [255:0] data, logic [31:0] keep, logic [15:0] user, logic last);
    tbm_model_pkg::tbm_block blk;
    int w;
    int words;
    int valid_bytes;
    logic [31:0] exp_keep;
    logic [15:0] exp_user;
    string where;

    if (exp_blocks[lane].size() == 0) begin
      ctx.fail($sformatf("lane %0d sent a word with no block expected (tuser 0x%04h)", lane, user));
      return;
    end
    blk = exp_blocks[lane][0];
    w = word_index[lane];
    words = blk.word_count();
    where = $sformatf("lane %0d UE %0d block of %0d bytes word %0d", lane, blk.grant.ue, blk.grant.tb_bytes, w);
    valid_bytes = (w == words - 1 && blk.grant.tb_bytes % 32 != 0) ? blk.grant.tb_bytes % 32 : 32;
    exp_keep = valid_bytes == 32 ? 32'hFFFF_FFFF : (32'h1 << valid_bytes) - 1;
    exp_user = {w == 0, blk.grant.lane, blk.grant.harq, blk.grant.ue};

    words_checked++;
    ctx.check(keep === exp_keep, $sformatf("%s: tkeep 0x%08h, expected 0x%08h", where, keep, exp_keep));
    ctx.check(user === exp_user, $sformatf("%s: tuser 0x%04h, expected 0x%04h", where, user, exp_user));
    ctx.check(last === (w == words - 1), $sformatf("%s: tlast %b", where, last));
    for (int k = 0; k < valid_bytes; k++) begin
      if (data[8*k +: 8] !== blk.bytes[32*w + k]) begin
        word_errors[lane]++;
        ctx.fail($sformatf("%s: byte %0d is 0x%02h, expected 0x%02h", where, 32*w + k, data[8*k +: 8], blk.bytes[32*w + k]));
        if (!blk.traced) begin
          blk.traced = 1;
          foreach (blk.trace[i]) begin
            $display("  model: %s", blk.trace[i]);
          end
        end
        break;
      end
    end
    ctx.checks++;

    blk.word_cycle.push_back(ctx.cycle);
    word_index[lane]++;
    if (word_index[lane] == words || last === 1'b1) begin
      if (word_index[lane] != words) begin
        ctx.fail($sformatf("%s: block ended after %0d of %0d words", where, word_index[lane], words));
      end
      exp_blocks[lane].pop_front();
      word_index[lane] = 0;
      first_valid_seen[lane] = 0;
      blocks_checked++;
    end
  endfunction

  // one status record accepted
  function void record_seen(tbm_pkg::sts_rec_t r);
    tbm_model_pkg::tbm_block blk;
    int found = -1;
    records_checked++;
    if (r.kind == tbm_pkg::STS_DROPPED) begin
      drops_seen++;
      last_drop_cycle = ctx.cycle;
      foreach (exp_drops[i]) begin
        if (exp_drops[i] == r) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        ctx.fail($sformatf("unexpected record: %s", record_text(r)));
      end else begin
        exp_drops.delete(found);
      end
      return;
    end
    if (r.lane >= LANES || exp_records[r.lane].size() == 0) begin
      ctx.fail($sformatf("unexpected record: %s", record_text(r)));
      return;
    end
    if (r != exp_records[r.lane][0]) begin
      ctx.fail($sformatf("record %s, expected %s", record_text(r), record_text(exp_records[r.lane][0])));
    end
    void'(exp_records[r.lane].pop_front());
    if (r.kind == tbm_pkg::STS_BLOCK && closing[r.lane].size() > 0) begin
      blk = closing[r.lane].pop_front();
      model.block_closed(blk);
      if (open_grants[blk.grant.ue][r.lane] > 0) begin
        open_grants[blk.grant.ue][r.lane]--;
      end
      settled_at[blk.grant.ue] = ctx.cycle;
    end
  endfunction

  // subPDUs per cycle of one block, from the words its SDU steps completed
  function int block_rate(tbm_model_pkg::tbm_block blk);
    int first_word = -1;
    int last_word = -1;
    int closed;
    for (int w = 0; w < blk.word_cycle.size(); w++) begin
      closed = blk.closed_at_word(w);
      if (closed > 0) begin
        if (first_word < 0) begin
          first_word = w;
        end
        last_word = w;
      end
    end
    if (first_word < 0 || last_word <= first_word || blk.word_cycle[last_word] == blk.word_cycle[first_word]) begin
      return -1;
    end
    return (1000 * (blk.closed_at_word(last_word) - blk.closed_at_word(first_word))
            + (blk.word_cycle[last_word] - blk.word_cycle[first_word]) / 2)
           / (blk.word_cycle[last_word] - blk.word_cycle[first_word]);
  endfunction

  function void report_pending();
    for (int lane = 0; lane < LANES; lane++) begin
      if (exp_blocks[lane].size() > 0) begin
        ctx.fail($sformatf("lane %0d: %0d blocks never finished (first: UE %0d, %0d bytes, %0d of %0d words seen)",
                           lane, exp_blocks[lane].size(), exp_blocks[lane][0].grant.ue,
                           exp_blocks[lane][0].grant.tb_bytes, word_index[lane], exp_blocks[lane][0].word_count()));
      end
      if (exp_records[lane].size() > 0) begin
        ctx.fail($sformatf("lane %0d: %0d records never came (first: %s)", lane, exp_records[lane].size(),
                           record_text(exp_records[lane][0])));
      end
    end
    if (exp_drops.size() > 0) begin
      ctx.fail($sformatf("%0d drop records never came (first: %s)", exp_drops.size(), record_text(exp_drops[0])));
    end
  endfunction
endclass
