// Unit bench of the channel partition with a plain PHY model that stores bursts and returns them with lane faults.
`timescale 1ns / 100fs

module tb_hte_channel;

  import hte_pkg::*;

  localparam int PCS_HERE = PCS_PER_CHANNEL;
  localparam real HI_HALF = 0.4545;
  localparam real LO_HALF = 0.625;
  localparam real SCAN_HALF = 5.0;
  localparam int CODEWORD_BITS = 72;

  // DEFAULT TIMING, HIGH AND LOW BIN
  localparam int HI [TIMING_PARAMS] = '{16, 36, 16, 52, 4, 20, 1, 2, 2, 4, 3, 6, 4, 18, 176, 308, 9, 176, 24, 4};
  localparam int LO [TIMING_PARAMS] = '{12, 27, 12, 39, 3, 15, 1, 2, 2, 3, 3, 5, 4, 14, 128, 224, 7, 128, 18, 3};

  // TIMER SETS
  // Eight banks, one in each eighth of the timer sets, so that the last set is always used.
  localparam int BANK_STEP = BANK_TIMERS / 8;

  // CLOCKS
  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic scan_clk = 1'b0;

  initial forever #(HI_HALF) clk_hi = ~clk_hi;

  initial begin
    #0.21;
    forever #(LO_HALF) clk_lo = ~clk_lo;
  end

  initial forever #(SCAN_HALF) scan_clk = ~scan_clk;

  // DUT
  logic rst_n = 1'b0;
  logic clk_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;
  logic clk_sel = 1'b0;
  logic clk_sel_ack;
  logic clk_run = 1'b0;
  logic refresh_tick = 1'b0;
  logic fail_hold = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [CFG_ADDR_W-1:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic cmd_row_valid = 1'b0;
  stream_row_t cmd_row = '0;
  logic cmd_col_valid = 1'b0;
  stream_col_t cmd_col = '0;
  logic [PCS_HERE-1:0] cmd_pc_en = '0;
  logic [PCS_HERE-1:0] cmd_row_credit;
  logic [PCS_HERE-1:0] cmd_col_credit;
  logic [PCS_HERE-1:0] cmd_maint_req;
  logic [PCS_HERE-1:0] cmd_maint_ack;
  logic [PCS_HERE-1:0] fail_valid;
  logic [PCS_HERE-1:0][LANES-1:0] fail_lanes;
  logic [PCS_HERE-1:0][BITMAP_ADDR_W-1:0] fail_addr;
  logic [PCS_HERE-1:0][SEQ_W-1:0] fail_seq;
  logic sts_drained;
  logic sts_ready;
  logic sts_error;
  logic [PCS_HERE-1:0] dfi_row_valid;
  dfi_row_cmd_t [PCS_HERE-1:0] dfi_row_cmd;
  logic [PCS_HERE-1:0] dfi_col_valid;
  dfi_col_cmd_t [PCS_HERE-1:0] dfi_col_cmd;
  logic [PCS_HERE-1:0] dfi_wrdata_en;
  logic [PCS_HERE-1:0][DFI_DATA_W-1:0] dfi_wrdata;
  logic [PCS_HERE-1:0] dfi_rddata_valid = '0;
  logic [PCS_HERE-1:0][DFI_DATA_W-1:0] dfi_rddata = '0;

  hte_channel dut (
    .clk_hi(clk_hi),
    .clk_lo(clk_lo),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .clk_rst_n(clk_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .clk_sel(clk_sel),
    .clk_sel_ack(clk_sel_ack),
    .clk_run(clk_run),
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
    .fail_pc0_valid(fail_valid[0]),
    .fail_pc0_lanes(fail_lanes[0]),
    .fail_pc0_addr(fail_addr[0]),
    .fail_pc0_seq(fail_seq[0]),
    .fail_pc1_valid(fail_valid[1]),
    .fail_pc1_lanes(fail_lanes[1]),
    .fail_pc1_addr(fail_addr[1]),
    .fail_pc1_seq(fail_seq[1]),
    .sts_drained(sts_drained),
    .sts_ready(sts_ready),
    .sts_error(sts_error),
    .dfi_pc0_row_valid(dfi_row_valid[0]),
    .dfi_pc0_row_cmd(dfi_row_cmd[0]),
    .dfi_pc0_col_valid(dfi_col_valid[0]),
    .dfi_pc0_col_cmd(dfi_col_cmd[0]),
    .dfi_pc0_wrdata_en(dfi_wrdata_en[0]),
    .dfi_pc0_wrdata(dfi_wrdata[0]),
    .dfi_pc0_rddata_valid(dfi_rddata_valid[0]),
    .dfi_pc0_rddata(dfi_rddata[0]),
    .dfi_pc1_row_valid(dfi_row_valid[1]),
    .dfi_pc1_row_cmd(dfi_row_cmd[1]),
    .dfi_pc1_col_valid(dfi_col_valid[1]),
    .dfi_pc1_col_cmd(dfi_col_cmd[1]),
    .dfi_pc1_wrdata_en(dfi_wrdata_en[1]),
    .dfi_pc1_wrdata(dfi_wrdata[1]),
    .dfi_pc1_rddata_valid(dfi_rddata_valid[1]),
    .dfi_pc1_rddata(dfi_rddata[1])
  );

  // BENCH STATE
  int errors = 0;
  int cycle = 0;
  bit phy_enable = 1'b0;
  int write_latency = 4;
  int read_latency = 24;
  int writes_checked = 0;
  int reads_returned = 0;
  int records_checked = 0;
  int records_seen = 0;
  int ignored_returns = 0;

  task automatic fail(input string message);
    $error("cycle %0d: %s", cycle, message);
    errors++;
  endtask


  // EXPECTED DATA
  // Written from the data rules of the interface specification, independently of the RTL.
  function automatic logic dq_bit(input stream_col_t word, input int beat, input int bit_index);
    logic [31:0] address_word;
    logic value;
    address_word = {word.sid, word.bank, word.row, word.col, 6'b101101};
    case (int'(word.pattern))
      1: value = ((bit_index + beat + int'(word.row) + int'(word.col)) % 2) == 1;
      2: value = word.row[0];
      3: value = (bit_index % 2) == 1;
      4: value = bit_index == (4 * int'(word.col) + beat) % 32;
      5: value = address_word[(bit_index + 3 * beat) % 32];
      default: value = 1'b0;
    endcase
    return value ^ word.invert;
  endfunction

  function automatic bit is_power_of_two(input int value);
    return value > 0 && (value & (value - 1)) == 0;
  endfunction

  // Lane-major logical lanes (bit 8 * lane + beat) of one column command
  function automatic logic [LOGICAL_LANES*BEATS-1:0] expected_logical(input stream_col_t word);
    logic [LOGICAL_LANES*BEATS-1:0] lanes;
    logic [63:0] data;
    logic [CODEWORD_BITS:1] codeword;
    logic [7:0] check;
    int next;
    lanes = '0;
    for (int beat = 0; beat < BEATS; beat++) begin
      for (int d = 0; d < 32; d++) begin
        lanes[8 * d + beat] = dq_bit(word, beat, d);
      end
    end
    for (int w = 0; w < 4; w++) begin
      for (int d = 0; d < 32; d++) begin
        data[d] = lanes[8 * d + 2 * w];
        data[32 + d] = lanes[8 * d + 2 * w + 1];
      end
      codeword = '0;
      next = 0;
      for (int position = 1; position < CODEWORD_BITS; position++) begin
        if (!is_power_of_two(position)) begin
          codeword[position] = data[next];
          next++;
        end
      end
      check = '0;
      for (int k = 0; k < 7; k++) begin
        for (int position = 1; position < CODEWORD_BITS; position++) begin
          if (!is_power_of_two(position) && ((position >> k) & 1) == 1) begin
            check[k] ^= codeword[position];
          end
        end
      end
      check[7] = (^data) ^ (^check[6:0]);
      for (int m = 0; m < 4; m++) begin
        lanes[8 * (32 + m) + 2 * w] = check[m];
        lanes[8 * (32 + m) + 2 * w + 1] = check[m + 4];
      end
    end
    for (int beat = 0; beat < BEATS; beat++) begin
      logic low;
      logic high;
      low = 1'b0;
      high = 1'b0;
      for (int d = 0; d < 16; d++) begin
        low ^= lanes[8 * d + beat];
        high ^= lanes[8 * (16 + d) + beat];
      end
      lanes[8 * 36 + beat] = low;
      lanes[8 * 37 + beat] = high;
    end
    return lanes;
  endfunction

  // Syndrome of each codeword as it leaves on the DFI: a correct (72,64) word gives zero and even parity.
  function automatic bit codewords_clean(input logic [DFI_DATA_W-1:0] lanes);
    for (int w = 0; w < 4; w++) begin
      logic [CODEWORD_BITS:1] codeword;
      logic [6:0] syndrome;
      logic overall;
      int next;
      logic [7:0] check;
      for (int m = 0; m < 4; m++) begin
        check[m] = lanes[8 * (32 + m) + 2 * w];
        check[m + 4] = lanes[8 * (32 + m) + 2 * w + 1];
      end
      codeword = '0;
      next = 0;
      for (int position = 1; position < CODEWORD_BITS; position++) begin
        if (is_power_of_two(position)) begin
          codeword[position] = check[$clog2(position)];
        end else begin
          codeword[position] = next < 32 ? lanes[8 * next + 2 * w] : lanes[8 * (next - 32) + 2 * w + 1];
          next++;
        end
      end
      codeword[CODEWORD_BITS] = check[7];
      syndrome = '0;
      overall = 1'b0;
      for (int position = 1; position <= CODEWORD_BITS; position++) begin
        if (codeword[position] && position < CODEWORD_BITS) begin
          syndrome ^= 7'(position);
        end
        overall ^= codeword[position];
      end
      if (syndrome != '0 || overall != 1'b0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // REPAIR SETTINGS
  logic [PCS_HERE-1:0][1:0] repair_on = '0;
  int repair_to [PCS_HERE][2];

  function automatic logic [DFI_DATA_W-1:0] expected_write(input int pc, input stream_col_t word);
    logic [LOGICAL_LANES*BEATS-1:0] logical;
    logic [DFI_DATA_W-1:0] lanes;
    logical = expected_logical(word);
    lanes = {16'h0000, logical};
    for (int r = 0; r < 2; r++) begin
      if (repair_on[pc][r] && repair_to[pc][r] < LOGICAL_LANES) begin
        lanes[8 * (38 + r) +: 8] = logical[8 * repair_to[pc][r] +: 8];
      end
    end
    return lanes;
  endfunction

  function automatic logic [LANES-1:0] expected_flags(input int pc, input stream_col_t word,
                                                      input logic [DFI_DATA_W-1:0] received);
    logic [LOGICAL_LANES*BEATS-1:0] expected;
    logic [DFI_DATA_W-1:0] repaired;
    logic [LANES-1:0] flags;
    expected = expected_logical(word);
    repaired = received;
    for (int r = 0; r < 2; r++) begin
      if (repair_on[pc][r] && repair_to[pc][r] < LOGICAL_LANES) begin
        repaired[8 * repair_to[pc][r] +: 8] = received[8 * (38 + r) +: 8];
      end
    end
    for (int lane = 0; lane < LOGICAL_LANES; lane++) begin
      flags[lane] = repaired[8 * lane +: 8] != expected[8 * lane +: 8];
    end
    for (int r = 0; r < 2; r++) begin
      logic [7:0] spare;
      spare = 8'h00;
      if (repair_on[pc][r] && repair_to[pc][r] < LOGICAL_LANES) begin
        spare = expected[8 * repair_to[pc][r] +: 8];
      end
      flags[38 + r] = received[8 * (38 + r) +: 8] != spare;
    end
    return flags;
  endfunction

  // PHY MODEL
  typedef struct {
    int due;
    logic [25:0] address;
    stream_col_t word;
  } access_t;

  typedef struct {
    int due;
    logic [LANES-1:0] lanes;
    logic [BITMAP_ADDR_W-1:0] addr;
    logic [SEQ_W-1:0] seq;
  } record_t;

  logic [DFI_DATA_W-1:0] memory [logic [26:0]];
  logic bank_open [PCS_HERE][64];
  logic [ROW_W-1:0] open_row [PCS_HERE][64];
  access_t writes_due [PCS_HERE][$];
  access_t reads_due [PCS_HERE][$];
  record_t records_due [PCS_HERE][$];
  stream_col_t columns_sent [PCS_HERE][$];
  int rows_sent [PCS_HERE];
  logic [PCS_HERE-1:0][LANES-1:0] stuck_mask = '0;
  logic [PCS_HERE-1:0][LANES-1:0] stuck_value = '0;

  function automatic logic [DFI_DATA_W-1:0] with_faults(input int pc, input logic [DFI_DATA_W-1:0] data);
    for (int lane = 0; lane < LANES; lane++) begin
      if (stuck_mask[pc][lane]) begin
        data[8 * lane +: 8] = {8{stuck_value[pc][lane]}};
      end
    end
    return data;
  endfunction

  task automatic phy_cycle();
    for (int pc = 0; pc < PCS_HERE; pc++) begin
      int slot;

      // Read data of this cycle
      dfi_rddata_valid[pc] = 1'b0;
      if (reads_due[pc].size() > 0 && reads_due[pc][0].due == cycle) begin
        access_t access;
        logic [DFI_DATA_W-1:0] data;
        access = reads_due[pc].pop_front();
        data = memory.exists({1'(pc), access.address}) ? memory[{1'(pc), access.address}] : '0;
        data = with_faults(pc, data);
        dfi_rddata_valid[pc] = 1'b1;
        dfi_rddata[pc] = data;
        reads_returned++;
        if (access.word.op == COL_RD) begin
          logic [LANES-1:0] flags;
          flags = expected_flags(pc, access.word, data);
          if (flags != '0) begin
            records_due[pc].push_back('{due: cycle + 4, lanes: flags,
                                        addr: {access.word.sid, access.word.bank, access.word.row[14:13]},
                                        seq: access.word.seq});
          end
        end else begin
          ignored_returns++;
        end
      end

      // Commands of this cycle
      if (dfi_row_valid[pc]) begin
        slot = int'({dfi_row_cmd[pc].sid, dfi_row_cmd[pc].bank});
        keep_quiet_row(dfi_row_cmd[pc].op);
        if (rows_sent[pc] > 0 && dfi_row_cmd[pc].op inside {ROW_ACT, ROW_PRE, ROW_PREA}) begin
          rows_sent[pc]--;
        end
        case (dfi_row_cmd[pc].op)
          ROW_ACT: begin
            bank_open[pc][slot] = 1'b1;
            open_row[pc][slot] = dfi_row_cmd[pc].row;
          end
          ROW_PRE: bank_open[pc][slot] = 1'b0;
          ROW_PREA: begin
            for (int index = 0; index < 64; index++) begin
              bank_open[pc][index] = 1'b0;
            end
          end
          default: ;
        endcase
      end

      if (dfi_col_valid[pc]) begin
        stream_col_t word;
        logic [25:0] address;
        slot = int'({dfi_col_cmd[pc].sid, dfi_col_cmd[pc].bank});
        keep_quiet(dfi_col_cmd[pc].op == COL_RD ? T_RTP : T_WR);
        if (columns_sent[pc].size() == 0) begin
          fail($sformatf("PC%0d column command with no column sent", pc));
        end else begin
          word = columns_sent[pc].pop_front();
          if (dfi_col_cmd[pc].op != word.op || dfi_col_cmd[pc].sid != word.sid ||
              dfi_col_cmd[pc].bank != word.bank || dfi_col_cmd[pc].col != word.col) begin
            fail($sformatf("PC%0d column command %h does not match the stream word", pc, dfi_col_cmd[pc]));
          end
          if (!bank_open[pc][slot] || open_row[pc][slot] != word.row) begin
            fail($sformatf("PC%0d column to a bank without its row open", pc));
          end
          address = {word.sid, word.bank, word.row, word.col};
          if (word.op == COL_WR) begin
            writes_due[pc].push_back('{due: cycle + write_latency, address: address, word: word});
          end else begin
            reads_due[pc].push_back('{due: cycle + read_latency, address: address, word: word});
          end
        end
      end

      // Write data of this cycle
      if (writes_due[pc].size() > 0 && writes_due[pc][0].due == cycle) begin
        access_t access;
        access = writes_due[pc].pop_front();
        if (!dfi_wrdata_en[pc]) begin
          fail($sformatf("PC%0d wrdata_en missing %0d cycles after the WR", pc, write_latency));
        end else begin
          if (dfi_wrdata[pc] !== expected_write(pc, access.word)) begin
            fail($sformatf("PC%0d write data differs: got %h expected %h", pc, dfi_wrdata[pc],
                           expected_write(pc, access.word)));
          end
          if (!codewords_clean(dfi_wrdata[pc])) begin
            fail($sformatf("PC%0d write data has a codeword with a nonzero syndrome", pc));
          end
          memory[{1'(pc), access.address}] = dfi_wrdata[pc];
          writes_checked++;
        end
      end else if (dfi_wrdata_en[pc] === 1'b1) begin
        fail($sformatf("PC%0d wrdata_en with no WR due", pc));
      end

      // Fail records of this cycle
      if (fail_valid[pc] === 1'b1) begin
        records_seen++;
        if (records_due[pc].size() == 0 || records_due[pc][0].due != cycle) begin
          fail($sformatf("PC%0d unexpected fail record lanes %h seq %0d", pc, fail_lanes[pc], fail_seq[pc]));
        end else begin
          record_t record;
          record = records_due[pc].pop_front();
          if (fail_lanes[pc] !== record.lanes || fail_addr[pc] !== record.addr || fail_seq[pc] !== record.seq) begin
            fail($sformatf("PC%0d fail record lanes %h addr %h seq %0d, expected %h %h %0d", pc,
                           fail_lanes[pc], fail_addr[pc], fail_seq[pc], record.lanes, record.addr, record.seq));
          end
          records_checked++;
        end
      end else if (records_due[pc].size() > 0 && records_due[pc][0].due <= cycle) begin
        fail($sformatf("PC%0d fail record of seq %0d missing", pc, records_due[pc][0].seq));
        void'(records_due[pc].pop_front());
      end
    end
  endtask

  // STREAM DRIVER
  typedef struct {
    stream_row_t word;
    logic [PCS_HERE-1:0] mask;
  } row_item_t;

  typedef struct {
    stream_col_t word;
    logic [PCS_HERE-1:0] mask;
  } col_item_t;

  row_item_t rows_to_send [$];
  col_item_t cols_to_send [$];
  int row_credits [PCS_HERE];
  int col_credits [PCS_HERE];
  logic [SEQ_W-1:0] next_seq = '0;

  task automatic reset_stream();
    rows_to_send.delete();
    cols_to_send.delete();
    for (int pc = 0; pc < PCS_HERE; pc++) begin
      row_credits[pc] = 8;
      col_credits[pc] = 8;
      rows_sent[pc] = 0;
    end
  endtask

  function automatic bit credits_for(input int credits [PCS_HERE], input logic [PCS_HERE-1:0] mask);
    for (int pc = 0; pc < PCS_HERE; pc++) begin
      if (mask[pc] && credits[pc] == 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic stream_cycle();
    logic [PCS_HERE-1:0] mask;
    for (int pc = 0; pc < PCS_HERE; pc++) begin
      row_credits[pc] += int'(cmd_row_credit[pc]);
      col_credits[pc] += int'(cmd_col_credit[pc]);
      if (row_credits[pc] > 8 || col_credits[pc] > 8) begin
        fail($sformatf("PC%0d returned more credits than it was given", pc));
      end
    end
    cmd_row_valid = 1'b0;
    cmd_col_valid = 1'b0;
    mask = '0;
    if (rows_to_send.size() > 0 && credits_for(row_credits, rows_to_send[0].mask)) begin
      row_item_t item;
      item = rows_to_send.pop_front();
      cmd_row_valid = 1'b1;
      cmd_row = item.word;
      mask = item.mask;
      for (int pc = 0; pc < PCS_HERE; pc++) begin
        row_credits[pc] -= int'(item.mask[pc]);
        rows_sent[pc] += int'(item.mask[pc]);
      end
    end
    if (cols_to_send.size() > 0 && credits_for(col_credits, cols_to_send[0].mask) &&
        (!cmd_row_valid || mask == cols_to_send[0].mask)) begin
      col_item_t item;
      item = cols_to_send.pop_front();
      cmd_col_valid = 1'b1;
      cmd_col = item.word;
      mask = item.mask;
      for (int pc = 0; pc < PCS_HERE; pc++) begin
        col_credits[pc] -= int'(item.mask[pc]);
        if (item.mask[pc]) begin
          columns_sent[pc].push_back(item.word);
        end
      end
    end
    cmd_pc_en = mask;
  endtask

  // DRAINED
  // sts_drained in cycle n covers cycle n - 1: no word sent and not yet issued, no write without its
  // data, no read without its data or record, and every timer of the commands seen at the DFI run
  // out. It must not come earlier, nor more than DRAIN_SLACK cycles after the last of these, since a
  // read's data takes five cycles to leave the fail pipeline and a PRE's timer may run two cycles
  // beyond tRP.
  localparam int DRAIN_SLACK = 6;
  int quiet_until = 0;
  bit work_before = 1'b0;
  int drained_cycles = 0;

  function automatic int timing_now(input int p);
    return clk_sel_ack ? LO[p] : HI[p];
  endfunction

  task automatic keep_quiet(input int p);
    if (cycle + timing_now(p) > quiet_until) begin
      quiet_until = cycle + timing_now(p);
    end
  endtask

  task automatic keep_quiet_row(input logic [ROW_OP_W-1:0] op);
    case (op)
      ROW_ACT: begin
        keep_quiet(T_RC);
        keep_quiet(T_RAS);
        keep_quiet(T_RCD);
        keep_quiet(T_FAW);
      end
      ROW_PRE, ROW_PREA: keep_quiet(T_RP);
      ROW_REFPB: keep_quiet(T_RFC_PB);
      ROW_RFMPB: keep_quiet(T_RFM);
      ROW_REFAB: keep_quiet(T_RFC_AB);
      default: ;
    endcase
  endtask

  function automatic bit work_left();
    for (int pc = 0; pc < PCS_HERE; pc++) begin
      if (rows_sent[pc] > 0 || columns_sent[pc].size() > 0 || writes_due[pc].size() > 0 ||
          reads_due[pc].size() > 0 || records_due[pc].size() > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_drained();
    if (sts_drained === 1'b1) begin
      drained_cycles++;
      if (work_before) fail("sts_drained with a command or its data in flight");
      if (cycle < quiet_until) fail($sformatf("sts_drained %0d cycles before the last timer ran out", quiet_until - cycle));
      if (sts_ready !== 1'b1) fail("sts_drained before sts_ready");
    end else if (phy_enable && rst_n && sts_ready === 1'b1 && !work_before && cycle > quiet_until + DRAIN_SLACK) begin
      fail($sformatf("sts_drained still low %0d cycles after the last work ended", cycle - quiet_until));
      quiet_until = cycle;
    end
  endtask

  // BENCH CYCLE
  // Every sample and every drive happens just after an edge of the partition's free clock. The PHY and
  // the stream driver run in this one process, and the sequence below only waits for its event.
  event cycle_done;

  always @(posedge dut.clk_free) begin
    #0.1;
    cycle++;
    check_drained();
    if (phy_enable) begin
      phy_cycle();
    end
    stream_cycle();
    work_before = work_left();
    if (work_before && cycle > quiet_until) begin
      quiet_until = cycle;
    end
    -> cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  // Waits until every word has been sent, every credit has come back and the partition reports drained.
  task automatic settle();
    int waited;
    waited = 0;
    while (waited < 2000 && (rows_to_send.size() > 0 || cols_to_send.size() > 0 || !sts_drained ||
                             row_credits[0] != 8 || row_credits[1] != 8 || col_credits[0] != 8 ||
                             col_credits[1] != 8 || reads_due[0].size() > 0 || reads_due[1].size() > 0 ||
                             records_due[0].size() > 0 || records_due[1].size() > 0)) begin
      tick();
      waited++;
    end
    if (waited == 2000) begin
      fail("the partition did not drain");
    end
    ticks(4);
  endtask

  // CONFIGURATION ACCESS
  task automatic cfg_access(input logic write, input logic [CFG_ADDR_W-1:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    tick();
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    if (cfg_ack !== 1'b0) begin
      fail("cfg_ack one cycle after the request");
    end
    tick();
    if (cfg_ack !== 1'b1) begin
      fail("cfg_ack missing two cycles after the request");
    end
    read_data = cfg_rdata;
    tick();
    if (cfg_ack !== 1'b0) begin
      fail("cfg_ack longer than one cycle");
    end
  endtask

  task automatic cfg_write(input logic [CFG_ADDR_W-1:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic cfg_check(input logic [CFG_ADDR_W-1:0] address, input logic [31:0] expected);
    logic [31:0] value;
    cfg_access(1'b0, address, '0, value);
    if (value !== expected) begin
      fail($sformatf("cfg register %h reads %h, expected %h", address, value, expected));
    end
  endtask

  task automatic set_repair(input int pc, input logic on0, input int lane0, input logic on1, input int lane1);
    logic [31:0] value;
    value = '0;
    value[5:0] = 6'(lane0);
    value[6] = on0;
    value[13:8] = 6'(lane1);
    value[14] = on1;
    repair_on[pc] = {on1, on0};
    repair_to[pc][0] = lane0;
    repair_to[pc][1] = lane1;
    cfg_write(pc == 0 ? CFG_REPAIR_PC0 : CFG_REPAIR_PC1, value);
    cfg_check(pc == 0 ? CFG_REPAIR_PC0 : CFG_REPAIR_PC1, value);
  endtask

  task automatic set_latencies(input logic low_bin, input int write, input int read);
    cfg_write((low_bin ? CFG_TIMING_LO : CFG_TIMING_HI) + CFG_ADDR_W'(T_WL), 32'(write));
    cfg_write((low_bin ? CFG_TIMING_LO : CFG_TIMING_HI) + CFG_ADDR_W'(T_RL), 32'(read));
    write_latency = write;
    read_latency = read;
  endtask

  // TRAFFIC
  function automatic stream_col_t column(input logic [COL_OP_W-1:0] op, input int bank, input int row, input int col,
                                         input int pattern, input logic invert);
    stream_col_t word;
    word.op = op;
    word.sid = 2'(bank / 16);
    word.bank = 4'(bank % 16);
    word.row = 15'(row);
    word.col = 5'(col);
    word.pattern = 3'(pattern);
    word.invert = invert;
    word.seq = next_seq;
    next_seq++;
    return word;
  endfunction

  function automatic stream_row_t row_word(input logic [ROW_OP_W-1:0] op, input int bank, input int row,
                                           input logic [SEQ_W-1:0] last_seq);
    stream_row_t word;
    word.op = op;
    word.sid = 2'(bank / 16);
    word.bank = 4'(bank % 16);
    word.row = 15'(row);
    word.last_col_seq = last_seq;
    return word;
  endfunction

  // Opens a row in each bank, runs the columns, then closes the rows.
  task automatic pass(input logic [COL_OP_W-1:0] op, input int banks [], input int row, input int columns,
                      input int pattern_offset, input logic [PCS_HERE-1:0] mask);
    logic [SEQ_W-1:0] last_seq;
    foreach (banks[index]) begin
      rows_to_send.push_back('{word: row_word(ROW_ACT, banks[index], row, '0), mask: mask});
    end
    settle();
    for (int col = 0; col < columns; col++) begin
      foreach (banks[index]) begin
        stream_col_t word;
        word = column(op, banks[index], row, col, (col + pattern_offset) % 8, 1'((col >> 3) & 1));
        cols_to_send.push_back('{word: word, mask: mask});
        last_seq = word.seq;
      end
    end
    settle();
    foreach (banks[index]) begin
      rows_to_send.push_back('{word: row_word(ROW_PRE, banks[index], row, last_seq), mask: mask});
    end
    settle();
  endtask

  // TRUNK ACTIVITY AND READ TRACKER DEPTH
  int trunk_edges = 0;
  int tracker_peak = 0;

  always @(posedge dut.clk) begin
    trunk_edges++;
    if (int'(dut.g_pc[0].u_datapath.u_rd_track.count) > tracker_peak) begin
      tracker_peak = int'(dut.g_pc[0].u_datapath.u_rd_track.count);
    end
  end

  // DFI VALIDS DURING RESET
  // Checked at every change of anything while rst_n is low, not only at clock edges.
  always @(negedge rst_n or dfi_row_valid or dfi_col_valid or dfi_wrdata_en) begin
    #0.001;
    if (!rst_n && (dfi_row_valid !== '0 || dfi_col_valid !== '0 || dfi_wrdata_en !== '0)) begin
      fail("a DFI valid output is not low while rst_n is low");
    end
  end

  // SEQUENCE
  int banks_two [] = '{0, 21};
  int banks_one [] = '{BANK_TIMERS - 1};
  int banks_many [];
  logic [31:0] value;
  int edges_before;

  initial begin
    for (int pc = 0; pc < PCS_HERE; pc++) begin
      repair_to[pc][0] = 0;
      repair_to[pc][1] = 0;
    end
    reset_stream();
    banks_many = new[8];
    foreach (banks_many[index]) begin
      banks_many[index] = index * BANK_STEP + index % BANK_STEP;
    end

    // Engine reset, then the channel reset
    #20.0;
    clk_rst_n = 1'b1;
    #5.0;
    rst_n = 1'b1;
    phy_enable = 1'b1;
    while (!sts_ready) begin
      tick();
      if (cycle > 500) begin
        fail("sts_ready never rose");
        break;
      end
    end
    ticks(4);

    // Configuration defaults and access timing, after the recovery's refresh has run out
    settle();
    cfg_check(CFG_TIMING_HI + CFG_ADDR_W'(T_RFC_AB), 32'd308);
    cfg_check(CFG_TIMING_LO + CFG_ADDR_W'(T_RL), 32'd18);
    cfg_check(CFG_REFRESH, {26'd0, 4'd8, 2'b00});
    cfg_check(CFG_RFM, 32'd1024);
    cfg_check(CFG_STATUS, 32'b0011);
    cfg_check(8'h60, 32'd0);
    set_repair(0, 1'b1, 5, 1'b1, 33);
    set_repair(1, 1'b1, 36, 1'b0, 0);

    // Phase 1: default latencies of clk_hi, stuck lanes with and without repair
    stuck_mask[0][5] = 1'b1;
    stuck_value[0][5] = 1'b1;
    stuck_mask[0][12] = 1'b1;
    stuck_value[0][12] = 1'b0;
    stuck_mask[0][33] = 1'b1;
    stuck_value[0][33] = 1'b0;
    stuck_mask[1][36] = 1'b1;
    stuck_value[1][36] = 1'b1;
    stuck_mask[1][39] = 1'b1;
    stuck_value[1][39] = 1'b1;
    stuck_mask[1][20] = 1'b1;
    stuck_value[1][20] = 1'b0;
    for (int pc = 0; pc < PCS_HERE; pc++) begin
      int lane;
      lane = $urandom_range(0, LANES - 1);
      stuck_mask[pc][lane] = 1'b1;
      stuck_value[pc][lane] = 1'($urandom_range(0, 1));
    end
    pass(COL_WR, banks_two, 100, 16, 0, 2'b11);
    pass(COL_RD, banks_two, 100, 16, 0, 2'b11);
    pass(COL_RD, banks_two, 100, 16, 3, 2'b11);

    // Each word of a single bank arrives alone at a drained partition
    pass(COL_WR, banks_one, 500, 1, 0, 2'b11);
    pass(COL_RD, banks_one, 500, 1, 0, 2'b11);

    // Phase 2: shortest write latency, longest read latency, back-to-back reads over many banks
    set_latencies(1'b0, 2, RL_MAX);
    pass(COL_WR, banks_many, 7000, 8, 1, 2'b11);
    pass(COL_RD, banks_many, 7000, 8, 1, 2'b11);

    // Phase 3: longest write latency, one PC only, both spares on one lane
    set_latencies(1'b0, 16, 9);
    set_repair(0, 1'b1, 7, 1'b1, 7);
    stuck_mask[0] = '0;
    stuck_mask[0][7] = 1'b1;
    stuck_value[0][7] = 1'b0;
    stuck_mask[0][38] = 1'b1;
    stuck_value[0][38] = 1'b1;
    pass(COL_WR, banks_two, 30000, 12, 2, 2'b01);
    pass(COL_RD, banks_two, 30000, 12, 2, 2'b01);
    pass(COL_RD, banks_two, 30000, 12, 5, 2'b11);

    // The trunk stops once the partition is idle and a refresh tick wakes it
    settle();
    ticks(10);
    edges_before = trunk_edges;
    ticks(40);
    if (trunk_edges != edges_before) begin
      fail($sformatf("the trunk ran %0d edges while the partition was idle", trunk_edges - edges_before));
    end
    refresh_tick = 1'b1;
    tick();
    refresh_tick = 1'b0;
    ticks(3);
    if (trunk_edges == edges_before) begin
      fail("a refresh tick did not start the trunk");
    end

    // Channel reset in the middle of reads: valids drop at once and returning data is ignored
    set_latencies(1'b0, 4, 24);
    pass(COL_WR, banks_two, 200, 8, 0, 2'b11);
    foreach (banks_two[index]) begin
      rows_to_send.push_back('{word: row_word(ROW_ACT, banks_two[index], 200, '0), mask: 2'b11});
    end
    settle();
    for (int col = 0; col < 8; col++) begin
      foreach (banks_two[index]) begin
        cols_to_send.push_back('{word: column(COL_RD, banks_two[index], 200, col, 4, 1'b0), mask: 2'b11});
      end
    end
    while (reads_due[0].size() < 6) begin
      tick();
    end
    #0.3;
    rst_n = 1'b0;
    #0.01;
    if (dfi_row_valid !== '0 || dfi_col_valid !== '0 || dfi_wrdata_en !== '0) begin
      fail("DFI valids still high after rst_n fell");
    end
    ticks(4);
    reset_stream();
    for (int pc = 0; pc < PCS_HERE; pc++) begin
      columns_sent[pc].delete();
      writes_due[pc].delete();
      records_due[pc].delete();
      for (int index = 0; index < reads_due[pc].size(); index++) begin
        reads_due[pc][index].word.op = COL_NOP;
      end
      for (int index = 0; index < 64; index++) begin
        bank_open[pc][index] = 1'b0;
      end
    end
    rst_n = 1'b1;

    // First access after the reset synchronizer releases
    ticks(2);
    cfg_check(CFG_REPAIR_PC0, 32'd0);
    repair_on = '0;
    begin
      int waited;
      waited = 0;
      while (!sts_ready && waited < 500) begin
        tick();
        waited++;
      end
      if (!sts_ready) begin
        fail("sts_ready did not return after the channel reset");
      end
    end
    if (ignored_returns == 0) begin
      fail("no read was in flight across the reset");
    end
    stuck_mask = '0;
    pass(COL_WR, banks_two, 300, 4, 6, 2'b11);
    pass(COL_RD, banks_two, 300, 4, 6, 2'b11);

    // Switch to clk_lo with the trunk stopped, then traffic with the clk_lo timing set
    settle();
    clk_sel = 1'b1;
    begin
      int waited;
      waited = 0;
      while (clk_sel_ack !== 1'b1 && waited < 100) begin
        #1.0;
        waited++;
      end
      if (clk_sel_ack !== 1'b1) begin
        fail("clk_sel_ack did not follow clk_sel");
      end
    end
    ticks(4);
    cfg_check(CFG_STATUS, 32'b1011);
    write_latency = 3;
    read_latency = 18;
    stuck_mask[1][15] = 1'b1;
    stuck_value[1][15] = 1'b1;
    pass(COL_WR, banks_two, 400, 8, 4, 2'b11);
    pass(COL_RD, banks_two, 400, 8, 4, 2'b11);
    settle();

    $display("writes %0d, reads %0d, fail records %0d (checked %0d), returns ignored after reset %0d, reads in flight at most %0d",
             writes_checked, reads_returned, records_seen, records_checked, ignored_returns, tracker_peak);
    if (tracker_peak < RL_MAX + 2) begin
      fail($sformatf("the read tracker held at most %0d tags, not the %0d of back-to-back reads at RL_MAX",
                     tracker_peak, RL_MAX + 2));
    end
    if (writes_checked == 0 || records_checked == 0) begin
      fail("the bench checked no write or no fail record");
    end
    if (drained_cycles == 0) begin
      fail("sts_drained was never seen high");
    end
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $display("1 passed, 0 failed");
    $finish;
  end

  // Whole-run limit
  initial begin
    #200000.0;
    $fatal(1, "time limit reached");
  end

endmodule
