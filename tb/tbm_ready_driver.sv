// Encoder and status backpressure
class tbm_ready_driver;
  tbm_context ctx;

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_PERIODIC,
    READY_HOLD_LOW
  } mode_e;

  // one entry per encoder, then the status port
  mode_e mode[LANES + 1];
  int    percent[LANES + 1];
  int    stall[LANES + 1];
  int    phase[LANES + 1];

  function new(tbm_context ctx);
    this.ctx = ctx;
    for (int i = 0; i <= LANES; i++) begin
      mode[i] = READY_ALWAYS;
    end
  endfunction

  function void set(int port, mode_e new_mode, int value = 0);
    mode[port] = new_mode;
    percent[port] = value;
    stall[port] = value;
    phase[port] = 0;
  endfunction

  function void set_status(mode_e new_mode, int value = 0);
    set(LANES, new_mode, value);
  endfunction

  function void set_all(mode_e new_mode, int value = 0);
    for (int i = 0; i <= LANES; i++) begin
      set(i, new_mode, value);
    end
  endfunction

  function bit next_ready(int port);
    case (mode[port])
      READY_RANDOM: begin
        return $urandom_range(0, 99) < percent[port];
      end
      READY_PERIODIC: begin
        phase[port] = phase[port] >= stall[port] ? 0 : phase[port] + 1;
        return phase[port] == 0;
      end
      READY_HOLD_LOW: begin
        return 0;
      end
      default: begin
        return 1;
      end
    endcase
  endfunction

  task run();
    forever begin
      @(negedge ctx.vif.clk_core);
      for (int lane = 0; lane < LANES; lane++) begin
        ctx.vif.enc_tready[lane] = next_ready(lane);
      end
      ctx.vif.rlc_sts_ready = next_ready(LANES);
    end
  endtask
endclass
