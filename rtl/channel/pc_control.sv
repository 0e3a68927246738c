// Command side of one pseudo-channel: queues, bank timers, refresh, recovery and the scheduler.
module pc_control
  import hte_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [TIMING_PARAMS*TIMING_W-1:0] timing,
  input  logic [TIMING_PARAMS*TIMING_W-1:0] timing_max,
  input  logic refresh_enable,
  input  logic refresh_all_bank,
  input  logic [3:0] postpone_limit,
  input  logic [10:0] raaimt,
  input  logic [1:0] sid_base,
  input  logic refresh_tick,
  input  logic fail_hold,
  input  logic row_valid,
  input  stream_row_t row,
  input  logic col_valid,
  input  stream_col_t col,
  output logic row_credit,
  output logic col_credit,
  output logic maint_req,
  output logic maint_ack,
  output logic issue_row_valid,
  output dfi_row_cmd_t issue_row,
  output logic issue_col_valid,
  output stream_col_t issue_col,
  output logic drained,
  output logic busy,
  output logic ready,
  output logic sid_error
);

  localparam int DEPTH = 8;
  localparam int MARK_W = 5;
  localparam int GROUP_SIDS = BANK_TIMERS / BANKS_PER_SID;
  localparam int COL_TAIL_W = STREAM_COL_W - COL_OP_W - SID_W - BANK_W;   // row, col, pattern, invert, seq
  localparam int ROW_ENTRY_W = MARK_W + TIMER_INDEX_W + ROW_OP_W + SEQ_W;
  localparam int COL_ENTRY_W = 1 + TIMER_INDEX_W + COL_OP_W + COL_TAIL_W;

  // ARRIVING WORDS
  logic [SID_W:0] row_sid_offset;
  logic [SID_W:0] col_sid_offset;
  logic row_sid_ok;
  logic col_sid_ok;
  logic row_op_ok;
  logic col_op_ok;
  logic row_is_prea;
  logic row_push;
  logic col_usable;
  logic row_drop;
  logic [TIMER_INDEX_W-1:0] row_index;
  logic [TIMER_INDEX_W-1:0] col_index;

  assign row_sid_offset = {1'b0, row.sid} - {1'b0, sid_base};
  assign col_sid_offset = {1'b0, col.sid} - {1'b0, sid_base};
  assign row_sid_ok = row_sid_offset < (SID_W + 1)'(GROUP_SIDS);
  assign col_sid_ok = col_sid_offset < (SID_W + 1)'(GROUP_SIDS);
  assign row_is_prea = row.op == ROW_PREA;
  assign row_op_ok = row.op == ROW_ACT || row.op == ROW_PRE || row_is_prea;
  assign col_op_ok = col.op == COL_RD || col.op == COL_WR;

  // A PREA closes every bank of the PC, so its SID field is not checked. A
  // column that cannot issue still passes the queue in order, because a later
  // PRE or PREA may name its sequence number.
  assign row_push = row_valid && row_op_ok && (row_sid_ok || row_is_prea);
  assign row_drop = row_valid && !row_push;
  assign col_usable = col_valid && col_op_ok && col_sid_ok;
  assign row_index = row_is_prea ? '0 : {row_sid_offset[TIMER_INDEX_W-BANK_W-1:0], row.bank};
  assign col_index = {col_sid_offset[TIMER_INDEX_W-BANK_W-1:0], col.bank};

  always_ff @(posedge clk) begin
    if (rst) begin
      sid_error <= 1'b0;
    end else begin
      sid_error <= (row_valid && !row_sid_ok && !row_is_prea) || (col_valid && !col_sid_ok);
    end
  end

  // QUEUES
  // Entries keep the timer index in place of SID and bank, and a row entry
  // keeps the row of an ACT in the field that a PRE uses for its last column.
  logic [MARK_W-1:0] row_push_mark;
  logic [SEQ_W-1:0] row_push_field;
  logic row_pop;
  logic col_pop;
  logic [DEPTH-1:0][ROW_ENTRY_W-1:0] row_entry;
  logic [DEPTH-1:0] row_entry_valid;
  logic [DEPTH-1:0][COL_ENTRY_W-1:0] col_entry;
  logic [DEPTH-1:0] col_entry_valid;
  logic [DEPTH-1:0] col_entry_hit;
  logic [DEPTH-1:0] col_entry_fresh;
  logic [DEPTH-1:0] col_hit_set;
  logic [DEPTH-1:0] col_hit_clear;

  pc_cmd_queue #(
    .WIDTH(ROW_ENTRY_W),
    .DEPTH(DEPTH)
  ) u_row_queue (
    .clk(clk),
    .rst(rst),
    .push(row_push),
    .push_data({row_push_mark, row_index, row.op, row_push_field}),
    .pop(row_pop),
    .flag_set('0),
    .flag_clear('0),
    .entry(row_entry),
    .entry_valid(row_entry_valid),
    .entry_flag(),
    .entry_fresh()
  );

  pc_cmd_queue #(
    .WIDTH(COL_ENTRY_W),
    .DEPTH(DEPTH)
  ) u_col_queue (
    .clk(clk),
    .rst(rst),
    .push(col_valid),
    .push_data({!col_usable, col_index, col.op, col[COL_TAIL_W-1:0]}),
    .pop(col_pop),
    .flag_set(col_hit_set),
    .flag_clear(col_hit_clear),
    .entry(col_entry),
    .entry_valid(col_entry_valid),
    .entry_flag(col_entry_hit),
    .entry_fresh(col_entry_fresh)
  );

  stream_row_t row_head;
  logic [TIMER_INDEX_W-1:0] row_head_index;
  logic [MARK_W-1:0] row_head_mark;
  stream_col_t [DEPTH-1:0] col_word;
  logic [DEPTH-1:0][TIMER_INDEX_W-1:0] col_word_index;
  logic [DEPTH-1:0] col_ghost;
  logic [2*DEPTH-1:0] queued_valid;
  logic [2*DEPTH-1:0][TIMER_INDEX_W-1:0] queued_index;
  logic queues_empty;
  logic [DEPTH-1:0] queued_act;
  logic [DEPTH-1:0] queued_prea;
  logic [DEPTH-1:0][MARK_W-1:0] queued_last;                 // low bits of the last column of a PREA

  assign row_push_field = (row.op == ROW_ACT) ? SEQ_W'(row.row) : row.last_col_seq;

  always_comb begin
    logic [SEQ_W-1:0] field;

    {row_head_mark, row_head_index, row_head.op, field} = row_entry[0];
    row_head.sid = sid_base + SID_W'(row_head_index >> BANK_W);
    row_head.bank = row_head_index[BANK_W-1:0];
    row_head.row = field[ROW_W-1:0];
    row_head.last_col_seq = field;
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      {col_ghost[i], col_word_index[i], col_word[i].op, col_word[i][COL_TAIL_W-1:0]} = col_entry[i];
      col_word[i].sid = sid_base + SID_W'(col_word_index[i] >> BANK_W);
      col_word[i].bank = col_word_index[i][BANK_W-1:0];
      queued_valid[i] = row_entry_valid[i] && row_entry[i][SEQ_W +: ROW_OP_W] != ROW_PREA;
      queued_index[i] = row_entry[i][SEQ_W + ROW_OP_W +: TIMER_INDEX_W];
      queued_act[i] = row_entry_valid[i] && row_entry[i][SEQ_W +: ROW_OP_W] == ROW_ACT;
      queued_prea[i] = row_entry_valid[i] && row_entry[i][SEQ_W +: ROW_OP_W] == ROW_PREA;
      queued_last[i] = row_entry[i][MARK_W-1:0];
      queued_valid[DEPTH+i] = col_entry_valid[i] && !col_ghost[i];
      queued_index[DEPTH+i] = col_word_index[i];
    end
  end

  assign queues_empty = !row_entry_valid[0] && !col_entry_valid[0];

  // BANK TIMERS
  logic [TIMER_INDEX_W-1:0] issue_row_index;
  logic [TIMER_INDEX_W-1:0] issue_col_index;
  logic [BANK_TIMERS-1:0] ready_col;
  logic [BANK_TIMERS-1:0] ready_pre;
  logic [BANK_TIMERS-1:0] ready_closed;
  logic rfm_due;
  logic [BANK_TIMERS-1:0] rfm_due_bank;
  logic [BANK_TIMERS-1:0] bank_open;
  logic [BANK_TIMERS-1:0][ROW_W-1:0] open_row;
  logic [BANK_TIMERS/4-1:0] ccd_l_ok;
  logic [BANK_TIMERS/4-1:0] wtr_l_ok;
  logic [BANK_TIMERS/4-1:0] rrd_l_ok;
  logic ccd_s_ok;
  logic wtr_s_ok;
  logic rtw_ok;
  logic rrd_s_ok;
  logic rrefd_ok;
  logic faw_ok_after_act;
  logic faw_ok;
  logic all_pre_ready;
  logic all_closed_ready;
  logic timers_idle;
  logic ccd_s_long;
  logic ccd_l_long;
  logic wtr_s_long;
  logic wtr_l_long;
  logic rtw_long;
  logic rrd_s_long;
  logic rrd_l_long;
  logic rrefd_long;

  pc_bank_timers u_bank_timers (
    .clk(clk),
    .rst(rst),
    .timing(timing),
    .timing_max(timing_max),
    .raaimt(raaimt),
    .sid_base(sid_base),
    .issue_row_valid(issue_row_valid),
    .issue_row_op(issue_row.op),
    .issue_row_index(issue_row_index),
    .issue_row_address(issue_row.row),
    .issue_col_valid(issue_col_valid),
    .issue_col_op(issue_col.op),
    .issue_col_index(issue_col_index),
    .rfm_lookup_index(row_head_index),
    .ready_col(ready_col),
    .ready_pre(ready_pre),
    .ready_closed(ready_closed),
    .bank_open(bank_open),
    .open_row(open_row),
    .rfm_due_at_lookup(rfm_due),
    .rfm_due_bank(rfm_due_bank),
    .ccd_l_ok(ccd_l_ok),
    .wtr_l_ok(wtr_l_ok),
    .rrd_l_ok(rrd_l_ok),
    .ccd_s_ok(ccd_s_ok),
    .wtr_s_ok(wtr_s_ok),
    .rtw_ok(rtw_ok),
    .rrd_s_ok(rrd_s_ok),
    .rrefd_ok(rrefd_ok),
    .faw_ok_after_act(faw_ok_after_act),
    .faw_ok(faw_ok),
    .all_pre_ready(all_pre_ready),
    .all_closed_ready(all_closed_ready),
    .timers_idle(timers_idle),
    .ccd_s_long(ccd_s_long),
    .ccd_l_long(ccd_l_long),
    .wtr_s_long(wtr_s_long),
    .wtr_l_long(wtr_l_long),
    .rtw_long(rtw_long),
    .rrd_s_long(rrd_s_long),
    .rrd_l_long(rrd_l_long),
    .rrefd_long(rrefd_long)
  );

  // REFRESH
  logic refpb_valid;
  logic [TIMER_INDEX_W-1:0] refpb_index;
  logic [SID_W-1:0] refpb_sid;
  logic refab_owed;
  logic owed_any;
  logic tick_seen;
  logic rfm_early_valid;
  logic [TIMER_INDEX_W-1:0] rfm_early_index;
  logic [SID_W-1:0] rfm_early_sid;

  pc_refresh #(
    .QUEUE_DEPTH(DEPTH)
  ) u_refresh (
    .clk(clk),
    .rst(rst),
    .refresh_enable(refresh_enable),
    .refresh_all_bank(refresh_all_bank),
    .postpone_limit(postpone_limit),
    .sid_base(sid_base),
    .refresh_tick(refresh_tick),
    .run(ready),
    .bank_open(bank_open),
    .all_closed(~|bank_open),
    .queues_empty(queues_empty),
    .queued_valid(queued_valid),
    .queued_index(queued_index),
    .queued_act(queued_act),
    .rfm_due_bank(rfm_due_bank),
    .arriving_valid({col_usable, row_push && !row_is_prea}),
    .arriving_index({col_index, row_index}),
    .issue_row_valid(issue_row_valid),
    .issue_row_op(issue_row.op),
    .issue_row_index(issue_row_index),
    .refpb_valid(refpb_valid),
    .refpb_index(refpb_index),
    .refpb_sid(refpb_sid),
    .rfm_early_valid(rfm_early_valid),
    .rfm_early_index(rfm_early_index),
    .rfm_early_sid(rfm_early_sid),
    .refab_owed(refab_owed),
    .owed_any(owed_any),
    .tick_seen(tick_seen),
    .maint_req(maint_req),
    .maint_ack(maint_ack)
  );

  // RECOVERY
  logic recovery_prea;
  logic recovery_refab;

  pc_recovery u_recovery (
    .clk(clk),
    .rst(rst),
    .issue_row_valid(issue_row_valid),
    .issue_row_op(issue_row.op),
    .prea_req(recovery_prea),
    .refab_req(recovery_refab),
    .ready(ready)
  );

  // SCHEDULER
  pc_scheduler #(
    .QUEUE_DEPTH(DEPTH),
    .MARK_W(MARK_W)
  ) u_scheduler (
    .clk(clk),
    .rst(rst),
    .run(ready),
    .recovery_prea(recovery_prea),
    .recovery_refab(recovery_refab),
    .fail_hold(fail_hold),
    .row_head_valid(row_entry_valid[0]),
    .row_head(row_head),
    .row_head_index(row_head_index),
    .row_head_mark(row_head_mark),
    .row_pop(row_pop),
    .row_entry_prea(queued_prea),
    .row_entry_last(queued_last),
    .col_head_valid(col_entry_valid[0]),
    .col_head_hit(col_entry_hit[0]),
    .col_head_ghost(col_ghost[0]),
    .col_entry(col_word),
    .col_entry_index(col_word_index),
    .col_entry_fresh(col_entry_fresh),
    .col_hit_set(col_hit_set),
    .col_hit_clear(col_hit_clear),
    .col_pop(col_pop),
    .col_push(col_valid),
    .col_push_index(col_index),
    .col_push_row(col.row),
    .row_push_mark(row_push_mark),
    .ready_col(ready_col),
    .ready_pre(ready_pre),
    .ready_closed(ready_closed),
    .rfm_due(rfm_due),
    .bank_open(bank_open),
    .open_row(open_row),
    .ccd_l_ok(ccd_l_ok),
    .wtr_l_ok(wtr_l_ok),
    .rrd_l_ok(rrd_l_ok),
    .ccd_s_ok(ccd_s_ok),
    .wtr_s_ok(wtr_s_ok),
    .rtw_ok(rtw_ok),
    .rrd_s_ok(rrd_s_ok),
    .rrefd_ok(rrefd_ok),
    .faw_ok_after_act(faw_ok_after_act),
    .faw_ok(faw_ok),
    .all_pre_ready(all_pre_ready),
    .all_closed_ready(all_closed_ready),
    .ccd_s_long(ccd_s_long),
    .ccd_l_long(ccd_l_long),
    .wtr_s_long(wtr_s_long),
    .wtr_l_long(wtr_l_long),
    .rtw_long(rtw_long),
    .rrd_s_long(rrd_s_long),
    .rrd_l_long(rrd_l_long),
    .rrefd_long(rrefd_long),
    .refpb_valid(refpb_valid),
    .refpb_index(refpb_index),
    .refpb_sid(refpb_sid),
    .refab_owed(refab_owed),
    .rfm_early_valid(rfm_early_valid),
    .rfm_early_index(rfm_early_index),
    .rfm_early_sid(rfm_early_sid),
    .queues_empty(queues_empty),
    .issue_row_valid(issue_row_valid),
    .issue_row(issue_row),
    .issue_row_index(issue_row_index),
    .issue_col_valid(issue_col_valid),
    .issue_col(issue_col),
    .issue_col_index(issue_col_index)
  );

  // CREDITS
  // A dropped row word returns its credit too. When that meets a freed entry in
  // one cycle, the extra credit waits in a small count.
  logic [3:0] row_credit_owed;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_credit <= 1'b0;
      col_credit <= 1'b0;
      row_credit_owed <= '0;
    end else begin
      row_credit <= row_pop || row_credit_owed != '0;
      col_credit <= col_pop;
      row_credit_owed <= row_credit_owed + 4'(row_drop) - 4'(row_credit_owed != '0 && !row_pop);
    end
  end

  // STATUS
  // Drained is taken from registers of this cycle, so that a word moving from one stage to the
  // next is always seen in one of them. Owed refresh does not count.
  assign drained = ready && queues_empty && !issue_row_valid && !issue_col_valid && timers_idle;

  assign busy = !ready || row_entry_valid[0] || col_entry_valid[0] || issue_row_valid || issue_col_valid
                || owed_any || tick_seen || maint_req || maint_ack || row_credit_owed != '0
                || row_credit || col_credit;

endmodule
