// Shared bench state
class tbm_context;
  virtual tbm_ports_if vif;
  realtime core_period;
  realtime core_settle;
  realtime reg_settle;
  longint  cycle;
  bit      core_in_reset;
  bit      reg_in_reset;
  bit      judging;
  int      errors;
  int      checks;
  int      seed;
  string   test;

  function new(virtual tbm_ports_if vif, realtime core_period);
    this.vif = vif;
    this.core_period = core_period;
    core_settle = 0.4 * core_period;
    reg_settle = 3.2;
  endfunction

  function void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  function void check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  function void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // wait to the sampling point of the next core cycle
  task core_cycle();
    @(negedge vif.clk_core);
    #(core_settle);
  endtask

  task core_cycles(int count);
    repeat (count) begin
      core_cycle();
    end
  endtask

  task reg_cycle();
    @(negedge vif.clk_reg);
    #(reg_settle);
  endtask
endclass
