// Port sampling once per core cycle
class tbm_monitor;
  tbm_context        ctx;
  tbm_scoreboard     sb;
  tbm_grant_driver   grants;

  logic [255:0] beat_data[$];
  logic [31:0]  beat_keep[$];
  longint       packet_first_cycle;
  logic [15:0]  packet_user;
  int           ingress_beats;

  int     reset_cycles;
  int     reset_length;
  longint release_cycle;
  bit     released;

  // held outputs of the last cycle, for the stability checks
  logic [LANES-1:0]        hold_valid;
  logic [LANES-1:0][255:0] hold_data;
  logic [LANES-1:0][31:0]  hold_keep;
  logic [LANES-1:0][15:0]  hold_user;
  logic [LANES-1:0]        hold_last;
  logic              hold_sts_valid;
  logic [63:0]       hold_sts_data;

  function new(tbm_context ctx, tbm_scoreboard sb, tbm_grant_driver grants);
    this.ctx = ctx;
    this.sb = sb;
    this.grants = grants;
  endfunction

  function void drop_packet();
    beat_data.delete();
    beat_keep.delete();
  endfunction

  function bit known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  function void check_known();
    ctx.check(known(ctx.vif.grant_ready), "grant_ready is unknown");
    ctx.check(known(ctx.vif.rlc_tready), "rlc_tready is unknown");
    ctx.check(known(ctx.vif.rlc_sts_valid), "rlc_sts_valid is unknown");
    for (int lane = 0; lane < LANES; lane++) begin
      ctx.check(known(ctx.vif.enc_tvalid[lane]), $sformatf("enc%0d_tvalid is unknown", lane));
    end
  endfunction

  // outputs low while the core domain is in reset
  function void check_in_reset();
    reset_cycles++;
    if (reset_cycles >= 2 && ctx.judging) begin
      ctx.check(ctx.vif.grant_ready === 1'b0, "grant_ready high in core reset");
      ctx.check(ctx.vif.rlc_tready === 1'b0, "rlc_tready high in core reset");
      ctx.check(ctx.vif.rlc_sts_valid === 1'b0, "rlc_sts_valid high in core reset");
      ctx.check(ctx.vif.enc_tvalid === '0, $sformatf("enc_tvalid 0x%0h in core reset", ctx.vif.enc_tvalid));
    end
    hold_valid = '0;
    hold_sts_valid = 0;
    drop_packet();
  endfunction

  // The core reset leaves through two synchronizer stages, and the registers
  // behind them reset on the clock, so rlc_tready rises on the third core edge
  // after rst_core_n and on no earlier one.
  function void check_release();
    longint since = ctx.cycle - release_cycle;
    if (reset_length < 2 || since > 3) begin
      return;
    end
    if (since < 3) begin
      ctx.check(ctx.vif.rlc_tready === 1'b0,
                $sformatf("rlc_tready high after core edge %0d of the reset release, inside the synchronizer", since));
    end else begin
      ctx.check(ctx.vif.rlc_tready === 1'b1, "rlc_tready still low after core edge 3 of the reset release");
    end
  endfunction

  function void sample_ingress();
    tbm_model_pkg::tbm_pdu pdu;
    tbm_pkg::rlc_user_t user;
    if (!(ctx.vif.rlc_tvalid && ctx.vif.rlc_tready === 1'b1)) begin
      return;
    end
    ingress_beats++;
    if (beat_data.size() == 0) begin
      packet_first_cycle = ctx.cycle;
      packet_user = ctx.vif.rlc_tuser;
    end
    beat_data.push_back(ctx.vif.rlc_tdata);
    beat_keep.push_back(ctx.vif.rlc_tkeep);
    if (!ctx.vif.rlc_tlast) begin
      return;
    end
    pdu = new();
    user = packet_user;
    pdu.ue = user.ue;
    pdu.lane = user.lane;
    pdu.channel = user.channel;
    pdu.kind = user.kind;
    foreach (beat_data[b]) begin
      for (int k = 0; k < 32; k++) begin
        if (beat_keep[b][k]) begin
          pdu.data.push_back(beat_data[b][8*k +: 8]);
        end
      end
    end
    drop_packet();
    sb.pdu_seen(pdu, packet_first_cycle, ctx.cycle);
  endfunction

  function void sample_encoders();
    for (int lane = 0; lane < LANES; lane++) begin
      if (hold_valid[lane]) begin
        ctx.check(ctx.vif.enc_tvalid[lane] === 1'b1, $sformatf("enc%0d_tvalid fell before the word was taken", lane));
        ctx.check(ctx.vif.enc_tdata[lane] === hold_data[lane] && ctx.vif.enc_tkeep[lane] === hold_keep[lane]
                  && ctx.vif.enc_tuser[lane] === hold_user[lane] && ctx.vif.enc_tlast[lane] === hold_last[lane],
                  $sformatf("enc%0d word changed while stalled", lane));
      end
      if (ctx.vif.enc_tvalid[lane] === 1'b1) begin
        sb.valid_seen(lane);
        if (ctx.vif.enc_tready[lane]) begin
          sb.word_seen(lane, ctx.vif.enc_tdata[lane], ctx.vif.enc_tkeep[lane], ctx.vif.enc_tuser[lane], ctx.vif.enc_tlast[lane]);
        end
      end
      hold_valid[lane] = ctx.vif.enc_tvalid[lane] === 1'b1 && !ctx.vif.enc_tready[lane];
      hold_data[lane] = ctx.vif.enc_tdata[lane];
      hold_keep[lane] = ctx.vif.enc_tkeep[lane];
      hold_user[lane] = ctx.vif.enc_tuser[lane];
      hold_last[lane] = ctx.vif.enc_tlast[lane];
    end
  endfunction

  function void sample_status();
    if (hold_sts_valid) begin
      ctx.check(ctx.vif.rlc_sts_valid === 1'b1 && ctx.vif.rlc_sts_data === hold_sts_data,
                "status record withdrawn or changed while stalled");
    end
    if (ctx.vif.rlc_sts_valid === 1'b1 && ctx.vif.rlc_sts_ready) begin
      sb.record_seen(ctx.vif.rlc_sts_data);
    end
    hold_sts_valid = ctx.vif.rlc_sts_valid === 1'b1 && !ctx.vif.rlc_sts_ready;
    hold_sts_data = ctx.vif.rlc_sts_data;
  endfunction

  task run();
    forever begin
      ctx.core_cycle();
      ctx.cycle++;
      if (ctx.core_in_reset) begin
        check_in_reset();
        released = 0;
        continue;
      end
      if (!released) begin
        released = 1;
        release_cycle = ctx.cycle;
        reset_length = reset_cycles;
        reset_cycles = 0;
      end
      check_release();
      if (!ctx.judging) begin
        continue;
      end
      check_known();

      // the bucket clear keeps grants out after every core reset
      if (ctx.cycle - release_cycle < 256) begin
        ctx.check(ctx.vif.grant_ready === 1'b0, "grant_ready high during the bucket clear");
      end

      sample_ingress();
      if (ctx.vif.grant_valid && ctx.vif.grant_ready === 1'b1) begin
        sb.grant_seen(ctx.vif.grant_data, grants.current_timed);
      end
      sample_encoders();
      sample_status();
    end
  endtask
endclass
