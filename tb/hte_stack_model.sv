// One pseudo-channel of the stack: checks every DFI command and returns stored read data with lane faults.
module hte_stack_model #(
  parameter int PC = 0
) (
  input  logic clk_hi,
  input  logic clk_lo,
  input  logic rst_n,
  input  logic checking,                                  // low until the engine reset has acted
  input  var real period_hi_ps,
  input  var real period_lo_ps,
  input  hte_tb_pkg::stack_config_t config_in,
  input  hte_tb_pkg::stack_faults_t faults,
  input  int unsigned drop_read,                          // read of the step, from 1, that gets no strobe
  input  logic [hte_pkg::STREAM_COL_W-1:0] expected_column,
  input  int unsigned column_limit,
  input  int unsigned step_number,
  input  int unsigned refresh_epoch,
  input  logic row_valid,
  input  logic [hte_pkg::DFI_ROW_CMD_W-1:0] row_cmd,
  input  logic col_valid,
  input  logic [hte_pkg::DFI_COL_CMD_W-1:0] col_cmd,
  input  logic wrdata_en,
  input  logic [hte_pkg::DFI_DATA_W-1:0] wrdata,
  output logic rddata_valid,
  output logic [hte_pkg::DFI_DATA_W-1:0] rddata,
  output int unsigned column_index,
  output real first_column_ps,
  output real last_column_ps,
  output int unsigned violations,
  output int unsigned commands,
  output int unsigned refreshes,
  output int unsigned refabs,
  output real last_refresh_ps,
  output int unsigned rfms,
  output logic active_bin,
  output logic all_closed,
  output int unsigned in_flight
);

  timeunit 1ps;
  timeprecision 100fs;

  import hte_pkg::*;
  import hte_tb_pkg::*;

  localparam int SLOTS = 64;                              // {sid, bank}
  localparam int GROUPS = 16;                             // {sid, bank[3:2]}
  localparam int REFRESH_SIDS = (BANK_TIMERS / BANKS_PER_SID > 4) ? 4 : BANK_TIMERS / BANKS_PER_SID;
  localparam int REFRESH_BANKS = REFRESH_SIDS * BANKS_PER_SID;
  localparam real NEVER = -1.0e12;

  typedef struct {
    int unsigned cycle;
    logic [25:0] address;
    logic [STREAM_COL_W-1:0] column;
    logic lost;
  } access_t;

  // BANK STATE
  logic bank_open [SLOTS];
  logic [ROW_W-1:0] open_row [SLOTS];
  real act_ps [SLOTS];
  real pre_ps [SLOTS];
  real rd_ps [SLOTS];
  real wr_ps [SLOTS];
  real refpb_ps [SLOTS];
  real rfm_ps [SLOTS];
  real refreshed_ps [SLOTS];
  int unsigned act_count [SLOTS];
  logic rfm_unused [SLOTS];                               // RFMpb with no ACT after it
  logic [1:0] sid_base_seen;

  // CHANNEL STATE
  real act_history [4];                                   // last four ACTs, oldest first
  real last_act_ps;
  real last_act_group_ps [GROUPS];
  real last_column_any_ps;
  real last_column_group_ps [GROUPS];
  real last_wr_ps;
  real last_wr_group_ps [GROUPS];
  real last_rd_ps;
  real last_refpb_ps;
  real last_refab_ps;
  real last_pre_ps;
  real refresh_start_ps;

  logic [DFI_DATA_W-1:0] memory [logic [25:0]];
  access_t reads [$];
  access_t writes [$];

  int unsigned cycle;
  int trace_pc = -1;                                      // +trace_pc=N prints every command of PC N
  int unsigned seen_step;
  int unsigned seen_epoch;
  int unsigned step_reads;
  real now_ps;
  real period_ps;
  logic [TIMING_PARAMS-1:0][TIMING_W-1:0] timing;
  logic [STREAM_COL_W-1:0] last_write_column;

  // CLOCK OF THE ACTIVE BIN
  // The DFI outputs leave registers on the selected clock, so the clock whose rising edge coincides
  // with a change of a valid output is the active one.
  real hi_edge_ps;
  real lo_edge_ps;
  logic sample_clock;

  always @(posedge clk_hi) hi_edge_ps = $realtime;
  always @(posedge clk_lo) lo_edge_ps = $realtime;

  always @(row_valid or col_valid or wrdata_en) begin
    if (checking) begin
      if ($realtime == hi_edge_ps && $realtime == lo_edge_ps) begin
        // Both clocks rose together, so the change names neither.
      end else if ($realtime == hi_edge_ps) begin
        bin_seen(1'b0);
      end else if ($realtime == lo_edge_ps) begin
        bin_seen(1'b1);
      end else if (rst_n !== 1'b0) begin
        report("DFI valid changed away from a clock edge", -1, -1);
      end
    end
  end

  assign sample_clock = active_bin ? clk_lo : clk_hi;

  // REPORTING
  function automatic string bank_name(int sid, int bank);
    return (sid < 0) ? "" : $sformatf(", sid %0d bank %0d", sid, bank);
  endfunction

  // Only the first violations are printed; the count goes on.
  localparam int PRINTED_VIOLATIONS = 12;

  task automatic report(string rule, int sid, int bank);
    violations++;
    if (violations <= PRINTED_VIOLATIONS) begin
      $display("BENCH FAIL stack pc %0d cycle %0d (%0.1f ns, bin %0d): %s%s", PC, cycle, $realtime / 1000.0,
               active_bin, rule, bank_name(sid, bank));
    end
  endtask

  function automatic int unsigned cycles_of(int parameter_index);
    return (timing[parameter_index] == 0) ? 1 : int'(timing[parameter_index]);
  endfunction

  // The half-period margin absorbs rounding, so within one bin this is a whole-cycle compare.
  function automatic logic too_soon(real since_ps, int parameter_index);
    return now_ps - since_ps + period_ps / 2.0 < real'(cycles_of(parameter_index)) * period_ps;
  endfunction

  task automatic timing_fail(string rule, real since_ps, int parameter_index, int sid, int bank);
    report($sformatf("%s (%0.1f of %0d cycles)", rule, (now_ps - since_ps) / period_ps, cycles_of(parameter_index)),
           sid, bank);
  endtask

  // STATE RESET
  task automatic restart_refresh_windows();
    for (int slot = 0; slot < SLOTS; slot++) refreshed_ps[slot] = now_ps;
    refresh_start_ps = now_ps;
  endtask

  initial begin
    if (!$value$plusargs("trace_pc=%d", trace_pc)) trace_pc = -1;
    active_bin = 1'b0;
    hi_edge_ps = NEVER;
    lo_edge_ps = NEVER;
    cycle = 0;
    seen_step = 0;
    seen_epoch = 0;
    step_reads = 0;
    column_index = 0;
    first_column_ps = NEVER;
    last_column_ps = NEVER;
    violations = 0;
    commands = 0;
    refreshes = 0;
    refabs = 0;
    last_refresh_ps = NEVER;
    rfms = 0;
    rddata_valid = 1'b0;
    rddata = '0;
    all_closed = 1'b1;
    in_flight = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      bank_open[slot] = 1'b0;
      open_row[slot] = '0;
      act_ps[slot] = NEVER;
      pre_ps[slot] = NEVER;
      rd_ps[slot] = NEVER;
      wr_ps[slot] = NEVER;
      refpb_ps[slot] = NEVER;
      rfm_ps[slot] = NEVER;
      refreshed_ps[slot] = 0.0;
      act_count[slot] = 0;
      rfm_unused[slot] = 1'b0;
    end
    sid_base_seen = '0;
    for (int index = 0; index < 4; index++) act_history[index] = NEVER;
    for (int group = 0; group < GROUPS; group++) begin
      last_act_group_ps[group] = NEVER;
      last_column_group_ps[group] = NEVER;
      last_wr_group_ps[group] = NEVER;
    end
    last_act_ps = NEVER;
    last_column_any_ps = NEVER;
    last_wr_ps = NEVER;
    last_rd_ps = NEVER;
    last_refpb_ps = NEVER;
    last_refab_ps = NEVER;
    last_pre_ps = NEVER;
    refresh_start_ps = 0.0;
  end

  task automatic bin_seen(logic bin);
    if (bin != active_bin) begin
      active_bin = bin;
      now_ps = $realtime;
      if (reads.size() != 0 || writes.size() != 0) begin
        report($sformatf("bin changed with %0d reads and %0d writes in flight", reads.size(), writes.size()),
               -1, -1);
      end
      restart_refresh_windows();
    end
  endtask

  // PRECHARGE
  task automatic precharge(int slot, logic all_banks);
    int sid;
    int bank;
    sid = slot / 16;
    bank = slot % 16;
    if (too_soon(act_ps[slot], T_RAS)) begin
      timing_fail(all_banks ? "tRAS, ACT to PREA" : "tRAS, ACT to PRE", act_ps[slot], T_RAS, sid, bank);
    end
    if (too_soon(rd_ps[slot], T_RTP)) begin
      timing_fail(all_banks ? "tRTP, RD to PREA" : "tRTP, RD to PRE", rd_ps[slot], T_RTP, sid, bank);
    end
    if (too_soon(wr_ps[slot], T_WR)) begin
      timing_fail(all_banks ? "tWR, WR to PREA" : "tWR, WR to PRE", wr_ps[slot], T_WR, sid, bank);
    end
    bank_open[slot] = 1'b0;
    pre_ps[slot] = now_ps;
    last_pre_ps = now_ps;
  endtask

  // ROW COMMANDS
  task automatic row_command(dfi_row_cmd_t command);
    int slot;
    int group;
    int sid;
    int bank;
    sid = int'(command.sid);
    bank = int'(command.bank);
    slot = sid * 16 + bank;
    group = sid * 4 + bank / 4;
    commands++;
    if (trace_pc == PC) $display("stack pc %0d cycle %0d: row op %0d sid %0d bank %0d row 0x%04h", PC, cycle,
                                 command.op, sid, bank, command.row);
    case (command.op)
      ROW_ACT: begin
        if (bank_open[slot]) report("ACT to an open bank", sid, bank);
        if (too_soon(pre_ps[slot], T_RP)) begin
          timing_fail("tRP, PRE to ACT", pre_ps[slot], T_RP, sid, bank);
        end
        if (too_soon(act_ps[slot], T_RC)) begin
          timing_fail("tRC, ACT to ACT", act_ps[slot], T_RC, sid, bank);
        end
        if (too_soon(last_act_ps, T_RRD_S)) begin
          timing_fail("tRRD_S, ACT to ACT", last_act_ps, T_RRD_S, sid, bank);
        end
        if (too_soon(last_act_group_ps[group], T_RRD_L)) begin
          timing_fail("tRRD_L, ACT to ACT in one bank group", last_act_group_ps[group], T_RRD_L, sid, bank);
        end
        if (too_soon(act_history[0], T_FAW)) begin
          timing_fail("tFAW, fifth ACT in the window", act_history[0], T_FAW, sid, bank);
        end
        if (too_soon(refpb_ps[slot], T_RFC_PB)) begin
          timing_fail("tRFCpb, REFpb to ACT", refpb_ps[slot], T_RFC_PB, sid, bank);
        end
        if (too_soon(rfm_ps[slot], T_RFM)) begin
          timing_fail("tRFM, RFMpb to ACT", rfm_ps[slot], T_RFM, sid, bank);
        end
        if (too_soon(last_refab_ps, T_RFC_AB)) begin
          timing_fail("tRFCab, REFab to ACT", last_refab_ps, T_RFC_AB, sid, bank);
        end
        act_count[slot]++;
        rfm_unused[slot] = 1'b0;
        if (act_count[slot] > int'(config_in.raaimt)) begin
          report($sformatf("RAAIMT, ACT %0d without RFMpb against %0d", act_count[slot], config_in.raaimt),
                 sid, bank);
        end
        bank_open[slot] = 1'b1;
        open_row[slot] = command.row;
        act_ps[slot] = now_ps;
        last_act_ps = now_ps;
        last_act_group_ps[group] = now_ps;
        for (int index = 0; index < 3; index++) act_history[index] = act_history[index + 1];
        act_history[3] = now_ps;
      end
      ROW_PRE: begin
        if (!bank_open[slot]) report("PRE to a closed bank", sid, bank);
        else precharge(slot, 1'b0);
      end
      ROW_PREA: begin
        for (int other = 0; other < SLOTS; other++) begin
          if (bank_open[other]) precharge(other, 1'b1);
        end
      end
      ROW_REFPB: begin
        if (bank_open[slot]) report("REFpb to an open bank", sid, bank);
        if (too_soon(pre_ps[slot], T_RP)) begin
          timing_fail("tRP, PRE to REFpb", pre_ps[slot], T_RP, sid, bank);
        end
        if (too_soon(last_refpb_ps, T_RREFD)) begin
          timing_fail("tRREFD, REFpb to REFpb", last_refpb_ps, T_RREFD, sid, bank);
        end
        if (too_soon(last_refab_ps, T_RFC_AB)) begin
          timing_fail("tRFCab, REFab to REFpb", last_refab_ps, T_RFC_AB, sid, bank);
        end
        refpb_ps[slot] = now_ps;
        refreshed_ps[slot] = now_ps;
        last_refpb_ps = now_ps;
        last_refresh_ps = now_ps;
        refreshes++;
      end
      ROW_REFAB: begin
        for (int other = 0; other < SLOTS; other++) begin
          if (bank_open[other]) report("REFab with an open bank", other / 16, other % 16);
        end
        // The specification names no PRE to REFab rule; tRP is held as for REFpb.
        if (too_soon(last_pre_ps, T_RP)) begin
          timing_fail("tRP, PRE to REFab", last_pre_ps, T_RP, -1, -1);
        end
        if (too_soon(last_refab_ps, T_RFC_AB)) begin
          timing_fail("tRFCab, REFab to REFab", last_refab_ps, T_RFC_AB, -1, -1);
        end
        last_refab_ps = now_ps;
        for (int other = 0; other < SLOTS; other++) refreshed_ps[other] = now_ps;
        last_refresh_ps = now_ps;
        refreshes++;
        refabs++;
      end
      ROW_RFMPB: begin
        if (bank_open[slot]) report("RFMpb to an open bank", sid, bank);
        if (too_soon(pre_ps[slot], T_RP)) begin
          timing_fail("tRP, PRE to RFMpb", pre_ps[slot], T_RP, sid, bank);
        end
        if (rfm_unused[slot]) report("second RFMpb with no ACT between", sid, bank);
        rfm_ps[slot] = now_ps;
        act_count[slot] = 0;
        rfm_unused[slot] = 1'b1;
        rfms++;
      end
      default: report($sformatf("row command with code %0d", command.op), sid, bank);
    endcase
    all_closed = 1'b1;
    for (int other = 0; other < SLOTS; other++) begin
      if (bank_open[other]) all_closed = 1'b0;
    end
  endtask

  // COLUMN COMMANDS
  task automatic column_command(dfi_col_cmd_t command);
    int slot;
    int group;
    int sid;
    int bank;
    stream_col_t expected;
    access_t access;
    sid = int'(command.sid);
    bank = int'(command.bank);
    slot = sid * 16 + bank;
    group = sid * 4 + bank / 4;
    commands++;
    if (trace_pc == PC) begin
      $display("stack pc %0d cycle %0d: column op %0d sid %0d bank %0d col %0d, index %0d", PC, cycle, command.op,
               sid, bank, command.col, column_index);
    end
    if (command.op != COL_RD && command.op != COL_WR) begin
      report($sformatf("column command with code %0d", command.op), sid, bank);
      return;
    end
    if (!bank_open[slot]) report({command.op == COL_RD ? "RD" : "WR", " to a closed bank"}, sid, bank);
    if (too_soon(act_ps[slot], T_RCD)) begin
      timing_fail("tRCD, ACT to column", act_ps[slot], T_RCD, sid, bank);
    end
    if (too_soon(last_column_any_ps, T_CCD_S)) begin
      timing_fail("tCCD_S, column to column", last_column_any_ps, T_CCD_S, sid, bank);
    end
    if (too_soon(last_column_group_ps[group], T_CCD_L)) begin
      timing_fail("tCCD_L, column to column in one bank group", last_column_group_ps[group], T_CCD_L, sid, bank);
    end
    if (command.op == COL_RD) begin
      if (too_soon(last_wr_ps, T_WTR_S)) begin
        timing_fail("tWTR_S, WR to RD", last_wr_ps, T_WTR_S, sid, bank);
      end
      if (too_soon(last_wr_group_ps[group], T_WTR_L)) begin
        timing_fail("tWTR_L, WR to RD in one bank group", last_wr_group_ps[group], T_WTR_L, sid, bank);
      end
    end else begin
      if (too_soon(last_rd_ps, T_RTW)) timing_fail("tRTW, RD to WR", last_rd_ps, T_RTW, sid, bank);
    end

    // Reference stream
    expected = stream_col_t'(expected_column);
    if (column_index >= column_limit) begin
      report($sformatf("column %0d beyond the %0d of the reference stream", column_index, column_limit),
             sid, bank);
    end else if (command.op != expected.op || command.sid != expected.sid || command.bank != expected.bank
                 || command.col != expected.col || open_row[slot] != expected.row) begin
      report($sformatf("column %0d is op %0d row 0x%04h col %0d, reference op %0d sid %0d bank %0d row 0x%04h col %0d",
                       column_index, command.op, open_row[slot], command.col, expected.op, expected.sid, expected.bank,
                       expected.row, expected.col), sid, bank);
    end
    if (column_index == 0) first_column_ps = now_ps;
    last_column_ps = now_ps;
    column_index++;

    access.cycle = cycle;
    access.address = {command.sid, command.bank, open_row[slot], command.col};
    access.column = expected_column;
    access.lost = 1'b0;
    last_column_any_ps = now_ps;
    last_column_group_ps[group] = now_ps;
    if (command.op == COL_RD) begin
      step_reads++;
      access.lost = (step_reads == drop_read);
      reads.push_back(access);
      rd_ps[slot] = now_ps;
      last_rd_ps = now_ps;
    end else begin
      writes.push_back(access);
      wr_ps[slot] = now_ps;
      last_wr_ps = now_ps;
      last_wr_group_ps[group] = now_ps;
    end
  endtask

  // WRITE DATA
  task automatic write_data();
    access_t access;
    logic [DFI_DATA_W-1:0] expected;
    if (writes.size() == 0) begin
      report("write data with no WR", -1, -1);
      return;
    end
    access = writes.pop_front();
    if (cycle != access.cycle + cycles_of(T_WL)) begin
      report($sformatf("WL, write data %0d cycles after its WR", cycle - access.cycle), -1, -1);
    end
    expected = repaired_write(expected_burst(access.column), config_in.repair);
    if (wrdata !== expected) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_of(wrdata, lane) !== lane_of(expected, lane)) begin
          report($sformatf("write data lane %0d is 0x%02h, reference 0x%02h (column 0x%012h)", lane,
                           lane_of(wrdata, lane), lane_of(expected, lane), access.column),
                 int'(access.address[25:24]), int'(access.address[23:20]));
          break;
        end
      end
    end
    memory[access.address] = wrdata;
  endtask

  // READ DATA
  function automatic logic [DFI_DATA_W-1:0] read_burst(logic [25:0] address);
    logic [DFI_DATA_W-1:0] burst;
    burst = memory.exists(address) ? memory[address] : '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (faults.stuck_mask[lane]) burst[BEATS * lane +: BEATS] = {BEATS{faults.stuck_value[lane]}};
    end
    if (faults.cell_fault[39] && faults.cell_fault[25:0] == address) begin
      burst[BEATS * int'(faults.cell_fault[37:32]) +: BEATS] = {BEATS{faults.cell_fault[38]}};
    end
    return burst;
  endfunction

  // REFRESH WINDOWS
  // The first tick comes up to one interval and a crossing after the refresh is enabled.
  task automatic check_refresh();
    real window_ps;
    int unsigned tick;
    tick = active_bin ? int'(config_in.tick_lo) : int'(config_in.tick_hi);
    if (!config_in.refresh_enable || tick == 0) return;
    window_ps = real'((REFRESH_BANKS + 2 * int'(config_in.postpone) + 1) * tick + 64) * period_ps;
    for (int offset = 0; offset < REFRESH_BANKS; offset++) begin
      int slot;
      slot = (int'(config_in.sid_base) * BANKS_PER_SID + offset) % SLOTS;
      if (now_ps - refreshed_ps[slot] > window_ps) begin
        report($sformatf("refresh window, no refresh in %0.0f cycles against %0.0f",
                         (now_ps - refreshed_ps[slot]) / period_ps, window_ps / period_ps), slot / 16, slot % 16);
        refreshed_ps[slot] = now_ps;
      end
    end
  endtask

  // PORT SAMPLING
  // Outputs are sampled at the falling edge of the active clock, inside the cycle that they belong to,
  // and read data is driven there for the engine's next rising edge.
  always @(negedge sample_clock) begin
    cycle++;
    now_ps = $realtime;
    period_ps = active_bin ? period_lo_ps : period_hi_ps;
    timing = active_bin ? config_in.timing_lo : config_in.timing_hi;
    if (step_number != seen_step) begin
      seen_step = step_number;
      column_index = 0;
      step_reads = 0;
      first_column_ps = NEVER;
      last_column_ps = NEVER;
    end
    // A new SID_BASE leaves the PC without the counts of the SIDs it brings in, so each bank may
    // then get an RFMpb before its next ACT.
    if (config_in.sid_base != sid_base_seen) begin
      sid_base_seen = config_in.sid_base;
      for (int slot = 0; slot < SLOTS; slot++) rfm_unused[slot] = 1'b0;
    end
    if (refresh_epoch != seen_epoch) begin
      seen_epoch = refresh_epoch;
      restart_refresh_windows();
    end

    if (checking) begin
      if ($isunknown({row_valid, col_valid, wrdata_en})) begin
        report("DFI valid output unknown", -1, -1);
      end else if (rst_n !== 1'b1) begin
        if (row_valid || col_valid || wrdata_en) report("DFI valid output high during rst_n", -1, -1);
        // Data of a WR that the reset cut off never reaches the array.
        writes.delete();
      end else begin
        if (col_valid) column_command(dfi_col_cmd_t'(col_cmd));
        if (row_valid) row_command(dfi_row_cmd_t'(row_cmd));
        if (wrdata_en) write_data();
        if (writes.size() != 0 && cycle > writes[0].cycle + cycles_of(T_WL)) begin
          report($sformatf("WL, no write data %0d cycles after a WR", cycle - writes[0].cycle), -1, -1);
          void'(writes.pop_front());
        end
      end
      if (cycle % 16 == 0) check_refresh();
    end

    rddata_valid <= 1'b0;
    if (reads.size() != 0 && cycle >= reads[0].cycle + cycles_of(T_RL)) begin
      access_t access;
      access = reads.pop_front();
      rddata_valid <= !access.lost;
      rddata <= read_burst(access.address);
    end

    in_flight = reads.size() + writes.size();
  end

endmodule
