// Testbench types, register addresses and the expected burst data of a column command.
package hte_tb_pkg;

  import hte_pkg::*;

  // REGISTER ADDRESSES
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_CONFIG = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_IRQ = 16'h0010;
  localparam logic [15:0] REG_BIN = 16'h0014;
  localparam logic [15:0] REG_PC_MASK = 16'h0018;
  localparam logic [15:0] REG_REFRESH_TICK = 16'h001C;
  localparam logic [15:0] REG_REFRESH_TICK_LO = 16'h0020;
  localparam logic [15:0] REG_FAIL_PC = 16'h0024;
  localparam logic [15:0] REG_FAIL_ADDR = 16'h0028;
  localparam logic [15:0] REG_FAIL_SEQ = 16'h002C;
  localparam logic [15:0] REG_STEP_COLS = 16'h0030;
  localparam logic [15:0] REG_OVERFLOW = 16'h0040;
  localparam logic [15:0] REG_RANGE = 16'h0100;
  localparam logic [15:0] REG_CHANNEL = 16'h2000;
  localparam logic [15:0] REG_PROGRAM = 16'h4000;
  localparam logic [15:0] REG_BITMAP = 16'h8000;

  localparam logic [31:0] ID_VALUE = 32'h4854_4531;

  // STATUS BITS
  localparam int ST_ACTIVE = 0;
  localparam int ST_DONE = 1;
  localparam int ST_STOPPED = 2;
  localparam int ST_FLUSH_CLEAR = 3;
  localparam int ST_BITMAP_BUSY = 4;
  localparam int ST_CHANNEL_RESET = 5;
  localparam int ST_READY = 6;
  localparam int ST_SWITCHING = 7;
  localparam int ST_BIN = 8;
  localparam int ST_REFUSED = 9;

  // IRQ BITS
  localparam int IRQ_STEP_DONE = 0;
  localparam int IRQ_CLEAR_DONE = 1;
  localparam int IRQ_BIN_DONE = 2;
  localparam int IRQ_REFUSED = 3;

  function automatic logic [15:0] channel_register(int channel, logic [CFG_ADDR_W-1:0] index);
    return REG_CHANNEL + 16'(32'h400 * channel) + 16'(4 * index);
  endfunction

  function automatic logic [15:0] bitmap_register(int pc, int word, int half);
    return REG_BITMAP + 16'(32'h800 * pc) + 16'(8 * word) + 16'(4 * half);
  endfunction

  // STACK CONFIGURATION
  // What the bench has programmed, as the stack model needs it to judge the port.
  typedef struct packed {
    logic [TIMING_PARAMS-1:0][TIMING_W-1:0] timing_hi;
    logic [TIMING_PARAMS-1:0][TIMING_W-1:0] timing_lo;
    logic refresh_enable;
    logic refresh_all_bank;
    logic [3:0] postpone;
    logic [12:0] tick_hi;
    logic [12:0] tick_lo;
    logic [10:0] raaimt;
    logic [1:0] sid_base;
    logic [15:0] repair;
  } stack_config_t;

  typedef struct packed {
    logic [39:0] cell_fault;              // {enable, value, lane[5:0], sid, bank, row, col}
    logic [LANES-1:0] stuck_value;
    logic [LANES-1:0] stuck_mask;
  } stack_faults_t;

  function automatic logic [TIMING_PARAMS-1:0][TIMING_W-1:0] default_timing(logic bin);
    logic [TIMING_PARAMS-1:0][TIMING_W-1:0] timing;
    timing[T_RCD] = bin ? 9'd12 : 9'd16;
    timing[T_RAS] = bin ? 9'd27 : 9'd36;
    timing[T_RP] = bin ? 9'd12 : 9'd16;
    timing[T_RC] = bin ? 9'd39 : 9'd52;
    timing[T_RTP] = bin ? 9'd3 : 9'd4;
    timing[T_WR] = bin ? 9'd15 : 9'd20;
    timing[T_CCD_S] = 9'd1;
    timing[T_CCD_L] = 9'd2;
    timing[T_RRD_S] = 9'd2;
    timing[T_RRD_L] = bin ? 9'd3 : 9'd4;
    timing[T_WTR_S] = 9'd3;
    timing[T_WTR_L] = bin ? 9'd5 : 9'd6;
    timing[T_RTW] = 9'd4;
    timing[T_FAW] = bin ? 9'd14 : 9'd18;
    timing[T_RFC_PB] = bin ? 9'd128 : 9'd176;
    timing[T_RFC_AB] = bin ? 9'd224 : 9'd308;
    timing[T_RREFD] = bin ? 9'd7 : 9'd9;
    timing[T_RFM] = bin ? 9'd128 : 9'd176;
    timing[T_RL] = bin ? 9'd18 : 9'd24;
    timing[T_WL] = bin ? 9'd3 : 9'd4;
    return timing;
  endfunction

  // EXPECTED DATA
  function automatic logic [31:0] dq_word(logic [STREAM_COL_W-1:0] word, int beat);
    stream_col_t column;
    logic [31:0] dq;
    logic [31:0] address;
    column = stream_col_t'(word);
    address = {column.sid, column.bank, column.row, column.col, 6'b101101};
    dq = '0;
    case (column.pattern)
      PAT_CHECKER: dq = ((beat + int'(column.row) + int'(column.col)) % 2 == 0) ? 32'hAAAA_AAAA : 32'h5555_5555;
      PAT_ROW_STRIPE: dq = {32{column.row[0]}};
      PAT_COL_STRIPE: dq = 32'hAAAA_AAAA;
      PAT_WALKING: dq = 32'h1 << ((4 * int'(column.col) + beat) % 32);
      PAT_ADDRESS: begin
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
          dq[bit_index] = address[(bit_index + 3 * beat) % 32];
        end
      end
      default: dq = '0;
    endcase
    return column.invert ? ~dq : dq;
  endfunction

  // Data bit i sits at the i-th codeword position from 1 to 71 that is not a power of two.
  function automatic logic [6:0][63:0] check_masks();
    logic [6:0][63:0] masks;
    int data_index;
    masks = '0;
    data_index = 0;
    for (int position = 1; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int k = 0; k < 7; k++) begin
          if (((position >> k) & 1) != 0) masks[k][data_index] = 1'b1;
        end
        data_index++;
      end
    end
    return masks;
  endfunction

  localparam logic [6:0][63:0] CHECK_MASKS = check_masks();

  function automatic logic [7:0] check_bits(logic [63:0] data);
    logic [7:0] checks;
    for (int k = 0; k < 7; k++) begin
      checks[k] = ^(data & CHECK_MASKS[k]);
    end
    checks[7] = ^data ^ ^checks[6:0];
    return checks;
  endfunction

  function automatic logic [DFI_DATA_W-1:0] expected_burst(logic [STREAM_COL_W-1:0] word);
    logic [DFI_DATA_W-1:0] burst;
    logic [31:0] dq [BEATS];
    logic [7:0] checks;
    burst = '0;
    for (int beat = 0; beat < BEATS; beat++) begin
      dq[beat] = dq_word(word, beat);
      for (int lane = 0; lane < DQ_LANES; lane++) begin
        burst[BEATS * lane + beat] = dq[beat][lane];
      end
      burst[BEATS * 36 + beat] = ^dq[beat][15:0];
      burst[BEATS * 37 + beat] = ^dq[beat][31:16];
    end
    for (int codeword = 0; codeword < 4; codeword++) begin
      checks = check_bits({dq[2 * codeword + 1], dq[2 * codeword]});
      for (int m = 0; m < ECC_LANES; m++) begin
        burst[BEATS * (DQ_LANES + m) + 2 * codeword] = checks[m];
        burst[BEATS * (DQ_LANES + m) + 2 * codeword + 1] = checks[m + 4];
      end
    end
    return burst;
  endfunction

  function automatic logic [BEATS-1:0] lane_of(logic [DFI_DATA_W-1:0] burst, int lane);
    return burst[BEATS * lane +: BEATS];
  endfunction

  // Redundant lane 38 + r carries the lane of repair entry r when that entry is enabled.
  function automatic logic [DFI_DATA_W-1:0] repaired_write(logic [DFI_DATA_W-1:0] burst, logic [15:0] repair);
    logic [DFI_DATA_W-1:0] result;
    result = burst;
    result[BEATS * 38 +: BEATS] = repair[6] ? lane_of(burst, int'(repair[5:0])) : '0;
    result[BEATS * 39 +: BEATS] = repair[14] ? lane_of(burst, int'(repair[13:8])) : '0;
    return result;
  endfunction

endpackage
