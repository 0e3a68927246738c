// Unit testbench of pc_control: directed cases against the stack-side rule checker.

module tb_pc_control;
  import hte_pkg::*;

  // DEFAULT TIMING, HIGH AND LOW BIN
  localparam int HI [TIMING_PARAMS] = '{16, 36, 16, 52, 4, 20, 1, 2, 2, 4, 3, 6, 4, 18, 176, 308, 9, 176, 24, 4};
  localparam int LO [TIMING_PARAMS] = '{12, 27, 12, 39, 3, 15, 1, 2, 2, 3, 3, 5, 4, 14, 128, 224, 7, 128, 18, 3};
  localparam int TIMEOUT = 20000;
  localparam int RFM_TICK = 216;                  // about the longest stall of this bench's generator over P = 8

  // SID GROUP
  // The timer sets cover GROUP_SIDS SIDs from SID_BASE, and traffic uses at most the stack's SIDs.
  localparam int GROUP_SIDS = BANK_TIMERS / BANKS_PER_SID;
  localparam int TRAFFIC_SIDS = (GROUP_SIDS < SIDS) ? GROUP_SIDS : SIDS;
  localparam int LAST_SID = TRAFFIC_SIDS - 1;

  // CLOCK
  logic clk = 1'b0;
  always #1 clk = ~clk;

  // DUT
  logic rst;
  logic [TIMING_PARAMS*TIMING_W-1:0] timing;
  logic [TIMING_PARAMS*TIMING_W-1:0] timing_max;
  logic refresh_enable;
  logic refresh_all_bank;
  logic [3:0] postpone_limit;
  logic [10:0] raaimt;
  logic [1:0] sid_base;
  logic refresh_tick;
  logic fail_hold;
  logic row_valid;
  stream_row_t row;
  logic col_valid;
  stream_col_t col;
  logic row_credit;
  logic col_credit;
  logic maint_req;
  logic maint_ack;
  logic issue_row_valid;
  dfi_row_cmd_t issue_row;
  logic issue_col_valid;
  stream_col_t issue_col;
  logic drained;
  logic busy;
  logic ready;
  logic sid_error;
  int tick_period;

  // SETTINGS
  // The sequence sets these on the rising edge, and the inputs follow on the falling one.
  logic rst_setting;
  logic hold_setting;
  logic [TIMING_PARAMS*TIMING_W-1:0] timing_setting;
  logic refresh_enable_setting;
  logic refresh_all_bank_setting;
  logic [3:0] postpone_limit_setting;
  logic [10:0] raaimt_setting;
  logic [1:0] sid_base_setting;

  assign timing_max = timing_set(HI);

  always @(negedge clk) begin
    rst <= rst_setting;
    timing <= timing_setting;
    refresh_enable <= refresh_enable_setting;
    refresh_all_bank <= refresh_all_bank_setting;
    postpone_limit <= postpone_limit_setting;
    raaimt <= raaimt_setting;
    sid_base <= sid_base_setting;
  end

  pc_control dut (
    .clk(clk),
    .rst(rst),
    .timing(timing),
    .timing_max(timing_max),
    .refresh_enable(refresh_enable),
    .refresh_all_bank(refresh_all_bank),
    .postpone_limit(postpone_limit),
    .raaimt(raaimt),
    .sid_base(sid_base),
    .refresh_tick(refresh_tick),
    .fail_hold(fail_hold),
    .row_valid(row_valid),
    .row(row),
    .col_valid(col_valid),
    .col(col),
    .row_credit(row_credit),
    .col_credit(col_credit),
    .maint_req(maint_req),
    .maint_ack(maint_ack),
    .issue_row_valid(issue_row_valid),
    .issue_row(issue_row),
    .issue_col_valid(issue_col_valid),
    .issue_col(issue_col),
    .drained(drained),
    .busy(busy),
    .ready(ready),
    .sid_error(sid_error)
  );

  pc_rule_checker rules (
    .clk(clk),
    .rst(rst),
    .timing(timing),
    .sid_base(sid_base),
    .refresh_enable(refresh_enable),
    .refresh_all_bank(refresh_all_bank),
    .postpone_limit(postpone_limit),
    .raaimt(raaimt),
    .tick_period(tick_period),
    .refresh_tick(refresh_tick),
    .fail_hold(fail_hold),
    .ready(ready),
    .drained(drained),
    .row_valid(row_valid),
    .row(row),
    .col_valid(col_valid),
    .col(col),
    .issue_row_valid(issue_row_valid),
    .issue_row(issue_row),
    .issue_col_valid(issue_col_valid),
    .issue_col(issue_col)
  );

  int failures = 0;

  task automatic expect_true(input logic condition, input string what);
    if (!condition) begin
      failures++;
      $display("%0t ERROR %s", $time, what);
    end
  endtask

  function automatic logic [TIMING_PARAMS*TIMING_W-1:0] timing_set(input int values [TIMING_PARAMS]);
    logic [TIMING_PARAMS*TIMING_W-1:0] packed_set;

    for (int p = 0; p < TIMING_PARAMS; p++) begin
      packed_set[p*TIMING_W +: TIMING_W] = TIMING_W'(values[p]);
    end
    return packed_set;
  endfunction

  // STREAM SENDER
  stream_row_t row_fifo [$];
  stream_col_t col_fifo [$];
  int row_credits;
  int col_credits;

  // Inputs change on the falling edge, so a word can meet the first rising
  // edge after a reset.
  always @(negedge clk) begin
    if (rst_setting) begin
      row_credits = 8;
      col_credits = 8;
      row_valid <= 1'b0;
      col_valid <= 1'b0;
    end else begin
      row_credits += int'(row_credit);
      col_credits += int'(col_credit);
      if (row_fifo.size() > 0 && row_credits > 0) begin
        row <= row_fifo.pop_front();
        row_valid <= 1'b1;
        row_credits--;
      end else begin
        row_valid <= 1'b0;
      end
      if (col_fifo.size() > 0 && col_credits > 0) begin
        col <= col_fifo.pop_front();
        col_valid <= 1'b1;
        col_credits--;
      end else begin
        col_valid <= 1'b0;
      end
    end
  end

  // REFRESH TICKS
  int tick_count = 0;
  int tick_phase = 0;

  always @(negedge clk) begin
    if (tick_period > 0 && tick_phase >= tick_period - 1) begin
      refresh_tick <= 1'b1;
      tick_phase = 0;
      tick_count++;
    end else begin
      refresh_tick <= 1'b0;
      tick_phase++;
    end
  end

  // FAIL HOLD PULSES
  // The merge buffer drains on its own, so the hold falls whatever the stream does.
  logic hold_pulses = 1'b0;
  logic hold_pulse = 1'b0;
  int hold_state = 5;

  always @(negedge clk) begin
    if (hold_pulses) begin
      hold_state = hold_state * 1103515245 + 12345;
      if (!hold_pulse && ((hold_state >>> 16) & 255) == 0) hold_pulse = 1'b1;
      else if (hold_pulse && ((hold_state >>> 16) & 31) == 0) hold_pulse = 1'b0;
    end else begin
      hold_pulse = 1'b0;
    end
    fail_hold <= hold_setting || hold_pulse;
  end

  // MONITORS
  longint cycle = 0;
  longint col_times [$];
  longint act_times [$];
  longint last_prea_time = -1;
  longint last_refab_time = -1;
  longint last_refpb_time = -1;
  longint ready_time = -1;
  int refpb_count = 0;
  int refab_count = 0;
  int rfm_count = 0;
  int maint_requests = 0;
  int maint_acks = 0;
  int sid_errors = 0;
  logic ack_seen = 1'b0;
  logic ready_before = 1'b0;
  logic maint_before = 1'b0;
  logic maint_before_ack = 1'b0;
  logic prea_since_request = 1'b0;
  longint request_time = -1;
  longint longest_stall = 0;
  logic [BANK_TIMERS-1:0] rfm_waiting = '0;
  logic [BANK_TIMERS-1:0] rfm_passed = '0;
  int early_rfm_count = 0;

  always @(posedge clk) begin
    cycle++;
    if (issue_col_valid) col_times.push_back(cycle);
    if (issue_row_valid) begin
      case (issue_row.op)
        ROW_ACT: act_times.push_back(cycle);
        ROW_PREA: last_prea_time = cycle;
        ROW_REFAB: begin
          last_refab_time = cycle;
          refab_count++;
        end
        ROW_REFPB: begin
          last_refpb_time = cycle;
          refpb_count++;
        end
        ROW_RFMPB: rfm_count++;
        default: ;
      endcase
    end

    // An ACT of another bank between an RFMpb and the ACT that it serves shows that the RFMpb went
    // ahead of its ACT, since an ACT at the queue head holds back every later one.
    if (issue_row_valid && issue_row.op == ROW_ACT) begin
      int b;

      b = index_of(int'(issue_row.sid), int'(issue_row.bank));
      if (rfm_waiting[b] && rfm_passed[b]) early_rfm_count++;
      rfm_waiting[b] = 1'b0;
      rfm_passed = rfm_passed | rfm_waiting;
    end
    if (issue_row_valid && issue_row.op == ROW_RFMPB) begin
      int b;

      b = index_of(int'(issue_row.sid), int'(issue_row.bank));
      rfm_waiting[b] = 1'b1;
      rfm_passed[b] = 1'b0;
    end
    if (issue_row_valid && issue_row.op == ROW_PREA) begin
      rfm_waiting = '0;
    end

    // Stall: from a maintenance request to the first REFpb after it
    if (maint_req && !maint_before) request_time = cycle;
    if (request_time >= 0 && issue_row_valid && issue_row.op == ROW_REFPB) begin
      if (cycle - request_time > longest_stall) longest_stall = cycle - request_time;
      request_time = -1;
    end
    if (ready && !ready_before) ready_time = cycle;
    ready_before = ready;
    if (maint_req && !maint_before) maint_requests++;
    maint_before = maint_req;
    if (maint_req && !maint_before_ack) prea_since_request = 1'b0;
    if (maint_req && issue_row_valid && issue_row.op == ROW_PREA) prea_since_request = 1'b1;
    maint_before_ack = maint_req;
    if (maint_ack) begin
      maint_acks++;
      ack_seen = 1'b1;
      expect_true(maint_req, "maint_ack without maint_req");
      expect_true(prea_since_request, "maint_ack before a PREA");
    end
    if (sid_error) sid_errors++;
    if (!rst && cycle > 2) begin
      expect_true(!$isunknown({issue_row_valid, issue_col_valid, row_credit, col_credit, maint_req, maint_ack, drained,
                               busy, ready, sid_error}), "control output unknown");
      if (issue_row_valid) expect_true(!$isunknown(issue_row), "row command unknown");
      if (issue_col_valid) expect_true(!$isunknown(issue_col), "column command unknown");
    end
  end

  // GENERATOR
  // Opens rows ahead of their columns, closes a row with a PRE that names its
  // last column, and answers a maintenance request at the next row boundary.
  int open_row_of [BANK_TIMERS];
  int last_seq_of [BANK_TIMERS];
  logic [SEQ_W-1:0] next_seq;
  logic [SEQ_W-1:0] last_seq;
  logic answer_maintenance = 1'b1;

  task automatic generator_reset();
    for (int b = 0; b < BANK_TIMERS; b++) begin
      open_row_of[b] = -1;
      last_seq_of[b] = -1;
    end
    next_seq = '0;
    last_seq = '1;
  endtask

  // A bank outside the timer sets would alias another bank's entry in these arrays, so it stops the bench.
  function automatic int index_of(input int sid, input int bank);
    int index;

    index = (sid - int'(sid_base)) * BANKS_PER_SID + bank;
    if (index < 0 || index >= BANK_TIMERS) begin
      $fatal(1, "SID %0d bank %0d is outside the timer sets at base %0d", sid, bank, sid_base);
    end
    return index;
  endfunction

  task automatic send_row(input logic [ROW_OP_W-1:0] op, input int sid, input int bank, input int address,
                          input logic [SEQ_W-1:0] last_col);
    stream_row_t word;

    word.op = op;
    word.sid = SID_W'(sid);
    word.bank = BANK_W'(bank);
    word.row = ROW_W'(address);
    word.last_col_seq = last_col;
    row_fifo.push_back(word);
  endtask

  task automatic send_col(input logic [COL_OP_W-1:0] op, input int sid, input int bank, input int address, input int column);
    stream_col_t word;

    word.op = op;
    word.sid = SID_W'(sid);
    word.bank = BANK_W'(bank);
    word.row = ROW_W'(address);
    word.col = COL_W'(column);
    word.pattern = PATTERN_W'(column % 6);
    word.invert = column[0];
    word.seq = next_seq;
    col_fifo.push_back(word);
    last_seq = next_seq;
    next_seq++;
  endtask

  task automatic close_all();
    send_row(ROW_PREA, 0, 0, 0, last_seq);
    for (int b = 0; b < BANK_TIMERS; b++) begin
      open_row_of[b] = -1;
    end
  endtask

  task automatic serve_maintenance();
    int waited;

    if (answer_maintenance && maint_req) begin
      ack_seen = 1'b0;
      close_all();
      waited = 0;
      while (!ack_seen && waited < TIMEOUT) begin
        @(posedge clk);
        waited++;
      end
      expect_true(ack_seen, "maintenance not acknowledged");
      if (!ack_seen) $fatal(1, "stopped at a maintenance request");
    end
  endtask

  task automatic access(input logic [COL_OP_W-1:0] op, input int sid, input int bank, input int address, input int column);
    int b;
    int waited;

    b = index_of(sid, bank);
    waited = 0;
    while ((row_fifo.size() >= 6 || col_fifo.size() >= 6) && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= TIMEOUT) begin
      $display("  waiting rows %0d columns %0d, maint_req %0b, fail_hold %0b", row_fifo.size(), col_fifo.size(), maint_req, fail_hold);
      $fatal(1, "stream stopped");
    end
    if (open_row_of[b] != address) begin
      serve_maintenance();
      if (open_row_of[b] >= 0) begin
        send_row(ROW_PRE, sid, bank, 0, SEQ_W'(last_seq_of[b]));
      end
      send_row(ROW_ACT, sid, bank, address, '0);
      open_row_of[b] = address;
    end
    send_col(op, sid, bank, address, column);
    last_seq_of[b] = int'(last_seq);
  endtask

  // Opens rows before their first column, as the generator's look-ahead does.
  task automatic open_ahead(input int sid, input int address, input int banks);
    for (int i = 0; i < banks; i++) begin
      int b;
      int bank;

      bank = (i % 4) * 4 + i / 4;
      b = index_of(sid, bank);
      if (open_row_of[b] != address) begin
        if (open_row_of[b] >= 0) begin
          send_row(ROW_PRE, sid, bank, 0, SEQ_W'(last_seq_of[b]));
        end
        send_row(ROW_ACT, sid, bank, address, '0);
        open_row_of[b] = address;
      end
    end
  endtask

  // Ends a step: PREA, then everything issued and the queues empty.
  task automatic step_end();
    int waited;

    close_all();
    waited = 0;
    while ((row_fifo.size() > 0 || col_fifo.size() > 0 || rules.pending() > 0) && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
      if (maint_req) serve_maintenance();
    end
    expect_true(waited < TIMEOUT, "step did not drain");
    if (waited >= TIMEOUT) begin
      $display("  waiting rows %0d columns %0d, maint_req %0b, ready %0b", row_fifo.size(), col_fifo.size(), maint_req, ready);
      $fatal(1, "stopped at a step that did not drain");
    end
    next_seq = '0;
    last_seq = '1;
    repeat (4) @(posedge clk);
  endtask

  task automatic run_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reset_dut(input int cycles);
    rst_setting = 1'b1;
    run_cycles(cycles);
    row_fifo.delete();
    col_fifo.delete();
    generator_reset();
    rst_setting = 1'b0;
  endtask

  task automatic wait_ready();
    int waited;

    waited = 0;
    while (!ready && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    expect_true(ready, "recovery did not finish");
  endtask

  // Columns per cycle over the columns issued from position first on.
  task automatic report_rate(input string name, input int first, input int count);
    longint span;

    span = col_times[first + count - 1] - col_times[first];
    $display("FIGURE %s %0d columns in %0d cycles", name, count, span + 1);
    expect_true(span == longint'(count) - 1, $sformatf("%s not one column per cycle", name));
  endtask

  // PHASES
  task automatic phase_recovery();
    longint prea_time;

    $display("PHASE at %0d: recovery after reset", cycle);
    reset_dut(4);
    wait_ready();
    @(posedge clk);
    prea_time = last_prea_time;
    expect_true(prea_time > 0 && last_refab_time > prea_time, "recovery sends PREA and then REFab");
    expect_true(ready_time - last_refab_time == longint'(RL_MAX) + 1, $sformatf("ready %0d cycles after REFab", ready_time - last_refab_time));
    $display("  PREA at %0d, REFab at %0d, ready at %0d", prea_time, last_refab_time, ready_time);
  endtask

  task automatic phase_element_change();
    int first;

    $display("PHASE at %0d: write element ending on bank 15, read element from bank 0", cycle);
    first = col_times.size() + 32;
    for (int c = 0; c < 2; c++) begin
      for (int b = 0; b < 16; b++) begin
        access(COL_WR, 0, b, 5, c);
      end
    end
    for (int b = 0; b < 16; b++) begin
      access(COL_RD, 0, b, 5, 0);
    end
    step_end();
    $display("  last WR to first RD: %0d cycles", col_times[first] - col_times[first - 1]);
    expect_true(col_times[first] - col_times[first - 1] == longint'(HI[T_WTR_S]), "RD follows the WR after exactly tWTR_S");
  endtask

  task automatic phase_step_start();
    int first;
    int order [8] = '{0, 4, 8, 12, 1, 5, 9, 13};

    $display("PHASE at %0d: eight ACTs at a step start", cycle);
    run_cycles(100);
    first = act_times.size();
    foreach (order[i]) begin
      access(COL_RD, 0, order[i], 7, i);
    end
    step_end();
    for (int i = 1; i < 4; i++) begin
      expect_true(act_times[first + i] - act_times[first + i - 1] == longint'(HI[T_RRD_S]), "ACTs of other groups tRRD_S apart");
    end
    run_cycles(100);
    for (int i = 0; i < 4; i++) begin
      access(COL_WR, LAST_SID, i, 8, i);
    end
    step_end();
    for (int i = 1; i < 4; i++) begin
      expect_true(act_times[first + 8 + i] - act_times[first + 7 + i] == longint'(HI[T_RRD_L]), "ACTs of one group tRRD_L apart");
    end
    expect_true(act_times[first + 4] - act_times[first] == longint'(HI[T_FAW]), "fifth ACT exactly tFAW after the first");
    $display("  ACT times from the first: %0d %0d %0d %0d %0d %0d %0d %0d", 0, act_times[first + 1] - act_times[first],
             act_times[first + 2] - act_times[first], act_times[first + 3] - act_times[first],
             act_times[first + 4] - act_times[first], act_times[first + 5] - act_times[first],
             act_times[first + 6] - act_times[first], act_times[first + 7] - act_times[first]);
  endtask

  task automatic phase_same_group();
    int first;

    $display("PHASE at %0d: columns within one bank group, then across two", cycle);
    for (int b = 0; b < 4; b++) begin
      access(COL_RD, 0, b, 9, 0);
    end
    run_cycles(80);
    first = col_times.size();
    for (int i = 0; i < 16; i++) begin
      access(COL_RD, 0, i % 4, 9, i);
    end
    for (int i = 0; i < 16; i++) begin
      access(COL_WR, 1, (i % 2) * 4, 9, i);
    end
    step_end();
    for (int i = 1; i < 16; i++) begin
      expect_true(col_times[first + i] - col_times[first + i - 1] == longint'(HI[T_CCD_L]), "same-group columns tCCD_L apart");
      expect_true(col_times[first + 16 + i] - col_times[first + 15 + i] == 1, "columns of two groups back to back");
    end
  endtask

  task automatic phase_fail_hold();
    longint hold_start;
    longint hold_end;
    longint pre_c_time;
    longint pre_a_time;
    int count_before;

    $display("PHASE at %0d: PRE queued before its last RD, fail_hold raised", cycle);
    hold_setting = 1'b1;
    @(posedge clk);
    hold_start = cycle;
    count_before = rules.count_pre;
    send_row(ROW_ACT, 1, 4, 11, '0);
    send_row(ROW_ACT, 0, 6, 11, '0);
    send_row(ROW_ACT, 0, 2, 11, '0);
    send_col(COL_WR, 1, 4, 11, 0);
    send_row(ROW_PRE, 1, 4, 0, last_seq);
    send_row(ROW_ACT, 1, 4, 12, '0);
    send_col(COL_RD, 0, 6, 11, 1);
    send_col(COL_RD, 0, 2, 11, 2);
    send_col(COL_RD, 0, 2, 11, 3);
    send_row(ROW_PRE, 0, 2, 0, last_seq);
    send_row(ROW_ACT, 0, 2, 12, '0);
    send_col(COL_WR, 1, 4, 12, 4);
    send_col(COL_RD, 0, 2, 12, 5);
    run_cycles(150);
    expect_true(rules.count_pre == count_before + 1, "PRE of the other bank issues under fail_hold, the held row's PRE waits");
    pre_c_time = cycle;
    hold_setting = 1'b0;
    @(posedge clk);
    hold_end = cycle;
    open_row_of[index_of(1, 4)] = 12;
    open_row_of[index_of(0, 2)] = 12;
    open_row_of[index_of(0, 6)] = 11;
    step_end();
    pre_a_time = cycle;
    $display("  hold from %0d to %0d, step drained at %0d", hold_start, hold_end, pre_a_time);
  endtask

  task automatic traffic(input int accesses, input int seed, input int sid_count, input int row_count);
    int state;

    state = seed;
    for (int i = 0; i < accesses; i++) begin
      int sid;
      int bank;
      int address;
      logic [COL_OP_W-1:0] op;

      state = state * 1103515245 + 12345;
      sid = (state >>> 8) & 32'h7fff;
      bank = sid % 16;
      address = (sid / 16) % row_count;
      op = ((sid / 256) % 3 == 0) ? COL_WR : COL_RD;
      sid = (sid / 1024) % sid_count + int'(sid_base);
      access(op, sid, bank, address, i % 32);
    end
  endtask

  task automatic phase_refresh();
    int refpb_before;
    int ticks_before;

    $display("PHASE at %0d: per-bank refresh with queued commands", cycle);
    refpb_before = refpb_count;
    ticks_before = tick_count;
    postpone_limit_setting = 4'd8;
    refresh_enable_setting = 1'b1;
    tick_period = 60;
    traffic(1000, 7, 2, 3);
    step_end();
    run_cycles(600);
    $display("  %0d ticks, %0d REFpb", tick_count - ticks_before, refpb_count - refpb_before);
    expect_true(refpb_count - refpb_before >= tick_count - ticks_before - 8, "owed refresh paid");
  endtask

  task automatic phase_maintenance();
    int requests_before;
    int acks_before;

    $display("PHASE at %0d: maintenance request and acknowledge", cycle);
    requests_before = maint_requests;
    acks_before = maint_acks;
    postpone_limit_setting = 4'd6;
    tick_period = 200;
    for (int r = 0; r < 30; r++) begin
      for (int ba = 0; ba < 4; ba++) begin
        for (int c = 0; c < 32; c++) begin
          for (int bg = 0; bg < 4; bg++) begin
            access(COL_RD, 0, bg * 4 + ba, 20 + r, c);
          end
        end
      end
    end
    step_end();
    run_cycles(200);
    $display("  %0d requests, %0d acknowledges", maint_requests - requests_before, maint_acks - acks_before);
    expect_true(maint_requests > requests_before, "a maintenance request was raised");
    expect_true(maint_requests - requests_before == maint_acks - acks_before, "every request acknowledged");
    expect_true(!maint_req, "no request left open");
  endtask

  task automatic phase_all_bank();
    int refab_before;

    $display("PHASE at %0d: all-bank refresh", cycle);
    refab_before = refab_count;
    refresh_all_bank_setting = 1'b1;
    tick_period = 20;
    run_cycles(BANK_TIMERS * 20 + 50);
    expect_true(refab_count == refab_before + 1, "REFab at once outside a step");
    traffic(600, 11, TRAFFIC_SIDS, 4);
    step_end();
    run_cycles(400);
    $display("  %0d REFab, %0d maintenance requests so far", refab_count - refab_before, maint_requests);
    refresh_all_bank_setting = 1'b0;
    refresh_enable_setting = 1'b0;
    tick_period = 0;
    run_cycles(20);
  endtask

  task automatic phase_rfm();
    int rfm_before;

    $display("PHASE at %0d: RFMpb at RAAIMT", cycle);
    rfm_before = rfm_count;
    raaimt_setting = 11'd3;
    run_cycles(2);
    for (int r = 0; r < 10; r++) begin
      access(COL_RD, 0, 5, 30 + r, 0);
      access(COL_WR, 0, 6, 30 + r, 0);
    end
    step_end();
    $display("  %0d RFMpb", rfm_count - rfm_before);
    expect_true(rfm_count - rfm_before >= 6, "RFMpb before every fourth ACT of a bank");
    raaimt_setting = 11'd1024;
  endtask

  // Every access opens a new row, so each ACT directly follows the PRE of its bank and all 16 banks
  // reach RAAIMT together. The refresh window is checked throughout.
  task automatic phase_rfm_refresh();
    int rfm_before;
    int early_before;
    int requests_before;
    logic [3:0] postpone_before;
    int tick_before;

    $display("PHASE at %0d: RFMpb bursts under per-bank refresh", cycle);
    postpone_before = postpone_limit_setting;
    tick_before = tick_period;
    rfm_before = rfm_count;
    early_before = early_rfm_count;
    requests_before = maint_requests;
    longest_stall = 0;
    raaimt_setting = 11'd4;
    postpone_limit_setting = 4'd8;
    refresh_enable_setting = 1'b1;
    tick_period = RFM_TICK;
    for (int r = 0; r < 40; r++) begin
      for (int i = 0; i < 16; i++) begin
        access((r % 2 == 0) ? COL_WR : COL_RD, int'(sid_base), (i % 4) * 4 + i / 4, 50 + r, i);
      end
    end
    step_end();
    run_cycles(400);
    $display("  %0d RFMpb, %0d ahead of the queue head, %0d maintenance requests, longest stall %0d cycles",
             rfm_count - rfm_before, early_rfm_count - early_before, maint_requests - requests_before, longest_stall);
    expect_true(early_rfm_count > early_before, "RFMpb ahead of its ACT");
    expect_true(maint_requests > requests_before, "maintenance during the bursts");
    raaimt_setting = 11'd1024;
    postpone_limit_setting = postpone_before;
    tick_period = tick_before;
    run_cycles(20);
  endtask

  task automatic phase_reset_mid_traffic();
    int refpb_before;
    int seq_first;

    $display("PHASE at %0d: reset in mid-traffic right after a refresh", cycle);
    refresh_enable_setting = 1'b1;
    postpone_limit_setting = 4'd8;
    tick_period = 30;
    refpb_before = refpb_count;
    for (int i = 0; i < 400 && refpb_count == refpb_before; i++) begin
      access(i % 3 == 0 ? COL_WR : COL_RD, i % TRAFFIC_SIDS, (i * 7) % 16, (i / 48) % 2, i % 32);
    end
    for (int i = 0; i < TIMEOUT && refpb_count == refpb_before; i++) @(posedge clk);
    expect_true(refpb_count != refpb_before, "a REFpb before the reset");
    rst_setting = 1'b1;
    run_cycles(3);
    row_fifo.delete();
    col_fifo.delete();
    generator_reset();
    rst_setting = 1'b0;
    refresh_enable_setting = 1'b0;
    tick_period = 0;
    seq_first = col_times.size();
    access(COL_WR, 0, 3, 40, 1);
    wait_ready();
    step_end();
    expect_true(col_times.size() == seq_first + 1, "the word taken in the first cycle after reset issues");
    expect_true(last_refab_time > ready_time - longint'(RL_MAX) - 2, "recovery REFab after the reset");
  endtask

  task automatic phase_throughput();
    int first;

    $display("PHASE at %0d: sustained bank-group-interleaved reads and writes", cycle);
    for (int pass = 0; pass < 2; pass++) begin
      open_ahead(0, 100 + pass, 16);
      run_cycles(80);
      first = col_times.size();
      for (int ba = 0; ba < 4; ba++) begin
        for (int c = 0; c < 32; c++) begin
          for (int bg = 0; bg < 4; bg++) begin
            access(pass == 0 ? COL_RD : COL_WR, 0, bg * 4 + ba, 100 + pass, c);
          end
        end
      end
      step_end();
      report_rate(pass == 0 ? "read_columns_per_cycle" : "write_columns_per_cycle", first, 512);
    end
  endtask

  // Sends a column and a row word to a SID outside the group, which must both be dropped.
  task automatic send_outside(input int sid);
    int errors_before;
    int issued_before;

    errors_before = sid_errors;
    issued_before = col_times.size();
    send_col(COL_RD, sid, 0, 0, 0);
    run_cycles(3);
    send_row(ROW_ACT, sid, 1, 0, '0);
    run_cycles(20);
    $display("  SID %0d at base %0d dropped", sid, sid_base);
    expect_true(sid_errors == errors_before + 2, $sformatf("two sid_error pulses for SID %0d", sid));
    expect_true(col_times.size() == issued_before, "dropped words do not issue");
    expect_true(row_credits == 8 && col_credits == 8, "dropped words return their credits");
    next_seq = '0;
    last_seq = '1;
  endtask

  task automatic phase_sid_error();
    int errors_before;
    int top_sid;

    $display("PHASE at %0d: stream words outside the SID group", cycle);
    if (GROUP_SIDS < 4) begin
      send_outside(GROUP_SIDS);
    end
    sid_base_setting = 2'd1;
    run_cycles(2);
    generator_reset();
    send_outside(0);
    if (1 + GROUP_SIDS < 4) begin
      send_outside(1 + GROUP_SIDS);
    end

    top_sid = (GROUP_SIDS < 3) ? GROUP_SIDS : 3;
    $display("  SID base 1: bank 15 of SID %0d is timer %0d", top_sid, index_of(top_sid, 15));
    errors_before = sid_errors;
    access(COL_WR, top_sid, 15, 50, 0);
    access(COL_RD, 1, 0, 50, 1);
    send_col(COL_RD, 0, 0, 0, 2);
    step_end();
    expect_true(sid_errors == errors_before + 1, "SID 0 is outside the group at base 1");
    sid_base_setting = 2'd0;
    run_cycles(2);
    generator_reset();
  endtask

  task automatic phase_low_bin();
    $display("PHASE at %0d: mixed traffic in the low bin with fail_hold and refresh", cycle);
    timing_setting = timing_set(LO);
    run_cycles(4);
    refresh_enable_setting = 1'b1;
    postpone_limit_setting = 4'd8;
    tick_period = 65;
    hold_pulses = 1'b1;
    traffic(2500, 99, TRAFFIC_SIDS, 5);
    hold_pulses = 1'b0;
    hold_setting = 1'b0;
    step_end();
    refresh_enable_setting = 1'b0;
    tick_period = 0;
    timing_setting = timing_set(HI);
    run_cycles(400);
  endtask

  // Short-range rules of one cycle and group rules of several, so that the
  // issue-register compare of the group rules is what holds them.
  task automatic phase_tight_timing();
    int tight [TIMING_PARAMS];
    int first_act;
    int first_col;

    $display("PHASE at %0d: one-cycle short rules, three-cycle group rules", cycle);
    tight = HI;
    tight[T_RRD_S] = 1;
    tight[T_RRD_L] = 3;
    tight[T_WTR_S] = 1;
    tight[T_WTR_L] = 3;
    tight[T_CCD_L] = 1;
    tight[T_RTW] = 2;
    tight[T_FAW] = 12;
    tight[T_RREFD] = 2;
    timing_setting = timing_set(tight);
    run_cycles(400);
    first_act = act_times.size();
    for (int i = 0; i < 4; i++) begin
      access(COL_WR, 1, 8 + i, 60, i);
    end
    run_cycles(60);
    first_col = col_times.size();
    for (int i = 0; i < 4; i++) begin
      access(COL_RD, 1, 8 + i, 60, i);
    end
    step_end();
    for (int i = 1; i < 4; i++) begin
      expect_true(act_times[first_act + i] - act_times[first_act + i - 1] == 3, "ACTs of one group tRRD_L apart");
      expect_true(col_times[first_col + i] - col_times[first_col + i - 1] == 1, "columns of one group tCCD_L apart");
    end
    run_cycles(60);
    first_col = col_times.size();
    for (int i = 0; i < 4; i++) begin
      access(COL_WR, 1, 8 + i, 60, i);
      access(COL_RD, 1, 8 + (i + 1) % 4, 60, i);
      access(COL_WR, 1, 4 * (i % 4), 61, i);
    end
    step_end();
    for (int i = 0; i < 4; i++) begin
      expect_true(col_times[first_col + 3 * i + 1] - col_times[first_col + 3 * i] >= 3, "RD after WR of its group tWTR_L apart");
    end
    $display("  tRCD and tRAS above tRC");
    tight = HI;
    tight[T_RCD] = 40;
    tight[T_RAS] = 60;
    tight[T_RC] = 30;
    timing_setting = timing_set(tight);
    run_cycles(400);
    traffic(200, 17, 1, 4);
    step_end();
    refresh_enable_setting = 1'b1;
    tick_period = 90;
    hold_pulses = 1'b1;
    traffic(800, 5, TRAFFIC_SIDS, 3);
    hold_pulses = 1'b0;
    hold_setting = 1'b0;
    step_end();
    refresh_enable_setting = 1'b0;
    tick_period = 0;
    timing_setting = timing_set(HI);
    run_cycles(400);
  endtask

  // A column sent after a PREA hits a row that the PREA will close, once with the PREA at the head
  // of the row queue and once behind an ACT that waits for tRC.
  task automatic phase_prea_fence();
    int prea_before;

    $display("PHASE at %0d: columns sent after a PREA that waits", cycle);
    prea_before = rules.count_prea;
    send_row(ROW_ACT, 0, 3, 70, '0);
    send_col(COL_WR, 0, 3, 70, 0);
    send_row(ROW_PREA, 0, 0, 0, last_seq);
    send_row(ROW_ACT, 0, 3, 70, '0);
    send_col(COL_WR, 0, 3, 70, 1);
    run_cycles(120);

    send_row(ROW_ACT, 0, 8, 71, '0);
    send_row(ROW_ACT, 0, 9, 71, '0);
    send_col(COL_WR, 0, 8, 71, 2);
    send_col(COL_WR, 0, 9, 71, 3);
    send_row(ROW_PRE, 0, 8, 0, last_seq - 1'b1);
    send_row(ROW_ACT, 0, 8, 72, '0);
    send_row(ROW_PREA, 0, 0, 0, last_seq);
    send_row(ROW_ACT, 0, 9, 71, '0);
    send_col(COL_RD, 0, 9, 71, 4);
    for (int b = 0; b < BANK_TIMERS; b++) open_row_of[b] = -1;
    open_row_of[index_of(0, 3)] = 70;
    open_row_of[index_of(0, 9)] = 71;
    last_seq_of[index_of(0, 9)] = int'(last_seq);
    step_end();
    expect_true(rules.count_prea == prea_before + 3, "three PREAs");
  endtask

  // An RFMpb ahead of the queue head for a bank whose ACT waits for tFAW, with tRFM of one cycle.
  // The checker refuses a second RFMpb to a bank with no ACT between.
  task automatic phase_rfm_once();
    int short_rfm [TIMING_PARAMS] = '{2, 0, 12, 34, 8, 17, 2, 6, 2, 8, 6, 11, 6, 39, 141, 266, 2, 0, 15, 15};
    int rfm_before;

    $display("PHASE at %0d: early RFMpb with tRFM of one cycle", cycle);
    timing_setting = timing_set(short_rfm);
    raaimt_setting = 11'd1;
    run_cycles(4);
    access(COL_RD, 1, 5, 500, 8);
    step_end();
    rfm_before = rfm_count;
    for (int i = 0; i < 4; i++) begin
      access(COL_RD, 0, 4 * i, 10677, 8);
    end
    access(COL_RD, 1, 5, 10677, 8);
    step_end();
    $display("  %0d RFMpb", rfm_count - rfm_before);
    raaimt_setting = 11'd1024;
    timing_setting = timing_set(HI);
    run_cycles(400);
  endtask

  // The stack keeps the count of SID 1 bank 15 while SID_BASE moves it from timer set 31 to 15 and
  // back. At RAAIMT 1 the first access leaves both counts at one, the access at base 1 adds a
  // second ACT that set 31 does not see, and at RAAIMT 2 set 31 then allows another ACT.
  task automatic phase_rfm_sid_base();
    $display("PHASE at %0d: RAAIMT across a SID_BASE change", cycle);
    raaimt_setting = 11'd1;
    run_cycles(2);
    access(COL_WR, 1, 15, 76, 0);
    step_end();
    raaimt_setting = 11'd1024;
    sid_base_setting = 2'd1;
    run_cycles(2);
    generator_reset();
    access(COL_WR, 1, 15, 77, 0);
    step_end();
    raaimt_setting = 11'd2;
    sid_base_setting = 2'd0;
    run_cycles(2);
    generator_reset();
    for (int r = 77; r <= 79; r++) begin
      access(COL_WR, 1, 15, r, 0);
    end
    step_end();
    raaimt_setting = 11'd1024;
    run_cycles(20);
  endtask

  // With tRCD above tRAS a PREA can reach the head of the row queue while the columns sent before it
  // still wait for tRCD. No column has issued since the last PREA, so only its count of columns holds it.
  // Each round opens its banks anew, because the rule checker counts tRP after a PREA to closed banks too.
  task automatic phase_prea_mark();
    int slow_rcd [TIMING_PARAMS];
    int prea_before;

    $display("PHASE at %0d: PREA behind columns that wait for tRCD above tRAS", cycle);
    slow_rcd = HI;
    slow_rcd[T_RCD] = 40;
    slow_rcd[T_RAS] = 6;
    timing_setting = timing_set(slow_rcd);
    run_cycles(400);
    prea_before = rules.count_prea;
    for (int k = 1; k <= 12; k++) begin
      for (int c = 0; c < k; c++) begin
        access(COL_WR, 0, 4 * (c % 4) + (c / 4) % 4, 200 + k, c);
      end
      close_all();
      run_cycles(120);
    end
    step_end();
    expect_true(rules.count_prea == prea_before + 13, "13 PREAs");
    timing_setting = timing_set(HI);
    run_cycles(400);
  endtask

  // Every timer set of the SID group reaches RAAIMT, so an RFMpb that resets another set's count
  // shows as a bank over RAAIMT.
  task automatic phase_rfm_all_sets();
    int rfm_before;

    $display("PHASE at %0d: RFMpb at RAAIMT in every timer set", cycle);
    rfm_before = rfm_count;
    raaimt_setting = 11'd2;
    run_cycles(2);
    traffic(3000, 23, TRAFFIC_SIDS, 6);
    step_end();
    $display("  %0d RFMpb", rfm_count - rfm_before);
    raaimt_setting = 11'd1024;
    run_cycles(20);
  endtask

  // tRC and tRAS written with larger values while rows are open, then the default again and a
  // stretch of traffic longer than the largest value, so that the drained check sees one set.
  logic timing_writes = 1'b0;
  int timing_write_state = 3;
  int timing_write_wait = 0;

  always @(posedge clk) begin
    if (timing_writes) begin
      if (timing_write_wait > 0) begin
        timing_write_wait--;
      end else begin
        int values [TIMING_PARAMS];

        values = HI;
        timing_write_state = timing_write_state * 1103515245 + 12345;
        if (((timing_write_state >>> 20) & 1) == 0) values[T_RC] = 53 + ((timing_write_state >>> 8) & 32'hfff) % 68;
        else values[T_RAS] = 37 + ((timing_write_state >>> 8) & 32'hfff) % 64;
        timing_setting = timing_set(values);
        timing_write_wait = 20 + ((timing_write_state >>> 4) & 32'hfff) % 61;
      end
    end
  end

  task automatic phase_timing_write();
    $display("PHASE at %0d: tRC and tRAS written during row-fast traffic", cycle);
    timing_writes = 1'b1;
    for (int c = 0; c < 32; c++) begin
      if (c == 20) begin
        timing_writes = 1'b0;
        timing_setting = timing_set(HI);
      end
      for (int r = 904; r <= 905; r++) begin
        for (int bg = 0; bg < 4; bg++) begin
          access(COL_WR, 0, bg * 4, r, c);
          access(COL_RD, 0, bg * 4, r, c);
        end
      end
    end
    step_end();
    run_cycles(200);
  endtask

  // SEQUENCE
  initial begin
    rst_setting = 1'b1;
    timing_setting = timing_set(HI);
    refresh_enable_setting = 1'b0;
    refresh_all_bank_setting = 1'b0;
    postpone_limit_setting = 4'd8;
    raaimt_setting = 11'd1024;
    sid_base_setting = 2'd0;
    hold_setting = 1'b0;
    tick_period = 0;
    generator_reset();

    phase_recovery();
    phase_element_change();
    phase_step_start();
    phase_same_group();
    phase_fail_hold();
    phase_throughput();
    phase_rfm();
    phase_sid_error();
    phase_refresh();
    phase_maintenance();
    phase_rfm_refresh();
    phase_all_bank();
    phase_reset_mid_traffic();
    phase_low_bin();
    phase_tight_timing();
    phase_prea_fence();
    phase_rfm_once();
    phase_rfm_sid_base();
    phase_timing_write();
    phase_prea_mark();
    phase_rfm_all_sets();

    run_cycles(600);
    expect_true(drained, "drained after the last step");
    expect_true(!busy, "not busy after the last step");
    expect_true(row_credits == 8 && col_credits == 8, "every credit returned");
    $display("COMMANDS ACT %0d PRE %0d PREA %0d REFpb %0d REFab %0d RFMpb %0d RD %0d WR %0d", rules.count_act,
             rules.count_pre, rules.count_prea, rules.count_refpb, rules.count_refab, rules.count_rfm,
             rules.count_rd, rules.count_wr);
    $display("FIGURE widest REFpb gap %0.1f ticks against a window of %0d", rules.widest_gap, rules.widest_window);
    $display("RESULT %0d rule errors, %0d bench errors, %0d cycles", rules.errors, failures, cycle);
    if (rules.errors != 0 || failures != 0) begin
      $fatal(1, "pc_control bench FAILED");
    end
    $display("pc_control bench PASSED");
    $finish;
  end

endmodule
