// Bench environment and the steps that tests are made of
class tbm_env;
  tbm_context               ctx;
  tbm_model_pkg::tbm_model  model;
  tbm_pdu_factory           factory;
  tbm_ingress_driver        ingress;
  tbm_grant_driver          grants;
  tbm_register_driver       regs;
  tbm_ready_driver          ready;
  tbm_scoreboard            sb;
  tbm_monitor               monitor;

  function new(virtual tbm_ports_if vif, realtime core_period);
    ctx = new(vif, core_period);
    model = new(LANES);
    factory = new();
    ingress = new(ctx, model);
    grants = new(ctx);
    regs = new(ctx, model);
    ready = new(ctx);
    sb = new(ctx, model);
    monitor = new(ctx, sb, grants);
  endfunction

  task start();
    ctx.vif.rst_core_n = 0;
    ctx.vif.rst_reg_n = 0;
    ctx.vif.reg_req = 0;
    ctx.vif.reg_we = 0;
    ctx.vif.reg_addr = 0;
    ctx.vif.reg_wdata = 0;
    ctx.core_in_reset = 1;
    ctx.reg_in_reset = 1;
    fork
      ingress.run();
      grants.run();
      ready.run();
      monitor.run();
    join_none
  endtask

  // assert in the first part of a cycle, so no sampled handshake straddles it
  task assert_core_reset();
    @(posedge ctx.vif.clk_core);
    #(ctx.core_period * ($urandom_range(5, 80) / 100.0));
    ctx.vif.rst_core_n = 0;
    ctx.core_in_reset = 1;
    ingress.flush();
    grants.flush(sb.grants_seen);
    sb.core_reset();
    model.reset_core();
  endtask

  task release_core_reset(int cycles);
    repeat (cycles - 1) begin
      @(posedge ctx.vif.clk_core);
    end
    @(posedge ctx.vif.clk_core);
    #(ctx.core_period * ($urandom_range(5, 80) / 100.0));
    ctx.vif.rst_core_n = 1;
    ctx.core_in_reset = 0;
  endtask

  // low for exactly the given number of rising clock edges
  task core_reset(int cycles = 8);
    assert_core_reset();
    release_core_reset(cycles);
  endtask

  task reg_reset(int cycles = 4);
    @(posedge ctx.vif.clk_reg);
    #(8.0 * ($urandom_range(5, 90) / 100.0));
    ctx.vif.rst_reg_n = 0;
    ctx.reg_in_reset = 1;
    ctx.vif.reg_req = 0;
    repeat (cycles) begin
      @(posedge ctx.vif.clk_reg);
    end
    #(8.0 * ($urandom_range(5, 90) / 100.0));
    ctx.vif.rst_reg_n = 1;
    ctx.reg_in_reset = 0;
  endtask

  // the first reset of a run: both at the minimum length, in a random order
  task power_on_reset();
    ctx.vif.rst_core_n = 0;
    ctx.vif.rst_reg_n = 0;
    model.lcp.forget_config();
    repeat ($urandom_range(0, 3)) begin
      @(posedge ctx.vif.clk_reg);
    end
    fork
      begin
        repeat ($urandom_range(0, 40)) begin
          @(posedge ctx.vif.clk_core);
        end
        sb.core_reset();
        model.reset_core();
        release_core_reset(8);
      end
      begin
        repeat ($urandom_range(4, 6)) begin
          @(posedge ctx.vif.clk_reg);
        end
        #(8.0 * ($urandom_range(5, 90) / 100.0));
        ctx.vif.rst_reg_n = 1;
        ctx.reg_in_reset = 0;
      end
    join
    ctx.judging = 1;
    ctx.note("power-on reset released");
  endtask

  task wait_clear_done();
    int value;
    int tries = 0;
    int errors = ctx.errors;
    do begin
      regs.read_expect_any(16'h0002, value);
      tries++;
    end while (!value[0] && tries < 100 && ctx.errors == errors);
    ctx.check(value[0] == 1, "bucket clear never finished");
  endtask

  // stop refill and put a UE's channels in use
  task configure_ue(int ue, int prio[8], int rate = 0, int depth = 0);
    tbm_pkg::chan_cfg_t cfg;
    for (int c = 0; c < 8; c++) begin
      cfg.prio = prio[c];
      cfg.rate = rate;
      cfg.depth = depth;
      regs.write(16'h1000 + 8 * ue + c, cfg);
    end
  endtask

  task configure_ue_random(int ue);
    int prio[8];
    for (int c = 0; c < 8; c++) begin
      prio[c] = $urandom_range(0, 15);
    end
    configure_ue(ue, prio);
  endtask

  task set_bucket(int ue, int channel, int value);
    regs.write(16'h2000 + 8 * ue + channel, value);
  endtask

  function tbm_model_pkg::tbm_pdu stage(int ue, int lane, int channel, tbm_pdu_factory::format_e format,
                                        int length, int si = 0, int gap = 0);
    tbm_model_pkg::tbm_pdu pdu = factory.make(ue, lane, channel, format, length, si);
    ingress.push(pdu, gap);
    return pdu;
  endfunction

  function tbm_model_pkg::tbm_pdu stage_random(int ue, int lane, int channel, int length, int gap = 0);
    tbm_model_pkg::tbm_pdu pdu = factory.make_random(ue, lane, channel, length);
    ingress.push(pdu, gap);
    return pdu;
  endfunction

  function void grant(int ue, int lane, int tb_bytes, int ce_due = 0, bit timed = 0);
    tbm_pkg::grant_t g;
    g = '0;
    g.ue = ue;
    g.lane = lane;
    g.tb_bytes = tb_bytes;
    g.harq = $urandom_range(0, 15);
    g.ce_due = ce_due;
    g.ta = $urandom;
    g.cri = {$urandom, $urandom};
    g.reserved = $urandom;
    grant_word(g, timed);
  endfunction

  function void grant_word(tbm_pkg::grant_t g, bit timed = 0);
    if (g.lane < LANES) begin
      sb.open_grants[g.ue][g.lane]++;
    end
    grants.push(g, timed);
  endfunction

  // all staged PDUs written, with room for the pairing hold
  task settle_ingress(int margin = 24);
    int waited = 0;
    while (!ingress.idle() && waited < 200000) begin
      ctx.core_cycle();
      waited++;
    end
    ctx.check(ingress.idle(), "ingress driver never finished");
    ctx.core_cycles(margin);
  endtask

  // every grant sent and every expected word and record seen
  task wait_quiet(int limit = 50000);
    int waited = 0;
    while ((!grants.idle() || grants.sent != sb.grants_seen || !ingress.idle() || !sb.quiet()) && waited < limit) begin
      ctx.core_cycle();
      waited++;
    end
    if (waited >= limit) begin
      ctx.fail($sformatf("no progress for %0d cycles", limit));
      sb.report_pending();
    end
    ctx.core_cycles(4);
  endtask

  task wait_ue_settled(int ue);
    int waited = 0;
    while (!sb.ue_settled(ue) && waited < 20000) begin
      ctx.core_cycle();
      waited++;
    end
    ctx.check(sb.ue_settled(ue), $sformatf("UE %0d never settled", ue));
  endtask
endclass
