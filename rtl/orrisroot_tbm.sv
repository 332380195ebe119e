// Orrisroot-TBM top level
module orrisroot_tbm
  import tbm_pkg::*;
#(
  parameter int LANES = 2
) (
  // clocks and resets
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  // grant input
  input  logic         grant_valid,
  output logic         grant_ready,
  input  logic [95:0]  grant_data,

  // RLC PDU ingress
  input  logic [255:0] rlc_tdata,
  input  logic [31:0]  rlc_tkeep,
  input  logic [15:0]  rlc_tuser,
  input  logic         rlc_tlast,
  input  logic         rlc_tvalid,
  output logic         rlc_tready,

  // consumption status
  output logic         rlc_sts_valid,
  input  logic         rlc_sts_ready,
  output logic [63:0]  rlc_sts_data,

  // encoder streams
  output logic [255:0] enc0_tdata,
  output logic [31:0]  enc0_tkeep,
  output logic [15:0]  enc0_tuser,
  output logic         enc0_tlast,
  output logic         enc0_tvalid,
  input  logic         enc0_tready,

  output logic [255:0] enc1_tdata,
  output logic [31:0]  enc1_tkeep,
  output logic [15:0]  enc1_tuser,
  output logic         enc1_tlast,
  output logic         enc1_tvalid,
  input  logic         enc1_tready,

  // register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // test
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  logic rst_n;
  logic rst_reg_sync_n;
  logic core_running;

  logic [LANES-1:0][255:0] enc_tdata;
  logic [LANES-1:0][31:0]  enc_tkeep;
  logic [LANES-1:0][15:0]  enc_tuser;
  logic [LANES-1:0]        enc_tlast;
  logic [LANES-1:0]        enc_tvalid;
  logic [LANES-1:0]        enc_tready;

  ring_cfg_t [LANES*CHANNELS-1:0] ring_cfg;
  logic [19:0]       slot_period;
  logic [LANES-1:0]  lane_enable;

  logic        mem_req_valid;
  logic        mem_req_ready;
  logic        mem_req_we;
  logic        mem_req_bucket;
  logic [7:0]  mem_req_ue;
  logic [2:0]  mem_req_channel;
  logic [31:0] mem_req_wdata;
  logic        mem_rsp_valid;
  logic [31:0] mem_rsp_rdata;
  logic        clear_done;
  logic        grant_error_event;

  logic  [LANES-1:0] plan_valid;
  logic  [LANES-1:0] plan_ready;
  plan_t [LANES-1:0] plan;

  logic   [LANES-1:0] close_valid;
  logic   [LANES-1:0] close_ready;
  close_t [LANES-1:0] close;

  logic         st_wr_valid;
  logic [9:0]   st_wr_addr;
  logic [255:0] st_wr_data;

  logic         dq_push_valid;
  logic [4:0]   dq_push_ring;
  desc_t        dq_push_desc;
  logic [LANES*CHANNELS-1:0] dq_ring_full;

  logic  [LANES-1:0][CHANNELS-1:0] head_valid;
  logic  [LANES-1:0][CHANNELS-1:0] head_pending;
  desc_t [LANES-1:0][CHANNELS-1:0] head;
  logic  [LANES-1:0]               pop_valid;
  logic  [LANES-1:0][2:0]          pop_channel;

  logic [LANES-1:0]        rd_req;
  logic [LANES-1:0][9:0]   rd_addr;
  logic [LANES-1:0]        rd_gnt;
  logic [LANES-1:0]        rd_valid;
  logic [LANES-1:0][255:0] rd_data;

  logic [LANES-1:0]       free_valid;
  logic [LANES-1:0][2:0]  free_channel;
  logic [LANES-1:0][10:0] free_words;

  logic     drop_valid;
  logic     drop_ready;
  sts_rec_t drop_rec;

  logic     [LANES-1:0] sts_valid;
  logic     [LANES-1:0] sts_ready;
  sts_rec_t [LANES-1:0] sts_rec;

  logic [LANES-1:0]        ob_valid;
  logic [LANES-1:0][255:0] ob_data;
  logic [LANES-1:0][31:0]  ob_keep;
  logic [LANES-1:0]        ob_last;
  logic [LANES-1:0][15:0]  ob_user;
  logic [LANES-1:0]        ob_space;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // reset synchronizers
  tbm_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  tbm_reset_sync u_rst_reg (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_reg_sync_n)
  );

  // Take the core reset into clk_reg as well. The register port drops its
  // request as soon as the core reset is asserted, and raises it again two
  // clk_reg edges after the reset ends, once the core domain runs.
  tbm_reset_sync u_rst_core_seen (
    .clk       (clk_reg),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_running)
  );

  tbm_register_port #(.LANES(LANES)) u_register_port (
    .clk_reg           (clk_reg),
    .rst_reg_n         (rst_reg_sync_n),
    .clk               (clk_core),
    .rst_n             (rst_n),
    .core_running      (core_running),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .ring_cfg          (ring_cfg),
    .slot_period       (slot_period),
    .lane_enable       (lane_enable),
    .mem_req_valid     (mem_req_valid),
    .mem_req_ready     (mem_req_ready),
    .mem_req_we        (mem_req_we),
    .mem_req_bucket    (mem_req_bucket),
    .mem_req_ue        (mem_req_ue),
    .mem_req_channel   (mem_req_channel),
    .mem_req_wdata     (mem_req_wdata),
    .mem_rsp_valid     (mem_rsp_valid),
    .mem_rsp_rdata     (mem_rsp_rdata),
    .clear_done        (clear_done),
    .drop_event        (drop_valid & drop_ready),
    .grant_error_event (grant_error_event)
  );

  tbm_prioritization #(.LANES(LANES)) u_prioritization (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .grant_valid       (grant_valid),
    .grant_ready       (grant_ready),
    .grant_data        (grant_data),
    .plan_valid        (plan_valid),
    .plan_ready        (plan_ready),
    .plan              (plan),
    .close_valid       (close_valid),
    .close_ready       (close_ready),
    .close             (close),
    .mem_req_valid     (mem_req_valid),
    .mem_req_ready     (mem_req_ready),
    .mem_req_we        (mem_req_we),
    .mem_req_bucket    (mem_req_bucket),
    .mem_req_ue        (mem_req_ue),
    .mem_req_channel   (mem_req_channel),
    .mem_req_wdata     (mem_req_wdata),
    .mem_rsp_valid     (mem_rsp_valid),
    .mem_rsp_rdata     (mem_rsp_rdata),
    .slot_period       (slot_period),
    .lane_enable       (lane_enable),
    .clear_done        (clear_done),
    .grant_error_event (grant_error_event)
  );

  tbm_ingress #(.LANES(LANES)) u_ingress (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rlc_tdata     (rlc_tdata),
    .rlc_tkeep     (rlc_tkeep),
    .rlc_tuser     (rlc_tuser),
    .rlc_tlast     (rlc_tlast),
    .rlc_tvalid    (rlc_tvalid),
    .rlc_tready    (rlc_tready),
    .ring_cfg      (ring_cfg),
    .lane_enable   (lane_enable),
    .st_wr_valid   (st_wr_valid),
    .st_wr_addr    (st_wr_addr),
    .st_wr_data    (st_wr_data),
    .dq_push_valid (dq_push_valid),
    .dq_push_ring  (dq_push_ring),
    .dq_push_desc  (dq_push_desc),
    .dq_ring_full  (dq_ring_full),
    .free_valid    (free_valid),
    .free_channel  (free_channel),
    .free_words    (free_words),
    .drop_valid    (drop_valid),
    .drop_ready    (drop_ready),
    .drop_rec      (drop_rec)
  );

  tbm_descriptor_queues #(.LANES(LANES)) u_descriptor_queues (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .ring_cfg    (ring_cfg),
    .push_valid  (dq_push_valid),
    .push_ring   (dq_push_ring),
    .push_desc   (dq_push_desc),
    .ring_full   (dq_ring_full),
    .head_valid  (head_valid),
    .head_pending (head_pending),
    .head        (head),
    .pop_valid   (pop_valid),
    .pop_channel (pop_channel)
  );

  tbm_segment_store #(.LANES(LANES)) u_segment_store (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .wr_valid (st_wr_valid),
    .wr_addr  (st_wr_addr),
    .wr_data  (st_wr_data),
    .rd_req   (rd_req),
    .rd_addr  (rd_addr),
    .rd_gnt   (rd_gnt),
    .rd_valid (rd_valid),
    .rd_data  (rd_data)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tbm_packer_lane #(.LANE(lane)) u_packer_lane (
      .clk          (clk_core),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .plan_valid   (plan_valid[lane]),
      .plan_ready   (plan_ready[lane]),
      .plan         (plan[lane]),
      .close_valid  (close_valid[lane]),
      .close_ready  (close_ready[lane]),
      .close        (close[lane]),
      .head_valid   (head_valid[lane]),
      .head_pending (head_pending[lane]),
      .head         (head[lane]),
      .pop_valid    (pop_valid[lane]),
      .pop_channel  (pop_channel[lane]),
      .rd_req       (rd_req[lane]),
      .rd_addr      (rd_addr[lane]),
      .rd_gnt       (rd_gnt[lane]),
      .rd_valid     (rd_valid[lane]),
      .rd_data      (rd_data[lane]),
      .ring_cfg     (ring_cfg[lane*CHANNELS +: CHANNELS]),
      .free_valid   (free_valid[lane]),
      .free_channel (free_channel[lane]),
      .free_words   (free_words[lane]),
      .sts_valid    (sts_valid[lane]),
      .sts_ready    (sts_ready[lane]),
      .sts_rec      (sts_rec[lane]),
      .ob_valid     (ob_valid[lane]),
      .ob_data      (ob_data[lane]),
      .ob_keep      (ob_keep[lane]),
      .ob_last      (ob_last[lane]),
      .ob_user      (ob_user[lane]),
      .ob_space     (ob_space[lane])
    );

    tbm_output_buffer u_output_buffer (
      .clk        (clk_core),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_valid   (ob_valid[lane]),
      .in_data    (ob_data[lane]),
      .in_keep    (ob_keep[lane]),
      .in_last    (ob_last[lane]),
      .in_user    (ob_user[lane]),
      .in_space   (ob_space[lane]),
      .enc_tdata  (enc_tdata[lane]),
      .enc_tkeep  (enc_tkeep[lane]),
      .enc_tuser  (enc_tuser[lane]),
      .enc_tlast  (enc_tlast[lane]),
      .enc_tvalid (enc_tvalid[lane]),
      .enc_tready (enc_tready[lane])
    );
  end

  tbm_status #(.LANES(LANES)) u_status (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .drop_valid    (drop_valid),
    .drop_ready    (drop_ready),
    .drop_rec      (drop_rec),
    .lane_valid    (sts_valid),
    .lane_ready    (sts_ready),
    .lane_rec      (sts_rec),
    .rlc_sts_valid (rlc_sts_valid),
    .rlc_sts_ready (rlc_sts_ready),
    .rlc_sts_data  (rlc_sts_data)
  );

  // encoder ports
  assign enc0_tdata  = enc_tdata[0];
  assign enc0_tkeep  = enc_tkeep[0];
  assign enc0_tuser  = enc_tuser[0];
  assign enc0_tlast  = enc_tlast[0];
  assign enc0_tvalid = enc_tvalid[0];
  assign enc_tready[0] = enc0_tready;

  assign enc1_tdata  = enc_tdata[1];
  assign enc1_tkeep  = enc_tkeep[1];
  assign enc1_tuser  = enc_tuser[1];
  assign enc1_tlast  = enc_tlast[1];
  assign enc1_tvalid = enc_tvalid[1];
  assign enc_tready[1] = enc1_tready;

endmodule
