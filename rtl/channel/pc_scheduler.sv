// One-cycle pick of a row and a column command into the issue register of one pseudo-channel.
module pc_scheduler
  import hte_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8,
  parameter int MARK_W = 5
) (
  input  logic clk,
  input  logic rst,
  input  logic run,                                         // recovery done
  input  logic recovery_prea,
  input  logic recovery_refab,
  input  logic fail_hold,                                   // from a register

  // ROW QUEUE HEAD
  input  logic row_head_valid,
  input  stream_row_t row_head,
  input  logic [TIMER_INDEX_W-1:0] row_head_index,
  input  logic [MARK_W-1:0] row_head_mark,                  // columns received before it, modulo 2^MARK_W
  output logic row_pop,
  input  logic [QUEUE_DEPTH-1:0] row_entry_prea,
  input  logic [QUEUE_DEPTH-1:0][MARK_W-1:0] row_entry_last,   // low bits of last_col_seq

  // COLUMN QUEUE
  input  logic col_head_valid,
  input  logic col_head_hit,
  input  logic col_head_ghost,                              // leaves the queue without issuing
  input  stream_col_t [QUEUE_DEPTH-1:0] col_entry,
  input  logic [QUEUE_DEPTH-1:0][TIMER_INDEX_W-1:0] col_entry_index,
  input  logic [QUEUE_DEPTH-1:0] col_entry_fresh,
  output logic [QUEUE_DEPTH-1:0] col_hit_set,
  output logic [QUEUE_DEPTH-1:0] col_hit_clear,
  output logic col_pop,

  // ARRIVING WORDS
  input  logic col_push,
  input  logic [TIMER_INDEX_W-1:0] col_push_index,
  input  logic [ROW_W-1:0] col_push_row,
  output logic [MARK_W-1:0] row_push_mark,

  // BANK TIMERS
  input  logic [BANK_TIMERS-1:0] ready_col,
  input  logic [BANK_TIMERS-1:0] ready_pre,
  input  logic [BANK_TIMERS-1:0] ready_closed,
  input  logic rfm_due,                                     // for the row head of the last cycle
  input  logic [BANK_TIMERS-1:0] bank_open,
  input  logic [BANK_TIMERS-1:0][ROW_W-1:0] open_row,
  input  logic [BANK_TIMERS/4-1:0] ccd_l_ok,
  input  logic [BANK_TIMERS/4-1:0] wtr_l_ok,
  input  logic [BANK_TIMERS/4-1:0] rrd_l_ok,
  input  logic ccd_s_ok,
  input  logic wtr_s_ok,
  input  logic rtw_ok,
  input  logic rrd_s_ok,
  input  logic rrefd_ok,
  input  logic faw_ok_after_act,
  input  logic faw_ok,
  input  logic all_pre_ready,
  input  logic all_closed_ready,
  input  logic ccd_s_long,
  input  logic ccd_l_long,
  input  logic wtr_s_long,
  input  logic wtr_l_long,
  input  logic rtw_long,
  input  logic rrd_s_long,
  input  logic rrd_l_long,
  input  logic rrefd_long,

  // REFRESH
  input  logic refpb_valid,
  input  logic [TIMER_INDEX_W-1:0] refpb_index,
  input  logic [SID_W-1:0] refpb_sid,
  input  logic refab_owed,
  input  logic rfm_early_valid,
  input  logic [TIMER_INDEX_W-1:0] rfm_early_index,
  input  logic [SID_W-1:0] rfm_early_sid,
  input  logic queues_empty,

  // ISSUE REGISTER
  output logic issue_row_valid,
  output dfi_row_cmd_t issue_row,
  output logic [TIMER_INDEX_W-1:0] issue_row_index,
  output logic issue_col_valid,
  output stream_col_t issue_col,
  output logic [TIMER_INDEX_W-1:0] issue_col_index
);

  localparam int GROUP_W = TIMER_INDEX_W - 2;

  // ISSUE REGISTER DECODE
  logic issued_act;
  logic issued_pre;
  logic issued_prea;
  logic issued_refpb;
  logic issued_refab;
  logic issued_bank_command;
  logic issued_rd;
  logic issued_wr;

  assign issued_act = issue_row_valid && issue_row.op == ROW_ACT;
  assign issued_pre = issue_row_valid && issue_row.op == ROW_PRE;
  assign issued_prea = issue_row_valid && issue_row.op == ROW_PREA;
  assign issued_refpb = issue_row_valid && issue_row.op == ROW_REFPB;
  assign issued_refab = issue_row_valid && issue_row.op == ROW_REFAB;
  assign issued_bank_command = issue_row_valid && issue_row.op != ROW_PREA && issue_row.op != ROW_REFAB;
  assign issued_rd = issue_col_valid && issue_col.op == COL_RD;
  assign issued_wr = issue_col_valid && issue_col.op != COL_RD;

  // COLUMN CANDIDATE
  stream_col_t col_head;
  logic [TIMER_INDEX_W-1:0] col_index;
  logic [GROUP_W-1:0] col_group;
  logic col_is_rd;
  logic col_same_group;
  logic col_blocked_by_issue;
  logic col_behind_prea;
  logic col_go;

  assign col_head = col_entry[0];
  assign col_index = col_entry_index[0];
  assign col_group = col_index[TIMER_INDEX_W-1:2];
  assign col_is_rd = col_head.op == COL_RD;
  assign col_same_group = issue_col_index[TIMER_INDEX_W-1:2] == col_group;

  // The ready bits do not yet include the issue register, so each rule that
  // the command in it starts is checked here against the candidate.
  assign col_blocked_by_issue = (issue_col_valid && (ccd_s_long || (col_same_group && ccd_l_long)))
                                || (issued_wr && col_is_rd && (wtr_s_long || (col_same_group && wtr_l_long)))
                                || (issued_rd && !col_is_rd && rtw_long)
                                || issued_prea
                                || (issued_pre && issue_row_index == col_index);

  assign col_go = run && col_head_valid && !col_head_ghost && col_head_hit && !col_behind_prea && ready_col[col_index]
                  && ccd_s_ok && ccd_l_ok[col_group]
                  && (col_is_rd ? (wtr_s_ok && wtr_l_ok[col_group] && !fail_hold) : rtw_ok)
                  && !col_blocked_by_issue;

  // ROW CANDIDATES
  logic [GROUP_W-1:0] row_group;
  logic row_is_act;
  logic row_is_pre;
  logic row_is_prea;
  logic issue_same_bank;
  logic col_head_open;
  logic seq_ok;
  logic rfm_known;
  logic act_go;
  logic rfm_go;
  logic pre_go;
  logic prea_go;
  logic head_go;
  logic refpb_go;
  logic refab_go;
  logic recovery_prea_go;
  logic rfm_early_go;

  assign row_group = row_head_index[TIMER_INDEX_W-1:2];
  assign row_is_act = row_head.op == ROW_ACT;
  assign row_is_pre = row_head.op == ROW_PRE;
  assign row_is_prea = row_head.op == ROW_PREA;
  assign issue_same_bank = issued_bank_command && issue_row_index == row_head_index;
  assign col_head_open = col_head_valid && !col_head_ghost && col_head_hit && !col_behind_prea;

  assign act_go = row_is_act && rfm_known && !rfm_due && ready_closed[row_head_index]
                  && rrd_s_ok && rrd_l_ok[row_group] && (issued_act ? faw_ok_after_act : faw_ok)
                  && !issue_same_bank && !issued_prea && !issued_refab
                  && !(issued_act && (rrd_s_long || (issue_row_index[TIMER_INDEX_W-1:2] == row_group && rrd_l_long)));

  assign rfm_go = row_is_act && rfm_known && rfm_due && ready_closed[row_head_index]
                  && !issue_same_bank && !issued_prea && !issued_refab;

  // A PRE gives way to a column of its bank that could issue in the same cycle.
  assign pre_go = row_is_pre && ready_pre[row_head_index] && seq_ok
                  && !(issue_col_valid && issue_col_index == row_head_index)
                  && !(issued_act && issue_row_index == row_head_index)
                  && !(col_head_open && col_index == row_head_index);

  assign prea_go = row_is_prea && all_pre_ready && seq_ok && !issue_col_valid && !issued_act;

  assign head_go = run && row_head_valid && (act_go || pre_go || prea_go);

  assign refpb_go = run && refpb_valid && ready_closed[refpb_index] && rrefd_ok
                    && !(issued_bank_command && issue_row_index == refpb_index)
                    && !issued_prea && !issued_refab && !(issued_refpb && rrefd_long);

  assign refab_go = ((run && refab_owed && queues_empty) || recovery_refab)
                    && all_closed_ready && !issue_row_valid && !issue_col_valid;

  // The candidate lags the count by two cycles, so an RFMpb issued in the last
  // cycle can still show its bank as due.
  logic rfm_issued_last;
  logic [TIMER_INDEX_W-1:0] rfm_issued_last_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      rfm_issued_last <= 1'b0;
    end else begin
      rfm_issued_last <= issue_row_valid && issue_row.op == ROW_RFMPB;
    end
    rfm_issued_last_index <= issue_row_index;
  end

  assign rfm_early_go = run && rfm_early_valid && ready_closed[rfm_early_index]
                        && !(issued_bank_command && issue_row_index == rfm_early_index)
                        && !(rfm_issued_last && rfm_issued_last_index == rfm_early_index)
                        && !issued_prea && !issued_refab;

  assign recovery_prea_go = recovery_prea && all_pre_ready && !issue_row_valid && !issue_col_valid;

  // ROW PICK
  // Maintenance goes first, since it is rare and each kind is spaced by its own timer. An early
  // RFMpb takes only a cycle that the head leaves unused.
  logic row_go;
  dfi_row_cmd_t row_pick;
  logic [TIMER_INDEX_W-1:0] row_pick_index;
  logic head_pick;

  always_comb begin
    row_pick = '0;
    row_pick_index = row_head_index;
    head_pick = 1'b0;
    row_go = 1'b1;
    if (recovery_prea_go) begin
      row_pick.op = ROW_PREA;
    end else if (refab_go) begin
      row_pick.op = ROW_REFAB;
    end else if (refpb_go) begin
      row_pick.op = ROW_REFPB;
      row_pick.sid = refpb_sid;
      row_pick.bank = refpb_index[BANK_W-1:0];
      row_pick_index = refpb_index;
    end else if (run && row_head_valid && rfm_go) begin
      row_pick.op = ROW_RFMPB;
      row_pick.sid = row_head.sid;
      row_pick.bank = row_head.bank;
    end else if (head_go || !rfm_early_go) begin
      row_pick.op = row_head.op;
      row_pick.sid = row_head.sid;
      row_pick.bank = row_head.bank;
      row_pick.row = row_head.row;
      head_pick = head_go;
      row_go = head_go;
    end else begin
      row_pick.op = ROW_RFMPB;
      row_pick.sid = rfm_early_sid;
      row_pick.bank = rfm_early_index[BANK_W-1:0];
      row_pick_index = rfm_early_index;
    end
  end

  assign row_pop = head_pick;
  assign col_pop = col_go || (run && col_head_valid && col_head_ghost && !col_behind_prea);

  // ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_row_valid <= 1'b0;
      issue_col_valid <= 1'b0;
    end else begin
      issue_row_valid <= row_go;
      issue_col_valid <= col_go;
    end
  end

  always_ff @(posedge clk) begin
    issue_row <= row_pick;
    issue_row_index <= row_pick_index;
    issue_col <= col_head;
    issue_col_index <= col_index;
  end

  // COLUMN ORDER TRACKING
  // Sequence numbers restart with each step, and every step ends with a PREA,
  // so a PRE compares its column only with columns issued since the last PREA.
  logic [SEQ_W-1:0] issued_seq;
  logic epoch_valid;
  logic [MARK_W-1:0] cols_received;
  logic [MARK_W-1:0] cols_issued;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_seq <= '0;
      epoch_valid <= 1'b0;
      cols_received <= '0;
      cols_issued <= '0;
    end else begin
      if (col_pop) begin
        issued_seq <= col_head.seq;
        epoch_valid <= 1'b1;
      end else if (row_go && row_pick.op == ROW_PREA) begin
        epoch_valid <= 1'b0;
      end
      if (col_push) begin
        cols_received <= cols_received + 1'b1;
      end
      if (col_pop) begin
        cols_issued <= cols_issued + 1'b1;
      end
    end
  end

  assign row_push_mark = cols_received + MARK_W'(col_push);

  // FENCE OF QUEUED PREAS
  // A column whose sequence number is after the last column of a queued PREA
  // waits for that PREA, ghost or not. A column before it is at most a queue
  // depth behind, so the low bits of the distance are enough.
  logic [QUEUE_DEPTH-1:0] prea_fence;

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      logic [MARK_W-1:0] distance;

      distance = col_head.seq[MARK_W-1:0] - row_entry_last[e];
      prea_fence[e] = row_entry_prea[e] && !distance[MARK_W-1] && distance != '0;
    end
  end

  assign col_behind_prea = |prea_fence;

  // The PRE condition and the RFM lookup are registered for the head, so a new head
  // waits one cycle for them. A PREA whose fence holds the column queue head has
  // every column before it issued, even when a later column reached the queue
  // no later than the PREA and so counts in its mark.
  logic [SEQ_W-1:0] seq_distance;
  logic [MARK_W-1:0] mark_distance;
  logic column_issued;
  logic columns_before_issued;

  assign seq_distance = issued_seq - row_head.last_col_seq;
  assign mark_distance = cols_issued - row_head_mark;
  assign column_issued = epoch_valid && !seq_distance[SEQ_W-1];
  assign columns_before_issued = !mark_distance[MARK_W-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_ok <= 1'b0;
      rfm_known <= 1'b0;
    end else begin
      rfm_known <= row_head_valid && !head_pick;
      seq_ok <= row_head_valid && !head_pick
                && ((row_is_pre && column_issued)
                    || (row_is_prea && columns_before_issued && (!epoch_valid || column_issued))
                    || prea_fence[0]);
    end
  end

  // OPEN-ROW FLAGS OF QUEUED COLUMNS
  // A column's flag says that its bank is open on its row. It is looked up in
  // the cycle after the column arrives and then follows every ACT, PRE and PREA.
  logic [TIMER_INDEX_W-1:0] lookup_index;
  logic [ROW_W-1:0] lookup_row;
  logic lookup_hit;

  always_ff @(posedge clk) begin
    if (col_push) begin
      lookup_index <= col_push_index;
      lookup_row <= col_push_row;
    end
  end

  always_comb begin
    if (issued_act && issue_row_index == lookup_index) begin
      lookup_hit = issue_row.row == lookup_row;
    end else if (issued_prea || (issued_pre && issue_row_index == lookup_index)) begin
      lookup_hit = 1'b0;
    end else begin
      lookup_hit = bank_open[lookup_index] && open_row[lookup_index] == lookup_row;
    end
  end

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      logic same_bank;
      logic same_row;

      same_bank = issue_row_index == col_entry_index[i];
      same_row = issue_row.row == col_entry[i].row;
      if (col_entry_fresh[i]) begin
        col_hit_set[i] = lookup_hit;
        col_hit_clear[i] = !lookup_hit;
      end else begin
        col_hit_set[i] = issued_act && same_bank && same_row;
        col_hit_clear[i] = issued_prea || ((issued_act || issued_pre) && same_bank && !(issued_act && same_row));
      end
    end
  end

endmodule
