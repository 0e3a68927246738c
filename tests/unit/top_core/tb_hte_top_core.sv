// Unit bench of hte_top_core with eight simple partition models.
module tb_hte_top_core;
  import hte_pkg::*;
  import tb_core_pkg::*;

  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_CONFIG = 16'h0008;
  localparam logic [15:0] ADDR_PC_MASK = 16'h0018;
  localparam logic [15:0] ADDR_REFRESH_TICK = 16'h001C;
  localparam logic [15:0] ADDR_REFRESH_TICK_LO = 16'h0020;
  localparam logic [15:0] ADDR_FAIL_PC = 16'h0024;
  localparam logic [15:0] ADDR_FAIL_ADDR = 16'h0028;
  localparam logic [15:0] ADDR_FAIL_SEQ = 16'h002C;
  localparam logic [15:0] ADDR_STEP_COLS = 16'h0030;
  localparam int MERGE_ENTRIES = 44;

  // CLOCKS AND RESET
  logic clk_free = 1'b0;
  logic clk;
  logic rst;
  logic bin_lo;
  logic hold;

  always #455 clk_free = ~clk_free;

  initial begin
    #1ms;
    $error("FAIL top core bench: no end after 1 ms of simulated time");
    $finish;
  end

  always @(posedge clk_free) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic bus_req;
  logic bus_we;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic bus_ack;
  logic bus_err;
  logic [31:0] bus_rdata;
  logic [9:0] status;
  logic step_done_toggle;
  logic clear_done_toggle;
  logic refused_toggle;
  logic drained;
  logic run;
  logic [7:0] part_run;
  logic [7:0] refresh_tick;
  logic [7:0] fail_hold;
  logic [7:0] cfg_req;
  logic [7:0] cfg_we;
  logic [7:0][7:0] cfg_addr;
  logic [7:0][31:0] cfg_wdata;
  logic [7:0] cfg_ack;
  logic [7:0][31:0] cfg_rdata;
  logic [7:0] cmd_row_valid;
  logic [7:0][STREAM_ROW_W-1:0] cmd_row;
  logic [7:0] cmd_col_valid;
  logic [7:0][STREAM_COL_W-1:0] cmd_col;
  logic [7:0][1:0] cmd_pc_en;
  logic [7:0][1:0] cmd_row_credit;
  logic [7:0][1:0] cmd_col_credit;
  logic [7:0][1:0] cmd_maint_req;
  logic [7:0][1:0] cmd_maint_ack;
  logic [7:0][1:0] fail_valid;
  logic [7:0][1:0][LANES-1:0] fail_lanes;
  logic [7:0][1:0][BITMAP_ADDR_W-1:0] fail_addr;
  logic [7:0][1:0][SEQ_W-1:0] fail_seq;
  logic [7:0] part_drained;
  logic [7:0] part_ready;
  logic [7:0] model_drained;

  hte_clk_gate u_trunk (
    .clk(clk_free),
    .enable(run),
    .test_enable(1'b0),
    .gated_clk(clk)
  );

  hte_top_core dut (
    .clk(clk),
    .clk_free(clk_free),
    .rst(rst),
    .bin_lo(bin_lo),
    .bus_req(bus_req),
    .bus_we(bus_we),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(bus_ack),
    .bus_err(bus_err),
    .bus_rdata(bus_rdata),
    .status(status),
    .step_done_toggle(step_done_toggle),
    .clear_done_toggle(clear_done_toggle),
    .refused_toggle(refused_toggle),
    .hold(hold),
    .drained(drained),
    .run(run),
    .part_run(part_run),
    .refresh_tick(refresh_tick),
    .fail_hold(fail_hold),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cmd_row_valid(cmd_row_valid),
    .cmd_row(cmd_row),
    .cmd_col_valid(cmd_col_valid),
    .cmd_col(cmd_col),
    .cmd_pc_en(cmd_pc_en),
    .cmd_row_credit(cmd_row_credit),
    .cmd_col_credit(cmd_col_credit),
    .cmd_maint_req(cmd_maint_req),
    .cmd_maint_ack(cmd_maint_ack),
    .fail_valid(fail_valid),
    .fail_lanes(fail_lanes),
    .fail_addr(fail_addr),
    .fail_seq(fail_seq),
    .part_drained(part_drained),
    .part_ready(part_ready),
    .part_error(8'd0)
  );

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_part
    tb_partition #(
      .CHANNEL(channel)
    ) u_part (
      .clk_free(clk_free),
      .rst(rst),
      .clk_run(part_run[channel]),
      .fail_hold(fail_hold[channel]),
      .cfg_req(cfg_req[channel]),
      .cfg_we(cfg_we[channel]),
      .cfg_addr(cfg_addr[channel]),
      .cfg_wdata(cfg_wdata[channel]),
      .cfg_ack(cfg_ack[channel]),
      .cfg_rdata(cfg_rdata[channel]),
      .cmd_row_valid(cmd_row_valid[channel]),
      .cmd_row(cmd_row[channel]),
      .cmd_col_valid(cmd_col_valid[channel]),
      .cmd_col(cmd_col[channel]),
      .cmd_pc_en(cmd_pc_en[channel]),
      .cmd_row_credit(cmd_row_credit[channel]),
      .cmd_col_credit(cmd_col_credit[channel]),
      .cmd_maint_req(cmd_maint_req[channel]),
      .cmd_maint_ack(cmd_maint_ack[channel]),
      .fail_valid(fail_valid[channel]),
      .fail_lanes(fail_lanes[channel]),
      .fail_addr(fail_addr[channel]),
      .fail_seq(fail_seq[channel]),
      .drained(model_drained[channel]),
      .ready(part_ready[channel])
    );
  end

  // DRAINED AT THE PARTITION PINS
  // keep_busy holds a partition undrained, as a lost read strobe would. With tick_busy_cycles set, each
  // tick also keeps its partition undrained for that long, from the fourth edge after the tick at its
  // pin, as a REFpb and its tRFCpb do in a real partition.
  logic [7:0] keep_busy = '0;
  int tick_busy_cycles = 0;
  logic [7:0][2:0] tick_delay;
  int tick_busy [CHANNELS];

  always @(posedge clk_free) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      tick_delay[channel] <= {tick_delay[channel][1:0], refresh_tick[channel]};
      if (rst) begin
        tick_busy[channel] <= 0;
      end else if (tick_delay[channel][2] && tick_busy_cycles > 0) begin
        tick_busy[channel] <= tick_busy_cycles;
      end else if (tick_busy[channel] > 0) begin
        tick_busy[channel] <= tick_busy[channel] - 1;
      end
    end
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_drained
    assign part_drained[channel] = model_drained[channel] && !keep_busy[channel] && tick_busy[channel] == 0;
  end

  // Once drained is reported under a hold, no partition may become busy until the hold falls.
  logic drained_reported = 1'b0;
  int drained_reports = 0;

  always @(posedge clk_free) begin
    if (!hold) begin
      drained_reported <= 1'b0;
    end else if (drained) begin
      if (!drained_reported) begin
        drained_reports <= drained_reports + 1;
      end
      drained_reported <= 1'b1;
    end
    if (hold && drained_reported && part_drained != '1) begin
      report_error("a partition became busy after drained was reported");
    end
  end

  // No tick leaves the top while a step's drain defers them. The two cycles allow for a tick that was
  // already in the timer's and the hub's output registers.
  logic [2:0] defer_history = '0;
  int deferred_cycles = 0;

  always @(posedge clk_free) begin
    defer_history <= {defer_history[1:0], dut.refresh_defer};
    if (defer_history == 3'b111) begin
      deferred_cycles <= deferred_cycles + 1;
      if (refresh_tick[0]) begin
        report_error("refresh tick during a step's drain");
      end
    end
  end

  // MERGE BUFFER WATCH
  int peak_occupancy;
  int hold_cycles;
  logic [PCS-1:0] buffer_high;

  for (genvar column = 0; column < 4; column++) begin : g_watch
    for (genvar local_pc = 0; local_pc < 4; local_pc++) begin : g_watch_pc
      always @(posedge clk_free) begin
        if (int'(dut.g_hub[column].u_hub.g_pc[local_pc].u_bitmap.u_merge.occupancy) > peak_occupancy) begin
          peak_occupancy <= int'(dut.g_hub[column].u_hub.g_pc[local_pc].u_bitmap.u_merge.occupancy);
        end
      end
    end
  end

  // Every tick must find its partition's clock running for at least two cycles.
  logic [7:0] run_before;
  logic [7:0] run_before_that;

  always @(posedge clk_free) begin
    run_before <= part_run;
    run_before_that <= run_before;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (refresh_tick[channel]) begin
        if (!(part_run[channel] && run_before[channel] && run_before_that[channel])) begin
          report_error($sformatf("tick at channel %0d without its clock running", channel));
        end
        tick_count[channel] <= tick_count[channel] + 1;
        tick_cycle[channel] <= cycle;
      end
    end
  end

  always @(posedge clk_free) begin
    if (fail_hold[0]) begin
      hold_cycles <= hold_cycles + 1;
    end
  end

  // STREAM PORTS ARE IDENTICAL ACROSS PARTITIONS
  always @(negedge clk_free) begin
    for (int channel = 1; channel < CHANNELS; channel++) begin
      if (cmd_row_valid[channel] != cmd_row_valid[0] || cmd_col_valid[channel] != cmd_col_valid[0]
          || (cmd_col_valid[0] && cmd_col[channel] != cmd_col[0])) begin
        report_error($sformatf("stream differs at channel %0d", channel));
      end
      if (refresh_tick[channel] != refresh_tick[0]) begin
        report_error("refresh ticks not in the same cycle");
      end
    end
  end

  // BUS
  task automatic bus_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge clk_free);
    bus_req = 1'b1;
    bus_we = write;
    bus_addr = address;
    bus_wdata = data;
    @(negedge clk_free);
    bus_req = 1'b0;
    waited = 0;
    while (!bus_ack) begin
      @(negedge clk_free);
      waited++;
      if (waited > 2000) begin
        report_error($sformatf("no answer at address %h", address));
        break;
      end
    end
    read_data = bus_rdata;
    error = bus_err;
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data, input logic expect_error = 1'b0);
    logic [31:0] unused;
    logic error;
    bus_access(1'b1, address, data, unused, error);
    if (error != expect_error) begin
      report_error($sformatf("write to %h answered error %0b", address, error));
    end
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] data, input logic expect_error = 1'b0);
    logic error;
    bus_access(1'b0, address, 32'd0, data, error);
    if (error != expect_error) begin
      report_error($sformatf("read of %h answered error %0b", address, error));
    end
  endtask

  task automatic expect_word(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_word(address, data);
    if (data !== expected) begin
      report_error($sformatf("read %h gave %h, expected %h", address, data, expected));
    end
  endtask

  // PROGRAMS
  logic [63:0] program_words [2][256];
  logic [3:0][51:0] range_words;

  function automatic logic [63:0] op_end();
    return 64'd0;
  endfunction

  function automatic logic [63:0] op_elem(int order, int range_index, bit down, bit two_ops,
                                          bit write0, int pattern0, bit invert0,
                                          bit write1 = 0, int pattern1 = 0, bit invert1 = 0);
    logic [63:0] word;
    word = 64'd1 << 60;
    word[59:58] = 2'(order);
    word[57] = down;
    word[56] = two_ops;
    word[55] = write0;
    word[54:52] = 3'(pattern0);
    word[51] = invert0;
    word[50] = write1;
    word[49:47] = 3'(pattern1);
    word[46] = invert1;
    word[45:44] = 2'(range_index);
    return word;
  endfunction

  function automatic logic [63:0] op_loop(int target, int count);
    logic [63:0] word;
    word = 64'd2 << 60;
    word[59:52] = 8'(target);
    word[51:36] = 16'(count);
    return word;
  endfunction

  function automatic logic [63:0] op_wait(int cycles);
    logic [63:0] word;
    word = 64'd3 << 60;
    word[59:44] = 16'(cycles);
    return word;
  endfunction

  task automatic load_program(input int index, input logic [63:0] words [$]);
    for (int word = 0; word < 256; word++) begin
      program_words[index][word] = word < words.size() ? words[word] : 64'd0;
    end
    for (int word = 0; word < words.size() + 1; word++) begin
      write_word(16'h4000 + 16'(index * 16'h800 + word * 8), program_words[index][word][31:0]);
      write_word(16'h4004 + 16'(index * 16'h800 + word * 8), program_words[index][word][63:32]);
    end
  endtask

  task automatic set_range(input int index, input int sid_first, input int sid_last, input int bg_first,
                           input int bg_last, input int ba_first, input int ba_last, input int row_first,
                           input int row_last, input int col_first, input int col_last);
    logic [15:0] base;
    base = 16'h0100 + 16'(16 * index);
    write_word(base, 32'(sid_first | sid_last << 2 | bg_first << 4 | bg_last << 6 | ba_first << 8 | ba_last << 10));
    write_word(base + 16'd4, 32'(row_first));
    write_word(base + 16'd8, 32'(row_last));
    write_word(base + 16'd12, 32'(col_first | col_last << 8));
    range_words[index] = {5'(col_last), 5'(col_first), 15'(row_last), 15'(row_first), 2'(ba_last), 2'(ba_first),
                          2'(bg_last), 2'(bg_first), 2'(sid_last), 2'(sid_first)};
  endtask

  // EXPECTED COLUMN STREAM
  stream_col_t expected [$];

  task automatic expand_program(input int index, output bit loop_error);
    int pc;
    int owner;
    int remaining;
    int steps;
    int field_order [3][5];
    expected.delete();
    loop_error = 0;
    field_order[0] = '{0, 1, 2, 3, 4};   // sid, bg, ba, row, col, outermost first
    field_order[1] = '{0, 1, 2, 4, 3};
    field_order[2] = '{0, 3, 2, 4, 1};
    pc = 0;
    owner = -1;
    remaining = 0;
    steps = 0;
    while (steps < 10000) begin
      logic [63:0] word;
      word = program_words[index][pc];
      steps++;
      case (word[63:60])
        4'd0: return;
        4'd1: begin
          int first [5];
          int last [5];
          int length [5];
          int position [5];
          int value [5];
          int total;
          int order;
          logic [51:0] range_word;
          range_word = range_words[word[45:44]];
          order = int'(word[59:58]);
          first = '{int'(range_word[1:0]), int'(range_word[5:4]), int'(range_word[9:8]), int'(range_word[26:12]),
                    int'(range_word[46:42])};
          last = '{int'(range_word[3:2]), int'(range_word[7:6]), int'(range_word[11:10]), int'(range_word[41:27]),
                   int'(range_word[51:47])};
          total = 1;
          for (int field = 0; field < 5; field++) begin
            length[field] = last[field] - first[field] + 1;
            total = total * length[field];
            position[field] = 0;
          end
          for (int address = 0; address < total; address++) begin
            int remainder;
            remainder = address;
            for (int level = 4; level >= 0; level--) begin
              int field;
              field = field_order[order][level];
              position[field] = remainder % length[field];
              remainder = remainder / length[field];
              value[field] = word[57] ? last[field] - position[field] : first[field] + position[field];
            end
            for (int operation = 0; operation < (word[56] ? 2 : 1); operation++) begin
              stream_col_t column;
              logic [4:0] code;
              code = operation == 0 ? word[55:51] : word[50:46];
              column.op = code[4] ? COL_WR : COL_RD;
              column.sid = 2'(value[0]);
              column.bank = {2'(value[1]), 2'(value[2])};
              column.row = 15'(value[3]);
              column.col = 5'(value[4]);
              column.pattern = code[3:1];
              column.invert = code[0];
              column.seq = 16'(expected.size());
              expected.push_back(column);
            end
          end
          pc++;
        end
        4'd2: begin
          if (owner < 0) begin
            if (word[51:36] == 0) begin
              pc++;
            end else begin
              owner = pc;
              remaining = int'(word[51:36]);
              pc = int'(word[59:52]);
            end
          end else if (owner == pc) begin
            remaining--;
            if (remaining == 0) begin
              owner = -1;
              pc++;
            end else begin
              pc = int'(word[59:52]);
            end
          end else begin
            loop_error = 1;
            return;
          end
        end
        default: pc++;
      endcase
    end
  endtask

  // STEPS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_free);
  endtask

  task automatic start_step(input logic expect_refusal = 1'b0);
    logic refused_before;
    refused_before = refused_toggle;
    write_word(ADDR_CTRL, 32'd1);
    if ((refused_toggle != refused_before) != expect_refusal) begin
      report_error($sformatf("start refusal %0b", refused_toggle != refused_before));
    end
    if (status[9] != expect_refusal) begin
      report_error("STATUS[9] does not follow the start request");
    end
  endtask

  task automatic wait_step_done(input int limit);
    logic toggle_before;
    int waited;
    toggle_before = step_done_toggle;
    waited = 0;
    while (step_done_toggle == toggle_before) begin
      @(negedge clk_free);
      waited++;
      if (waited > limit) begin
        report_error("step did not end");
        return;
      end
    end
    if (!status[1] || status[0]) begin
      wait_cycles(2);
      if (!status[1] || status[0]) begin
        report_error("STATUS after the step is not done and idle");
      end
    end
  endtask

  task automatic check_streams(input logic [15:0] mask, input int columns);
    for (int pc = 0; pc < PCS; pc++) begin
      if (!mask[pc]) begin
        if (captured[pc].size() != 0) begin
          report_error($sformatf("masked PC %0d took %0d columns", pc, captured[pc].size()));
        end
        continue;
      end
      if (captured[pc].size() != columns) begin
        report_error($sformatf("PC %0d took %0d columns, expected %0d", pc, captured[pc].size(), columns));
      end
      for (int index = 0; index < captured[pc].size() && index < columns; index++) begin
        if (captured[pc][index] != expected[index]) begin
          report_error($sformatf("PC %0d column %0d is %h, expected %h", pc, index, captured[pc][index], expected[index]));
          break;
        end
      end
      if (prea_count[pc] == 0) begin
        report_error($sformatf("PC %0d saw no PREA", pc));
      end
      for (int bank = 0; bank < 64; bank++) begin
        if (pc % 2 == 0 ? g_part_bank_open(pc / 2, 0, bank) : g_part_bank_open(pc / 2, 1, bank)) begin
          report_error($sformatf("PC %0d left bank %0d open", pc, bank));
          break;
        end
      end
    end
  endtask

  function automatic bit g_part_bank_open(int channel, int pc_index, int bank);
    case (channel)
      0: return g_part[0].u_part.bank_open[pc_index][bank];
      1: return g_part[1].u_part.bank_open[pc_index][bank];
      2: return g_part[2].u_part.bank_open[pc_index][bank];
      3: return g_part[3].u_part.bank_open[pc_index][bank];
      4: return g_part[4].u_part.bank_open[pc_index][bank];
      5: return g_part[5].u_part.bank_open[pc_index][bank];
      6: return g_part[6].u_part.bank_open[pc_index][bank];
      default: return g_part[7].u_part.bank_open[pc_index][bank];
    endcase
  endfunction

  task automatic run_program_step(input int index, input logic [15:0] mask, input int limit);
    bit loop_error;
    expand_program(index, loop_error);
    clear_records();
    write_word(ADDR_PC_MASK, 32'(mask));
    write_word(ADDR_CONFIG, 32'(index));
    start_step();
    wait_step_done(limit);
    check_streams(mask, expected.size());
    expect_word(ADDR_STEP_COLS, mask[0] ? 32'(expected.size()) : 32'd0);
    if (status[9] != loop_error) begin
      report_error("STATUS[9] does not show the program error");
    end
  endtask

  task automatic check_bitmap(input int pc);
    for (int word = 0; word < 256; word++) begin
      logic [31:0] low;
      logic [31:0] high;
      read_word(16'h8000 + 16'(pc * 16'h800 + word * 8), low);
      read_word(16'h8004 + 16'(pc * 16'h800 + word * 8), high);
      if ({high[7:0], low} !== expected_bitmap[pc][word] || high[31:8] != 0) begin
        report_error($sformatf("bitmap %0d word %0d is %h_%h, expected %h", pc, word, high, low, expected_bitmap[pc][word]));
        break;
      end
    end
  endtask

  task automatic check_overflow_zero();
    for (int pc = 0; pc < PCS; pc++) begin
      expect_word(16'h0040 + 16'(4 * pc), 32'd0);
    end
  endtask

  task automatic clear_bitmaps();
    logic toggle_before;
    int waited;
    toggle_before = clear_done_toggle;
    write_word(ADDR_CTRL, 32'd2);
    waited = 0;
    while (clear_done_toggle == toggle_before && waited < 2000) begin
      @(negedge clk_free);
      waited++;
    end
    if (clear_done_toggle == toggle_before) begin
      report_error("clear did not finish");
    end
    for (int pc = 0; pc < PCS; pc++) begin
      for (int word = 0; word < 256; word++) begin
        expected_bitmap[pc][word] = '0;
      end
    end
  endtask

  // TESTS
  task automatic test_registers();
    logic [31:0] data;
    $display("registers and decode");
    write_word(ADDR_CONFIG, 32'hFFFF_FFFF);
    expect_word(ADDR_CONFIG, 32'h7);
    write_word(ADDR_CONFIG, 32'h0);
    expect_word(ADDR_PC_MASK, 32'hFFFF);
    write_word(ADDR_PC_MASK, 32'h1234_A5A5);
    expect_word(ADDR_PC_MASK, 32'hA5A5);
    write_word(ADDR_REFRESH_TICK, 32'hFFFF_FFFF);
    expect_word(ADDR_REFRESH_TICK, 32'h1FFF);
    write_word(ADDR_REFRESH_TICK, 32'h0);
    set_range(2, 1, 2, 3, 0, 2, 1, 32767, 12, 31, 7);
    expect_word(16'h0120, 32'h0000_0639);
    expect_word(16'h0124, 32'h0000_7FFF);
    expect_word(16'h0128, 32'h0000_000C);
    expect_word(16'h012C, 32'h0000_071F);
    expect_word(ADDR_CTRL, 32'd0);
    expect_word(ADDR_FAIL_PC, 32'd0);
    write_word(ADDR_FAIL_SEQ, 32'hFFFF);
    expect_word(ADDR_FAIL_SEQ, 32'd0);
    read_word(16'h0034, data, 1'b1);
    read_word(16'h0080, data, 1'b1);
    read_word(16'h0140, data, 1'b1);
    write_word(16'h1000, 32'd1, 1'b1);
    read_word(16'h5000, data, 1'b1);
    read_word(16'h000C, data, 1'b1);
  endtask

  task automatic test_configuration();
    $display("partition configuration routing");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      write_word(16'h2000 + 16'(16'h400 * channel + 4 * 8'h40), 32'h100 + 32'(channel));
      write_word(16'h2000 + 16'(16'h400 * channel + 4 * 8'hFF), 32'hABC0_0000 + 32'(channel));
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      expect_word(16'h2000 + 16'(16'h400 * channel + 4 * 8'h40), 32'h100 + 32'(channel));
      expect_word(16'h2000 + 16'(16'h400 * channel + 4 * 8'hFF), 32'hABC0_0000 + 32'(channel));
    end
  endtask

  task automatic test_program_access();
    logic [63:0] words [$];
    $display("program SRAM access");
    words = '{64'h1234_5678_9ABC_DEF0, 64'hFFFF_0000_5555_AAAA};
    load_program(1, words);
    expect_word(16'h4800, 32'h9ABC_DEF0);
    expect_word(16'h4804, 32'h1234_5678);
    expect_word(16'h480C, 32'hFFFF_0000);
    write_word(16'h4808, 32'h0102_0304);
    expect_word(16'h4808, 32'h0102_0304);
    expect_word(16'h480C, 32'hFFFF_0000);
  endtask

  task automatic test_marches();
    logic [63:0] words [$];
    $display("march elements, loops and waits against the expanded program");
    set_range(0, 0, 0, 0, 1, 0, 1, 5, 6, 0, 3);
    set_range(1, 1, 2, 2, 3, 3, 3, 100, 101, 30, 31);
    set_range(2, 0, 0, 0, 3, 0, 3, 7, 8, 4, 7);
    words = '{op_elem(0, 0, 0, 1, 1, 1, 0, 0, 1, 0),
              op_elem(1, 1, 1, 0, 0, 5, 1),
              op_wait(20),
              op_elem(2, 2, 0, 1, 0, 2, 0, 1, 4, 1),
              op_loop(1, 2),
              op_elem(2, 0, 1, 0, 1, 3, 0),
              op_end()};
    load_program(0, words);
    run_program_step(0, 16'hFFFF, 20000);
    run_program_step(0, 16'h5A5A, 20000);
    words = '{op_elem(0, 0, 0, 0, 1, 0, 0), op_loop(0, 1), op_elem(1, 1, 0, 0, 0, 0, 0), op_loop(2, 2), op_wait(0), op_end()};
    load_program(1, words);
    run_program_step(1, 16'hFFFF, 20000);
    $display("rows across a byte boundary, both ways");
    set_range(1, 2, 2, 1, 1, 0, 1, 253, 258, 9, 10);
    words = '{op_elem(1, 1, 0, 0, 1, 0, 0), op_elem(1, 1, 1, 1, 0, 0, 0, 0, 0, 1), op_elem(0, 1, 1, 0, 0, 0, 0), op_end()};
    load_program(1, words);
    run_program_step(1, 16'hFFFF, 20000);
    $display("nested LOOP ends the step with STATUS[9]");
    words = '{op_elem(1, 1, 0, 0, 1, 0, 0), op_loop(0, 1), op_loop(0, 1), op_elem(0, 0, 0, 0, 1, 0, 0), op_end()};
    load_program(1, words);
    run_program_step(1, 16'hFFFF, 20000);
    if (!status[9]) begin
      report_error("nested LOOP did not set STATUS[9]");
    end
  endtask

  task automatic test_throughput();
    logic [63:0] words [$];
    real rate;
    int first;
    int last;
    $display("sustained bank-group-interleaved read");
    set_range(3, 0, 0, 0, 3, 0, 3, 0, 3, 0, 31);
    words = '{op_elem(2, 3, 0, 0, 0, 1, 0), op_end()};
    load_program(0, words);
    run_program_step(0, 16'hFFFF, 20000);
    first = capture_cycle[0][0];
    last = capture_cycle[0][capture_cycle[0].size() - 1];
    rate = real'(capture_cycle[0].size()) / real'(last - first + 1);
    for (int index = 1; index < capture_cycle[0].size(); index++) begin
      if (capture_cycle[0][index] - capture_cycle[0][index - 1] > 1) begin
        $display("gap of %0d cycles before column %0d", capture_cycle[0][index] - capture_cycle[0][index - 1], index);
      end
    end
    $display("FIGURE columns_per_cycle %0.3f over %0d columns", rate, capture_cycle[0].size());
    if (rate < 0.98) begin
      report_error($sformatf("column rate %0.3f is below one per cycle", rate));
    end
  endtask

  task automatic test_credits_and_maintenance();
    logic [63:0] words [$];
    $display("slow queues and maintenance requests");
    set_range(3, 0, 0, 0, 3, 0, 3, 0, 3, 0, 31);
    words = '{op_elem(2, 3, 0, 1, 1, 1, 0, 0, 1, 0), op_end()};
    load_program(0, words);
    stall_percent = 60;
    run_program_step(0, 16'hFFFF, 40000);
    stall_percent = 0;
    maint_at_column[3] = 300;
    maint_at_column[10] = 310;
    maint_at_column[15] = 2000;
    run_program_step(0, 16'hFFFF, 40000);
    if (maint_served[3] != 1 || maint_served[10] != 1 || maint_served[15] != 1) begin
      report_error($sformatf("maintenance served %0d, %0d, %0d times", maint_served[3], maint_served[10], maint_served[15]));
    end
    if (prea_count[3] < 2) begin
      report_error("no PREA for the maintenance request");
    end
    for (int pc = 0; pc < PCS; pc++) begin
      maint_at_column[pc] = -1;
    end
  endtask

  // PAUSES THAT MEET THE PRIMING
  // The generator's own flags say whether a pause met the priming, and its completed addresses are
  // counted while that pause sends columns.
  int primed_pauses = 0;
  int primed_pause_sent = 0;
  int primed_sent_max = 0;
  bit primed_counting = 1'b0;

  always @(posedge clk) begin
    if (dut.u_gen.columns_draining && dut.u_gen.drain_primed) begin
      if (!primed_counting) begin
        primed_pauses++;
        primed_pause_sent = 0;
      end
      primed_counting = 1'b1;
      if (dut.u_gen.address_issued) begin
        primed_pause_sent++;
        if (primed_pause_sent > primed_sent_max) begin
          primed_sent_max = primed_pause_sent;
        end
      end
    end else begin
      primed_counting = 1'b0;
    end
  end

  // PC 5 asks for maintenance again 4 to 40 cycles after each acknowledgement, so that its requests
  // meet the generator's priming after the resume at every point. Such a pause may send at most four
  // addresses (plan, section Refresh window).
  task automatic test_primed_pauses();
    logic [63:0] words [$];
    $display("maintenance that meets the priming");
    set_range(3, 0, 0, 0, 3, 0, 3, 0, 3, 0, 31);
    words = '{op_elem(0, 3, 0, 0, 1, 1, 0), op_end()};
    load_program(0, words);
    primed_pauses = 0;
    primed_sent_max = 0;
    maint_at_column[5] = 200;
    maint_again_after[5] = 4;
    maint_again_last[5] = 40;
    run_program_step(0, 16'hFFFF, 60000);
    $display("FIGURE primed_pauses %0d most_addresses %0d served %0d", primed_pauses, primed_sent_max, maint_served[5]);
    if (maint_served[5] != 38) begin
      report_error($sformatf("maintenance served %0d times, not 38", maint_served[5]));
    end
    if (primed_sent_max == 0) begin
      report_error("no pause that met the priming sent an address");
    end
    if (primed_sent_max > 4) begin
      report_error($sformatf("a pause that met the priming sent %0d addresses", primed_sent_max));
    end
    maint_at_column[5] = -1;
    maint_again_after[5] = -1;
  endtask

  task automatic test_stop_on_fail();
    logic [63:0] words [$];
    logic [31:0] data;
    $display("stop on fail");
    clear_bitmaps();
    set_range(3, 0, 0, 0, 3, 0, 3, 0, 3, 0, 31);
    words = '{op_elem(2, 3, 0, 0, 0, 1, 0), op_end()};
    load_program(0, words);
    expand_program(0, data[0]);
    clear_records();
    fail_mode = FAIL_SINGLE;
    fail_target_pc = 5;
    fail_target_seq = 200;
    write_word(ADDR_PC_MASK, 32'hFFFF);
    write_word(ADDR_CONFIG, 32'h2);
    start_step();
    wait_step_done(20000);
    if (!status[2]) begin
      report_error("STATUS[2] not set after a stop on fail");
    end
    expect_word(ADDR_FAIL_PC, 32'h105);
    expect_word(ADDR_FAIL_SEQ, 32'd200);
    expect_word(ADDR_FAIL_ADDR, 32'({expected[200].sid, expected[200].bank, expected[200].row[14:13]}));
    $display("stopped after %0d of %0d columns", captured[0].size(), expected.size());
    if (captured[0].size() >= expected.size() || captured[0].size() < 201) begin
      report_error("stop on fail did not stop the stream");
    end
    check_streams(16'hFFFF, captured[0].size());
    check_bitmap(5);
    check_bitmap(4);
    write_word(ADDR_CONFIG, 32'h0);
    fail_mode = FAIL_NONE;
  endtask

  task automatic test_stop_request();
    logic [63:0] words [$];
    bit loop_error;
    $display("stop request");
    set_range(3, 0, 0, 0, 3, 0, 3, 0, 3, 0, 31);
    words = '{op_elem(2, 3, 0, 1, 1, 1, 0, 0, 1, 0), op_end()};
    load_program(0, words);
    expand_program(0, loop_error);
    clear_records();
    start_step();
    wait_cycles(300);
    write_word(ADDR_CTRL, 32'd4);
    wait_step_done(20000);
    if (captured[0].size() % 2 != 0 || captured[0].size() >= expected.size()) begin
      report_error($sformatf("stop left %0d columns", captured[0].size()));
    end
    check_streams(16'hFFFF, captured[0].size());
  endtask

  task automatic test_dense_fails(input int mode);
    logic [63:0] words [$];
    $display("dense fails, mode %0d, read latency %0d", mode, read_latency);
    clear_bitmaps();
    check_overflow_zero();
    set_range(3, 0, 0, 0, 3, 0, 3, 0, 1, 0, 31);
    words = '{op_elem(2, 3, 0, 0, 0, 1, 0), op_end()};
    load_program(1, words);
    fail_mode = mode;
    peak_occupancy = 0;
    hold_cycles = 0;
    run_program_step(1, 16'hFFFF, 40000);
    fail_mode = FAIL_NONE;
    $display("FIGURE peak_merge_occupancy %0d of %0d, fail_hold cycles %0d", peak_occupancy, MERGE_ENTRIES, hold_cycles);
    check_overflow_zero();
    for (int pc = 0; pc < PCS; pc += 5) begin
      check_bitmap(pc);
    end
  endtask

  task automatic test_clear();
    $display("clear and host writes to a bitmap");
    clear_bitmaps();
    check_overflow_zero();
    check_bitmap(0);
    check_bitmap(15);
    write_word(16'hF800 + 16'd8 * 16'd7, 32'hDEAD_BEEF);
    write_word(16'hF804 + 16'd8 * 16'd7, 32'hFFFF_FF5A);
    expected_bitmap[15][7] = 40'h5A_DEAD_BEEF;
    write_word(16'hF800 + 16'd8 * 16'd7, 32'h0123_4567);
    expected_bitmap[15][7] = 40'h5A_0123_4567;
    check_bitmap(15);
    clear_bitmaps();
    check_bitmap(15);
  endtask

  task automatic test_reset_mid_step();
    logic [63:0] words [$];
    logic [31:0] data;
    $display("channel reset in the middle of a step");
    set_range(3, 0, 0, 0, 3, 0, 3, 0, 3, 0, 31);
    words = '{op_elem(2, 3, 0, 0, 1, 1, 0), op_end()};
    load_program(0, words);
    clear_records();
    write_word(ADDR_CONFIG, 32'h0);
    start_step();
    wait_cycles(200);
    rst = 1'b1;
    wait_cycles(3);
    if (run != 1'b1 || cmd_col_valid != '0 || status != '0) begin
      report_error("reset did not stop the stream and clear STATUS");
    end
    rst = 1'b0;
    expect_word(ADDR_PC_MASK, 32'hFFFF);
    expect_word(16'h0100 + 16'd52, 32'd0);
    wait_cycles(30);
    set_range(3, 0, 0, 0, 3, 0, 3, 0, 3, 0, 31);
    clear_bitmaps();
    run_program_step(0, 16'hFFFF, 20000);
    read_word(16'h8000, data);
  endtask

  task automatic test_busy_errors();
    logic [63:0] words [$];
    logic [31:0] data;
    logic refused_before;
    bit loop_error;
    $display("accesses while a step runs");
    set_range(3, 0, 0, 0, 3, 0, 3, 0, 3, 0, 31);
    words = '{op_elem(2, 3, 0, 0, 1, 1, 0), op_end()};
    load_program(0, words);
    expand_program(0, loop_error);
    clear_records();
    write_word(ADDR_CONFIG, 32'h0);
    start_step();
    read_word(16'h4000, data, 1'b1);
    write_word(16'h4000, 32'd0, 1'b1);
    read_word(16'h4800, data);
    read_word(16'h8000, data, 1'b1);
    write_word(16'hF800, 32'd0, 1'b1);
    write_word(16'h0104, 32'd0, 1'b1);
    start_step(1'b1);
    refused_before = refused_toggle;
    write_word(ADDR_CTRL, 32'd2);
    if (refused_toggle == refused_before || !status[9]) begin
      report_error("clear during a step was not refused");
    end
    wait_step_done(20000);
    check_streams(16'hFFFF, 2048);
    read_word(16'h8000, data);
  endtask

  // Holds that start at every phase of the tick interval, with ticks that keep a partition busy.
  task automatic test_hold_against_ticks();
    int reports_before;
    $display("bin switch hold against refresh ticks");
    tick_busy_cycles = 30;
    write_word(ADDR_REFRESH_TICK, 32'd41);
    reports_before = drained_reports;
    for (int phase = 0; phase < 41; phase++) begin
      wait_cycles(41 + phase);
      hold = 1'b1;
      wait_cycles(4);
      if (drained) begin
        report_error("drained reported within four cycles of the hold");
      end
      wait_cycles(56);
      if (!drained) begin
        report_error($sformatf("not drained 60 cycles into a hold at phase %0d", phase));
      end
      hold = 1'b0;
      wait_cycles(3);
      if (drained) begin
        report_error("drained still reported after the hold fell");
      end
    end
    if (drained_reports - reports_before != 41) begin
      report_error($sformatf("drained reported in %0d of 41 holds", drained_reports - reports_before));
    end
    write_word(ADDR_REFRESH_TICK, 32'd0);
    tick_busy_cycles = 0;
    wait_cycles(60);
  endtask

  // A step ends only once every partition has drained, and ticks that fall due meanwhile are sent afterwards.
  task automatic test_drain_with_refresh();
    logic [63:0] words [$];
    bit loop_error;
    int start_cycle;
    int ticks_before;
    int expected_ticks;
    $display("step end with a partition that does not drain, and refresh deferred");
    set_range(3, 0, 0, 0, 3, 0, 3, 0, 0, 0, 31);
    words = '{op_elem(2, 3, 0, 0, 1, 1, 0), op_end()};
    load_program(0, words);
    expand_program(0, loop_error);
    clear_records();
    tick_busy_cycles = 30;
    write_word(ADDR_REFRESH_TICK, 32'd40);
    deferred_cycles = 0;
    ticks_before = tick_count[0];
    start_cycle = cycle;
    keep_busy[6] = 1'b1;
    start_step();
    wait (dut.refresh_defer);
    wait_cycles(400);
    if (!status[0]) begin
      report_error("the step ended while a partition had not drained");
    end
    keep_busy[6] = 1'b0;
    wait_step_done(2000);
    check_streams(16'hFFFF, expected.size());
    wait_cycles(200);
    expected_ticks = (cycle - start_cycle) / 40;
    $display("%0d cycles with ticks deferred, %0d ticks over %0d cycles", deferred_cycles,
             tick_count[0] - ticks_before, cycle - start_cycle);
    if (deferred_cycles < 400 || tick_count[0] - ticks_before < expected_ticks - 1
        || tick_count[0] - ticks_before > expected_ticks + 1) begin
      report_error($sformatf("%0d ticks in %0d cycles with a drain of %0d cycles", tick_count[0] - ticks_before,
                             cycle - start_cycle, deferred_cycles));
    end
    write_word(ADDR_REFRESH_TICK, 32'd0);
    tick_busy_cycles = 0;
    wait_cycles(60);
  endtask

  task automatic test_refresh_and_hold();
    int ticks_before;
    $display("refresh ticks and hold");
    write_word(ADDR_REFRESH_TICK, 32'd40);
    write_word(ADDR_REFRESH_TICK_LO, 32'd25);
    wait_cycles(400);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (tick_count[channel] < 8 || tick_count[channel] > 11 || tick_cycle[channel] != tick_cycle[0]) begin
        report_error($sformatf("channel %0d saw %0d ticks", channel, tick_count[channel]));
      end
    end
    hold = 1'b1;
    wait_cycles(60);
    ticks_before = tick_count[0];
    wait_cycles(200);
    if (tick_count[0] != ticks_before) begin
      report_error("ticks during hold");
    end
    if (!drained || part_run != '0 || run) begin
      report_error("not drained and stopped under hold");
    end
    start_step(1'b1);
    bin_lo = 1'b1;
    hold = 1'b0;
    ticks_before = tick_count[0];
    wait_cycles(250);
    if (tick_count[0] - ticks_before < 9 || tick_count[0] - ticks_before > 10) begin
      report_error($sformatf("%0d ticks in the clk_lo bin", tick_count[0] - ticks_before));
    end
    write_word(ADDR_REFRESH_TICK, 32'd0);
    write_word(ADDR_REFRESH_TICK_LO, 32'd0);
    bin_lo = 1'b0;
    wait_cycles(40);
    if (part_run != '0 || run) begin
      report_error("trunks still running when idle");
    end
  endtask

  initial begin
    int latency;
    bus_req = 1'b0;
    bus_we = 1'b0;
    bus_addr = '0;
    bus_wdata = '0;
    bin_lo = 1'b0;
    hold = 1'b0;
    peak_occupancy = 0;
    hold_cycles = 0;
    for (int pc = 0; pc < PCS; pc++) begin
      maint_at_column[pc] = -1;
      maint_again_after[pc] = -1;
      for (int word = 0; word < 256; word++) begin
        expected_bitmap[pc][word] = '0;
      end
    end
    if ($value$plusargs("read_latency=%d", latency)) begin
      read_latency = latency;
    end
    rst = 1'b1;
    wait_cycles(8);
    rst = 1'b0;
    wait_cycles(30);
    if (!status[6]) begin
      report_error("partitions not ready after reset");
    end

    test_registers();
    test_configuration();
    test_program_access();
    clear_bitmaps();
    test_marches();
    test_throughput();
    test_credits_and_maintenance();
    test_primed_pauses();
    test_stop_on_fail();
    test_stop_request();
    test_dense_fails(FAIL_EVERY_READ);
    test_dense_fails(FAIL_SCATTERED);
    test_clear();
    test_busy_errors();
    test_refresh_and_hold();
    test_hold_against_ticks();
    test_drain_with_refresh();
    test_reset_mid_step();

    if (errors == 0) begin
      $display("PASS top core bench");
    end else begin
      $error("FAIL top core bench with %0d errors", errors);
    end
    $finish;
  end

endmodule
