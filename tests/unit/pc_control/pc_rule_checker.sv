// Stack-side checker of the timing rules and the stream order at the issue register of pc_control.
module pc_rule_checker
  import hte_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [TIMING_PARAMS*TIMING_W-1:0] timing,
  input  logic [1:0] sid_base,
  input  logic refresh_enable,
  input  logic refresh_all_bank,
  input  logic [3:0] postpone_limit,
  input  logic [10:0] raaimt,
  input  int tick_period,
  input  logic refresh_tick,
  input  logic fail_hold,
  input  logic ready,
  input  logic drained,
  input  logic row_valid,
  input  stream_row_t row,
  input  logic col_valid,
  input  stream_col_t col,
  input  logic issue_row_valid,
  input  dfi_row_cmd_t issue_row,
  input  logic issue_col_valid,
  input  stream_col_t issue_col
);

  localparam int GROUPS = BANK_TIMERS / 4;
  localparam int STACK_BANKS = (1 << SID_W) * BANKS_PER_SID;
  localparam longint LONG_AGO = -1000000;

  typedef struct {
    stream_row_t word;
    int bank;
    longint taken;
  } row_record_t;

  typedef struct {
    stream_col_t word;
    int bank;
    longint taken;
  } col_record_t;

  // STATISTICS
  int errors = 0;
  int count_act = 0;
  int count_pre = 0;
  int count_prea = 0;
  int count_refpb = 0;
  int count_refab = 0;
  int count_rfm = 0;
  int count_rd = 0;
  int count_wr = 0;
  longint now = 0;
  real widest_gap = 0.0;                           // in ticks, against the window in ticks
  int widest_window = 0;

  // STACK STATE
  logic bank_open [BANK_TIMERS];
  logic [ROW_W-1:0] bank_row [BANK_TIMERS];
  longint last_act [BANK_TIMERS];
  longint last_pre [BANK_TIMERS];
  longint last_rd [BANK_TIMERS];
  longint last_wr [BANK_TIMERS];
  longint last_refpb [BANK_TIMERS];
  longint last_rfm [BANK_TIMERS];
  longint last_refresh [BANK_TIMERS];
  int activations [STACK_BANKS];                  // kept per SID and bank of the stack, whatever SID_BASE says
  logic rfm_unused [STACK_BANKS];                 // RFMpb with no ACT after it
  longint last_col;
  longint last_col_group [GROUPS];
  longint last_rd_any;
  longint last_wr_any;
  longint last_wr_group [GROUPS];
  longint last_act_any;
  int last_act_bank;
  longint last_act_group [GROUPS];
  int last_act_group_bank [GROUPS];
  longint act_times [$];
  longint last_refpb_any;
  longint last_refab;
  longint first_tick;
  int window_ticks;
  int window_period;
  logic hold_before;

  // EXPECTED STREAMS
  row_record_t rows_waiting [$];
  col_record_t cols_waiting [$];

  initial begin
    for (int b = 0; b < BANK_TIMERS; b++) begin
      bank_open[b] = 1'b0;
      bank_row[b] = '0;
      last_act[b] = LONG_AGO;
      last_pre[b] = LONG_AGO;
      last_rd[b] = LONG_AGO;
      last_wr[b] = LONG_AGO;
      last_refpb[b] = LONG_AGO;
      last_rfm[b] = LONG_AGO;
      last_refresh[b] = LONG_AGO;
    end
    for (int k = 0; k < STACK_BANKS; k++) begin
      activations[k] = 0;
      rfm_unused[k] = 1'b0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      last_col_group[g] = LONG_AGO;
      last_wr_group[g] = LONG_AGO;
      last_act_group[g] = LONG_AGO;
      last_act_group_bank[g] = -1;
    end
    last_col = LONG_AGO;
    last_rd_any = LONG_AGO;
    last_wr_any = LONG_AGO;
    last_act_any = LONG_AGO;
    last_act_bank = -1;
    last_refpb_any = LONG_AGO;
    last_refab = LONG_AGO;
    first_tick = -1;
    hold_before = 1'b0;
  end

  function automatic int param(input int p);
    int value;
    value = int'(timing[p*TIMING_W +: TIMING_W]);
    return (value == 0) ? 1 : value;
  endfunction

  // TIMING WRITES
  // A distance that spans a change of its parameter needs only the smaller of the values in
  // effect, so each change keeps the set that it replaced.
  typedef struct {
    longint changed;
    logic [TIMING_PARAMS*TIMING_W-1:0] previous;
  } timing_change_t;

  timing_change_t timing_changes [$];
  logic [TIMING_PARAMS*TIMING_W-1:0] timing_seen;

  function automatic int param_since(input longint since, input int p);
    int value;
    value = param(p);
    for (int i = timing_changes.size() - 1; i >= 0 && timing_changes[i].changed > since; i--) begin
      int earlier;
      earlier = int'(timing_changes[i].previous[p*TIMING_W +: TIMING_W]);
      if (earlier == 0) earlier = 1;
      if (earlier < value) value = earlier;
    end
    return value;
  endfunction

  function automatic int stack_bank(input logic [SID_W-1:0] sid, input logic [BANK_W-1:0] bank);
    return int'(sid) * BANKS_PER_SID + int'(bank);
  endfunction

  function automatic int timer_index(input logic [SID_W-1:0] sid, input logic [BANK_W-1:0] bank);
    return int'(SID_W'(sid - sid_base)) * BANKS_PER_SID + int'(bank);
  endfunction

  function automatic logic sid_in_group(input logic [SID_W-1:0] sid);
    return int'(sid) >= int'(sid_base) && int'(sid) - int'(sid_base) < BANK_TIMERS / BANKS_PER_SID;
  endfunction

  task automatic fail(input string rule);
    errors++;
    $display("%0t ERROR cycle %0d: %s", $time, now, rule);
  endtask

  task automatic at_least(input longint since, input int p, input string rule);
    if (now - since < longint'(param_since(since, p))) begin
      fail($sformatf("%s: %0d cycles, needs %0d", rule, now - since, param_since(since, p)));
    end
  endtask

  // PRECHARGE OF ONE BANK
  task automatic precharge(input int b);
    at_least(last_act[b], T_RAS, $sformatf("tRAS bank %0d", b));
    at_least(last_rd[b], T_RTP, $sformatf("tRTP bank %0d", b));
    at_least(last_wr[b], T_WR, $sformatf("tWR bank %0d", b));
    bank_open[b] = 1'b0;
    last_pre[b] = now;
  endtask

  task automatic check_not_queued(input int b, input string what);
    foreach (rows_waiting[i]) begin
      if (rows_waiting[i].bank == b && rows_waiting[i].taken <= now - 2) begin
        fail($sformatf("%s to bank %0d with a row command queued", what, b));
      end
    end
    foreach (cols_waiting[i]) begin
      if (cols_waiting[i].bank == b && cols_waiting[i].taken <= now - 2) begin
        fail($sformatf("%s to bank %0d with a column command queued", what, b));
      end
    end
  endtask

  // ROW COMMANDS
  task automatic row_command(input dfi_row_cmd_t command);
    int b;
    int g;

    b = timer_index(command.sid, command.bank);
    g = b / 4;
    case (command.op)
      ROW_ACT: begin
        count_act++;
        if (bank_open[b]) fail($sformatf("ACT to open bank %0d", b));
        at_least(last_pre[b], T_RP, $sformatf("tRP bank %0d", b));
        at_least(last_act[b], T_RC, $sformatf("tRC bank %0d", b));
        at_least(last_refpb[b], T_RFC_PB, $sformatf("tRFCpb bank %0d", b));
        at_least(last_rfm[b], T_RFM, $sformatf("tRFM bank %0d", b));
        at_least(last_refab, T_RFC_AB, "tRFCab to ACT");
        if (last_act_bank != b) at_least(last_act_any, T_RRD_S, "tRRD_S");
        if (last_act_group_bank[g] != b) at_least(last_act_group[g], T_RRD_L, "tRRD_L");
        if (act_times.size() >= 4) at_least(act_times[act_times.size() - 4], T_FAW, "tFAW");
        activations[stack_bank(command.sid, command.bank)]++;
        rfm_unused[stack_bank(command.sid, command.bank)] = 1'b0;
        if (activations[stack_bank(command.sid, command.bank)] > int'(raaimt)) begin
          fail($sformatf("SID %0d bank %0d over RAAIMT without RFMpb", command.sid, command.bank));
        end
        act_times.push_back(now);
        if (act_times.size() > 4) void'(act_times.pop_front());
        bank_open[b] = 1'b1;
        bank_row[b] = command.row;
        last_act[b] = now;
        last_act_any = now;
        last_act_bank = b;
        last_act_group[g] = now;
        last_act_group_bank[g] = b;
      end
      ROW_PRE: begin
        count_pre++;
        if (!bank_open[b]) fail($sformatf("PRE to closed bank %0d", b));
        precharge(b);
      end
      ROW_PREA: begin
        count_prea++;
        for (int i = 0; i < BANK_TIMERS; i++) begin
          if (bank_open[i]) precharge(i);
        end
      end
      ROW_REFPB: begin
        count_refpb++;
        if (bank_open[b]) fail($sformatf("REFpb to open bank %0d", b));
        at_least(last_pre[b], T_RP, $sformatf("tRP to REFpb bank %0d", b));
        at_least(last_refpb_any, T_RREFD, "tRREFD");
        at_least(last_refab, T_RFC_AB, "tRFCab to REFpb");
        at_least(last_refpb[b], T_RFC_PB, $sformatf("tRFCpb to REFpb bank %0d", b));
        check_not_queued(b, "REFpb");
        if (first_tick >= 0 && real'(now - last_refresh[b]) / real'(window_period) > widest_gap) begin
          widest_gap = real'(now - last_refresh[b]) / real'(window_period);
          widest_window = window_ticks;
        end
        last_refpb[b] = now;
        last_refpb_any = now;
        last_refresh[b] = now;
      end
      ROW_RFMPB: begin
        count_rfm++;
        if (bank_open[b]) fail($sformatf("RFMpb to open bank %0d", b));
        at_least(last_pre[b], T_RP, $sformatf("tRP to RFMpb bank %0d", b));
        at_least(last_refab, T_RFC_AB, "tRFCab to RFMpb");
        if (rfm_unused[stack_bank(command.sid, command.bank)]) begin
          fail($sformatf("second RFMpb to SID %0d bank %0d with no ACT between", command.sid, command.bank));
        end
        activations[stack_bank(command.sid, command.bank)] = 0;
        rfm_unused[stack_bank(command.sid, command.bank)] = 1'b1;
        last_rfm[b] = now;
      end
      ROW_REFAB: begin
        count_refab++;
        at_least(last_refab, T_RFC_AB, "tRFCab to REFab");
        for (int i = 0; i < BANK_TIMERS; i++) begin
          if (bank_open[i]) fail($sformatf("REFab with bank %0d open", i));
          at_least(last_pre[i], T_RP, $sformatf("tRP to REFab bank %0d", i));
          at_least(last_refpb[i], T_RFC_PB, $sformatf("tRFCpb to REFab bank %0d", i));
          at_least(last_rfm[i], T_RFM, $sformatf("tRFM to REFab bank %0d", i));
          last_refresh[i] = now;
        end
        last_refab = now;
      end
      default: fail($sformatf("row command code %0d", command.op));
    endcase
  endtask

  // COLUMN COMMANDS
  task automatic col_command(input stream_col_t command);
    int b;
    int g;

    b = timer_index(command.sid, command.bank);
    g = b / 4;
    if (!bank_open[b]) fail($sformatf("column to closed bank %0d", b));
    else if (bank_row[b] != command.row) fail($sformatf("column to bank %0d row %0d, open row %0d", b, command.row, bank_row[b]));
    at_least(last_act[b], T_RCD, $sformatf("tRCD bank %0d", b));
    at_least(last_col, T_CCD_S, "tCCD_S");
    at_least(last_col_group[g], T_CCD_L, "tCCD_L");
    if (command.op == COL_RD) begin
      count_rd++;
      at_least(last_wr_any, T_WTR_S, "tWTR_S");
      at_least(last_wr_group[g], T_WTR_L, "tWTR_L");
      if (hold_before) fail("RD issued under fail_hold");
      last_rd[b] = now;
      last_rd_any = now;
    end else begin
      count_wr++;
      at_least(last_rd_any, T_RTW, "tRTW");
      last_wr[b] = now;
      last_wr_any = now;
      last_wr_group[g] = now;
    end
    last_col = now;
    last_col_group[g] = now;

    // Within a step the sequence numbers rise, and a queued PREA names the last column before it.
    foreach (rows_waiting[i]) begin
      if (rows_waiting[i].word.op == ROW_PREA && $signed(SEQ_W'(command.seq - rows_waiting[i].word.last_col_seq)) > 0) begin
        fail($sformatf("column %0d issued ahead of the PREA after column %0d", command.seq,
                       rows_waiting[i].word.last_col_seq));
      end
    end
  endtask

  // STREAM ORDER
  task automatic match_row(input dfi_row_cmd_t command);
    row_record_t expected;

    if (rows_waiting.size() == 0) begin
      fail($sformatf("row command %0d that the stream did not send", command.op));
      return;
    end
    expected = rows_waiting.pop_front();
    if (expected.word.op != command.op
        || (command.op != ROW_PREA && (expected.word.sid != command.sid || expected.word.bank != command.bank))
        || (command.op == ROW_ACT && expected.word.row != command.row)) begin
      fail($sformatf("row command out of stream order: op %0d sid %0d bank %0d", command.op, command.sid, command.bank));
    end
    if (command.op == ROW_ACT) return;
    foreach (cols_waiting[i]) begin
      if (cols_waiting[i].word.seq == expected.word.last_col_seq
          && (command.op == ROW_PREA || cols_waiting[i].bank == expected.bank)) begin
        fail($sformatf("precharge before its column %0d", expected.word.last_col_seq));
      end
    end
  endtask

  task automatic match_col(input stream_col_t command);
    col_record_t expected;

    if (cols_waiting.size() == 0) begin
      fail("column command that the stream did not send");
      return;
    end
    expected = cols_waiting.pop_front();
    if (expected.word != command) begin
      fail($sformatf("column out of order: seq %0d, expected %0d", command.seq, expected.word.seq));
    end
  endtask

  // REFRESH WINDOW
  task automatic refresh_window();
    longint window;

    // A change of the settings starts the window anew.
    if (!refresh_enable || refresh_all_bank || tick_period == 0 || tick_period != window_period
        || BANK_TIMERS + 2 * int'(postpone_limit) != window_ticks) begin
      first_tick = -1;
      window_period = tick_period;
      window_ticks = BANK_TIMERS + 2 * int'(postpone_limit);
      return;
    end
    if (refresh_tick && first_tick < 0) begin
      first_tick = now;
      for (int b = 0; b < BANK_TIMERS; b++) begin
        last_refresh[b] = now;
      end
    end
    if (first_tick < 0) return;
    window = longint'(window_ticks) * longint'(window_period);
    for (int b = 0; b < BANK_TIMERS; b++) begin
      if (now - last_refresh[b] == window + 1) begin
        fail($sformatf("bank %0d not refreshed within %0d cycles", b, window));
      end
    end
  endtask

  // DRAINED
  // Drained claims that no word taken earlier is still queued and that every bank timer and the
  // tFAW window have run out. Each command extends the quiet time by its own distances, taken from
  // the timing set of its cycle.
  longint quiet_until = 0;
  string quiet_cause = "";

  task automatic keep_quiet(input int p, input string what);
    if (now + longint'(param(p)) > quiet_until) begin
      quiet_until = now + longint'(param(p));
      quiet_cause = what;
    end
  endtask

  task automatic extend_quiet(input logic row_valid_now, input dfi_row_cmd_t row_command_now,
                              input logic col_valid_now, input stream_col_t col_command_now);
    if (row_valid_now) begin
      case (row_command_now.op)
        ROW_ACT: begin
          keep_quiet(T_RC, "ACT (tRC)");
          keep_quiet(T_RAS, "ACT (tRAS)");
          keep_quiet(T_RCD, "ACT (tRCD)");
          keep_quiet(T_FAW, "ACT (tFAW)");
        end
        ROW_PRE, ROW_PREA: keep_quiet(T_RP, "PRE");
        ROW_REFPB: keep_quiet(T_RFC_PB, "REFpb");
        ROW_RFMPB: keep_quiet(T_RFM, "RFMpb");
        ROW_REFAB: keep_quiet(T_RFC_AB, "REFab");
        default: ;
      endcase
    end
    if (col_valid_now) begin
      keep_quiet(col_command_now.op == COL_RD ? T_RTP : T_WR, col_command_now.op == COL_RD ? "RD (tRTP)" : "WR (tWR)");
    end
  endtask

  task automatic check_drained();
    if (!ready) fail("drained during recovery");
    foreach (rows_waiting[i]) begin
      if (rows_waiting[i].taken < now) fail("drained with a row word queued");
    end
    foreach (cols_waiting[i]) begin
      if (cols_waiting[i].taken < now) fail("drained with a column word queued");
    end
    if (now < quiet_until) begin
      fail($sformatf("drained %0d cycles before the timer of %s ran out", quiet_until - now, quiet_cause));
    end
  endtask

  // EACH CYCLE
  logic [1:0] sid_base_seen = '0;

  always @(posedge clk) begin
    now++;
    if (!$isunknown(timing_seen) && timing !== timing_seen) begin
      timing_change_t change;
      change.changed = now;
      change.previous = timing_seen;
      timing_changes.push_back(change);
      if (timing_changes.size() > 256) void'(timing_changes.pop_front());
    end
    timing_seen = timing;
    // The counts of the SIDs that a new SID_BASE brings in are unknown to the PC, so an RFMpb
    // may then go to a bank that had no ACT since its last one.
    if (sid_base !== sid_base_seen) begin
      for (int k = 0; k < STACK_BANKS; k++) rfm_unused[k] = 1'b0;
    end
    sid_base_seen = sid_base;
    if (!rst && drained) check_drained();
    extend_quiet(issue_row_valid, issue_row, issue_col_valid, issue_col);
    if (rst) begin
      rows_waiting.delete();
      cols_waiting.delete();
    end else begin
      if (issue_row_valid) begin
        row_command(issue_row);
        if (ready && (issue_row.op == ROW_ACT || issue_row.op == ROW_PRE || issue_row.op == ROW_PREA)) begin
          match_row(issue_row);
        end
      end
      if (issue_col_valid) begin
        if (!ready) fail("column issued during recovery");
        col_command(issue_col);
        match_col(issue_col);
      end
      if (row_valid && (row.op == ROW_PREA || ((row.op == ROW_ACT || row.op == ROW_PRE) && sid_in_group(row.sid)))) begin
        row_record_t entry;

        entry.word = row;
        entry.bank = (row.op == ROW_PREA) ? -1 : timer_index(row.sid, row.bank);
        entry.taken = now;
        rows_waiting.push_back(entry);
      end
      if (col_valid && (col.op == COL_RD || col.op == COL_WR) && sid_in_group(col.sid)) begin
        col_record_t entry;

        entry.word = col;
        entry.bank = timer_index(col.sid, col.bank);
        entry.taken = now;
        cols_waiting.push_back(entry);
      end
    end
    refresh_window();
    hold_before = fail_hold;
  end

  function automatic int pending();
    return rows_waiting.size() + cols_waiting.size();
  endfunction

endmodule
