// Bank state, timing counters and registered ready bits of one pseudo-channel.
module pc_bank_timers
  import hte_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [TIMING_PARAMS*TIMING_W-1:0] timing,
  input  logic [TIMING_PARAMS*TIMING_W-1:0] timing_max,
  input  logic [10:0] raaimt,
  input  logic [1:0] sid_base,

  // ISSUE REGISTER
  input  logic issue_row_valid,
  input  logic [ROW_OP_W-1:0] issue_row_op,
  input  logic [TIMER_INDEX_W-1:0] issue_row_index,
  input  logic [ROW_W-1:0] issue_row_address,
  input  logic issue_col_valid,
  input  logic [COL_OP_W-1:0] issue_col_op,
  input  logic [TIMER_INDEX_W-1:0] issue_col_index,
  input  logic [TIMER_INDEX_W-1:0] rfm_lookup_index,

  // PER BANK
  output logic [BANK_TIMERS-1:0] ready_col,        // open, tRCD run out
  output logic [BANK_TIMERS-1:0] ready_pre,        // tRAS, tRTP and tWR run out
  output logic [BANK_TIMERS-1:0] ready_closed,     // closed, ACT, REFpb and RFMpb allowed
  output logic [BANK_TIMERS-1:0] bank_open,
  output logic [BANK_TIMERS-1:0][ROW_W-1:0] open_row,
  output logic rfm_due_at_lookup,                  // count of the bank looked up in the last cycle reached RAAIMT
  output logic [BANK_TIMERS-1:0] rfm_due_bank,      // count reached RAAIMT, a cycle late

  // PER BANK GROUP
  output logic [BANK_TIMERS/4-1:0] ccd_l_ok,
  output logic [BANK_TIMERS/4-1:0] wtr_l_ok,
  output logic [BANK_TIMERS/4-1:0] rrd_l_ok,

  // WHOLE PSEUDO-CHANNEL
  output logic ccd_s_ok,
  output logic wtr_s_ok,
  output logic rtw_ok,
  output logic rrd_s_ok,
  output logic rrefd_ok,
  output logic faw_ok_after_act,                   // a fifth ACT may follow an ACT in the issue register
  output logic faw_ok,
  output logic all_pre_ready,
  output logic all_closed_ready,
  output logic timers_idle,

  // PARAMETERS OF TWO CYCLES OR MORE
  output logic ccd_s_long,
  output logic ccd_l_long,
  output logic wtr_s_long,
  output logic wtr_l_long,
  output logic rtw_long,
  output logic rrd_s_long,
  output logic rrd_l_long,
  output logic rrefd_long
);

  localparam int GROUPS = BANK_TIMERS / 4;
  localparam int W = TIMING_W;
  localparam int RAA_W = 11;

  typedef logic [W-1:0] count_t;

  function automatic count_t decrement(input count_t value);
    return (value == '0) ? '0 : value - 1'b1;
  endfunction

  function automatic count_t larger(input count_t a, input count_t b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic at_most_one(input count_t value);
    return value <= count_t'(1);
  endfunction

  function automatic count_t load_of(input int p);
    return (timing[p*W +: W] > count_t'(2)) ? timing[p*W +: W] - count_t'(2) : '0;
  endfunction

  // LOAD VALUES
  // A counter loaded with d - 2 after the issue register holds a command lets the
  // ready bit, one cycle later, admit the next command exactly d cycles after it.
  count_t load [TIMING_PARAMS];
  logic load_zero [TIMING_PARAMS];
  logic long_param [TIMING_PARAMS];

  always_ff @(posedge clk) begin
    for (int p = 0; p < TIMING_PARAMS; p++) begin
      load[p] <= load_of(p);
      load_zero[p] <= timing[p*W +: W] <= count_t'(2);
      long_param[p] <= timing[p*W +: W] >= count_t'(2);
    end
  end

  assign ccd_s_long = long_param[T_CCD_S];
  assign ccd_l_long = long_param[T_CCD_L];
  assign wtr_s_long = long_param[T_WTR_S];
  assign wtr_l_long = long_param[T_WTR_L];
  assign rtw_long = long_param[T_RTW];
  assign rrd_s_long = long_param[T_RRD_S];
  assign rrd_l_long = long_param[T_RRD_L];
  assign rrefd_long = long_param[T_RREFD];

  // SHARED BANK LOADS
  // One counter per bank runs from each row command. An ACT loads the fixed
  // ACT_START, and tRCD and tRAS are read from the count against thresholds
  // below it, so a timing write moves the thresholds of every open row alike.
  // A PRE comes only after tRAS, so loading at least tRC - tRAS at a PRE keeps
  // tRC. ACT_START + 1 still fits the counter, for rcd_limit and ras_limit.
  localparam count_t ACT_START = count_t'(2**W - 2);

  count_t rcd_threshold;                           // count at which tRCD has run out
  count_t ras_threshold;
  count_t rcd_limit;                               // rcd_threshold + 1, against the count before its decrement
  count_t ras_limit;
  count_t pre_load;
  count_t wr_load;
  logic pre_load_zero;
  logic wr_load_zero;

  always_ff @(posedge clk) begin
    rcd_threshold <= ACT_START - load[T_RCD];
    ras_threshold <= ACT_START - load[T_RAS];
    rcd_limit <= ACT_START - load[T_RCD] + 1'b1;
    ras_limit <= ACT_START - load[T_RAS] + 1'b1;
    pre_load <= larger(load[T_RP], (load[T_RC] > load[T_RAS]) ? load[T_RC] - load[T_RAS] : '0);
    pre_load_zero <= load_zero[T_RP] && load[T_RC] <= load[T_RAS];
    wr_load <= larger(load[T_WR], load[T_RTP]);
    wr_load_zero <= load_zero[T_WR] && load_zero[T_RTP];
  end

  // RECOVERY VALUES
  // After a reset every bank counts as open from an ACT just issued, and the
  // recovery PREA also waits for the largest bank load of both bins, which
  // keeps every distance from a command before the reset.
  count_t recovery_act_first;
  count_t recovery_act_second;
  count_t recovery_act;
  count_t recovery_pre_first;
  count_t recovery_pre;

  always_ff @(posedge clk) begin
    recovery_act_first <= larger(timing_max[T_RC*W +: W], timing_max[T_RFC_PB*W +: W]);
    recovery_act_second <= larger(timing_max[T_RFC_AB*W +: W], timing_max[T_RFM*W +: W]);
    recovery_act <= larger(recovery_act_first, recovery_act_second);
    recovery_pre_first <= larger(larger(timing_max[T_WR*W +: W], timing_max[T_RTP*W +: W]), timing_max[T_RAS*W +: W]);
    recovery_pre <= larger(recovery_pre_first, recovery_act);
  end

  // ISSUE DECODE
  logic row_act;
  logic row_pre;
  logic row_prea;
  logic row_refpb;
  logic row_rfmpb;
  logic row_refab;
  logic row_bank_command;
  logic col_rd;
  logic col_wr;

  assign row_act = issue_row_valid && issue_row_op == ROW_ACT;
  assign row_pre = issue_row_valid && issue_row_op == ROW_PRE;
  assign row_prea = issue_row_valid && issue_row_op == ROW_PREA;
  assign row_refpb = issue_row_valid && issue_row_op == ROW_REFPB;
  assign row_rfmpb = issue_row_valid && issue_row_op == ROW_RFMPB;
  assign row_refab = issue_row_valid && issue_row_op == ROW_REFAB;
  assign row_bank_command = row_act || row_pre || row_refpb || row_rfmpb;
  assign col_rd = issue_col_valid && issue_col_op == COL_RD;
  assign col_wr = issue_col_valid && issue_col_op != COL_RD;

  logic [BANK_TIMERS-1:0] row_target;
  logic [BANK_TIMERS-1:0] col_target;
  logic [GROUPS-1:0] row_group;
  logic [GROUPS-1:0] col_group;

  always_comb begin
    for (int i = 0; i < BANK_TIMERS; i++) begin
      row_target[i] = issue_row_index == TIMER_INDEX_W'(i);
      col_target[i] = issue_col_index == TIMER_INDEX_W'(i);
    end
    for (int g = 0; g < GROUPS; g++) begin
      row_group[g] = issue_row_index[TIMER_INDEX_W-1:2] == (TIMER_INDEX_W-2)'(g);
      col_group[g] = issue_col_index[TIMER_INDEX_W-1:2] == (TIMER_INDEX_W-2)'(g);
    end
  end

  count_t row_load;
  logic row_load_zero;
  logic row_load_within_rcd;
  logic row_load_within_ras;

  always_comb begin
    case (issue_row_op)
      ROW_ACT: begin
        row_load = ACT_START;
        row_load_zero = 1'b0;
      end
      ROW_REFPB: begin
        row_load = load[T_RFC_PB];
        row_load_zero = load_zero[T_RFC_PB];
      end
      ROW_RFMPB: begin
        row_load = load[T_RFM];
        row_load_zero = load_zero[T_RFM];
      end
      ROW_REFAB: begin
        row_load = load[T_RFC_AB];
        row_load_zero = load_zero[T_RFC_AB];
      end
      default: begin
        row_load = pre_load;
        row_load_zero = pre_load_zero;
      end
    endcase
  end

  assign row_load_within_rcd = row_load <= rcd_threshold;
  assign row_load_within_ras = row_load <= ras_threshold;

  // BANK COUNTERS
  // A PREA acts on open banks only, so the tRFC of a closed bank is kept.
  count_t act_count [BANK_TIMERS];
  count_t pre_count [BANK_TIMERS];
  logic [BANK_TIMERS-1:0] open_next;
  logic [BANK_TIMERS-1:0] act_zero_next;
  logic [BANK_TIMERS-1:0] pre_zero_next;
  logic [BANK_TIMERS-1:0] rcd_done_next;
  logic [BANK_TIMERS-1:0] ras_done_next;
  logic [BANK_TIMERS-1:0] act_reload;

  always_comb begin
    for (int i = 0; i < BANK_TIMERS; i++) begin
      act_reload[i] = (row_bank_command && row_target[i]) || row_refab || (row_prea && bank_open[i]);
      open_next[i] = (row_act && row_target[i]) || (bank_open[i] && !act_reload[i]);
      if (act_reload[i]) begin
        act_zero_next[i] = row_load_zero;
        rcd_done_next[i] = row_load_within_rcd;
        ras_done_next[i] = row_load_within_ras;
      end else begin
        act_zero_next[i] = at_most_one(act_count[i]);
        rcd_done_next[i] = act_count[i] <= rcd_limit;
        ras_done_next[i] = act_count[i] <= ras_limit;
      end
      if (col_wr && col_target[i]) begin
        pre_zero_next[i] = wr_load_zero;
      end else if (col_rd && col_target[i]) begin
        pre_zero_next[i] = at_most_one(pre_count[i]) && load_zero[T_RTP];
      end else begin
        pre_zero_next[i] = at_most_one(pre_count[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < BANK_TIMERS; i++) begin
        act_count[i] <= ACT_START;
        pre_count[i] <= recovery_pre;
      end
      bank_open <= '1;
      ready_col <= '0;
      ready_pre <= '0;
      ready_closed <= '0;
      all_pre_ready <= 1'b0;
      all_closed_ready <= 1'b0;
    end else begin
      for (int i = 0; i < BANK_TIMERS; i++) begin
        if (act_reload[i]) begin
          act_count[i] <= row_load;
        end else begin
          act_count[i] <= decrement(act_count[i]);
        end
        if (col_wr && col_target[i]) begin
          pre_count[i] <= wr_load;
        end else if (col_rd && col_target[i]) begin
          pre_count[i] <= larger(decrement(pre_count[i]), load[T_RTP]);
        end else begin
          pre_count[i] <= decrement(pre_count[i]);
        end
      end
      bank_open <= open_next;
      ready_col <= open_next & rcd_done_next;
      ready_pre <= pre_zero_next & (~open_next | ras_done_next);
      ready_closed <= ~open_next & act_zero_next;
      // Taken from the ready bits a cycle late, since the wide AND does not fit
      // behind the next state. Any command in the issue register clears them
      // for that cycle, which covers what the late bits miss.
      all_pre_ready <= &ready_pre && !issue_col_valid && !row_act;
      all_closed_ready <= &ready_closed && !issue_row_valid && !issue_col_valid;
    end
  end

  // OPEN ROWS
  always_ff @(posedge clk) begin
    for (int i = 0; i < BANK_TIMERS; i++) begin
      if (rst) begin
        open_row[i] <= '0;
      end else if (row_act && row_target[i]) begin
        open_row[i] <= issue_row_address;
      end
    end
  end

  // ACTIVATION COUNTS
  // A reset starts every count at zero, because the REFab of the recovery
  // refreshes every row. One incrementer serves all banks.
  logic [RAA_W-1:0] raa_count [BANK_TIMERS];
  logic [RAA_W-1:0] raa_issued;
  logic [RAA_W-1:0] raa_incremented;
  logic [RAA_W-1:0] raa_threshold;

  assign raa_issued = raa_count[issue_row_index];
  assign raa_incremented = (raa_issued == '1) ? raa_issued : raa_issued + 1'b1;

  always_ff @(posedge clk) begin
    raa_threshold <= (raaimt == '0) ? RAA_W'(1) : raaimt;
  end

  // A new SID_BASE puts other SIDs behind the timer sets, and the stack has
  // kept their counts. Every bank then reads as due until its next RFMpb.
  logic [1:0] sid_base_last;
  logic [BANK_TIMERS-1:0] raa_unknown;

  always_ff @(posedge clk) begin
    sid_base_last <= sid_base;
    for (int i = 0; i < BANK_TIMERS; i++) begin
      if (rst) begin
        raa_count[i] <= '0;
        raa_unknown[i] <= 1'b0;
      end else if (row_rfmpb && row_target[i]) begin
        raa_count[i] <= '0;
        raa_unknown[i] <= 1'b0;
      end else begin
        if (row_act && row_target[i]) begin
          raa_count[i] <= raa_incremented;
        end
        if (sid_base != sid_base_last) begin
          raa_unknown[i] <= 1'b1;
        end
      end
    end
  end

  // The RFMpb in the issue register clears the bank's bit for the next cycle,
  // since its count is reset only by the same edge.
  always_ff @(posedge clk) begin
    for (int i = 0; i < BANK_TIMERS; i++) begin
      if (rst) begin
        rfm_due_bank[i] <= 1'b0;
      end else begin
        rfm_due_bank[i] <= (raa_count[i] >= raa_threshold || raa_unknown[i]) && !(row_rfmpb && row_target[i]);
      end
    end
  end

  // The RFMpb that the issue register holds resets the count, which the lookup
  // of the count does not see yet.
  always_ff @(posedge clk) begin
    if (rst) begin
      rfm_due_at_lookup <= 1'b0;
    end else if (row_rfmpb && issue_row_index == rfm_lookup_index) begin
      rfm_due_at_lookup <= 1'b0;
    end else begin
      rfm_due_at_lookup <= raa_count[rfm_lookup_index] >= raa_threshold || raa_unknown[rfm_lookup_index];
    end
  end

  // BANK GROUP COUNTERS
  count_t ccd_l_count [GROUPS];
  count_t wtr_l_count [GROUPS];
  count_t rrd_l_count [GROUPS];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int g = 0; g < GROUPS; g++) begin
        ccd_l_count[g] <= timing_max[T_CCD_L*W +: W];
        wtr_l_count[g] <= timing_max[T_WTR_L*W +: W];
        rrd_l_count[g] <= timing_max[T_RRD_L*W +: W];
      end
      ccd_l_ok <= '0;
      wtr_l_ok <= '0;
      rrd_l_ok <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (issue_col_valid && col_group[g]) begin
          ccd_l_count[g] <= load[T_CCD_L];
          ccd_l_ok[g] <= load_zero[T_CCD_L];
        end else begin
          ccd_l_count[g] <= decrement(ccd_l_count[g]);
          ccd_l_ok[g] <= at_most_one(ccd_l_count[g]);
        end
        if (col_wr && col_group[g]) begin
          wtr_l_count[g] <= load[T_WTR_L];
          wtr_l_ok[g] <= load_zero[T_WTR_L];
        end else begin
          wtr_l_count[g] <= decrement(wtr_l_count[g]);
          wtr_l_ok[g] <= at_most_one(wtr_l_count[g]);
        end
        if (row_act && row_group[g]) begin
          rrd_l_count[g] <= load[T_RRD_L];
          rrd_l_ok[g] <= load_zero[T_RRD_L];
        end else begin
          rrd_l_count[g] <= decrement(rrd_l_count[g]);
          rrd_l_ok[g] <= at_most_one(rrd_l_count[g]);
        end
      end
    end
  end

  // PSEUDO-CHANNEL COUNTERS
  count_t ccd_s_count;
  count_t wtr_s_count;
  count_t rtw_count;
  count_t rrd_s_count;
  count_t rrefd_count;
  count_t faw_count [4];                           // entry 0 follows the newest ACT

  always_ff @(posedge clk) begin
    if (rst) begin
      ccd_s_count <= timing_max[T_CCD_S*W +: W];
      wtr_s_count <= timing_max[T_WTR_S*W +: W];
      rtw_count <= timing_max[T_RTW*W +: W];
      rrd_s_count <= timing_max[T_RRD_S*W +: W];
      rrefd_count <= timing_max[T_RREFD*W +: W];
      for (int k = 0; k < 4; k++) begin
        faw_count[k] <= timing_max[T_FAW*W +: W];
      end
      ccd_s_ok <= 1'b0;
      wtr_s_ok <= 1'b0;
      rtw_ok <= 1'b0;
      rrd_s_ok <= 1'b0;
      rrefd_ok <= 1'b0;
      faw_ok_after_act <= 1'b0;
      faw_ok <= 1'b0;
    end else begin
      if (issue_col_valid) begin
        ccd_s_count <= load[T_CCD_S];
        ccd_s_ok <= load_zero[T_CCD_S];
      end else begin
        ccd_s_count <= decrement(ccd_s_count);
        ccd_s_ok <= at_most_one(ccd_s_count);
      end

      if (col_wr) begin
        wtr_s_count <= load[T_WTR_S];
        wtr_s_ok <= load_zero[T_WTR_S];
      end else begin
        wtr_s_count <= decrement(wtr_s_count);
        wtr_s_ok <= at_most_one(wtr_s_count);
      end

      if (col_rd) begin
        rtw_count <= load[T_RTW];
        rtw_ok <= load_zero[T_RTW];
      end else begin
        rtw_count <= decrement(rtw_count);
        rtw_ok <= at_most_one(rtw_count);
      end

      if (row_act) begin
        rrd_s_count <= load[T_RRD_S];
        rrd_s_ok <= load_zero[T_RRD_S];
      end else begin
        rrd_s_count <= decrement(rrd_s_count);
        rrd_s_ok <= at_most_one(rrd_s_count);
      end

      if (row_refpb) begin
        rrefd_count <= load[T_RREFD];
        rrefd_ok <= load_zero[T_RREFD];
      end else begin
        rrefd_count <= decrement(rrefd_count);
        rrefd_ok <= at_most_one(rrefd_count);
      end

      // tFAW: the four newest ACTs, the oldest of them in entry 3
      if (row_act) begin
        faw_count[0] <= load[T_FAW];
        for (int k = 1; k < 4; k++) begin
          faw_count[k] <= decrement(faw_count[k-1]);
        end
        faw_ok_after_act <= at_most_one(faw_count[1]);
        faw_ok <= at_most_one(faw_count[2]);
      end else begin
        for (int k = 0; k < 4; k++) begin
          faw_count[k] <= decrement(faw_count[k]);
        end
        faw_ok_after_act <= at_most_one(faw_count[2]);
        faw_ok <= at_most_one(faw_count[3]);
      end
    end
  end

  // ACT DISTANCES FOR IDLE
  // The counter of an open bank starts from ACT_START, so the idle check takes
  // the end of tRC, tRCD and tRAS of every open row from one counter that
  // follows the latest of them.
  count_t act_quiet_load;
  count_t act_quiet_count;

  always_ff @(posedge clk) begin
    act_quiet_load <= larger(larger(load[T_RC], load[T_RCD]), load[T_RAS]);
    if (rst) begin
      act_quiet_count <= recovery_pre;
    end else if (row_act) begin
      act_quiet_count <= larger(decrement(act_quiet_count), act_quiet_load);
    end else begin
      act_quiet_count <= decrement(act_quiet_count);
    end
  end

  // IDLE
  // Taken from the counters a cycle late, away from the issue register.
  logic banks_quiet;
  logic groups_quiet;
  logic channel_quiet;

  always_comb begin
    banks_quiet = 1'b1;
    for (int i = 0; i < BANK_TIMERS; i++) begin
      banks_quiet &= (bank_open[i] || act_count[i] == '0) && pre_count[i] == '0;
    end
    groups_quiet = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      groups_quiet &= ccd_l_count[g] == '0 && wtr_l_count[g] == '0 && rrd_l_count[g] == '0;
    end
    channel_quiet = ccd_s_count == '0 && wtr_s_count == '0 && rtw_count == '0 && rrd_s_count == '0
                    && rrefd_count == '0 && act_quiet_count == '0;
    for (int k = 0; k < 4; k++) begin
      channel_quiet &= faw_count[k] == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      timers_idle <= 1'b0;
    end else begin
      timers_idle <= !issue_row_valid && !issue_col_valid && banks_quiet && groups_quiet && channel_quiet;
    end
  end

endmodule
