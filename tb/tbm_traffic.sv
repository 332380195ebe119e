// Random staging and grants that keep the model decided
class tbm_traffic;
  tbm_env env;

  int  ues[$];
  int  max_length = 300;
  int  max_pdus = 6;
  int  min_grant = 1;
  int  max_grant = 1500;
  int  interleave_percent = 30;
  int  ce_percent = 30;
  bit  stop;
  int  blocks;

  // space that this round's PDUs will take in each ring of its lane
  int  words_added[8];
  int  descs_added[8];

  function new(tbm_env env);
    this.env = env;
  endfunction

  function int pick_length();
    case ($urandom_range(0, 9))
      0, 1, 2: return $urandom_range(1, 14);
      3, 4:    return $urandom_range(15, 40);
      9:       return $urandom_range(1, max_length);
      default: return $urandom_range(1, max_length > 200 ? 200 : max_length);
    endcase
  endfunction

  // room left in a ring for this batch, with the RLC's conservative count
  function bit room_for(int lane, int channel, int length);
    tbm_model_pkg::tbm_ring ring = env.model.rings[lane * 8 + channel];
    int words = (length + 31) / 32;
    if (ring.words_used() + ring.retired_words + words_added[channel] + words > ring.word_size) begin
      return 0;
    end
    if (ring.descs_used() + ring.retired_descs + descs_added[channel] + 1 > ring.desc_size) begin
      return 0;
    end
    words_added[channel] += words;
    descs_added[channel] += 1;
    return 1;
  endfunction

  function void stage_batch(int ue, int lane, int count);
    int channel;
    int length;
    int run;
    for (int i = 0; i < count; i++) begin
      channel = $urandom_range(0, 7);
      run = $urandom_range(1, 3);
      repeat (run) begin
        length = pick_length();
        if (room_for(lane, channel, length)) begin
          void'(env.stage_random(ue, lane, channel, length));
        end
      end
    end
  endfunction

  function int pick_ue(int lane, bit need_settled);
    int choice[$];
    foreach (ues[i]) begin
      if (env.sb.open_grants[ues[i]][lane] == 0 && (!need_settled || env.sb.ue_settled(ues[i]))) begin
        choice.push_back(ues[i]);
      end
    end
    if (choice.size() == 0) begin
      return -1;
    end
    return choice[$urandom_range(0, choice.size() - 1)];
  endfunction

  // one round: stage for one UE and maybe another, then grant the first
  task step();
    int lane = $urandom_range(0, LANES - 1);
    int ue = pick_ue(lane, 1);
    int other;
    int ce_due = 0;
    if (ue < 0) begin
      env.ctx.core_cycles(20);
      return;
    end
    foreach (words_added[c]) begin
      words_added[c] = 0;
      descs_added[c] = 0;
    end
    stage_batch(ue, lane, $urandom_range(1, max_pdus));
    if ($urandom_range(0, 99) < interleave_percent) begin
      other = pick_ue(lane, 0);
      if (other >= 0 && other != ue) begin
        stage_batch(other, lane, $urandom_range(1, 3));
        stage_batch(ue, lane, $urandom_range(1, 2));
      end
    end
    env.settle_ingress();
    if (env.ctx.core_in_reset || !env.sb.ue_settled(ue) || env.sb.open_grants[ue][lane] != 0) begin
      return;
    end
    if ($urandom_range(0, 99) < ce_percent) begin
      ce_due = $urandom_range(1, 15);
    end
    env.grant(ue, lane, $urandom_range(min_grant, max_grant), ce_due);
    blocks++;
    if (blocks % 20 == 0) begin
      env.ctx.note($sformatf("traffic: %0d grants, %0d blocks checked", blocks, env.sb.blocks_checked));
    end
  endtask

  task run(int rounds);
    stop = 0;
    repeat (rounds) begin
      if (stop) begin
        break;
      end
      step();
    end
  endtask

  function int queued_bytes(int ue, int lane);
    int total = 8;
    for (int c = 0; c < 8; c++) begin
      foreach (env.model.rings[lane * 8 + c].pdus[i]) begin
        if (env.model.rings[lane * 8 + c].pdus[i].ue == ue) begin
          total += env.model.rings[lane * 8 + c].pdus[i].length() + 3;
        end
      end
    end
    return total;
  endfunction

  // grant whatever UE heads each ring until every ring is empty
  task drain();
    int ue;
    int tries = 0;
    bit left;
    env.settle_ingress();
    do begin
      left = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        ue = -1;
        for (int c = 0; c < 8 && ue < 0; c++) begin
          if (env.model.rings[lane * 8 + c].pdus.size() > 0) begin
            ue = env.model.rings[lane * 8 + c].pdus[0].ue;
          end
        end
        if (ue >= 0) begin
          left = 1;
          env.wait_ue_settled(ue);
          env.grant(ue, lane, queued_bytes(ue, lane));
          env.wait_quiet();
        end
      end
      tries++;
    end while (left && tries < 200 && env.ctx.errors < 20);
    env.wait_quiet();
    env.ctx.check(!left, "rings never drained");
  endtask
endclass
