// Grant port driver
class tbm_grant_driver;
  tbm_context ctx;
  tbm_pkg::grant_t queue[$];
  bit  timed_queue[$];
  bit  busy;
  bit  current_timed;
  bit  abort;
  int  sent;

  function new(tbm_context ctx);
    this.ctx = ctx;
  endfunction

  function void push(tbm_pkg::grant_t grant, bit timed = 0);
    queue.push_back(grant);
    timed_queue.push_back(timed);
  endfunction

  function bit idle();
    return queue.size() == 0 && !busy;
  endfunction

  function void flush(int seen);
    sent = seen;
    queue.delete();
    timed_queue.delete();
    abort = 1;
  endfunction

  task run();
    tbm_pkg::grant_t grant;
    ctx.vif.grant_valid = 0;
    ctx.vif.grant_data = '0;
    forever begin
      @(negedge ctx.vif.clk_core);
      if (queue.size() == 0 || ctx.core_in_reset) begin
        ctx.vif.grant_valid = 0;
        continue;
      end
      busy = 1;
      abort = 0;
      grant = queue.pop_front();
      current_timed = timed_queue.pop_front();
      ctx.vif.grant_data = grant;
      ctx.vif.grant_valid = 1;
      forever begin
        #(ctx.core_settle);
        if (abort || (ctx.vif.grant_ready && !ctx.core_in_reset)) begin
          break;
        end
        @(negedge ctx.vif.clk_core);
      end
      if (!abort) begin
        sent++;
      end
      busy = 0;
    end
  endtask
endclass
