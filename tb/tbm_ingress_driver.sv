// RLC ingress stream driver
class tbm_ingress_driver;
  tbm_context ctx;
  tbm_model_pkg::tbm_model model;

  // packets waiting, with the idle cycles before each and whether a drop is meant
  tbm_model_pkg::tbm_pdu queue[$];
  int  gap_before[$];
  bit  drop_allowed[$];

  bit  busy;
  bit  abort;
  int  beats_sent;
  int  packets_done;
  int  credit_waits;
  int  hole_percent = 0;
  tbm_model_pkg::tbm_pdu current;
  tbm_model_pkg::tbm_pdu previous;

  function new(tbm_context ctx, tbm_model_pkg::tbm_model model);
    this.ctx = ctx;
    this.model = model;
  endfunction

  function void push(tbm_model_pkg::tbm_pdu pdu, int gap = 0, bit may_drop = 0);
    queue.push_back(pdu);
    gap_before.push_back(gap);
    drop_allowed.push_back(may_drop);
  endfunction

  function bit idle();
    return queue.size() == 0 && !busy;
  endfunction

  function void flush();
    queue.delete();
    gap_before.delete();
    drop_allowed.delete();
    abort = 1;
    previous = null;
  endfunction

  function bit may_pair(tbm_model_pkg::tbm_pdu pdu);
    if (previous == null) begin
      return 0;
    end
    return previous.length() <= tbm_pkg::PAIR_MAX_BYTES
        && pdu.length() <= tbm_pkg::PAIR_MAX_BYTES && previous.ue == pdu.ue
        && previous.lane == pdu.lane && previous.channel == pdu.channel;
  endfunction

  function void drive_idle();
    ctx.vif.rlc_tvalid = 0;
    ctx.vif.rlc_tlast = 0;
  endfunction

  function void drive_beat(tbm_model_pkg::tbm_pdu pdu, int beat);
    int total = pdu.length();
    int last = (total + 31) / 32 - 1;
    logic [255:0] data;
    logic [31:0] keep = '0;
    tbm_pkg::rlc_user_t user;

    // Fill the null bytes with nonzero values, because the block must take
    // only the bytes that TKEEP marks.
    for (int k = 0; k < 32; k++) begin
      if (beat * 32 + k < total) begin
        data[8*k +: 8] = pdu.data[beat * 32 + k];
        keep[k] = 1;
      end else begin
        data[8*k +: 8] = 8'h80 | 8'(k);
      end
    end
    user.ue = pdu.ue;
    user.lane = pdu.lane;
    user.channel = pdu.channel;
    user.kind = pdu.kind;
    ctx.vif.rlc_tdata = data;
    ctx.vif.rlc_tkeep = keep;
    ctx.vif.rlc_tuser = user;
    ctx.vif.rlc_tlast = beat == last;
    ctx.vif.rlc_tvalid = 1;
  endfunction

  task run();
    int gap;
    bit may_drop;
    int beat;
    int waited;
    drive_idle();
    forever begin
      @(negedge ctx.vif.clk_core);
      if (queue.size() == 0 || ctx.core_in_reset) begin
        drive_idle();
        continue;
      end
      busy = 1;
      abort = 0;
      current = queue.pop_front();
      gap = gap_before.pop_front();
      may_drop = drop_allowed.pop_front();

      // keep a possible partner either inside or far outside the hold time
      if (may_pair(current) && gap > 0 && gap < tbm_model_pkg::PAIR_GAP_NEVER + 1) begin
        gap = tbm_model_pkg::PAIR_GAP_NEVER + 1;
      end

      // wait for ring credit as the RLC would
      waited = 0;
      while (!may_drop && !abort && model.would_accept(current) != tbm_model_pkg::VERDICT_ACCEPT) begin
        drive_idle();
        waited++;
        credit_waits++;
        if (waited == 5000) begin
          ctx.fail($sformatf("ring of lane %0d channel %0d never had room for a PDU of %0d bytes",
                             current.lane, current.channel, current.length()));
        end
        @(negedge ctx.vif.clk_core);
      end
      if (waited > 0 && may_pair(current) && waited < tbm_model_pkg::PAIR_GAP_NEVER + 1) begin
        gap = tbm_model_pkg::PAIR_GAP_NEVER + 1 - waited;
      end
      repeat (gap) begin
        drive_idle();
        @(negedge ctx.vif.clk_core);
      end

      beat = 0;
      while (!abort) begin
        drive_beat(current, beat);
        #(ctx.core_settle);
        if (ctx.vif.rlc_tready && !ctx.core_in_reset) begin
          beats_sent++;
          if (ctx.vif.rlc_tlast) begin
            packets_done++;
            break;
          end
          beat++;

          // drop tvalid inside the packet now and then
          if (hole_percent > 0 && $urandom_range(0, 99) < hole_percent) begin
            @(negedge ctx.vif.clk_core);
            drive_idle();
            repeat ($urandom_range(0, 2)) begin
              @(negedge ctx.vif.clk_core);
            end
          end
        end
        @(negedge ctx.vif.clk_core);
      end
      previous = abort ? null : current;
      busy = 0;
    end
  endtask
endclass
