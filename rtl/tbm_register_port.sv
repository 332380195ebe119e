// Register port
module tbm_register_port
  import tbm_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_running,
  input  logic        scan_en,

  // register port, clk_reg domain
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // control registers, core domain
  output ring_cfg_t [LANES*CHANNELS-1:0] ring_cfg,
  output logic [19:0] slot_period,
  output logic [LANES-1:0] lane_enable,

  // indirect memory access through prioritization
  output logic        mem_req_valid,
  input  logic        mem_req_ready,
  output logic        mem_req_we,
  output logic        mem_req_bucket,
  output logic [7:0]  mem_req_ue,
  output logic [2:0]  mem_req_channel,
  output logic [31:0] mem_req_wdata,
  input  logic        mem_rsp_valid,
  input  logic [31:0] mem_rsp_rdata,

  // status and counters
  input  logic        clear_done,
  input  logic        drop_event,
  input  logic        grant_error_event
);

  localparam int RINGS = LANES * CHANNELS;
  localparam int RING_WORDS = (STORE_WORDS / RINGS) / 4 * 4;
  localparam int DESC_BANK_RINGS = desc_bank_rings(LANES);
  localparam int DESC_RESET_ENTRIES = desc_reset_entries(LANES);
  localparam logic [31:0] BLOCK_ID = 32'h5442_4d01;
  localparam logic [19:0] SLOT_PERIOD_RESET = 20'd552960;

  // register addresses
  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL      = 16'h0001;
  localparam logic [15:0] ADDR_STATUS       = 16'h0002;
  localparam logic [15:0] ADDR_SLOT_PERIOD  = 16'h0003;
  localparam logic [15:0] ADDR_DROPS        = 16'h0004;
  localparam logic [15:0] ADDR_GRANT_ERRORS = 16'h0005;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_DONE
  } port_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_MEMORY,
    CORE_ACK
  } core_state_t;

  // register clock side
  port_state_t port_state;
  logic        request_level;
  logic        request_we;
  logic [13:0] request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge_seen;
  logic        request_dropped;
  logic [8:0]  request_addr_decode;
  logic        complete;

  // core side
  core_state_t core_state;
  logic        request_seen;
  logic        acknowledge_level;
  logic        access_we;
  logic [13:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] response_data;
  logic        memory_sent;
  logic        memory_abort;
  logic        memory_access;
  logic        ring_words_access;
  logic        ring_desc_access;
  logic [$clog2(RINGS)-1:0] ring_index;
  logic        id_access;
  logic        control_access;
  logic        status_access;
  logic        slot_period_access;
  logic        drops_access;
  logic        grant_errors_access;
  ring_cfg_t   ring_read;
  logic [31:0] read_data;
  logic        file_write;
  logic        clk_register_file;
  logic        clk_counters;

  // control registers
  logic [LANES-1:0] control_enable;
  logic [19:0]      slot_period_reg;
  ring_cfg_t [RINGS-1:0] ring_reg;
  logic [31:0]      drop_count;
  logic [31:0]      grant_error_count;

  // A new request starts only after the previous acknowledge has fallen and
  // the requester has dropped its request once, so that neither a held
  // request nor a stale acknowledge after a reset starts a second access.
  //
  // A core reset drops the request and holds it low until the core domain is
  // running again and any acknowledge from before the reset has fallen, so
  // that such an acknowledge never completes an access. core_running falls
  // asynchronously, so only reg_ack and request_level take it, and the port
  // state follows reg_ack.
  assign complete = (port_state == PORT_WAIT) && request_level && acknowledge_seen && core_running;

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      port_state <= PORT_IDLE;
      request_level <= 1'b0;
      request_dropped <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= complete;
      if (port_state != PORT_DONE) begin
        request_dropped <= 1'b0;
      end else if (!reg_req) begin
        request_dropped <= 1'b1;
      end
      case (port_state)
        PORT_IDLE: begin
          if (reg_req && !acknowledge_seen) begin
            request_level <= core_running;
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          request_level <= !reg_ack && !complete && core_running && (request_level || !acknowledge_seen);
          if (reg_ack) begin
            port_state <= PORT_DONE;
          end
        end
        default: begin
          if (!acknowledge_seen && (request_dropped || !reg_req)) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the request for the crossing, with the address decoded here so
  // that the core reads its registers without a decoder in front.
  always_ff @(posedge clk_reg) begin
    if ((port_state == PORT_IDLE) && reg_req) begin
      request_we <= reg_we;
      request_addr <= reg_addr[13:0];
      request_wdata <= reg_wdata;
      request_addr_decode[0] <= (reg_addr[15:11] == 5'b00010) || (reg_addr[15:11] == 5'b00100);
      request_addr_decode[1] <= (reg_addr[15:8] == 8'h01) && (int'(reg_addr[7:0]) < RINGS);
      request_addr_decode[2] <= (reg_addr[15:8] == 8'h02) && (int'(reg_addr[7:0]) < RINGS);
      request_addr_decode[3] <= (reg_addr == ADDR_ID);
      request_addr_decode[4] <= (reg_addr == ADDR_CONTROL);
      request_addr_decode[5] <= (reg_addr == ADDR_STATUS);
      request_addr_decode[6] <= (reg_addr == ADDR_SLOT_PERIOD);
      request_addr_decode[7] <= (reg_addr == ADDR_DROPS);
      request_addr_decode[8] <= (reg_addr == ADDR_GRANT_ERRORS);
    end
  end

  // The core holds its response stable from before its acknowledge rises
  // until the request falls, and the request falls in this cycle.
  always_ff @(posedge clk_reg) begin
    if ((port_state == PORT_WAIT) && request_level && acknowledge_seen) begin
      reg_rdata <= response_data;
    end
  end

  // handshake synchronizers
  tbm_sync u_sync_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request_level),
    .sync_out (request_seen)
  );

  tbm_sync u_sync_acknowledge (
    .clk      (clk_reg),
    .rst_n    (rst_reg_n),
    .async_in (acknowledge_level),
    .sync_out (acknowledge_seen)
  );

  // A request that falls before its acknowledge was abandoned by a reset of
  // the register side or cut by a core reset, so the core ends it without an
  // acknowledge. A memory
  // access already sent still waits for its response first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      acknowledge_level <= 1'b0;
      memory_sent <= 1'b0;
      memory_abort <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_seen) begin
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          if (!request_seen) begin
            core_state <= CORE_IDLE;
          end else if (memory_access) begin
            memory_sent <= 1'b0;
            memory_abort <= 1'b0;
            core_state <= CORE_MEMORY;
          end else begin
            acknowledge_level <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        CORE_MEMORY: begin
          if (mem_req_valid && mem_req_ready) begin
            memory_sent <= 1'b1;
          end
          if (!request_seen) begin
            memory_abort <= 1'b1;
          end
          if (memory_sent && mem_rsp_valid) begin
            if (memory_abort || !request_seen) begin
              core_state <= CORE_IDLE;
            end else begin
              acknowledge_level <= 1'b1;
              core_state <= CORE_ACK;
            end
          end else if (!memory_sent && !request_seen) begin
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge_level <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // take the request into the core domain once it is seen
  always_ff @(posedge clk) begin
    if ((core_state == CORE_IDLE) && request_seen) begin
      access_we <= request_we;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
      memory_access <= request_addr_decode[0];
      ring_words_access <= request_addr_decode[1];
      ring_desc_access <= request_addr_decode[2];
      id_access <= request_addr_decode[3];
      control_access <= request_addr_decode[4];
      status_access <= request_addr_decode[5];
      slot_period_access <= request_addr_decode[6];
      drops_access <= request_addr_decode[7];
      grant_errors_access <= request_addr_decode[8];
    end
  end

  // indirect access, held until taken
  assign mem_req_valid = (core_state == CORE_MEMORY) && !memory_sent && clear_done && request_seen;
  assign mem_req_we = access_we;
  assign mem_req_bucket = access_addr[13];
  assign mem_req_ue = access_addr[10:3];
  assign mem_req_channel = access_addr[2:0];
  assign mem_req_wdata = access_wdata;

  // read the selected register, at most one flag is set
  assign ring_index = access_addr[$clog2(RINGS)-1:0];
  assign ring_read = ring_reg[ring_index];

  always_comb begin
    read_data = 32'd0;
    if (ring_words_access) begin
      read_data[9:0] = ring_read.word_base;
      read_data[26:16] = ring_read.word_size;
    end
    if (ring_desc_access) begin
      read_data[7:0] = ring_read.desc_base;
      read_data[24:16] = ring_read.desc_size;
    end
    if (id_access) begin
      read_data = read_data | BLOCK_ID;
    end
    if (control_access) begin
      read_data[LANES-1:0] = read_data[LANES-1:0] | control_enable;
    end
    if (status_access) begin
      read_data[0] = read_data[0] | clear_done;
    end
    if (slot_period_access) begin
      read_data[19:0] = read_data[19:0] | slot_period_reg;
    end
    if (drops_access) begin
      read_data = read_data | drop_count;
    end
    if (grant_errors_access) begin
      read_data = read_data | grant_error_count;
    end
  end

  // response register, stable while the acknowledge is high
  always_ff @(posedge clk) begin
    if (core_state == CORE_ACCESS) begin
      response_data <= read_data;
    end else if ((core_state == CORE_MEMORY) && mem_rsp_valid && memory_sent) begin
      response_data <= mem_rsp_rdata;
    end
  end

  // register file
  assign file_write = (core_state == CORE_ACCESS) && access_we;

  tbm_clock_gate u_clock_gate_register_file (
    .clk         (clk),
    .enable      (!rst_n || file_write),
    .test_enable (scan_en),
    .gclk        (clk_register_file)
  );

  always_ff @(posedge clk_register_file) begin
    if (!rst_n) begin
      control_enable <= '1;
      slot_period_reg <= SLOT_PERIOD_RESET;
      for (int r = 0; r < RINGS; r++) begin
        ring_reg[r].word_base <= 10'(RING_WORDS * r);
        ring_reg[r].word_size <= 11'(RING_WORDS);
        ring_reg[r].desc_base <= 8'(DESC_RESET_ENTRIES * (r % DESC_BANK_RINGS));
        ring_reg[r].desc_size <= 9'(DESC_RESET_ENTRIES);
      end
    end else begin
      if (control_access) begin
        control_enable <= access_wdata[LANES-1:0];
      end
      if (slot_period_access) begin
        slot_period_reg <= access_wdata[19:0];
      end
      if (ring_words_access) begin
        ring_reg[ring_index].word_base <= access_wdata[9:0];
        ring_reg[ring_index].word_size <= access_wdata[26:16];
      end
      if (ring_desc_access) begin
        ring_reg[ring_index].desc_base <= access_wdata[7:0];
        ring_reg[ring_index].desc_size <= access_wdata[24:16];
      end
    end
  end

  // event counters
  tbm_clock_gate u_clock_gate_counters (
    .clk         (clk),
    .enable      (!rst_n || drop_event || grant_error_event),
    .test_enable (scan_en),
    .gclk        (clk_counters)
  );

  always_ff @(posedge clk_counters) begin
    if (!rst_n) begin
      drop_count <= 32'd0;
      grant_error_count <= 32'd0;
    end else begin
      if (drop_event) begin
        drop_count <= drop_count + 32'd1;
      end
      if (grant_error_event) begin
        grant_error_count <= grant_error_count + 32'd1;
      end
    end
  end

  assign ring_cfg = ring_reg;
  assign slot_period = slot_period_reg;
  assign lane_enable = control_enable;

endmodule
