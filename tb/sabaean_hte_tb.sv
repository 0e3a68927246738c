// Self-checking testbench of the engine with a stack model on every pseudo-channel, one run per +test=NAME.
module sabaean_hte_tb;

  timeunit 1ns;
  timeprecision 100fs;

  import hte_pkg::*;
  import hte_tb_pkg::*;

  localparam real PERIOD_LO_NS = 1.25;
  localparam real PERIOD_HCLK_NS = 2.5;
  localparam real PERIOD_SCAN_NS = 10.0;
  localparam real FIGURE_PERIOD_NS = 0.909;              // throughput is counted at the clk_hi period
  localparam int COLUMN_WORDS = 1 << 15;
  localparam int BITMAP_CHECKS = 4096;
  localparam int GROUP_BANKS = BANK_TIMERS / BANKS_PER_SID * BANKS_PER_SID;   // banks of one SID group

  // SUMMARY WORDS OF A CASE
  localparam int SUM_COLUMNS = 0;
  localparam int SUM_PROGRAM = 1;
  localparam int SUM_SETUP = 2;
  localparam int SUM_BITMAP = 3;
  localparam int SUM_LOOP_ERROR = 4;
  localparam int SUM_STOP_VALID = 5;
  localparam int SUM_STOP_PC = 6;
  localparam int SUM_STOP_ADDR = 7;
  localparam int SUM_STOP_SEQ = 8;
  localparam int SUM_STOP_LANES_LOW = 9;
  localparam int SUM_STOP_LANES_HIGH = 10;

  // CLOCKS AND RESETS
  real period_hi_ns;
  string test_name;
  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_hi_ns)) period_hi_ns = 0.909;
    forever #(period_hi_ns / 2.0) clk_hi = ~clk_hi;
  end

  // clk_hi rises on odd half picoseconds and clk_lo on whole ones, so the two never rise together.
  initial begin
    #0.3;
    forever #(PERIOD_LO_NS / 2.0) clk_lo = ~clk_lo;
  end

  initial begin
    #0.7;
    forever #(PERIOD_HCLK_NS / 2.0) hclk = ~hclk;
  end

  initial begin
    #1.1;
    forever #(PERIOD_SCAN_NS / 2.0) scan_clk = ~scan_clk;
  end

  // AHB-LITE
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic irq;

  hte_ahb_master u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hburst(ahb_hburst),
    .hprot(ahb_hprot),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hrdata(ahb_hrdata),
    .hresp(ahb_hresp)
  );

  // DFI PORTS
  logic [PCS-1:0] row_valid;
  logic [DFI_ROW_CMD_W-1:0] row_cmd [PCS];
  logic [PCS-1:0] col_valid;
  logic [DFI_COL_CMD_W-1:0] col_cmd [PCS];
  logic [PCS-1:0] wrdata_en;
  logic [DFI_DATA_W-1:0] wrdata [PCS];
  logic [PCS-1:0] rddata_valid;
  logic [DFI_DATA_W-1:0] rddata [PCS];

  // DESIGN
  sabaean_hte dut (
    .clk_hi(clk_hi),
    .clk_lo(clk_lo),
    .hclk(hclk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .dfi0_pc0_row_valid(row_valid[0]),
    .dfi0_pc0_row_cmd(row_cmd[0]),
    .dfi0_pc0_col_valid(col_valid[0]),
    .dfi0_pc0_col_cmd(col_cmd[0]),
    .dfi0_pc0_wrdata_en(wrdata_en[0]),
    .dfi0_pc0_wrdata(wrdata[0]),
    .dfi0_pc0_rddata_valid(rddata_valid[0]),
    .dfi0_pc0_rddata(rddata[0]),
    .dfi0_pc1_row_valid(row_valid[1]),
    .dfi0_pc1_row_cmd(row_cmd[1]),
    .dfi0_pc1_col_valid(col_valid[1]),
    .dfi0_pc1_col_cmd(col_cmd[1]),
    .dfi0_pc1_wrdata_en(wrdata_en[1]),
    .dfi0_pc1_wrdata(wrdata[1]),
    .dfi0_pc1_rddata_valid(rddata_valid[1]),
    .dfi0_pc1_rddata(rddata[1]),
    .dfi1_pc0_row_valid(row_valid[2]),
    .dfi1_pc0_row_cmd(row_cmd[2]),
    .dfi1_pc0_col_valid(col_valid[2]),
    .dfi1_pc0_col_cmd(col_cmd[2]),
    .dfi1_pc0_wrdata_en(wrdata_en[2]),
    .dfi1_pc0_wrdata(wrdata[2]),
    .dfi1_pc0_rddata_valid(rddata_valid[2]),
    .dfi1_pc0_rddata(rddata[2]),
    .dfi1_pc1_row_valid(row_valid[3]),
    .dfi1_pc1_row_cmd(row_cmd[3]),
    .dfi1_pc1_col_valid(col_valid[3]),
    .dfi1_pc1_col_cmd(col_cmd[3]),
    .dfi1_pc1_wrdata_en(wrdata_en[3]),
    .dfi1_pc1_wrdata(wrdata[3]),
    .dfi1_pc1_rddata_valid(rddata_valid[3]),
    .dfi1_pc1_rddata(rddata[3]),
    .dfi2_pc0_row_valid(row_valid[4]),
    .dfi2_pc0_row_cmd(row_cmd[4]),
    .dfi2_pc0_col_valid(col_valid[4]),
    .dfi2_pc0_col_cmd(col_cmd[4]),
    .dfi2_pc0_wrdata_en(wrdata_en[4]),
    .dfi2_pc0_wrdata(wrdata[4]),
    .dfi2_pc0_rddata_valid(rddata_valid[4]),
    .dfi2_pc0_rddata(rddata[4]),
    .dfi2_pc1_row_valid(row_valid[5]),
    .dfi2_pc1_row_cmd(row_cmd[5]),
    .dfi2_pc1_col_valid(col_valid[5]),
    .dfi2_pc1_col_cmd(col_cmd[5]),
    .dfi2_pc1_wrdata_en(wrdata_en[5]),
    .dfi2_pc1_wrdata(wrdata[5]),
    .dfi2_pc1_rddata_valid(rddata_valid[5]),
    .dfi2_pc1_rddata(rddata[5]),
    .dfi3_pc0_row_valid(row_valid[6]),
    .dfi3_pc0_row_cmd(row_cmd[6]),
    .dfi3_pc0_col_valid(col_valid[6]),
    .dfi3_pc0_col_cmd(col_cmd[6]),
    .dfi3_pc0_wrdata_en(wrdata_en[6]),
    .dfi3_pc0_wrdata(wrdata[6]),
    .dfi3_pc0_rddata_valid(rddata_valid[6]),
    .dfi3_pc0_rddata(rddata[6]),
    .dfi3_pc1_row_valid(row_valid[7]),
    .dfi3_pc1_row_cmd(row_cmd[7]),
    .dfi3_pc1_col_valid(col_valid[7]),
    .dfi3_pc1_col_cmd(col_cmd[7]),
    .dfi3_pc1_wrdata_en(wrdata_en[7]),
    .dfi3_pc1_wrdata(wrdata[7]),
    .dfi3_pc1_rddata_valid(rddata_valid[7]),
    .dfi3_pc1_rddata(rddata[7]),
    .dfi4_pc0_row_valid(row_valid[8]),
    .dfi4_pc0_row_cmd(row_cmd[8]),
    .dfi4_pc0_col_valid(col_valid[8]),
    .dfi4_pc0_col_cmd(col_cmd[8]),
    .dfi4_pc0_wrdata_en(wrdata_en[8]),
    .dfi4_pc0_wrdata(wrdata[8]),
    .dfi4_pc0_rddata_valid(rddata_valid[8]),
    .dfi4_pc0_rddata(rddata[8]),
    .dfi4_pc1_row_valid(row_valid[9]),
    .dfi4_pc1_row_cmd(row_cmd[9]),
    .dfi4_pc1_col_valid(col_valid[9]),
    .dfi4_pc1_col_cmd(col_cmd[9]),
    .dfi4_pc1_wrdata_en(wrdata_en[9]),
    .dfi4_pc1_wrdata(wrdata[9]),
    .dfi4_pc1_rddata_valid(rddata_valid[9]),
    .dfi4_pc1_rddata(rddata[9]),
    .dfi5_pc0_row_valid(row_valid[10]),
    .dfi5_pc0_row_cmd(row_cmd[10]),
    .dfi5_pc0_col_valid(col_valid[10]),
    .dfi5_pc0_col_cmd(col_cmd[10]),
    .dfi5_pc0_wrdata_en(wrdata_en[10]),
    .dfi5_pc0_wrdata(wrdata[10]),
    .dfi5_pc0_rddata_valid(rddata_valid[10]),
    .dfi5_pc0_rddata(rddata[10]),
    .dfi5_pc1_row_valid(row_valid[11]),
    .dfi5_pc1_row_cmd(row_cmd[11]),
    .dfi5_pc1_col_valid(col_valid[11]),
    .dfi5_pc1_col_cmd(col_cmd[11]),
    .dfi5_pc1_wrdata_en(wrdata_en[11]),
    .dfi5_pc1_wrdata(wrdata[11]),
    .dfi5_pc1_rddata_valid(rddata_valid[11]),
    .dfi5_pc1_rddata(rddata[11]),
    .dfi6_pc0_row_valid(row_valid[12]),
    .dfi6_pc0_row_cmd(row_cmd[12]),
    .dfi6_pc0_col_valid(col_valid[12]),
    .dfi6_pc0_col_cmd(col_cmd[12]),
    .dfi6_pc0_wrdata_en(wrdata_en[12]),
    .dfi6_pc0_wrdata(wrdata[12]),
    .dfi6_pc0_rddata_valid(rddata_valid[12]),
    .dfi6_pc0_rddata(rddata[12]),
    .dfi6_pc1_row_valid(row_valid[13]),
    .dfi6_pc1_row_cmd(row_cmd[13]),
    .dfi6_pc1_col_valid(col_valid[13]),
    .dfi6_pc1_col_cmd(col_cmd[13]),
    .dfi6_pc1_wrdata_en(wrdata_en[13]),
    .dfi6_pc1_wrdata(wrdata[13]),
    .dfi6_pc1_rddata_valid(rddata_valid[13]),
    .dfi6_pc1_rddata(rddata[13]),
    .dfi7_pc0_row_valid(row_valid[14]),
    .dfi7_pc0_row_cmd(row_cmd[14]),
    .dfi7_pc0_col_valid(col_valid[14]),
    .dfi7_pc0_col_cmd(col_cmd[14]),
    .dfi7_pc0_wrdata_en(wrdata_en[14]),
    .dfi7_pc0_wrdata(wrdata[14]),
    .dfi7_pc0_rddata_valid(rddata_valid[14]),
    .dfi7_pc0_rddata(rddata[14]),
    .dfi7_pc1_row_valid(row_valid[15]),
    .dfi7_pc1_row_cmd(row_cmd[15]),
    .dfi7_pc1_col_valid(col_valid[15]),
    .dfi7_pc1_col_cmd(col_cmd[15]),
    .dfi7_pc1_wrdata_en(wrdata_en[15]),
    .dfi7_pc1_wrdata(wrdata[15]),
    .dfi7_pc1_rddata_valid(rddata_valid[15]),
    .dfi7_pc1_rddata(rddata[15])
  );

  // SHADOW OF THE PROGRAMMED CONFIGURATION
  logic [TIMING_PARAMS-1:0][TIMING_W-1:0] shadow_timing_hi [CHANNELS];
  logic [TIMING_PARAMS-1:0][TIMING_W-1:0] shadow_timing_lo [CHANNELS];
  logic [31:0] shadow_refresh [CHANNELS];
  logic [31:0] shadow_rfm [CHANNELS];
  logic [1:0] shadow_sid_base [CHANNELS];
  logic [15:0] shadow_repair [PCS];
  logic [12:0] shadow_tick_hi;
  logic [12:0] shadow_tick_lo;
  logic [15:0] shadow_pc_mask;

  task automatic reset_shadows();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      shadow_timing_hi[channel] = default_timing(1'b0);
      shadow_timing_lo[channel] = default_timing(1'b1);
      shadow_refresh[channel] = 32'h20;
      shadow_rfm[channel] = 32'd1024;
      shadow_sid_base[channel] = '0;
      shadow_repair[2 * channel] = '0;
      shadow_repair[2 * channel + 1] = '0;
    end
    shadow_tick_hi = '0;
    shadow_tick_lo = '0;
    shadow_pc_mask = 16'hFFFF;
  endtask

  task automatic shadow_write(logic [15:0] address, logic [31:0] data);
    int channel;
    int index;
    if (address == REG_REFRESH_TICK) shadow_tick_hi = data[12:0];
    if (address == REG_REFRESH_TICK_LO) shadow_tick_lo = data[12:0];
    if (address == REG_PC_MASK) shadow_pc_mask = data[15:0];
    if (address >= REG_CHANNEL && address < REG_PROGRAM) begin
      channel = int'(address - REG_CHANNEL) / 32'h400;
      index = (int'(address - REG_CHANNEL) % 32'h400) / 4;
      if (index < TIMING_PARAMS) shadow_timing_hi[channel][index] = data[TIMING_W-1:0];
      if (index >= 32'h20 && index < 32'h20 + TIMING_PARAMS) begin
        shadow_timing_lo[channel][index - 32'h20] = data[TIMING_W-1:0];
      end
      if (index == int'(CFG_REFRESH)) shadow_refresh[channel] = data;
      if (index == int'(CFG_RFM)) shadow_rfm[channel] = data;
      if (index == int'(CFG_SID_BASE)) shadow_sid_base[channel] = data[1:0];
      if (index == int'(CFG_REPAIR_PC0)) shadow_repair[2 * channel] = data[15:0];
      if (index == int'(CFG_REPAIR_PC1)) shadow_repair[2 * channel + 1] = data[15:0];
    end
  endtask

  // CASE DATA
  logic [63:0] program_words [256];
  logic [47:0] setup_writes [256];
  logic [STREAM_COL_W-1:0] column_list [COLUMN_WORDS];
  logic [119:0] case_faults [PCS];
  logic [51:0] bitmap_checks [BITMAP_CHECKS];
  logic [31:0] summary [16];
  string case_name;

  task automatic load_case(string run, string step);
    string prefix;
    prefix = $sformatf("tests/cases/%s/%s", run, step);
    case_name = {run, "/", step};
    foreach (summary[index]) summary[index] = '0;
    foreach (case_faults[index]) case_faults[index] = '0;
    $readmemh({prefix, ".summary.hex"}, summary);
    $readmemh({prefix, ".program.hex"}, program_words);
    $readmemh({prefix, ".setup.hex"}, setup_writes);
    $readmemh({prefix, ".columns.hex"}, column_list);
    $readmemh({prefix, ".faults.hex"}, case_faults);
    $readmemh({prefix, ".bitmap.hex"}, bitmap_checks);
    if (summary[SUM_PROGRAM] == 0) fail($sformatf("case %s has no program", case_name));
  endtask

  // STACK MODELS
  logic checking = 1'b0;
  int unsigned step_number = 0;
  int unsigned refresh_epoch = 0;
  stack_config_t stack_config [PCS];
  stack_faults_t stack_faults [PCS];
  int unsigned drop_read [PCS];
  logic [STREAM_COL_W-1:0] expected_column [PCS];
  int unsigned column_limit [PCS];
  int unsigned column_index [PCS];
  real first_column_ps [PCS];
  real last_column_ps [PCS];
  int unsigned violations [PCS];
  int unsigned commands [PCS];
  int unsigned refreshes [PCS];
  int unsigned refabs [PCS];
  real last_refresh_ps [PCS];
  int unsigned rfms [PCS];
  logic [PCS-1:0] active_bin;
  logic [PCS-1:0] all_closed;
  int unsigned in_flight [PCS];

  for (genvar pc = 0; pc < PCS; pc++) begin : g_pc
    always_comb begin
      stack_config[pc].timing_hi = shadow_timing_hi[pc / 2];
      stack_config[pc].timing_lo = shadow_timing_lo[pc / 2];
      stack_config[pc].refresh_enable = shadow_refresh[pc / 2][0];
      stack_config[pc].refresh_all_bank = shadow_refresh[pc / 2][1];
      stack_config[pc].postpone = shadow_refresh[pc / 2][5:2];
      stack_config[pc].tick_hi = shadow_tick_hi;
      stack_config[pc].tick_lo = shadow_tick_lo;
      stack_config[pc].raaimt = shadow_rfm[pc / 2][10:0];
      stack_config[pc].sid_base = shadow_sid_base[pc / 2];
      stack_config[pc].repair = shadow_repair[pc];
      expected_column[pc] = column_list[column_index[pc] % COLUMN_WORDS];
    end

    hte_stack_model #(
      .PC(pc)
    ) u_stack (
      .clk_hi(clk_hi),
      .clk_lo(clk_lo),
      .rst_n(rst_n),
      .checking(checking),
      .period_hi_ps(period_hi_ns * 1000.0),
      .period_lo_ps(PERIOD_LO_NS * 1000.0),
      .config_in(stack_config[pc]),
      .faults(stack_faults[pc]),
      .drop_read(drop_read[pc]),
      .expected_column(expected_column[pc]),
      .column_limit(column_limit[pc]),
      .step_number(step_number),
      .refresh_epoch(refresh_epoch),
      .row_valid(row_valid[pc]),
      .row_cmd(row_cmd[pc]),
      .col_valid(col_valid[pc]),
      .col_cmd(col_cmd[pc]),
      .wrdata_en(wrdata_en[pc]),
      .wrdata(wrdata[pc]),
      .rddata_valid(rddata_valid[pc]),
      .rddata(rddata[pc]),
      .column_index(column_index[pc]),
      .first_column_ps(first_column_ps[pc]),
      .last_column_ps(last_column_ps[pc]),
      .violations(violations[pc]),
      .commands(commands[pc]),
      .refreshes(refreshes[pc]),
      .refabs(refabs[pc]),
      .last_refresh_ps(last_refresh_ps[pc]),
      .rfms(rfms[pc]),
      .active_bin(active_bin[pc]),
      .all_closed(all_closed[pc]),
      .in_flight(in_flight[pc])
    );
  end

  function automatic int unsigned total_commands();
    int unsigned total;
    total = 0;
    foreach (commands[pc]) total += commands[pc];
    return total;
  endfunction

  function automatic int unsigned total_refreshes();
    int unsigned total;
    total = 0;
    foreach (refreshes[pc]) total += refreshes[pc];
    return total;
  endfunction

  function automatic real latest_refresh_ns();
    real latest;
    latest = -1.0e9;
    foreach (last_refresh_ps[pc]) if (last_refresh_ps[pc] / 1000.0 > latest) latest = last_refresh_ps[pc] / 1000.0;
    return latest;
  endfunction

  // CHECKS
  int unsigned errors = 0;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL %s: %s (%0.1f ns)", test_name, message, $realtime);
  endtask

  task automatic finish_run();
    int unsigned stack_violations;
    stack_violations = 0;
    foreach (violations[pc]) stack_violations += violations[pc];
    $display("bench %s: %0d AHB transfers, longest wait %0d hclk cycles, %0d DFI commands, %0d stack violations",
             test_name, u_ahb.transfers, u_ahb.longest_wait, total_commands(), stack_violations);
    if (errors == 0 && stack_violations == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL %s: %0d bench errors, %0d stack violations", test_name, errors, stack_violations);
    end
    $finish;
  endtask

  // LOCKSTEP OF THE TWO PCS OF A CHANNEL
  // Both PCs of a channel share its configuration and take the same stream words and ticks in the
  // same cycles, so they must issue the same commands in the same cycles. Write data is left out,
  // because each PC has its own repair entries.
  logic lockstep_clock;
  logic [CHANNELS-1:0] lockstep_reported = '0;

  assign lockstep_clock = active_bin[0] ? clk_lo : clk_hi;

  function automatic string dfi_text(int pc);
    return $sformatf("row %0d 0x%06h, column %0d 0x%04h, write data %0d", row_valid[pc], row_cmd[pc],
                     col_valid[pc], col_cmd[pc], wrdata_en[pc]);
  endfunction

  always @(negedge lockstep_clock) begin
    int even;
    int odd;
    if (checking && rst_n === 1'b1 && (row_valid != '0 || col_valid != '0 || wrdata_en != '0)) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        even = 2 * channel;
        odd = even + 1;
        if (!lockstep_reported[channel] && shadow_pc_mask[even] == shadow_pc_mask[odd]
            && (row_valid[even] !== row_valid[odd] || col_valid[even] !== col_valid[odd]
                || wrdata_en[even] !== wrdata_en[odd] || (row_valid[even] && row_cmd[even] !== row_cmd[odd])
                || (col_valid[even] && col_cmd[even] !== col_cmd[odd]))) begin
          lockstep_reported[channel] = 1'b1;
          fail($sformatf("PC %0d left lockstep with PC %0d: %s against %s", odd, even, dfi_text(odd),
                         dfi_text(even)));
        end
      end
    end
  end

  // REGISTER ACCESS
  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic error;
    u_ahb.write(address, data, error);
    if (error) fail($sformatf("write of 0x%08h to 0x%04h got ERROR", data, address));
    else shadow_write(address, data);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    logic error;
    u_ahb.read(address, data, error);
    if (error) fail($sformatf("read of 0x%04h got ERROR", address));
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, expected,
                     mask));
    end
  endtask

  // A bitmap access during a step is answered after the bridge's round trip at most, never held for
  // the step; that bound is taken as the specification's immediate ERROR.
  localparam int IMMEDIATE_WAIT = 16;

  task automatic expect_error(logic write, logic [15:0] address, logic [2:0] size, int max_wait, string what);
    logic [31:0] data;
    logic error;
    int unsigned waited;
    u_ahb.transfer(write, address, 32'h0, size, 1'b0, data, error, waited);
    if (!error) fail($sformatf("%s: 0x%04h got OKAY, expected ERROR", what, address));
    else if (waited > max_wait) fail($sformatf("%s: ERROR from 0x%04h after %0d wait cycles", what, address, waited));
  endtask

  task automatic status(output logic [31:0] value);
    reg_read(REG_STATUS, value);
  endtask

  // Polls STATUS until the masked bits match, one read every interval.
  task automatic wait_status(logic [31:0] mask, logic [31:0] expected, real timeout_ns, string what);
    logic [31:0] value;
    real deadline;
    deadline = $realtime + timeout_ns;
    forever begin
      status(value);
      if ((value & mask) == (expected & mask)) break;
      if ($realtime > deadline) begin
        fail($sformatf("%s: STATUS 0x%08h after %0.0f ns", what, value, timeout_ns));
        break;
      end
      #20;
    end
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // RESETS
  task automatic engine_reset();
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_hclk(8);
    checking = 1'b1;
    wait_hclk(8);
    reset_shadows();
    refresh_epoch++;
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait_hclk(4);
    expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after reset");
    wait_status(32'h1 << ST_READY, 32'h1 << ST_READY, 2000.0, "partitions ready after the engine reset");
    expect_read(REG_STATUS, 32'h1 << ST_BIN | 32'h1 << ST_ACTIVE | 32'h1 << ST_CHANNEL_RESET, 32'h0,
                "STATUS after the engine reset");
    expect_read(REG_PC_MASK, 32'hFFFF, 32'hFFFF, "PC_MASK reset value");
  endtask

  // DFI valids must fall with the reset, before any clock edge.
  task automatic assert_rst_n();
    rst_n = 1'b0;
    #0.01;
    if (row_valid !== '0 || col_valid !== '0 || wrdata_en !== '0) begin
      fail($sformatf("DFI valids 0x%04h 0x%04h 0x%04h right after rst_n", row_valid, col_valid, wrdata_en));
    end
  endtask

  // SETUP AND PROGRAM
  task automatic apply_setup();
    for (int index = 0; index < int'(summary[SUM_SETUP]); index++) begin
      reg_write(setup_writes[index][47:32], setup_writes[index][31:0]);
    end
  endtask

  task automatic load_program(int sram);
    logic [31:0] words[$];
    logic error;
    words = {};
    for (int index = 0; index < int'(summary[SUM_PROGRAM]); index++) begin
      words.push_back(program_words[index][31:0]);
      words.push_back(program_words[index][63:32]);
    end
    u_ahb.write_burst(REG_PROGRAM + 16'(32'h800 * sram), words, error);
    if (error) fail($sformatf("program %0d load got ERROR", sram));
  endtask

  // The refresh windows restart before the first write too, since the stack models apply each
  // register as its write completes.
  task automatic set_refresh(logic [31:0] refresh, logic [12:0] tick_hi, logic [12:0] tick_lo);
    refresh_epoch++;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      reg_write(channel_register(channel, CFG_REFRESH), refresh);
    end
    reg_write(REG_REFRESH_TICK, 32'(tick_hi));
    reg_write(REG_REFRESH_TICK_LO, 32'(tick_lo));
    refresh_epoch++;
  endtask

  // STEPS
  task automatic arm_step();
    step_number++;
    for (int pc = 0; pc < PCS; pc++) begin
      column_limit[pc] = shadow_pc_mask[pc] ? summary[SUM_COLUMNS] : 0;
      stack_faults[pc] = stack_faults_t'(case_faults[pc]);
    end
    wait_hclk(2);
  endtask

  // STATUS[9] keeps an earlier refusal until a request is taken, so a refusal is read from IRQ[3].
  task automatic start_step();
    logic [31:0] value;
    arm_step();
    reg_write(REG_IRQ, 32'hF);
    reg_write(REG_CTRL, 32'h1);
    wait_hclk(6);
    reg_read(REG_IRQ, value);
    if (value[IRQ_REFUSED]) fail($sformatf("start of %s refused, IRQ 0x%08h", case_name, value));
  endtask

  task automatic wait_step_done(real timeout_ns);
    wait_irq(IRQ_STEP_DONE, timeout_ns, {"end of step ", case_name});
    expect_read(REG_STATUS, 32'h1 << ST_ACTIVE | 32'h1 << ST_DONE | 32'h1 << ST_BITMAP_BUSY, 32'h1 << ST_DONE,
                {"STATUS after step ", case_name});
  endtask

  function automatic int unsigned step_columns();
    int unsigned total;
    total = 0;
    foreach (column_index[pc]) total += column_index[pc];
    return total;
  endfunction

  // Every enabled PC has the reference stream, or a prefix of it when the step was stopped.
  task automatic check_columns(logic stopped);
    for (int pc = 0; pc < PCS; pc++) begin
      if (stopped ? column_index[pc] > column_limit[pc] : column_index[pc] != column_limit[pc]) begin
        fail($sformatf("PC %0d issued %0d columns of %s, reference %0d", pc, column_index[pc], case_name,
                       column_limit[pc]));
      end
      if (in_flight[pc] != 0) fail($sformatf("PC %0d has %0d accesses in flight after the step", pc, in_flight[pc]));
      if (!all_closed[pc]) fail($sformatf("PC %0d left a bank open after the step", pc));
    end
    if (shadow_pc_mask[0]) expect_read(REG_STEP_COLS, 32'hFFFF_FFFF, column_index[0], "STEP_COLS");
  endtask

  task automatic check_overflow();
    for (int pc = 0; pc < PCS; pc++) begin
      expect_read(REG_OVERFLOW + 16'(4 * pc), 32'hFFFF, 32'h0, $sformatf("OVERFLOW%0d", pc));
    end
  endtask

  // A stopped step may leave out later reads, so its words need only lie subset the reference.
  task automatic check_bitmap(logic subset);
    logic [31:0] low;
    logic [31:0] high;
    logic [39:0] word;
    logic [39:0] expected;
    int pc;
    int address;
    for (int index = 0; index < int'(summary[SUM_BITMAP]); index++) begin
      pc = int'(bitmap_checks[index][51:48]);
      address = int'(bitmap_checks[index][47:40]);
      expected = bitmap_checks[index][39:0];
      reg_read(bitmap_register(pc, address, 0), low);
      reg_read(bitmap_register(pc, address, 1), high);
      word = {high[7:0], low};
      if (high[31:8] != 0) fail($sformatf("bitmap %0d word %0d reads 0x%08h in its upper half", pc, address, high));
      if (subset ? (word & ~expected) != 0 : word != expected) begin
        fail($sformatf("bitmap %0d word 0x%02h is 0x%010h, reference 0x%010h", pc, address, word, expected));
      end
    end
  endtask

  task automatic check_step(logic stopped);
    check_columns(stopped);
    check_bitmap(stopped);
  endtask

  // Completion is taken from IRQ, because STATUS lags the request through the bridge.
  task automatic wait_irq(int irq_bit, real timeout_ns, string what);
    logic [31:0] value;
    real deadline;
    deadline = $realtime + timeout_ns;
    forever begin
      reg_read(REG_IRQ, value);
      if (value[irq_bit]) break;
      if ($realtime > deadline) begin
        fail($sformatf("%s: IRQ 0x%08h after %0.0f ns", what, value, timeout_ns));
        break;
      end
      #20;
    end
    reg_write(REG_IRQ, 32'h1 << irq_bit);
  endtask

  logic overflow_due = 1'b0;

  task automatic clear_bitmaps();
    if (overflow_due) check_overflow();
    overflow_due = 1'b1;
    reg_write(REG_IRQ, 32'hF);
    reg_write(REG_CTRL, 32'h2);
    wait_irq(IRQ_CLEAR_DONE, 20000.0, "bitmap clear");
    expect_read(REG_STATUS, 32'h1 << ST_FLUSH_CLEAR | 32'h1 << ST_BITMAP_BUSY, 32'h0, "STATUS after a clear");
  endtask

  task automatic run_case(string run, string step, int sram, logic [31:0] config_word, real timeout_ns);
    load_case(run, step);
    apply_setup();
    load_program(sram);
    reg_write(REG_CONFIG, config_word);
    start_step();
    wait_step_done(timeout_ns);
  endtask

  task automatic switch_bin(logic bin);
    reg_write(REG_IRQ, 32'hF);
    reg_write(REG_BIN, 32'(bin));
    wait_irq(IRQ_BIN_DONE, 5000.0, "bin switch");
    expect_read(REG_STATUS, 32'h1 << ST_SWITCHING | 32'h1 << ST_BIN, 32'(bin) << ST_BIN, "STATUS after the switch");
    expect_read(REG_BIN, 32'h1, 32'(bin), "BIN after the switch");
  endtask

  // FIGURES
  function automatic real throughput_gbps(real period_ns, real figure_period_ns);
    real first_ps;
    real last_ps;
    real cycles;
    first_ps = 1.0e15;
    last_ps = -1.0e15;
    for (int pc = 0; pc < PCS; pc++) begin
      if (column_index[pc] != 0) begin
        if (first_column_ps[pc] < first_ps) first_ps = first_column_ps[pc];
        if (last_column_ps[pc] > last_ps) last_ps = last_column_ps[pc];
      end
    end
    if (last_ps < first_ps) return 0.0;
    cycles = real'($rtoi((last_ps - first_ps) / (period_ns * 1000.0) + 0.5)) + 1.0;
    return real'(step_columns()) * 32.0 / (cycles * figure_period_ns);
  endfunction

  // DATA SELF-CHECK
  // The bench's expected data is held to the reference model's vectors before every run.
  task automatic check_data_vectors();
    logic [383:0] vectors [48];
    logic [DFI_DATA_W-1:0] burst;
    foreach (vectors[index]) vectors[index] = 'x;
    $readmemh("tests/cases/expected_data.hex", vectors);
    foreach (vectors[index]) begin
      if ($isunknown(vectors[index])) begin
        fail($sformatf("data vector %0d missing", index));
        break;
      end
      burst = repaired_write(expected_burst(vectors[index][367:320]), vectors[index][383:368]);
      if (burst !== vectors[index][319:0]) begin
        fail($sformatf("expected data of vector %0d differs from the reference model", index));
      end
    end
  endtask

  // RUN: WORKLOAD
  // A bank-group-interleaved write step and read step over all 16 PCs; the figure is the lower of the two.
  task automatic run_workload();
    real write_gbps;
    real read_gbps;
    real start_ns;
    engine_reset();
    clear_bitmaps();
    run_case("workload", "write", 0, 32'h0, 20000.0);
    check_step(1'b0);
    write_gbps = throughput_gbps(period_hi_ns, FIGURE_PERIOD_NS);
    start_ns = first_column_ps[0] / 1000.0;
    run_case("workload", "read", 1, 32'h1, 20000.0);
    check_step(1'b0);
    read_gbps = throughput_gbps(period_hi_ns, FIGURE_PERIOD_NS);
    $display("FIGURE write_throughput_gbps %0.2f", write_gbps);
    $display("FIGURE read_throughput_gbps %0.2f", read_gbps);
    $display("FIGURE throughput_gbps %0.2f", (write_gbps < read_gbps) ? write_gbps : read_gbps);
    $display("FIGURE cycles %0d", $rtoi((last_column_ps[0] - first_column_ps[0]) / (period_hi_ns * 1000.0)) + 1);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", last_column_ps[0] / 1000.0);
    if (write_gbps < 563.0 || read_gbps < 563.0) begin
      fail($sformatf("throughput %0.2f and %0.2f GB/s, below 563.0", write_gbps, read_gbps));
    end
  endtask

  // RUN: IDLE
  task automatic run_idle();
    int unsigned commands_before;
    real start_ns;
    engine_reset();
    load_case("idle", "config");
    apply_setup();
    load_program(0);
    reg_write(REG_CONFIG, 32'h4);
    wait_hclk(80);
    commands_before = total_commands();
    start_ns = $realtime;
    #1000;
    $display("FIGURE idle_start_ns %0.1f", start_ns);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (total_commands() != commands_before) begin
      fail($sformatf("%0d DFI commands while idle", total_commands() - commands_before));
    end
    expect_read(REG_STATUS, 32'h1 << ST_ACTIVE, 32'h0, "STATUS while idle");
  endtask

  // RUN: BINSWITCH
  // Right after a read step and a refresh, clk_hi to clk_lo, with a configuration write in the switch.
  task automatic run_binswitch();
    real switch_ns;
    engine_reset();
    clear_bitmaps();
    set_refresh(32'h20 | 32'h1, 13'd40, 13'd30);
    run_case("binswitch", "before", 0, 32'h0, 8000.0);
    check_step(1'b0);

    reg_write(REG_IRQ, 32'hF);
    while (latest_refresh_ns() < $realtime - 20.0) @(posedge clk_hi);
    switch_ns = $realtime;
    reg_write(REG_BIN, 32'h1);
    if ($realtime - latest_refresh_ns() > 280.0) fail("the switch began more than 280 ns after a refresh");
    reg_write(channel_register(5, CFG_REPAIR_PC1), 32'h2513);
    $display("bench %s: switch requested %0.1f ns after a refresh, configuration write done %0.1f ns later",
             test_name, switch_ns - latest_refresh_ns(), $realtime - switch_ns);
    wait_irq(IRQ_BIN_DONE, 5000.0, "bin switch");
    expect_read(REG_STATUS, 32'h1 << ST_SWITCHING | 32'h1 << ST_BIN, 32'h1 << ST_BIN, "STATUS after the switch");
    expect_read(channel_register(5, CFG_REPAIR_PC1), 32'h7F7F, 32'h2513, "configuration written during the switch");
    expect_read(REG_BIN, 32'h1, 32'h1, "BIN after the switch");

    run_case("binswitch", "after", 0, 32'h0, 8000.0);
    check_step(1'b0);
    if (active_bin !== '1) fail($sformatf("stack models saw the step in bins 0x%04h", active_bin));
  endtask

  // RUN: RSTN
  // In func_lo, rst_n alone right after a refresh in mid-traffic, then recovery and a passing step.
  task automatic run_rstn();
    logic [31:0] value;
    logic error;
    int unsigned seen;
    int unsigned refabs_earlier [PCS];
    engine_reset();
    switch_bin(1'b1);
    clear_bitmaps();
    set_refresh(32'h20 | 32'h1, 13'd40, 13'd24);
    load_case("rstn", "traffic");
    apply_setup();
    load_program(0);
    start_step();
    wait (column_index[0] > summary[SUM_COLUMNS] / 3);
    seen = total_refreshes();
    while (total_refreshes() == seen) @(posedge clk_lo);
    @(posedge clk_lo);
    #0.1;
    assert_rst_n();

    wait_hclk(2);
    expect_read(REG_STATUS, 32'h1 << ST_CHANNEL_RESET, 32'h1 << ST_CHANNEL_RESET, "STATUS during rst_n");
    u_ahb.read(REG_PC_MASK, value, error);
    if (!error) fail("channel register read during rst_n got OKAY");
    expect_read(REG_BIN, 32'h1, 32'h1, "BIN during rst_n");
    wait_hclk(30);
    reset_shadows();
    foreach (refabs_earlier[pc]) refabs_earlier[pc] = refabs[pc];
    rst_n = 1'b1;

    do status(value); while (value[ST_CHANNEL_RESET]);
    u_ahb.write(REG_RANGE + 16'h34, 32'h5A5A, error);
    if (error) fail("first channel write after rst_n got ERROR");
    expect_read(REG_RANGE + 16'h34, 32'h7FFF, 32'h5A5A, "first channel write after rst_n");
    if (value[ST_ACTIVE]) fail("step still active after rst_n");
    wait_status(32'h1 << ST_READY, 32'h1 << ST_READY, 4000.0, "partitions ready after rst_n");
    expect_read(REG_BIN, 32'h1, 32'h1, "BIN after rst_n");
    for (int pc = 0; pc < PCS; pc++) begin
      if (refabs[pc] == refabs_earlier[pc]) fail($sformatf("PC %0d sent no REFab after rst_n", pc));
    end

    set_refresh(32'h20 | 32'h1, 13'd40, 13'd24);
    clear_bitmaps();
    run_case("rstn", "recovery", 0, 32'h0, 10000.0);
    check_step(1'b0);
  endtask

  // RUN: HRESETN
  task automatic run_hresetn();
    logic [31:0] value;
    logic error;
    int unsigned waited;
    engine_reset();
    clear_bitmaps();
    load_case("hresetn", "traffic");
    apply_setup();
    load_program(0);
    reg_write(REG_CONFIG, 32'h0);
    start_step();
    wait (column_index[0] > summary[SUM_COLUMNS] / 3);
    @(posedge hclk);
    #0.2;
    hresetn = 1'b0;
    wait_hclk(12);
    #0.2;
    hresetn = 1'b1;
    u_ahb.transfer(1'b0, REG_PC_MASK, 32'h0, 3'd2, 1'b1, value, error, waited);
    if (error || value[15:0] != 16'hFFFF) fail($sformatf("first read after hresetn: 0x%08h, error %0d", value, error));
    expect_read(REG_IRQ, 32'hF, 32'h0, "IRQ after hresetn");
    wait_step_done(20000.0);
    check_step(1'b0);
  endtask

  // RUN: STOPFAIL
  task automatic run_stopfail();
    logic [31:0] value;
    real hold_ns;
    int unsigned refreshed [PCS];
    engine_reset();
    clear_bitmaps();
    set_refresh(32'(4 << 2) | 32'h1, 13'd32, 13'd24);
    run_case("stopfail", "march", 0, 32'h2, 20000.0);
    check_step(1'b1);
    expect_read(REG_STATUS, 32'h1 << ST_STOPPED, 32'h1 << ST_STOPPED, "STATUS stopped on fail");
    expect_read(REG_FAIL_PC, 32'h10F, 32'h100 | summary[SUM_STOP_PC], "FAIL_PC");
    expect_read(REG_FAIL_ADDR, 32'hFF, summary[SUM_STOP_ADDR], "FAIL_ADDR");
    expect_read(REG_FAIL_SEQ, 32'hFFFF, summary[SUM_STOP_SEQ], "FAIL_SEQ");
    expect_read(bitmap_register(int'(summary[SUM_STOP_PC]), int'(summary[SUM_STOP_ADDR]), 0),
                summary[SUM_STOP_LANES_LOW], summary[SUM_STOP_LANES_LOW], "bitmap word of the stop");
    if (column_index[0] >= summary[SUM_COLUMNS]) fail("the step ran to its end");

    // Per-bank refresh goes on while the host holds the stop, well past the postpone window.
    foreach (refreshed[pc]) refreshed[pc] = refreshes[pc];
    hold_ns = 1.1 * real'(GROUP_BANKS + 2 * 4 + 2) * 32.0 * period_hi_ns;
    #(hold_ns);
    for (int pc = 0; pc < PCS; pc++) begin
      if (refreshes[pc] - refreshed[pc] < GROUP_BANKS) fail($sformatf("PC %0d refreshed %0d banks while stopped", pc,
                                                             refreshes[pc] - refreshed[pc]));
    end
    expect_read(REG_FAIL_SEQ, 32'hFFFF, summary[SUM_STOP_SEQ], "FAIL_SEQ after the hold");
  endtask

  // RUN: DENSE
  task automatic run_dense();
    engine_reset();
    clear_bitmaps();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      reg_write(channel_register(channel, CFG_TIMING_HI + T_RL), 32'd44);
    end
    run_case("dense", "banks16", 0, 32'h0, 20000.0);
    check_step(1'b0);
    clear_bitmaps();
    run_case("dense", "banks48a", 0, 32'h0, 20000.0);
    check_step(1'b0);
    run_case("dense", "banks48b", 0, 32'h0, 20000.0);
    check_step(1'b0);
  endtask

  // HOST WORDS
  // One PC of every column hub, each at another of the hub's four places, gets a word of its own over
  // the register port. The upper half keeps lanes 39 to 32 only, and a write of one half leaves the other.
  localparam int HOST_PCS [4] = '{0, 3, 12, 15};
  localparam int HOST_WORD = 8'hB4;

  function automatic logic [39:0] host_pattern(int pc, int version);
    return 40'hC5_3A96_E10F ^ {5{8'(16 * version + pc)}};
  endfunction

  task automatic write_host_words();
    logic [39:0] first;
    logic [39:0] second;
    int pc;
    for (int index = 0; index < 4; index++) begin
      pc = HOST_PCS[index];
      first = host_pattern(pc, 0);
      reg_write(bitmap_register(pc, HOST_WORD, 0), first[31:0]);
      reg_write(bitmap_register(pc, HOST_WORD, 1), {24'hFF_FFFF, first[39:32]});
    end
    for (int index = 0; index < 4; index++) begin
      pc = HOST_PCS[index];
      first = host_pattern(pc, 0);
      second = host_pattern(pc, 1);
      expect_read(bitmap_register(pc, HOST_WORD, 0), 32'hFFFF_FFFF, first[31:0],
                  $sformatf("bitmap %0d word written over the bus", pc));
      expect_read(bitmap_register(pc, HOST_WORD, 1), 32'hFFFF_FFFF, 32'(first[39:32]),
                  $sformatf("bitmap %0d upper half written over the bus", pc));
      reg_write(bitmap_register(pc, HOST_WORD, 0), second[31:0]);
    end
    for (int index = 0; index < 4; index++) begin
      pc = HOST_PCS[index];
      first = host_pattern(pc, 0);
      second = host_pattern(pc, 1);
      expect_read(bitmap_register(pc, HOST_WORD, 1), 32'hFFFF_FFFF, 32'(first[39:32]),
                  $sformatf("bitmap %0d upper half after a write of the lower half", pc));
      expect_read(bitmap_register(pc, HOST_WORD, 0), 32'hFFFF_FFFF, second[31:0],
                  $sformatf("bitmap %0d word written again over the bus", pc));
    end
  endtask

  task automatic check_host_words_cleared();
    for (int index = 0; index < 4; index++) begin
      for (int half = 0; half < 2; half++) begin
        expect_read(bitmap_register(HOST_PCS[index], HOST_WORD, half), 32'hFFFF_FFFF, 32'h0,
                    $sformatf("bitmap %0d word written over the bus, after a clear", HOST_PCS[index]));
      end
    end
  endtask

  // RUN: CLEAR
  task automatic run_clear();
    logic [31:0] value;
    engine_reset();
    clear_bitmaps();
    load_case("clear", "single");
    apply_setup();
    load_program(0);
    reg_write(REG_CONFIG, 32'h0);
    start_step();
    #200;
    expect_read(REG_STATUS, 32'h1 << ST_BITMAP_BUSY, 32'h1 << ST_BITMAP_BUSY, "STATUS bitmap busy");
    expect_error(1'b0, bitmap_register(3, 9 << 2, 0), 3'd2, IMMEDIATE_WAIT, "bitmap read during a step");
    expect_error(1'b1, bitmap_register(3, 0, 0), 3'd2, IMMEDIATE_WAIT, "bitmap write during a step");
    wait_step_done(10000.0);
    check_step(1'b0);
    write_host_words();

    reg_write(REG_IRQ, 32'hF);
    reg_write(REG_CTRL, 32'h2);
    expect_error(1'b0, bitmap_register(3, 9 << 2, 0), 3'd2, IMMEDIATE_WAIT, "bitmap read during a clear");
    wait_irq(IRQ_CLEAR_DONE, 20000.0, "bitmap clear");
    check_host_words_cleared();
    run_case("clear", "clean", 0, 32'h0, 10000.0);
    check_step(1'b0);
  endtask

  // RUN: REPAIR
  task automatic run_repair();
    engine_reset();
    clear_bitmaps();
    run_case("repair", "lanes", 0, 32'h0, 10000.0);
    check_step(1'b0);
  endtask

  // RUN: LONGSTEP
  task automatic run_longstep();
    engine_reset();
    clear_bitmaps();
    set_refresh(32'h20 | 32'h1, 13'd64, 13'd48);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      reg_write(channel_register(channel, CFG_RFM), 32'd8);
    end
    run_case("longstep", "march", 0, 32'h0, 40000.0);
    check_step(1'b0);
    $display("FIGURE longstep_throughput_gbps %0.2f", throughput_gbps(period_hi_ns, FIGURE_PERIOD_NS));
    for (int pc = 0; pc < PCS; pc++) begin
      if (rfms[pc] == 0) fail($sformatf("PC %0d sent no RFMpb", pc));
    end
  endtask

  // RUN: LO
  // func_lo with all-bank refresh and a program with WAIT and LOOP, run from program SRAM 1.
  task automatic run_lo();
    engine_reset();
    switch_bin(1'b1);
    clear_bitmaps();
    set_refresh(32'h20 | 32'h2 | 32'h1, 13'd0, 13'd24);
    run_case("lo", "loops", 1, 32'h1, 30000.0);
    check_step(1'b0);
    $display("FIGURE lo_throughput_gbps %0.2f", throughput_gbps(PERIOD_LO_NS, PERIOD_LO_NS));
  endtask

  // RUN: MEET
  // Requests that meet a running step, bus errors, a LOOP inside a LOOP and a lost read strobe.
  task automatic run_meet();
    logic [31:0] value;
    logic [31:0] words[$];
    logic [31:0] readback[$];
    logic error;
    engine_reset();
    clear_bitmaps();
    expect_error(1'b0, REG_CONFIG + 16'h2, 3'd2, 1, "unaligned read");
    expect_error(1'b0, REG_CONFIG, 3'd0, 1, "byte read");
    expect_error(1'b1, 16'h0034, 3'd2, 4000, "unmapped write");
    expect_error(1'b0, 16'h0200, 3'd2, 4000, "unmapped read");

    load_case("meet", "long");
    apply_setup();
    load_program(1);
    reg_write(REG_CONFIG, 32'h4 | 32'h1);
    start_step();
    #100;
    reg_write(REG_CTRL, 32'h1);
    expect_read(REG_STATUS, 32'h1 << ST_REFUSED | 32'h1 << ST_ACTIVE, 32'h1 << ST_REFUSED | 32'h1 << ST_ACTIVE,
                "start during a step");
    expect_read(REG_IRQ, 32'h1 << IRQ_REFUSED, 32'h1 << IRQ_REFUSED, "IRQ refused");
    if (irq !== 1'b1) fail("irq low with IRQ[3] set and enabled");
    reg_write(REG_IRQ, 32'h1 << IRQ_REFUSED);
    wait_hclk(3);
    @(negedge hclk);
    if (irq !== 1'b0) fail("irq high after IRQ was cleared");
    reg_write(REG_CTRL, 32'h2);
    expect_read(REG_IRQ, 32'h1 << IRQ_REFUSED, 32'h1 << IRQ_REFUSED, "clear during a step");
    reg_write(REG_IRQ, 32'hF);
    reg_write(REG_BIN, 32'h1);
    expect_read(REG_IRQ, 32'h1 << IRQ_REFUSED, 32'h1 << IRQ_REFUSED, "bin switch during a step");
    expect_read(REG_BIN, 32'h1, 32'h0, "BIN after a refused switch");
    reg_write(REG_IRQ, 32'hF);
    expect_error(1'b1, REG_PROGRAM + 16'h800 + 16'h10, 3'd2, 4000, "write to the running program");
    expect_error(1'b0, bitmap_register(0, 0, 0), 3'd2, IMMEDIATE_WAIT, "bitmap read during a step");
    words = {};
    for (int index = 0; index < 16; index++) words.push_back(32'hC0DE_0000 + 32'(index));
    u_ahb.write_burst(REG_PROGRAM + 16'h100, words, error);
    if (error) fail("burst load of the idle program got ERROR");
    reg_write(REG_CTRL, 32'h4);
    wait_status(32'h1 << ST_DONE, 32'h1 << ST_DONE, 10000.0, "end of a stopped step");
    wait_hclk(3);
    @(negedge hclk);
    if (irq !== 1'b1) fail("irq low after step done");
    wait_step_done(1000.0);
    check_columns(1'b1);
    if (column_index[0] >= summary[SUM_COLUMNS]) fail("the stopped step ran to its end");
    expect_read(REG_STATUS, 32'h1 << ST_STOPPED, 32'h0, "STATUS after a stop");
    u_ahb.read_burst(REG_PROGRAM + 16'h100, 16, readback, error);
    if (error || readback != words) fail("program 0 read back differs from its burst load");

    run_case("meet", "nested", 0, 32'h0, 10000.0);
    expect_read(REG_STATUS, 32'h1 << ST_REFUSED, 32'h1 << ST_REFUSED, "LOOP inside a LOOP");
    if (summary[SUM_LOOP_ERROR] != 1) fail("case meet/nested has no loop error");
    check_step(1'b0);

    // A lost read strobe keeps the step from ending, and the port must still answer.
    load_case("meet", "lost");
    apply_setup();
    load_program(0);
    drop_read[9] = 5;
    start_step();
    #600;
    expect_read(REG_STATUS, 32'h1 << ST_ACTIVE, 32'h1 << ST_ACTIVE, "step with a lost read strobe");
    expect_error(1'b0, bitmap_register(9, 0, 0), 3'd2, IMMEDIATE_WAIT, "bitmap read with a lost strobe");
    assert_rst_n();
    wait_hclk(20);
    reset_shadows();
    rst_n = 1'b1;
    drop_read[9] = 0;
    wait_status(32'h1 << ST_READY | 32'h1 << ST_ACTIVE | 32'h1 << ST_CHANNEL_RESET, 32'h1 << ST_READY, 4000.0,
                "ready after the lost strobe");
    clear_bitmaps();
    run_case("meet", "after", 0, 32'h0, 10000.0);
    check_step(1'b0);
  endtask

  // COMMAND ORDER RUNS
  // RUN: SHARED
  // A row-fast write down and read up over two banks, then random programs whose elements share one range.
  localparam int SHARED_PROGRAMS = 24;

  task automatic run_shared();
    engine_reset();
    clear_bitmaps();
    run_case("shared", "march", 0, 32'h0, 5000.0);
    check_step(1'b0);
    for (int index = 0; index < SHARED_PROGRAMS; index++) begin
      run_case("shared", $sformatf("random%0d", index), index % 2, 32'(index % 2), 10000.0);
      check_step(1'b0);
      if (errors != 0) break;
    end
  endtask

  // REFRESH WINDOWS BELOW T_MIN
  // No refresh window is bounded for a tick below T_min, so a run there has the stack models restart
  // their windows every 100 ns and checks the steps' progress instead.
  logic restart_windows = 1'b0;

  task automatic restart_windows_on();
    restart_windows = 1'b1;
    fork
      while (restart_windows) begin
        refresh_epoch++;
        #100;
      end
    join_none
  endtask

  // RUN: STAGGERED
  // All-bank refresh is enabled one channel after another, so the REFabs of the channels fall due at
  // different moments, and the step is started again after each end.
  task automatic staggered_steps(logic [12:0] tick, int steps);
    refresh_epoch++;
    reg_write(REG_REFRESH_TICK, 32'(tick));
    for (int channel = 0; channel < CHANNELS; channel++) begin
      reg_write(channel_register(channel, CFG_REFRESH), 32'(8 << 2) | 32'h2 | 32'h1);
    end
    refresh_epoch++;
    for (int index = 0; index < steps; index++) begin
      run_case("staggered", "rows", 0, 32'h0, 20000.0);
      check_step(1'b0);
      if (errors != 0) break;
    end
  endtask

  task automatic run_staggered();
    engine_reset();
    clear_bitmaps();
    restart_windows_on();
    staggered_steps(13'd16, 3);
    restart_windows = 1'b0;
    if (errors != 0) return;
    engine_reset();
    clear_bitmaps();
    staggered_steps(13'd89, 6);
  endtask

  // RUN: STARVE
  // Every ACT waits for an RFMpb, and a REFab is owed every 544 cycles, so every stall must still let
  // columns issue. The step starts 475 ns after the tick write, a phase at which each stall lasts one
  // REFab interval.
  task automatic run_starve();
    engine_reset();
    clear_bitmaps();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      reg_write(channel_register(channel, CFG_RFM), 32'd1);
    end
    restart_windows_on();
    set_refresh(32'(8 << 2) | 32'h2 | 32'h1, 13'd17, 13'd0);
    #475;
    run_case("starve", "march", 0, 32'h0, 100000.0);
    restart_windows = 1'b0;
    check_step(1'b0);
    $display("bench %s: %0d REFab and %0d RFMpb at PC 0", test_name, refabs[0], rfms[0]);
  endtask

  // MONITORS
  // Read issue per PC for the hold check, and REFpb per timer set for the round check.
  logic watch_reads = 1'b0;
  logic watch_rounds = 1'b0;
  int unsigned monitor_cycle = 0;
  int unsigned read_count [PCS];
  int unsigned first_read [PCS];
  int unsigned last_read [PCS];
  longint unsigned read_cycles [PCS];
  int unsigned round_count [PCS][BANK_TIMERS];

  task automatic restart_read_watch();
    foreach (read_count[pc]) begin
      read_count[pc] = 0;
      first_read[pc] = 0;
      last_read[pc] = 0;
      read_cycles[pc] = 0;
    end
  endtask

  task automatic restart_rounds(int pc);
    for (int index = 0; index < BANK_TIMERS; index++) round_count[pc][index] = 0;
  endtask

  function automatic int unsigned fewest_refreshes(int pc);
    int unsigned fewest;
    fewest = round_count[pc][0];
    for (int index = 1; index < BANK_TIMERS; index++) begin
      if (round_count[pc][index] < fewest) fewest = round_count[pc][index];
    end
    return fewest;
  endfunction

  // Sampled at the falling edge of clk_hi, like the stack models; only clk_hi runs use these.
  always @(negedge clk_hi) begin
    dfi_row_cmd_t row;
    dfi_col_cmd_t column;
    int index;
    monitor_cycle++;
    for (int pc = 0; pc < PCS; pc++) begin
      if (rst_n !== 1'b1) begin
        restart_rounds(pc);
      end else begin
        column = dfi_col_cmd_t'(col_cmd[pc]);
        if (watch_reads && col_valid[pc] && column.op == COL_RD) begin
          if (read_count[pc] == 0) first_read[pc] = monitor_cycle;
          last_read[pc] = monitor_cycle;
          read_cycles[pc] += monitor_cycle;
          read_count[pc]++;
        end
        row = dfi_row_cmd_t'(row_cmd[pc]);
        if (row_valid[pc] && row.op == ROW_REFAB) restart_rounds(pc);
        if (row_valid[pc] && row.op == ROW_REFPB) begin
          index = (int'(row.sid - shadow_sid_base[pc / 2]) % 4) * BANKS_PER_SID + int'(row.bank);
          if (index >= BANK_TIMERS) begin
            fail($sformatf("PC %0d refreshed sid %0d bank %0d outside its group", pc, row.sid, row.bank));
          end else begin
            round_count[pc][index]++;
            if (watch_rounds && round_count[pc][index] > fewest_refreshes(pc) + 1) begin
              fail($sformatf("PC %0d refreshed sid %0d bank %0d a second time in one round", pc, row.sid,
                             row.bank));
            end
          end
        end
      end
    end
  end

  // Every word checked before the clear must read zero after it.
  task automatic check_bitmap_cleared();
    logic [31:0] low;
    logic [31:0] high;
    int pc;
    int address;
    for (int index = 0; index < int'(summary[SUM_BITMAP]); index++) begin
      pc = int'(bitmap_checks[index][51:48]);
      address = int'(bitmap_checks[index][47:40]);
      reg_read(bitmap_register(pc, address, 0), low);
      reg_read(bitmap_register(pc, address, 1), high);
      if (low != 0 || high != 0) begin
        fail($sformatf("bitmap %0d word 0x%02h reads 0x%08h_%08h after a clear", pc, address, high, low));
      end
    end
  endtask

  // TIMING VALUES OF THE REGISTER RUN
  // Every set differs from its neighbours, and each bin's value lies above the other's in some sets.
  function automatic logic [TIMING_W-1:0] timing_value(int channel, int index, logic bin);
    return bin ? TIMING_W'((29 * channel + 41 * index + 300) % 512)
               : TIMING_W'((61 * channel + 23 * index + 5) % 512);
  endfunction

  // SMALL REGISTERS OF THE REGISTER RUN
  // Each value inverts every bit of the register's reset value, with the channel in a few low bits.
  localparam int SMALL_REGISTERS = 5;
  localparam logic [CFG_ADDR_W-1:0] SMALL_INDEX [SMALL_REGISTERS] = '{CFG_REFRESH, CFG_RFM, CFG_SID_BASE,
                                                                      CFG_REPAIR_PC0, CFG_REPAIR_PC1};
  localparam logic [31:0] SMALL_RESET [SMALL_REGISTERS] = '{32'h20, 32'h400, 32'h0, 32'h0, 32'h0};
  localparam logic [31:0] SMALL_MASK [SMALL_REGISTERS] = '{32'h3F, 32'h7FF, 32'h3, 32'h7F3F, 32'h7F3F};

  function automatic logic [31:0] small_value(int channel, int item);
    logic [31:0] tag;
    tag = (item == 2) ? 32'(channel % 2) : 32'(channel) << 2;
    return (~SMALL_RESET[item] ^ tag) & SMALL_MASK[item];
  endfunction

  // RUN: REGISTERS
  task automatic run_registers();
    logic [31:0] program_words[$];
    logic error;
    int outside_sid;
    engine_reset();

    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int index = 0; index < TIMING_PARAMS; index++) begin
        reg_write(channel_register(channel, CFG_TIMING_HI + 8'(index)), 32'(timing_value(channel, index, 1'b0)));
        reg_write(channel_register(channel, CFG_TIMING_LO + 8'(index)), 32'(timing_value(channel, index, 1'b1)));
      end
      for (int item = 0; item < SMALL_REGISTERS; item++) begin
        expect_read(channel_register(channel, SMALL_INDEX[item]), 32'hFFFF_FFFF, SMALL_RESET[item],
                    $sformatf("channel %0d register 0x%02h after reset", channel, SMALL_INDEX[item]));
        reg_write(channel_register(channel, SMALL_INDEX[item]), small_value(channel, item));
      end
    end

    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int index = 0; index < TIMING_PARAMS; index++) begin
        expect_read(channel_register(channel, CFG_TIMING_HI + 8'(index)), 32'h1FF,
                    32'(timing_value(channel, index, 1'b0)),
                    $sformatf("channel %0d clk_hi timing %0d", channel, index));
        expect_read(channel_register(channel, CFG_TIMING_LO + 8'(index)), 32'h1FF,
                    32'(timing_value(channel, index, 1'b1)),
                    $sformatf("channel %0d clk_lo timing %0d", channel, index));
      end
      for (int item = 0; item < SMALL_REGISTERS; item++) begin
        expect_read(channel_register(channel, SMALL_INDEX[item]), 32'hFFFF_FFFF, small_value(channel, item),
                    $sformatf("channel %0d register 0x%02h", channel, SMALL_INDEX[item]));
      end
      expect_read(channel_register(channel, CFG_STATUS), 32'hE, 32'h2, $sformatf("channel %0d STATUS", channel));
      expect_read(channel_register(channel, CFG_ERRORS), 32'hFFFF_FFFF, 32'h0,
                  $sformatf("channel %0d ERRORS", channel));
    end

    // Stream words of a SID outside the group, which every partition must refuse, issuing nothing and
    // flagging the error.
    outside_sid = BANK_TIMERS / BANKS_PER_SID;
    if (outside_sid > 3) begin
      $display("bench %s: the SID group covers every SID, so no stream word lies outside it", test_name);
      return;
    end
    engine_reset();
    foreach (summary[index]) summary[index] = '0;
    foreach (case_faults[index]) case_faults[index] = '0;
    case_name = "registers/outside";
    reg_write(REG_RANGE, 32'(outside_sid) | 32'(outside_sid) << 2 | 32'h3 << 6);
    reg_write(REG_RANGE + 16'h4, 32'h0);
    reg_write(REG_RANGE + 16'h8, 32'h0);
    reg_write(REG_RANGE + 16'hC, 32'h3 << 8);
    program_words = {32'h0, 32'h1000_0000 | 32'h2 << 26 | 32'h1 << 23 | 32'(PAT_CHECKER) << 20, 32'h0, 32'h0};
    u_ahb.write_burst(REG_PROGRAM, program_words, error);
    if (error) fail("program load got ERROR");
    reg_write(REG_CONFIG, 32'h0);
    start_step();
    wait_step_done(5000.0);
    for (int pc = 0; pc < PCS; pc++) begin
      if (column_index[pc] != 0) fail($sformatf("PC %0d issued %0d columns of a SID outside its group", pc,
                                                column_index[pc]));
      if (!all_closed[pc]) fail($sformatf("PC %0d left a bank open", pc));
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      expect_read(channel_register(channel, CFG_ERRORS), 32'hFFFF_FFFF, 32'h1,
                  $sformatf("channel %0d ERRORS", channel));
      expect_read(channel_register(channel, CFG_STATUS), 32'h4, 32'h4,
                  $sformatf("channel %0d STATUS error", channel));
      reg_write(channel_register(channel, CFG_ERRORS), 32'h1);
      expect_read(channel_register(channel, CFG_ERRORS), 32'hFFFF_FFFF, 32'h0,
                  $sformatf("channel %0d ERRORS after clearing", channel));
    end
  endtask

  // RUN: LANES
  // Both spares of every PC in use and fails in every bitmap, with tWTR_L and tFAW long enough to use
  // the upper bits of their counters. rst_n then cuts a clear short soon after a long REFab, and
  // the clear after the next step must still empty every word. Every failing word of both steps lies
  // below the point where the reset cuts the first clear. The second step has both spares of every
  // PC on lane 0. The last step reads every address twice in consecutive cycles, and the two reads
  // fail complementary lanes, so every entry of every merge buffer evicts each lane once from its own
  // flags and once from a record that merges as the entry leaves.
  task automatic run_lanes();
    int unsigned refabs_before [PCS];
    real refab_ns;
    engine_reset();
    clear_bitmaps();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      reg_write(channel_register(channel, CFG_TIMING_HI + T_WTR_L), 32'd70);
      reg_write(channel_register(channel, CFG_TIMING_HI + T_FAW), 32'd72);
    end
    run_case("sweep", "lanes", 0, 32'h0, 20000.0);
    check_step(1'b0);

    // An all-bank refresh with tRFCab near the top of its range goes out just before the clear, so
    // the reset lands while every bank timer still counts it down.
    for (int channel = 0; channel < CHANNELS; channel++) begin
      reg_write(channel_register(channel, CFG_TIMING_HI + T_RFC_AB), 32'd500);
    end
    foreach (refabs_before[pc]) refabs_before[pc] = refabs[pc];
    set_refresh(32'(4 << 2) | 32'h2 | 32'h1, 13'd16, 13'd12);
    for (int pc = 0; pc < PCS; pc++) begin
      while (refabs[pc] == refabs_before[pc]) @(posedge clk_hi);
    end
    refab_ns = $realtime;

    reg_write(REG_IRQ, 32'hF);
    reg_write(REG_CTRL, 32'h2);
    wait_status(32'h1 << ST_FLUSH_CLEAR, 32'h1 << ST_FLUSH_CLEAR, 200.0, "clear running");
    #60;
    if ($realtime - refab_ns > 150.0 * period_hi_ns) begin
      fail($sformatf("the reset came %0.1f ns after the REFab, when little of its tRFCab was left",
                     $realtime - refab_ns));
    end
    assert_rst_n();
    wait_hclk(20);
    reset_shadows();
    rst_n = 1'b1;
    wait_status(32'h1 << ST_READY | 32'h1 << ST_CHANNEL_RESET, 32'h1 << ST_READY, 4000.0, "ready after rst_n");

    run_case("sweep", "spares", 0, 32'h0, 20000.0);
    check_step(1'b0);
    clear_bitmaps();
    check_bitmap_cleared();

    run_case("sweep", "pairs", 0, 32'h0, 20000.0);
    check_step(1'b0);
  endtask

  // RUN: HOLD
  // Every read fails and the addresses rotate over 32 banks, so the merge buffers reach their
  // high-water mark. The hold must stop the reads of all sixteen PCs in the same cycles.
  task automatic run_hold();
    logic [31:0] value;
    logic flush_seen;
    real deadline;
    int unsigned gaps;
    engine_reset();
    clear_bitmaps();
    load_case("sweep", "hold");
    apply_setup();
    load_program(0);
    reg_write(REG_CONFIG, 32'h0);
    restart_read_watch();
    watch_reads = 1'b1;
    start_step();

    // STATUS[3] during the flush must come with the step still active and the bitmaps busy.
    flush_seen = 1'b0;
    deadline = $realtime + 20000.0;
    do begin
      status(value);
      if (value[ST_FLUSH_CLEAR]) begin
        flush_seen = 1'b1;
        if (!value[ST_ACTIVE] || !value[ST_BITMAP_BUSY]) fail($sformatf("STATUS 0x%03h during the flush", value));
      end
    end while (!value[ST_DONE] && $realtime < deadline);
    if (!flush_seen) fail("no STATUS read fell in the flush");
    watch_reads = 1'b0;
    wait_step_done(1000.0);
    check_step(1'b0);

    gaps = last_read[0] - first_read[0] + 1 - read_count[0];
    $display("bench %s: %0d reads over %0d cycles at PC 0", test_name, read_count[0],
             last_read[0] - first_read[0] + 1);
    // The element restarts alone pause the reads for about 60 cycles, and each hold for about 60 more.
    if (gaps < 200) fail($sformatf("the reads of PC 0 paused for only %0d cycles, so no hold stopped them", gaps));
    for (int pc = 1; pc < PCS; pc++) begin
      if (read_count[pc] != read_count[0] || read_cycles[pc] != read_cycles[0]
          || first_read[pc] != first_read[0]) begin
        fail($sformatf("PC %0d read in other cycles than PC 0, from cycle %0d to %0d against %0d to %0d", pc,
                       first_read[pc], last_read[pc], first_read[0], last_read[0]));
      end
    end

    clear_bitmaps();
    check_bitmap_cleared();
  endtask

  // RUN: REFRESH
  // Idle ticks must give one REFpb each in every PC, and in traffic no bank may be refreshed twice
  // before every bank of the group has had its refresh. In all-bank mode a REFab is owed after as many
  // ticks as the group has banks.
  localparam int REFRESH_INTERVAL = 61;
  localparam int IDLE_TICKS = 24;
  localparam int ALL_BANK_TICKS = BANK_TIMERS + BANK_TIMERS / 4;

  task automatic run_refresh();
    int unsigned refreshed [PCS];
    real start_ns;
    int unsigned ticks;
    engine_reset();

    // With REFRESH_TICK at 0 no tick may reach a partition, whatever their refresh setting.
    foreach (refreshed[pc]) refreshed[pc] = refreshes[pc];
    for (int channel = 0; channel < CHANNELS; channel++) begin
      reg_write(channel_register(channel, CFG_REFRESH), 32'(4 << 2) | 32'h1);
    end
    refresh_epoch++;
    #500;
    for (int pc = 0; pc < PCS; pc++) begin
      if (refreshes[pc] != refreshed[pc]) fail($sformatf("PC %0d sent %0d REFpb with no ticks", pc,
                                                        refreshes[pc] - refreshed[pc]));
    end

    reg_write(REG_REFRESH_TICK_LO, 32'd60);
    reg_write(REG_REFRESH_TICK, 32'(REFRESH_INTERVAL));
    refresh_epoch++;
    foreach (refreshed[pc]) refreshed[pc] = refreshes[pc];
    start_ns = $realtime;
    #(real'(IDLE_TICKS * REFRESH_INTERVAL) * period_hi_ns);
    ticks = $rtoi(($realtime - start_ns) / (real'(REFRESH_INTERVAL) * period_hi_ns));
    for (int pc = 0; pc < PCS; pc++) begin
      if (refreshes[pc] - refreshed[pc] + 1 < ticks || refreshes[pc] - refreshed[pc] > ticks + 1) begin
        fail($sformatf("PC %0d sent %0d REFpb in %0d tick intervals", pc, refreshes[pc] - refreshed[pc], ticks));
      end
    end

    // Ticks that fall due while the step drains are sent after it, so over the whole run every PC
    // still owes exactly one REFpb a tick, less at most the postpone limit. The step writes and then
    // reads, so tRTW near the top of its range costs it nothing, but it holds the partitions from
    // draining for about 500 cycles after the last RD. More than eight ticks fall due in that time.
    for (int channel = 0; channel < CHANNELS; channel++) begin
      reg_write(channel_register(channel, CFG_TIMING_HI + T_RTW), 32'd511);
    end
    watch_rounds = 1'b1;
    clear_bitmaps();
    run_case("sweep", "refresh", 0, 32'h0, 20000.0);
    check_step(1'b0);
    watch_rounds = 1'b0;
    #(2.0 * real'(REFRESH_INTERVAL) * period_hi_ns);
    ticks = $rtoi(($realtime - start_ns) / (real'(REFRESH_INTERVAL) * period_hi_ns));
    $display("bench %s: PC 0 sent %0d REFpb in %0d tick intervals", test_name, refreshes[0] - refreshed[0],
             ticks);
    for (int pc = 0; pc < PCS; pc++) begin
      if (refreshes[pc] - refreshed[pc] + 4 + 1 < ticks || refreshes[pc] - refreshed[pc] > ticks + 1) begin
        fail($sformatf("PC %0d sent %0d REFpb in %0d tick intervals", pc, refreshes[pc] - refreshed[pc], ticks));
      end
    end

    // The ticks restart with the write of the mode, so exactly one REFab falls in the wait.
    foreach (refreshed[pc]) refreshed[pc] = refabs[pc];
    set_refresh(32'(4 << 2) | 32'h2 | 32'h1, 13'(REFRESH_INTERVAL), 13'd60);
    #(real'(ALL_BANK_TICKS * REFRESH_INTERVAL) * period_hi_ns);
    for (int pc = 0; pc < PCS; pc++) begin
      if (refabs[pc] - refreshed[pc] != 1) begin
        fail($sformatf("PC %0d sent %0d REFab in %0d ticks of all-bank mode", pc, refabs[pc] - refreshed[pc],
                       ALL_BANK_TICKS));
      end
    end
  endtask

  // SWEEPS
  // A run may begin with a sweep of every partition, from its own engine reset. The bench knobs that a
  // sweep leaves set go back to their defaults before the run's own test.
  task automatic run_sweep(string name);
    case (name)
      "registers": run_registers();
      "lanes": run_lanes();
      "hold": run_hold();
      "refresh": run_refresh();
      default: fail({"no sweep named ", name});
    endcase
    if (overflow_due) check_overflow();
    overflow_due = 1'b0;
    watch_reads = 1'b0;
    watch_rounds = 1'b0;
    foreach (drop_read[pc]) drop_read[pc] = 0;
    foreach (column_limit[pc]) column_limit[pc] = 0;
    foreach (stack_faults[pc]) stack_faults[pc] = '0;
  endtask

  // RUN SELECTION
  initial begin
    foreach (drop_read[pc]) drop_read[pc] = 0;
    foreach (column_limit[pc]) column_limit[pc] = 0;
    foreach (stack_faults[pc]) stack_faults[pc] = '0;
    reset_shadows();
    check_data_vectors();
    if ($value$plusargs("sweep=%s", test_name)) run_sweep(test_name);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "binswitch": run_binswitch();
      "rstn": run_rstn();
      "hresetn": run_hresetn();
      "stopfail": run_stopfail();
      "dense": run_dense();
      "clear": run_clear();
      "repair": run_repair();
      "longstep": run_longstep();
      "lo": run_lo();
      "meet": run_meet();
      "shared": run_shared();
      "staggered": run_staggered();
      "starve": run_starve();
      default: fail({"no run named ", test_name});
    endcase
    if (overflow_due) check_overflow();
    wait_hclk(40);
    finish_run();
  end

  // WATCHDOG
  initial begin
    real limit_ns;
    if (!$value$plusargs("watchdog_ns=%f", limit_ns)) limit_ns = 200000.0;
    #(limit_ns);
    fail("watchdog");
    finish_run();
  end

endmodule
