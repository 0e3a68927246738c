// Channel partition with two pseudo-channels, their command control, data path and DFI port.
module hte_channel import hte_pkg::*; (
  input  logic clk_hi,
  input  logic clk_lo,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic clk_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,
  input  logic clk_sel,
  output logic clk_sel_ack,
  input  logic clk_run,
  input  logic refresh_tick,
  input  logic fail_hold,
  input  logic cfg_req,
  input  logic cfg_we,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic cmd_row_valid,
  input  stream_row_t cmd_row,
  input  logic cmd_col_valid,
  input  stream_col_t cmd_col,
  input  logic [PCS_PER_CHANNEL-1:0] cmd_pc_en,
  output logic [PCS_PER_CHANNEL-1:0] cmd_row_credit,
  output logic [PCS_PER_CHANNEL-1:0] cmd_col_credit,
  output logic [PCS_PER_CHANNEL-1:0] cmd_maint_req,
  output logic [PCS_PER_CHANNEL-1:0] cmd_maint_ack,
  output logic fail_pc0_valid,
  output logic [LANES-1:0] fail_pc0_lanes,
  output logic [BITMAP_ADDR_W-1:0] fail_pc0_addr,
  output logic [SEQ_W-1:0] fail_pc0_seq,
  output logic fail_pc1_valid,
  output logic [LANES-1:0] fail_pc1_lanes,
  output logic [BITMAP_ADDR_W-1:0] fail_pc1_addr,
  output logic [SEQ_W-1:0] fail_pc1_seq,
  output logic sts_drained,
  output logic sts_ready,
  output logic sts_error,
  output logic dfi_pc0_row_valid,
  output dfi_row_cmd_t dfi_pc0_row_cmd,
  output logic dfi_pc0_col_valid,
  output dfi_col_cmd_t dfi_pc0_col_cmd,
  output logic dfi_pc0_wrdata_en,
  output logic [DFI_DATA_W-1:0] dfi_pc0_wrdata,
  input  logic dfi_pc0_rddata_valid,
  input  logic [DFI_DATA_W-1:0] dfi_pc0_rddata,
  output logic dfi_pc1_row_valid,
  output dfi_row_cmd_t dfi_pc1_row_cmd,
  output logic dfi_pc1_col_valid,
  output dfi_col_cmd_t dfi_pc1_col_cmd,
  output logic dfi_pc1_wrdata_en,
  output logic [DFI_DATA_W-1:0] dfi_pc1_wrdata,
  input  logic dfi_pc1_rddata_valid,
  input  logic [DFI_DATA_W-1:0] dfi_pc1_rddata
);

  localparam int PCS_HERE = PCS_PER_CHANNEL;

  // CLOCKS AND RESET
  logic clk;                                  // trunk, stopped while the partition has nothing to do
  logic clk_free;
  logic run_q;
  logic rst_n_sync;
  logic rst;

  hte_clk_mux u_clk_mux (
    .clk_hi(clk_hi),
    .clk_lo(clk_lo),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_rst_n(clk_rst_n),
    .sel(clk_sel),
    .run(run_q),
    .clk_out(clk),
    .clk_free(clk_free),
    .sel_ack(clk_sel_ack)
  );

  hte_rst_sync u_rst_sync (
    .clk(clk_free),
    .rst_n_in(rst_n),
    .rst_n_out(rst_n_sync)
  );

  assign rst = ~rst_n_sync;

  // A second synchronizer gates only the DFI valids, so that its output carries none of the
  // reset's fan-out on the way to the DFI pins.
  logic dfi_rst_n;

  hte_rst_sync u_dfi_rst_sync (
    .clk(clk_free),
    .rst_n_in(rst_n),
    .rst_n_out(dfi_rst_n)
  );

  // Chains are stitched by the flow after placement
  assign scan_out = '0;

  // INPUT REGISTERS
  // These sit on the free-running branch, so a stream word or tick that arrives while the trunk
  // is stopped is held for the first trunk edge, which the run enable opens for it.
  logic [PCS_HERE-1:0] row_valid_q;
  logic [PCS_HERE-1:0] col_valid_q;
  stream_row_t row_q;
  stream_col_t col_q;
  logic refresh_tick_q;
  logic fail_hold_q;

  always_ff @(posedge clk_free) begin
    if (rst) begin
      row_valid_q <= '0;
      col_valid_q <= '0;
      refresh_tick_q <= 1'b0;
      fail_hold_q <= 1'b0;
    end else begin
      row_valid_q <= {PCS_HERE{cmd_row_valid}} & cmd_pc_en;
      col_valid_q <= {PCS_HERE{cmd_col_valid}} & cmd_pc_en;
      refresh_tick_q <= refresh_tick;
      fail_hold_q <= fail_hold;
    end
  end

  logic row_clk;
  logic col_clk;

  hte_clk_gate u_row_gate (
    .clk(clk_free),
    .enable(cmd_row_valid),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  hte_clk_gate u_col_gate (
    .clk(clk_free),
    .enable(cmd_col_valid),
    .test_enable(scan_en),
    .gated_clk(col_clk)
  );

  always_ff @(posedge row_clk) begin
    row_q <= cmd_row;
  end

  always_ff @(posedge col_clk) begin
    col_q <= cmd_col;
  end

  // CONFIGURATION
  logic [TIMING_PARAMS*TIMING_W-1:0] timing;
  logic [TIMING_PARAMS*TIMING_W-1:0] timing_max;
  logic refresh_enable;
  logic refresh_all_bank;
  logic [3:0] postpone_limit;
  logic [10:0] raaimt;
  logic [SID_W-1:0] sid_base;
  logic [PCS_HERE-1:0][REDUNDANT_LANES-1:0] repair_enable;
  logic [PCS_HERE-1:0][REDUNDANT_LANES-1:0][LANE_INDEX_W-1:0] repair_lane;
  logic config_changing;
  logic drained_q;
  logic ready_q;
  logic [PCS_HERE-1:0] sid_error;

  ch_cfg u_cfg (
    .clk(clk_free),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .sel_ack(clk_sel_ack),
    .drained(drained_q),
    .ready(ready_q),
    .sid_error(|sid_error),
    .timing(timing),
    .timing_max(timing_max),
    .refresh_enable(refresh_enable),
    .refresh_all_bank(refresh_all_bank),
    .postpone_limit(postpone_limit),
    .raaimt(raaimt),
    .sid_base(sid_base),
    .repair_enable(repair_enable),
    .repair_lane(repair_lane),
    .error(sts_error),
    .changing(config_changing)
  );

  // PSEUDO-CHANNELS
  logic [PCS_HERE-1:0] row_credit;
  logic [PCS_HERE-1:0] col_credit;
  logic [PCS_HERE-1:0] maint_req;
  logic [PCS_HERE-1:0] maint_ack;
  logic [PCS_HERE-1:0] issue_row_valid;
  dfi_row_cmd_t [PCS_HERE-1:0] issue_row;
  logic [PCS_HERE-1:0] issue_col_valid;
  stream_col_t [PCS_HERE-1:0] issue_col;
  logic [PCS_HERE-1:0] control_drained;
  logic [PCS_HERE-1:0] control_busy;
  logic [PCS_HERE-1:0] control_ready;
  logic [PCS_HERE-1:0] wrdata_en_next;
  logic [PCS_HERE-1:0][DFI_DATA_W-1:0] wrdata_next;
  logic [PCS_HERE-1:0] rddata_valid_q;
  logic [PCS_HERE-1:0][DFI_DATA_W-1:0] rddata_q;
  logic [PCS_HERE-1:0] fail_valid;
  logic [PCS_HERE-1:0][LANES-1:0] fail_lanes;
  logic [PCS_HERE-1:0][BITMAP_ADDR_W-1:0] fail_addr;
  logic [PCS_HERE-1:0][SEQ_W-1:0] fail_seq;
  logic [PCS_HERE-1:0] write_busy;
  logic [PCS_HERE-1:0] read_busy;

  for (genvar pc = 0; pc < PCS_HERE; pc++) begin : g_pc
    pc_control u_control (
      .clk(clk),
      .rst(rst),
      .timing(timing),
      .timing_max(timing_max),
      .refresh_enable(refresh_enable),
      .refresh_all_bank(refresh_all_bank),
      .postpone_limit(postpone_limit),
      .raaimt(raaimt),
      .sid_base(sid_base),
      .refresh_tick(refresh_tick_q),
      .fail_hold(fail_hold_q),
      .row_valid(row_valid_q[pc]),
      .row(row_q),
      .col_valid(col_valid_q[pc]),
      .col(col_q),
      .row_credit(row_credit[pc]),
      .col_credit(col_credit[pc]),
      .maint_req(maint_req[pc]),
      .maint_ack(maint_ack[pc]),
      .issue_row_valid(issue_row_valid[pc]),
      .issue_row(issue_row[pc]),
      .issue_col_valid(issue_col_valid[pc]),
      .issue_col(issue_col[pc]),
      .drained(control_drained[pc]),
      .busy(control_busy[pc]),
      .ready(control_ready[pc]),
      .sid_error(sid_error[pc])
    );

    pc_datapath u_datapath (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .write_latency(timing[TIMING_W * T_WL +: TIMING_W]),
      .repair_enable(repair_enable[pc]),
      .repair_lane(repair_lane[pc]),
      .issue_col_valid(issue_col_valid[pc]),
      .issue_col(issue_col[pc]),
      .wrdata_en_next(wrdata_en_next[pc]),
      .wrdata_next(wrdata_next[pc]),
      .rddata_valid_q(rddata_valid_q[pc]),
      .rddata_q(rddata_q[pc]),
      .fail_valid(fail_valid[pc]),
      .fail_lanes(fail_lanes[pc]),
      .fail_addr(fail_addr[pc]),
      .fail_seq(fail_seq[pc]),
      .write_busy(write_busy[pc]),
      .read_busy(read_busy[pc])
    );
  end

  // DFI PORT
  logic [PCS_HERE-1:0] dfi_row_valid;
  dfi_row_cmd_t [PCS_HERE-1:0] dfi_row_cmd;
  logic [PCS_HERE-1:0] dfi_col_valid;
  dfi_col_cmd_t [PCS_HERE-1:0] dfi_col_cmd;
  logic [PCS_HERE-1:0] dfi_wrdata_en;
  logic [PCS_HERE-1:0][DFI_DATA_W-1:0] dfi_wrdata;

  ch_dfi_regs u_dfi_regs (
    .clk(clk),
    .rst(rst),
    .rst_n_async(dfi_rst_n),
    .scan_en(scan_en),
    .issue_row_valid(issue_row_valid),
    .issue_row(issue_row),
    .issue_col_valid(issue_col_valid),
    .issue_col(issue_col),
    .wrdata_en_next(wrdata_en_next),
    .wrdata_next(wrdata_next),
    .dfi_row_valid(dfi_row_valid),
    .dfi_row_cmd(dfi_row_cmd),
    .dfi_col_valid(dfi_col_valid),
    .dfi_col_cmd(dfi_col_cmd),
    .dfi_wrdata_en(dfi_wrdata_en),
    .dfi_wrdata(dfi_wrdata),
    .dfi_rddata_valid({dfi_pc1_rddata_valid, dfi_pc0_rddata_valid}),
    .dfi_rddata({dfi_pc1_rddata, dfi_pc0_rddata}),
    .rddata_valid_q(rddata_valid_q),
    .rddata_q(rddata_q)
  );

  assign dfi_pc0_row_valid = dfi_row_valid[0];
  assign dfi_pc0_row_cmd = dfi_row_cmd[0];
  assign dfi_pc0_col_valid = dfi_col_valid[0];
  assign dfi_pc0_col_cmd = dfi_col_cmd[0];
  assign dfi_pc0_wrdata_en = dfi_wrdata_en[0];
  assign dfi_pc0_wrdata = dfi_wrdata[0];
  assign dfi_pc1_row_valid = dfi_row_valid[1];
  assign dfi_pc1_row_cmd = dfi_row_cmd[1];
  assign dfi_pc1_col_valid = dfi_col_valid[1];
  assign dfi_pc1_col_cmd = dfi_col_cmd[1];
  assign dfi_pc1_wrdata_en = dfi_wrdata_en[1];
  assign dfi_pc1_wrdata = dfi_wrdata[1];

  // FAIL RECORDS
  assign fail_pc0_valid = fail_valid[0];
  assign fail_pc0_lanes = fail_lanes[0];
  assign fail_pc0_addr = fail_addr[0];
  assign fail_pc0_seq = fail_seq[0];
  assign fail_pc1_valid = fail_valid[1];
  assign fail_pc1_lanes = fail_lanes[1];
  assign fail_pc1_addr = fail_addr[1];
  assign fail_pc1_seq = fail_seq[1];

  // COMMAND HANDSHAKE OUTPUTS
  // The command control drives these from its own registers, so they add no stage to the credit loop.
  assign cmd_row_credit = row_credit;
  assign cmd_col_credit = col_credit;
  assign cmd_maint_req = maint_req;
  assign cmd_maint_ack = maint_ack;

  // STATUS
  // Every stage that a word, a command or its data passes is looked at in the same cycle, from the
  // input pins to the DFI registers and the fail records. A stage that only a later cycle would
  // show leaves a one-cycle gap in drained as the word moves on.
  logic inputs_pending;
  logic issue_pending;
  logic dfi_pending;
  logic datapath_busy;

  assign inputs_pending = ((cmd_row_valid | cmd_col_valid) & (|cmd_pc_en)) | (|row_valid_q) | (|col_valid_q);
  assign issue_pending = |issue_row_valid | (|issue_col_valid);
  assign dfi_pending = |dfi_row_valid | (|dfi_col_valid) | (|dfi_wrdata_en);
  assign datapath_busy = |write_busy | (|read_busy) | (|fail_valid);

  always_ff @(posedge clk_free) begin
    if (rst) begin
      drained_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      drained_q <= (&control_drained) & ~inputs_pending & ~dfi_pending & ~datapath_busy;
      ready_q <= &control_ready;
    end
  end

  assign sts_drained = drained_q;
  assign sts_ready = ready_q;

  // TRUNK RUN ENABLE
  // The trunk also runs until both PCs report drained, so that bank timers run out in real time and
  // the partition can report drained. It keeps running for a few edges after the last sign of
  // work, so that pulses and valids set on the last busy edge are cleared before it stops.
  logic run_request;
  logic [1:0] run_tail;

  assign run_request = clk_run | refresh_tick | refresh_tick_q | inputs_pending | config_changing
                     | (|control_busy) | ~(&control_drained) | ~(&control_ready) | issue_pending
                     | dfi_pending | datapath_busy;

  always_ff @(posedge clk_free) begin
    if (rst) begin
      run_tail <= 2'd3;
      run_q <= 1'b1;
    end else begin
      if (run_request) begin
        run_tail <= 2'd3;
      end else if (run_tail != 2'd0) begin
        run_tail <= run_tail - 2'd1;
      end
      run_q <= run_request | (run_tail != 2'd0);
    end
  end

endmodule
