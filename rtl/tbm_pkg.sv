// Orrisroot-TBM shared types
package tbm_pkg;

  // sizes
  localparam int CHANNELS      = 8;
  localparam int UES           = 256;
  localparam int STORE_WORDS   = 1024;
  localparam int STORE_BANKS   = 16;
  localparam int DESC_ENTRIES  = 256;
  localparam int DESC_BANKS    = 4;
  localparam int OB_WORDS      = 128;
  localparam int RINGS_PER_LANE = CHANNELS;
  localparam int STORE_RD_LATENCY = 3;
  localparam int PAIR_MAX_BYTES = 14;
  localparam int SPLIT_MIN_PIECE = 8;

  // RLC header kinds on rlc_tuser
  localparam logic [1:0] KIND_TM     = 2'd0;
  localparam logic [1:0] KIND_UM     = 2'd1;
  localparam logic [1:0] KIND_AMD    = 2'd2;
  localparam logic [1:0] KIND_AMC    = 2'd3;

  // MAC LCIDs
  localparam logic [5:0] LCID_LONG_DRX = 6'd59;
  localparam logic [5:0] LCID_DRX      = 6'd60;
  localparam logic [5:0] LCID_TA       = 6'd61;
  localparam logic [5:0] LCID_CRI      = 6'd62;
  localparam logic [5:0] LCID_PADDING  = 6'd63;

  // consumption status record types
  localparam logic [2:0] STS_SERVED   = 3'd1;
  localparam logic [2:0] STS_RETURNED = 3'd2;
  localparam logic [2:0] STS_DROPPED  = 3'd3;
  localparam logic [2:0] STS_BLOCK    = 3'd4;

  // grant word, 96 bits
  typedef struct packed {
    logic [2:0]  reserved;
    logic [47:0] cri;
    logic [7:0]  ta;
    logic [3:0]  ce_due;
    logic [3:0]  harq;
    logic [2:0]  lane;
    logic [17:0] tb_bytes;
    logic [7:0]  ue;
  } grant_t;

  // ce_due bits
  localparam int CE_TA       = 0;
  localparam int CE_DRX      = 1;
  localparam int CE_LONG_DRX = 2;
  localparam int CE_CRI      = 3;

  // rlc_tuser, 16 bits
  typedef struct packed {
    logic [1:0] kind;
    logic [2:0] channel;
    logic [2:0] lane;
    logic [7:0] ue;
  } rlc_user_t;

  // segment descriptor, 64 bits
  typedef struct packed {
    logic [22:0] reserved;
    logic        um_complete;
    logic        pair;
    logic [9:0]  first_word;
    logic [1:0]  kind_b;
    logic [1:0]  kind_a;
    logic [3:0]  len_b;
    logic [12:0] len_a;
    logic [7:0]  ue;
  } desc_t;

  // channel configuration, 32 bits per channel
  typedef struct packed {
    logic [3:0]  prio;
    logic [13:0] depth;
    logic [13:0] rate;
  } chan_cfg_t;

  // consumption status record, 64 bits
  typedef struct packed {
    logic [4:0]  reserved;
    logic [13:0] split_bytes;
    logic [17:0] bytes;
    logic [9:0]  count;
    logic [2:0]  channel;
    logic [2:0]  lane;
    logic [7:0]  ue;
    logic [2:0]  kind;
  } sts_rec_t;

  // block plan from prioritization to a lane
  typedef struct packed {
    logic [CHANNELS-1:0][17:0] quota;
    logic [CHANNELS-1:0][2:0]  order;
    logic [47:0] cri;
    logic [7:0]  ta;
    logic [3:0]  ce_due;
    logic [3:0]  harq;
    logic [17:0] tb_bytes;
    logic [7:0]  ue;
  } plan_t;

  // block close report from a lane to prioritization
  typedef struct packed {
    logic [CHANNELS-1:0][18:0] correction;
    logic [7:0] ue;
  } close_t;

  // ring layout for one ring, set by register
  typedef struct packed {
    logic [8:0]  desc_size;
    logic [7:0]  desc_base;
    logic [10:0] word_size;
    logic [9:0]  word_base;
  } ring_cfg_t;

  // The four descriptor banks are shared out evenly, so the lane count must
  // divide them.
  function automatic int desc_lane_banks(int lanes);
    return DESC_BANKS / lanes;
  endfunction

  function automatic int desc_bank_rings(int lanes);
    return CHANNELS / desc_lane_banks(lanes);
  endfunction

  // each ring's share of its bank at reset
  function automatic int desc_reset_entries(int lanes);
    return DESC_ENTRIES / desc_bank_rings(lanes);
  endfunction

endpackage
