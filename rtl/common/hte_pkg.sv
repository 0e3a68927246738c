// Shared sizes, command encodings and configuration addresses of the test engine.
package hte_pkg;

  // SIZING
  localparam int BANK_TIMERS = 32;          // bank timer sets per pseudo-channel, 32 to 64
  localparam int CHANNELS = 8;
  localparam int PCS_PER_CHANNEL = 2;
  localparam int PCS = CHANNELS * PCS_PER_CHANNEL;
  localparam int BANKS_PER_SID = 16;
  localparam int BANK_GROUPS = 4;
  localparam int SIDS = 3;

  // ADDRESS FIELDS
  localparam int SID_W = 2;
  localparam int BANK_W = 4;
  localparam int ROW_W = 15;
  localparam int COL_W = 5;
  localparam int SEQ_W = 16;
  localparam int PATTERN_W = 3;
  localparam int TIMER_INDEX_W = $clog2(BANK_TIMERS);

  // LANES AND BEATS
  localparam int BEATS = 8;
  localparam int DQ_LANES = 32;
  localparam int ECC_LANES = 4;
  localparam int PARITY_LANES = 2;
  localparam int LOGICAL_LANES = DQ_LANES + ECC_LANES + PARITY_LANES;
  localparam int REDUNDANT_LANES = 2;
  localparam int LANES = LOGICAL_LANES + REDUNDANT_LANES;
  localparam int DFI_DATA_W = LANES * BEATS;
  localparam int LANE_INDEX_W = 6;

  // ROW COMMANDS
  localparam int ROW_OP_W = 3;
  localparam logic [ROW_OP_W-1:0] ROW_NOP = 3'd0;
  localparam logic [ROW_OP_W-1:0] ROW_ACT = 3'd1;
  localparam logic [ROW_OP_W-1:0] ROW_PRE = 3'd2;
  localparam logic [ROW_OP_W-1:0] ROW_PREA = 3'd3;
  localparam logic [ROW_OP_W-1:0] ROW_REFPB = 3'd4;
  localparam logic [ROW_OP_W-1:0] ROW_REFAB = 3'd5;
  localparam logic [ROW_OP_W-1:0] ROW_RFMPB = 3'd6;

  // COLUMN COMMANDS
  localparam int COL_OP_W = 2;
  localparam logic [COL_OP_W-1:0] COL_NOP = 2'd0;
  localparam logic [COL_OP_W-1:0] COL_RD = 2'd1;
  localparam logic [COL_OP_W-1:0] COL_WR = 2'd2;

  // DFI command words, as they leave a partition
  typedef struct packed {
    logic [ROW_OP_W-1:0] op;
    logic [SID_W-1:0] sid;
    logic [BANK_W-1:0] bank;
    logic [ROW_W-1:0] row;
  } dfi_row_cmd_t;

  typedef struct packed {
    logic [COL_OP_W-1:0] op;
    logic [SID_W-1:0] sid;
    logic [BANK_W-1:0] bank;
    logic [COL_W-1:0] col;
  } dfi_col_cmd_t;

  localparam int DFI_ROW_CMD_W = $bits(dfi_row_cmd_t);
  localparam int DFI_COL_CMD_W = $bits(dfi_col_cmd_t);

  // Generator stream words, as they enter a partition
  typedef struct packed {
    logic [ROW_OP_W-1:0] op;                // ACT, PRE or PREA
    logic [SID_W-1:0] sid;
    logic [BANK_W-1:0] bank;
    logic [ROW_W-1:0] row;
    logic [SEQ_W-1:0] last_col_seq;         // PRE and PREA wait until this column has issued
  } stream_row_t;

  typedef struct packed {
    logic [COL_OP_W-1:0] op;                // RD or WR
    logic [SID_W-1:0] sid;
    logic [BANK_W-1:0] bank;
    logic [ROW_W-1:0] row;
    logic [COL_W-1:0] col;
    logic [PATTERN_W-1:0] pattern;
    logic invert;
    logic [SEQ_W-1:0] seq;
  } stream_col_t;

  localparam int STREAM_ROW_W = $bits(stream_row_t);
  localparam int STREAM_COL_W = $bits(stream_col_t);

  // Fail records
  localparam int BITMAP_ADDR_W = SID_W + BANK_W + 2;

  typedef struct packed {
    logic [LANES-1:0] lanes;
    logic [BITMAP_ADDR_W-1:0] addr;         // {sid, bank, row[14:13]}
    logic [SEQ_W-1:0] seq;
  } fail_record_t;

  localparam int FAIL_RECORD_W = $bits(fail_record_t);

  // DATA PATTERNS
  localparam logic [PATTERN_W-1:0] PAT_SOLID = 3'd0;
  localparam logic [PATTERN_W-1:0] PAT_CHECKER = 3'd1;
  localparam logic [PATTERN_W-1:0] PAT_ROW_STRIPE = 3'd2;
  localparam logic [PATTERN_W-1:0] PAT_COL_STRIPE = 3'd3;
  localparam logic [PATTERN_W-1:0] PAT_WALKING = 3'd4;
  localparam logic [PATTERN_W-1:0] PAT_ADDRESS = 3'd5;

  // TIMING PARAMETERS, one set per speed bin
  localparam int TIMING_W = 9;
  localparam int TIMING_PARAMS = 20;
  localparam int T_RCD = 0;
  localparam int T_RAS = 1;
  localparam int T_RP = 2;
  localparam int T_RC = 3;
  localparam int T_RTP = 4;
  localparam int T_WR = 5;
  localparam int T_CCD_S = 6;
  localparam int T_CCD_L = 7;
  localparam int T_RRD_S = 8;
  localparam int T_RRD_L = 9;
  localparam int T_WTR_S = 10;
  localparam int T_WTR_L = 11;
  localparam int T_RTW = 12;
  localparam int T_FAW = 13;
  localparam int T_RFC_PB = 14;
  localparam int T_RFC_AB = 15;
  localparam int T_RREFD = 16;
  localparam int T_RFM = 17;
  localparam int T_RL = 18;
  localparam int T_WL = 19;

  localparam int RL_MAX = 44;               // 40 ns at clk_hi
  localparam int WL_MAX = 16;

  // PARTITION CONFIGURATION ADDRESSES (word index on cfg_addr)
  localparam int CFG_ADDR_W = 8;
  localparam logic [CFG_ADDR_W-1:0] CFG_TIMING_HI = 8'h00;    // 0x00 to 0x13
  localparam logic [CFG_ADDR_W-1:0] CFG_TIMING_LO = 8'h20;    // 0x20 to 0x33
  localparam logic [CFG_ADDR_W-1:0] CFG_REFRESH = 8'h40;
  localparam logic [CFG_ADDR_W-1:0] CFG_RFM = 8'h41;
  localparam logic [CFG_ADDR_W-1:0] CFG_SID_BASE = 8'h42;
  localparam logic [CFG_ADDR_W-1:0] CFG_REPAIR_PC0 = 8'h48;
  localparam logic [CFG_ADDR_W-1:0] CFG_REPAIR_PC1 = 8'h49;
  localparam logic [CFG_ADDR_W-1:0] CFG_STATUS = 8'h50;
  localparam logic [CFG_ADDR_W-1:0] CFG_ERRORS = 8'h51;

endpackage
