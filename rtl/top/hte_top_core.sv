// Channel-clock logic of the top: registers, step control, refresh ticks, generator, column hubs and fail bitmaps.
module hte_top_core
  import hte_pkg::*;
(
  input  logic clk,
  input  logic clk_free,
  input  logic rst,
  input  logic bin_lo,

  // REGISTER BUS
  input  logic bus_req,
  input  logic bus_we,
  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic bus_ack,
  output logic bus_err,
  output logic [31:0] bus_rdata,

  // STATUS
  output logic [9:0] status,
  output logic step_done_toggle,
  output logic clear_done_toggle,
  output logic refused_toggle,

  // BIN SWITCH
  input  logic hold,
  output logic drained,
  output logic run,

  // PARTITIONS
  output logic [7:0] part_run,
  output logic [7:0] refresh_tick,
  output logic [7:0] fail_hold,
  output logic [7:0] cfg_req,
  output logic [7:0] cfg_we,
  output logic [7:0][7:0] cfg_addr,
  output logic [7:0][31:0] cfg_wdata,
  input  logic [7:0] cfg_ack,
  input  logic [7:0][31:0] cfg_rdata,
  output logic [7:0] cmd_row_valid,
  output logic [7:0][STREAM_ROW_W-1:0] cmd_row,
  output logic [7:0] cmd_col_valid,
  output logic [7:0][STREAM_COL_W-1:0] cmd_col,
  output logic [7:0][1:0] cmd_pc_en,
  input  logic [7:0][1:0] cmd_row_credit,
  input  logic [7:0][1:0] cmd_col_credit,
  input  logic [7:0][1:0] cmd_maint_req,
  input  logic [7:0][1:0] cmd_maint_ack,
  input  logic [7:0][1:0] fail_valid,
  input  logic [7:0][1:0][LANES-1:0] fail_lanes,
  input  logic [7:0][1:0][BITMAP_ADDR_W-1:0] fail_addr,
  input  logic [7:0][1:0][SEQ_W-1:0] fail_seq,
  input  logic [7:0] part_drained,
  input  logic [7:0] part_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] part_error                  // reported through each partition's own STATUS register
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int MERGE_ENTRIES = 44;
  localparam int HIGH_WATER = 16;

  // registers
  logic ctrl_write;
  logic [2:0] ctrl_bits;
  logic program_select;
  logic stop_on_fail;
  logic [PCS-1:0] pc_mask;
  logic [12:0] refresh_interval_hi;
  logic [12:0] refresh_interval_lo;
  logic [3:0][51:0] ranges;
  logic [CHANNELS-1:0] cfg_wake;
  logic [3:0][1:0] cfg_request;
  logic cfg_write;
  logic [CFG_ADDR_W-1:0] cfg_index;
  logic [31:0] cfg_data;
  logic access_toggle;
  logic access_to_bitmap;
  logic [3:0] access_index;
  logic [7:0] access_word;
  logic access_high;
  logic access_write;
  logic [31:0] access_wdata;
  logic access_pending;
  logic access_done;
  logic [31:0] access_rdata;

  // step control
  logic hold_local;
  logic start_toggle;
  logic stop_toggle;
  logic clear_toggle;
  logic running_program;
  logic core_reset;
  logic [3:0] hub_reset;
  logic step_active;
  logic bitmap_busy;
  logic [CHANNELS-1:0] part_run_request;
  logic refresh_pulse;
  logic refresh_soon;
  logic refresh_defer;

  // generator
  logic start_echo;
  logic step_started;
  logic gen_busy;
  logic credits_back;
  logic program_error;
  logic [31:0] step_columns;
  logic program_done;
  logic [31:0] program_rdata;
  logic row_out_valid;
  stream_row_t row_out;
  logic col_out_valid;
  stream_col_t col_out;
  logic [PCS-1:0] pc_enable;
  logic [PCS-1:0] row_credit;
  logic [PCS-1:0] col_credit;
  logic [PCS-1:0] maint_req;
  logic [PCS-1:0] maint_ack;

  // fail capture
  logic fail_latched;
  logic [3:0] fail_pc;
  logic [BITMAP_ADDR_W-1:0] fail_first_pc_addr;
  logic [SEQ_W-1:0] fail_first_pc_seq;

  // hubs
  logic [3:0][1:0] cfg_done;
  logic [3:0][31:0] cfg_answer;
  logic [3:0][1:0] drained_seen;
  logic [3:0][1:0] ready_seen;
  logic [3:0][3:0] row_credit_seen;
  logic [3:0][3:0] col_credit_seen;
  logic [3:0][3:0] maint_req_seen;
  logic [3:0][3:0] maint_ack_seen;
  logic [3:0] column_high;
  logic [3:0][3:0] fail_present;
  logic [3:0][BITMAP_ADDR_W-1:0] fail_first_addr;
  logic [3:0][SEQ_W-1:0] fail_first_seq;
  logic [3:0] hub_idle;
  logic [3:0] clear_echo;
  logic [3:0] hub_clear_busy;
  logic [3:0] hub_access_done;
  logic [3:0][31:0] hub_access_rdata;
  logic [3:0][15:0] overflow_selected;
  logic [CHANNELS-1:0] drained_by_channel;
  logic [CHANNELS-1:0] ready_by_channel;

  // REGISTERS
  hte_chan_regs u_regs (
    .clk(clk_free),
    .rst(rst),
    .bus_req(bus_req),
    .bus_we(bus_we),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(bus_ack),
    .bus_err(bus_err),
    .bus_rdata(bus_rdata),
    .ctrl_write(ctrl_write),
    .ctrl_bits(ctrl_bits),
    .program_select(program_select),
    .stop_on_fail(stop_on_fail),
    .pc_mask(pc_mask),
    .refresh_interval_hi(refresh_interval_hi),
    .refresh_interval_lo(refresh_interval_lo),
    .ranges(ranges),
    .step_active(step_active),
    .bitmap_busy(bitmap_busy),
    .running_program(running_program),
    .fail_valid(fail_latched),
    .fail_pc(fail_pc),
    .fail_addr(fail_first_pc_addr),
    .fail_seq(fail_first_pc_seq),
    .step_columns(step_columns),
    .overflow_selected(overflow_selected),
    .cfg_wake(cfg_wake),
    .part_run_now(part_run),
    .cfg_request(cfg_request),
    .cfg_write(cfg_write),
    .cfg_index(cfg_index),
    .cfg_data(cfg_data),
    .cfg_done(cfg_done),
    .cfg_answer(cfg_answer),
    .access_toggle(access_toggle),
    .access_to_bitmap(access_to_bitmap),
    .access_index(access_index),
    .access_word(access_word),
    .access_high(access_high),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .access_pending(access_pending),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  // STEP CONTROL
  for (genvar column = 0; column < 4; column++) begin : g_seen
    assign drained_by_channel[column] = drained_seen[column][0];
    assign drained_by_channel[column + 4] = drained_seen[column][1];
    assign ready_by_channel[column] = ready_seen[column][0];
    assign ready_by_channel[column + 4] = ready_seen[column][1];
  end

  // The hold comes from the bridge's synchronizer at the west edge and is taken again here, so that
  // no logic of the step controller hangs on a wire across the die. The step controller and the
  // refresh timer both see it a cycle later; it reads as set through a reset, as the
  // synchronizer's output does.
  always_ff @(posedge clk_free) begin
    if (rst) begin
      hold_local <= 1'b1;
    end else begin
      hold_local <= hold;
    end
  end

  hte_step_ctrl u_step (
    .clk(clk_free),
    .rst(rst),
    .hold(hold_local),
    .ctrl_write(ctrl_write),
    .ctrl_bits(ctrl_bits),
    .program_select(program_select),
    .start_toggle(start_toggle),
    .stop_toggle(stop_toggle),
    .clear_toggle(clear_toggle),
    .running_program(running_program),
    .start_echo(start_echo),
    .gen_busy(gen_busy),
    .credits_back(credits_back),
    .program_error(program_error),
    .fail_latched(fail_latched),
    .clear_echo(clear_echo),
    .clear_busy(hub_clear_busy != '0),
    .bitmaps_idle(hub_idle == '1),
    .drained_seen(drained_by_channel),
    .ready_seen(ready_by_channel),
    .cfg_wake(cfg_wake),
    .part_run_now(part_run),
    .refresh_soon(refresh_soon),
    .refresh_tick(refresh_pulse),
    .part_run_request(part_run_request),
    .refresh_defer(refresh_defer),
    .access_pending(access_pending),
    .core_reset(core_reset),
    .hub_reset(hub_reset),
    .run(run),
    .drained(drained),
    .step_active(step_active),
    .bitmap_busy(bitmap_busy),
    .status(status),
    .step_done_toggle(step_done_toggle),
    .clear_done_toggle(clear_done_toggle),
    .refused_toggle(refused_toggle)
  );

  // REFRESH TICKS
  hte_refresh_timer u_refresh (
    .clk(clk_free),
    .rst(rst),
    .hold(hold_local),
    .defer(refresh_defer),
    .bin_lo(bin_lo),
    .interval_hi(refresh_interval_hi),
    .interval_lo(refresh_interval_lo),
    .tick(refresh_pulse),
    .soon(refresh_soon)
  );

  // GENERATOR
  for (genvar pc = 0; pc < PCS; pc++) begin : g_pc_inputs
    assign row_credit[pc] = row_credit_seen[pc / 2 % 4][(pc / 8) * 2 + pc % 2];
    assign col_credit[pc] = col_credit_seen[pc / 2 % 4][(pc / 8) * 2 + pc % 2];
    assign maint_req[pc] = maint_req_seen[pc / 2 % 4][(pc / 8) * 2 + pc % 2];
    assign maint_ack[pc] = maint_ack_seen[pc / 2 % 4][(pc / 8) * 2 + pc % 2];
  end

  gen_engine u_gen (
    .clk(clk),
    .rst(core_reset),
    .start_toggle(start_toggle),
    .stop_toggle(stop_toggle),
    .start_echo(start_echo),
    .started(step_started),
    .running_program(running_program),
    .pc_mask(pc_mask),
    .ranges(ranges),
    .fail_stop(fail_latched),
    .busy(gen_busy),
    .credits_back(credits_back),
    .program_error(program_error),
    .step_columns(step_columns),
    .access_toggle(access_toggle),
    .access_to_program(!access_to_bitmap),
    .access_program(access_index[0]),
    .access_word(access_word),
    .access_high(access_high),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .access_done(program_done),
    .access_rdata(program_rdata),
    .row_out_valid(row_out_valid),
    .row_out(row_out),
    .col_out_valid(col_out_valid),
    .col_out(col_out),
    .pc_enable(pc_enable),
    .row_credit(row_credit),
    .col_credit(col_credit),
    .maint_req(maint_req),
    .maint_ack(maint_ack)
  );

  // FIRST FAIL
  bmp_fail_latch u_fail (
    .clk(clk),
    .rst(core_reset),
    .clear(step_started),
    .enable(stop_on_fail),
    .present(fail_present),
    .first_addr(fail_first_addr),
    .first_seq(fail_first_seq),
    .latched(fail_latched),
    .fail_pc(fail_pc),
    .fail_addr(fail_first_pc_addr),
    .fail_seq(fail_first_pc_seq)
  );

  // COLUMN HUBS
  // Column c holds channel c in the south row and channel c + 4 in the north row.
  for (genvar column = 0; column < 4; column++) begin : g_hub
    hte_col_hub #(
      .COLUMN(column),
      .ENTRIES(MERGE_ENTRIES),
      .HIGH_WATER(HIGH_WATER)
    ) u_hub (
      .clk(clk),
      .clk_free(clk_free),
      .rst_free(rst),
      .rst(hub_reset[column]),
      .run_request({part_run_request[column + 4], part_run_request[column]}),
      .tick_request(refresh_pulse),
      .cfg_request(cfg_request[column]),
      .cfg_write(cfg_write),
      .cfg_index(cfg_index),
      .cfg_data(cfg_data),
      .cfg_done(cfg_done[column]),
      .cfg_answer(cfg_answer[column]),
      .drained_seen(drained_seen[column]),
      .ready_seen(ready_seen[column]),
      .row_valid(row_out_valid),
      .row_word(row_out),
      .col_valid(col_out_valid),
      .col_word(col_out),
      .pc_enable({pc_enable[2 * column + 9], pc_enable[2 * column + 8], pc_enable[2 * column + 1], pc_enable[2 * column]}),
      .row_credit_seen(row_credit_seen[column]),
      .col_credit_seen(col_credit_seen[column]),
      .maint_req_seen(maint_req_seen[column]),
      .maint_ack_seen(maint_ack_seen[column]),
      .column_high(column_high[column]),
      .column_high_all(column_high),
      .fail_present(fail_present[column]),
      .fail_first_addr(fail_first_addr[column]),
      .fail_first_seq(fail_first_seq[column]),
      .idle(hub_idle[column]),
      .clear_toggle(clear_toggle),
      .clear_echo(clear_echo[column]),
      .clear_busy(hub_clear_busy[column]),
      .access_toggle(access_toggle),
      .access_to_bitmap(access_to_bitmap),
      .access_pc(access_index),
      .access_word(access_word),
      .access_high(access_high),
      .access_write(access_write),
      .access_wdata(access_wdata),
      .access_done(hub_access_done[column]),
      .access_rdata(hub_access_rdata[column]),
      .overflow_selected(overflow_selected[column]),
      .part_run({part_run[column + 4], part_run[column]}),
      .refresh_tick({refresh_tick[column + 4], refresh_tick[column]}),
      .fail_hold({fail_hold[column + 4], fail_hold[column]}),
      .cfg_req({cfg_req[column + 4], cfg_req[column]}),
      .cfg_we({cfg_we[column + 4], cfg_we[column]}),
      .cfg_addr({cfg_addr[column + 4], cfg_addr[column]}),
      .cfg_wdata({cfg_wdata[column + 4], cfg_wdata[column]}),
      .cfg_ack({cfg_ack[column + 4], cfg_ack[column]}),
      .cfg_rdata({cfg_rdata[column + 4], cfg_rdata[column]}),
      .cmd_row_valid({cmd_row_valid[column + 4], cmd_row_valid[column]}),
      .cmd_row({cmd_row[column + 4], cmd_row[column]}),
      .cmd_col_valid({cmd_col_valid[column + 4], cmd_col_valid[column]}),
      .cmd_col({cmd_col[column + 4], cmd_col[column]}),
      .cmd_pc_en({cmd_pc_en[column + 4], cmd_pc_en[column]}),
      .cmd_row_credit({cmd_row_credit[column + 4], cmd_row_credit[column]}),
      .cmd_col_credit({cmd_col_credit[column + 4], cmd_col_credit[column]}),
      .cmd_maint_req({cmd_maint_req[column + 4], cmd_maint_req[column]}),
      .cmd_maint_ack({cmd_maint_ack[column + 4], cmd_maint_ack[column]}),
      .fail_valid({fail_valid[column + 4], fail_valid[column]}),
      .fail_lanes({fail_lanes[column + 4], fail_lanes[column]}),
      .fail_addr({fail_addr[column + 4], fail_addr[column]}),
      .fail_seq({fail_seq[column + 4], fail_seq[column]}),
      .part_drained({part_drained[column + 4], part_drained[column]}),
      .part_ready({part_ready[column + 4], part_ready[column]})
    );
  end

  // SRAM ACCESS ANSWERS
  assign access_done = program_done | (hub_access_done != '0);
  assign access_rdata = program_rdata | hub_access_rdata[0] | hub_access_rdata[1] | hub_access_rdata[2] | hub_access_rdata[3];

endmodule
