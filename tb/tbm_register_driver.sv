// Register port requester
class tbm_register_driver;
  tbm_context ctx;
  tbm_model_pkg::tbm_model model;
  int  accesses;
  int  timeout_cycles = 600;

  function new(tbm_context ctx, tbm_model_pkg::tbm_model model);
    this.ctx = ctx;
    this.model = model;
  endfunction

  // one request and acknowledge; acked is 0 when a register reset cut it short
  task access(bit write, int addr, int wdata, output int rdata, output bit acked);
    int waited = 0;
    acked = 0;
    rdata = 0;
    @(negedge ctx.vif.clk_reg);
    while (ctx.reg_in_reset) begin
      @(negedge ctx.vif.clk_reg);
    end
    ctx.vif.reg_we = write;
    ctx.vif.reg_addr = addr[15:0];
    ctx.vif.reg_wdata = wdata;
    ctx.vif.reg_req = 1;
    forever begin
      #(ctx.reg_settle);
      if (ctx.reg_in_reset) begin
        break;
      end
      if (ctx.vif.reg_ack === 1'b1) begin
        acked = 1;
        rdata = ctx.vif.reg_rdata;
        break;
      end
      waited++;
      if (waited > timeout_cycles) begin
        ctx.fail($sformatf("register access to 0x%04h never acknowledged", addr));
        break;
      end
      @(negedge ctx.vif.clk_reg);
    end

    // drop the request for at least one cycle
    @(negedge ctx.vif.clk_reg);
    ctx.vif.reg_req = 0;
    ctx.vif.reg_we = 0;
    @(negedge ctx.vif.clk_reg);
    accesses++;
    if (acked && write) begin
      model.register_written(addr, wdata);
    end
  endtask

  task write(int addr, int wdata);
    int rdata;
    bit acked;
    access(1, addr, wdata, rdata, acked);
    ctx.check(acked, $sformatf("register write to 0x%04h not acknowledged", addr));
  endtask

  // read and compare with the model where it knows the value
  task read(int addr, output int rdata);
    bit acked;
    bit known;
    int expected;
    access(0, addr, 0, rdata, acked);
    ctx.check(acked, $sformatf("register read of 0x%04h not acknowledged", addr));
    expected = model.register_value(addr, known);
    if (acked && known) begin
      ctx.check(rdata == expected, $sformatf("register 0x%04h read 0x%08h, model 0x%08h", addr, rdata, expected));
    end
  endtask

  task read_expect_any(int addr, output int rdata);
    bit acked;
    access(0, addr, 0, rdata, acked);
    ctx.check(acked, $sformatf("register read of 0x%04h not acknowledged", addr));
  endtask

  task read_expect(int addr, int expected);
    int rdata;
    bit acked;
    access(0, addr, 0, rdata, acked);
    ctx.check(acked, $sformatf("register read of 0x%04h not acknowledged", addr));
    ctx.check(rdata == expected, $sformatf("register 0x%04h read 0x%08h, expected 0x%08h", addr, rdata, expected));
  endtask
endclass
