// Write data and read-return compare of one pseudo-channel.
module pc_datapath import hte_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [TIMING_W-1:0] write_latency,
  input  logic [REDUNDANT_LANES-1:0] repair_enable,
  input  logic [REDUNDANT_LANES-1:0][LANE_INDEX_W-1:0] repair_lane,
  input  logic issue_col_valid,
  input  stream_col_t issue_col,
  output logic wrdata_en_next,
  output logic [DFI_DATA_W-1:0] wrdata_next,
  input  logic rddata_valid_q,
  input  logic [DFI_DATA_W-1:0] rddata_q,
  output logic fail_valid,
  output logic [LANES-1:0] fail_lanes,
  output logic [BITMAP_ADDR_W-1:0] fail_addr,
  output logic [SEQ_W-1:0] fail_seq,
  output logic write_busy,
  output logic read_busy
);

  localparam int WRITE_STAGES = WL_MAX - 1;
  localparam int INSERT_W = $clog2(WRITE_STAGES);

  typedef struct packed {
    logic [SID_W-1:0] sid;
    logic [BANK_W-1:0] bank;
    logic [ROW_W-1:0] row;
    logic [COL_W-1:0] col;
    logic [PATTERN_W-1:0] pattern;
    logic invert;
  } write_tag_t;

  // WRITE LATENCY
  // A WR tag enters the delay line at stage WL - 2. From stage 0 it loads the DQ register, and the
  // data leaves the DFI register WL cycles after the WR command.
  logic write_issue;
  logic [INSERT_W-1:0] insert_stage;
  write_tag_t issue_tag;
  logic [WRITE_STAGES-1:0] stage_insert;
  logic [WRITE_STAGES-1:0] stage_load;
  logic [WRITE_STAGES-1:0] stage_valid;
  write_tag_t stage_tag [WRITE_STAGES];

  assign write_issue = issue_col_valid & (issue_col.op == COL_WR);

  always_comb begin
    if (write_latency < TIMING_W'(2)) begin
      insert_stage = '0;
    end else if (write_latency > TIMING_W'(WL_MAX)) begin
      insert_stage = INSERT_W'(WL_MAX - 2);
    end else begin
      insert_stage = INSERT_W'(write_latency - TIMING_W'(2));
    end
  end

  always_comb begin
    for (int stage = 0; stage < WRITE_STAGES; stage++) begin
      stage_insert[stage] = write_issue && insert_stage == INSERT_W'(stage);
    end
  end

  assign stage_load = stage_insert | {1'b0, stage_valid[WRITE_STAGES-1:1]};

  assign issue_tag = '{
    sid: issue_col.sid,
    bank: issue_col.bank,
    row: issue_col.row,
    col: issue_col.col,
    pattern: issue_col.pattern,
    invert: issue_col.invert
  };

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_load;
    end
  end

  for (genvar stage = 0; stage < WRITE_STAGES; stage++) begin : g_write_stage
    logic stage_clk;
    write_tag_t stage_next;
    write_tag_t tag;

    if (stage == WRITE_STAGES - 1) begin : g_top
      assign stage_next = issue_tag;
    end else begin : g_shift
      assign stage_next = stage_insert[stage] ? issue_tag : stage_tag[stage + 1];
    end

    hte_clk_gate u_gate (
      .clk(clk),
      .enable(stage_load[stage]),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      tag <= stage_next;
    end

    assign stage_tag[stage] = tag;
  end

  // WRITE DATA
  logic write_data_valid;
  logic [LOGICAL_LANES*BEATS-1:0] write_logical;

  pc_expect_gen u_write_expect (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage_valid[0]),
    .sid(stage_tag[0].sid),
    .bank(stage_tag[0].bank),
    .row(stage_tag[0].row),
    .col(stage_tag[0].col),
    .pattern(stage_tag[0].pattern),
    .invert(stage_tag[0].invert),
    .lanes(write_logical)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_data_valid <= 1'b0;
    end else begin
      write_data_valid <= stage_valid[0];
    end
  end

  assign wrdata_en_next = write_data_valid;
  assign write_busy = |stage_valid | write_data_valid;

  // READ TAGS
  logic read_issue;
  logic pop;
  logic tracker_empty;
  logic head_load;
  logic [SID_W-1:0] next_sid;
  logic [BANK_W-1:0] next_bank;
  logic [ROW_W-1:0] next_row;
  logic [COL_W-1:0] next_col;
  logic [PATTERN_W-1:0] next_pattern;
  logic next_invert;
  logic [BITMAP_ADDR_W-1:0] head_addr;
  logic [SEQ_W-1:0] head_seq;

  assign read_issue = issue_col_valid & (issue_col.op == COL_RD);

  pc_rd_track u_rd_track (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(read_issue),
    .push_command(issue_col),
    .read_return(rddata_valid_q),
    .pop(pop),
    .empty(tracker_empty),
    .head_load(head_load),
    .next_sid(next_sid),
    .next_bank(next_bank),
    .next_row(next_row),
    .next_col(next_col),
    .next_pattern(next_pattern),
    .next_invert(next_invert),
    .head_addr(head_addr),
    .head_seq(head_seq)
  );

  // EXPECTED DATA OF THE HEAD READ
  logic [LOGICAL_LANES*BEATS-1:0] expected_logical;

  pc_expect_gen u_read_expect (
    .clk(clk),
    .scan_en(scan_en),
    .load(head_load),
    .sid(next_sid),
    .bank(next_bank),
    .row(next_row),
    .col(next_col),
    .pattern(next_pattern),
    .invert(next_invert),
    .lanes(expected_logical)
  );

  // REPAIR, BOTH DIRECTIONS
  logic [LOGICAL_LANES*BEATS-1:0] read_logical;
  logic [REDUNDANT_LANES*BEATS-1:0] spare_adjust;

  pc_repair u_repair (
    .entry_enable(repair_enable),
    .entry_lane(repair_lane),
    .write_logical(write_logical),
    .write_lanes(wrdata_next),
    .read_lanes(rddata_q),
    .read_logical(read_logical),
    .spare_adjust(spare_adjust)
  );

  // STAGE 2 MISMATCH AFTER REPAIR
  logic compare_valid;
  logic compare_clk;
  logic [LOGICAL_LANES*BEATS-1:0] mismatch_q;
  logic [REDUNDANT_LANES*BEATS-1:0] spare_adjust_q;
  logic [BITMAP_ADDR_W-1:0] compare_addr;
  logic [SEQ_W-1:0] compare_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= pop;
    end
  end

  hte_clk_gate u_compare_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    mismatch_q <= read_logical ^ expected_logical;
    spare_adjust_q <= spare_adjust;
    compare_addr <= head_addr;
    compare_seq <= head_seq;
  end

  // STAGE 3 LANE FLAGS
  logic [LANES-1:0] lane_fail;
  logic flag_valid;
  logic flag_clk;
  logic [LANES-1:0] flag_lanes;
  logic [BITMAP_ADDR_W-1:0] flag_addr;
  logic [SEQ_W-1:0] flag_seq;

  pc_compare u_compare (
    .entry_enable(repair_enable),
    .entry_lane(repair_lane),
    .mismatch(mismatch_q),
    .spare_adjust(spare_adjust_q),
    .lane_fail(lane_fail)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      flag_valid <= 1'b0;
    end else begin
      flag_valid <= compare_valid;
    end
  end

  hte_clk_gate u_flag_gate (
    .clk(clk),
    .enable(compare_valid),
    .test_enable(scan_en),
    .gated_clk(flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    flag_lanes <= lane_fail;
    flag_addr <= compare_addr;
    flag_seq <= compare_seq;
  end

  // STAGE 4 FAIL RECORD
  // A read whose flags are all zero passes and leaves no record.
  logic record_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      fail_valid <= 1'b0;
    end else begin
      fail_valid <= flag_valid & (|flag_lanes);
    end
  end

  hte_clk_gate u_record_gate (
    .clk(clk),
    .enable(flag_valid),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    fail_lanes <= flag_lanes;
    fail_addr <= flag_addr;
    fail_seq <= flag_seq;
  end

  assign read_busy = ~tracker_empty | compare_valid | flag_valid | fail_valid;

  // CHECKS
`ifndef SYNTHESIS
  // The registers power up unknown and the reset reaches them some cycles after rst_n, so the checks start
  // with the first reset that they see.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  // A fail record leaves three cycles after its read data was registered
  a_fail_timing: assert property (@(posedge clk) disable iff (rst || !checks_on) fail_valid |-> $past(pop, 3));
`endif

endmodule
