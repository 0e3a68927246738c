// Channel-domain registers and bus decode, with partition configuration routing and SRAM access.
module hte_chan_regs
  import hte_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // BUS
  input  logic bus_req,
  input  logic bus_we,
  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic bus_ack,
  output logic bus_err,
  output logic [31:0] bus_rdata,

  // REGISTERS
  output logic ctrl_write,
  output logic [2:0] ctrl_bits,
  output logic program_select,
  output logic stop_on_fail,
  output logic [PCS-1:0] pc_mask,
  output logic [12:0] refresh_interval_hi,
  output logic [12:0] refresh_interval_lo,
  output logic [3:0][51:0] ranges,   // per range {col_last, col_first, row_last, row_first, ba_last, ba_first, bg_last, bg_first, sid_last, sid_first}
  input  logic step_active,
  input  logic bitmap_busy,
  input  logic running_program,
  input  logic fail_valid,
  input  logic [3:0] fail_pc,
  input  logic [BITMAP_ADDR_W-1:0] fail_addr,
  input  logic [SEQ_W-1:0] fail_seq,
  input  logic [31:0] step_columns,
  input  logic [3:0][15:0] overflow_selected,

  // PARTITION CONFIGURATION
  output logic [CHANNELS-1:0] cfg_wake,
  input  logic [CHANNELS-1:0] part_run_now,
  output logic [3:0][1:0] cfg_request,
  output logic cfg_write,
  output logic [CFG_ADDR_W-1:0] cfg_index,
  output logic [31:0] cfg_data,
  input  logic [3:0][1:0] cfg_done,
  input  logic [3:0][31:0] cfg_answer,

  // SRAM ACCESS
  output logic access_toggle,
  output logic access_to_bitmap,
  output logic [3:0] access_index,   // bitmap PC, or program in bit 0
  output logic [7:0] access_word,
  output logic access_high,
  output logic access_write,
  output logic [31:0] access_wdata,
  output logic access_pending,
  input  logic access_done,
  input  logic [31:0] access_rdata
);

  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_CONFIG = 8'h08;
  localparam logic [7:0] ADDR_PC_MASK = 8'h18;
  localparam logic [7:0] ADDR_REFRESH_TICK = 8'h1C;
  localparam logic [7:0] ADDR_REFRESH_TICK_LO = 8'h20;
  localparam logic [7:0] ADDR_FAIL_PC = 8'h24;
  localparam logic [7:0] ADDR_FAIL_ADDR = 8'h28;
  localparam logic [7:0] ADDR_FAIL_SEQ = 8'h2C;
  localparam logic [7:0] ADDR_STEP_COLS = 8'h30;
  localparam int CFG_SETTLE = 3;     // cycles of clk_run at the partition before its first request

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    READ,
    CTRL_SETTLE,
    CFG_WAKE,
    CFG_WAIT,
    ACCESS_WAIT,
    RESPOND
  } bus_state_t;

  bus_state_t state;
  logic [15:0] addr;
  logic we;
  logic [31:0] wdata;
  logic [1:0] settle;
  logic [2:0] channel;
  logic [31:0] read_value;
  logic read_error;

  logic [2:0] config_bits;
  logic [3:0][11:0] range_banks;
  logic [3:0][14:0] range_row_first;
  logic [3:0][14:0] range_row_last;
  logic [3:0][4:0] range_col_first;
  logic [3:0][4:0] range_col_last;

  logic in_low;
  logic in_overflow;
  logic in_range;
  logic in_cfg;
  logic in_program;
  logic in_bitmap;
  logic [1:0] range_index;
  logic [1:0] range_field;

  // DECODE
  assign in_low = addr[15:8] == 8'h00;
  assign in_overflow = in_low && addr[7:6] == 2'b01;
  assign in_range = addr[15:6] == 10'b0000_0001_00;
  assign in_cfg = addr[15:13] == 3'b001;
  assign in_program = addr[15:12] == 4'h4;
  assign in_bitmap = addr[15];
  assign range_index = addr[5:4];
  assign range_field = addr[3:2];
  assign channel = addr[12:10];

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    if (in_overflow) begin
      read_value = {16'd0, overflow_selected[addr[4:3]]};
    end else if (in_range) begin
      case (range_field)
        2'd0: read_value = {20'd0, range_banks[range_index]};
        2'd1: read_value = {17'd0, range_row_first[range_index]};
        2'd2: read_value = {17'd0, range_row_last[range_index]};
        default: read_value = {19'd0, range_col_last[range_index], 3'd0, range_col_first[range_index]};
      endcase
    end else if (in_low) begin
      case (addr[7:0])
        ADDR_CTRL: read_value = '0;
        ADDR_CONFIG: read_value = {29'd0, config_bits};
        ADDR_PC_MASK: read_value = {16'd0, pc_mask};
        ADDR_REFRESH_TICK: read_value = {19'd0, refresh_interval_hi};
        ADDR_REFRESH_TICK_LO: read_value = {19'd0, refresh_interval_lo};
        ADDR_FAIL_PC: read_value = {23'd0, fail_valid, 4'd0, fail_pc};
        ADDR_FAIL_ADDR: read_value = {24'd0, fail_addr};
        ADDR_FAIL_SEQ: read_value = {16'd0, fail_seq};
        ADDR_STEP_COLS: read_value = step_columns;
        default: read_error = 1'b1;
      endcase
    end else begin
      read_error = 1'b1;
    end
  end

  // The channel reset comes from the synchronizer at the west edge and is taken again here, so that
  // one flop does not reach every register of this block in the same cycle. The block enters and
  // leaves reset a cycle after the step controller; the bridge's hold reads as set for two cycles
  // after a reset, so no bus request arrives in that cycle.
  logic local_reset;

  always_ff @(posedge clk) begin
    local_reset <= rst;
  end

  // BUS SEQUENCE
  always_ff @(posedge clk) begin
    if (local_reset) begin
      state <= IDLE;
      bus_ack <= 1'b0;
      bus_err <= 1'b0;
      bus_rdata <= '0;
      ctrl_write <= 1'b0;
      cfg_wake <= '0;
      cfg_request <= '0;
      access_toggle <= 1'b0;
      access_pending <= 1'b0;
    end else begin
      bus_ack <= 1'b0;
      ctrl_write <= 1'b0;
      cfg_request <= '0;
      case (state)
        IDLE: begin
          if (bus_req) begin
            state <= DECODE;
            addr <= bus_addr;
            we <= bus_we;
            wdata <= bus_wdata;
          end
        end

        DECODE: begin
          state <= RESPOND;
          bus_err <= 1'b0;
          bus_rdata <= '0;
          if (in_cfg) begin
            state <= CFG_WAKE;
            cfg_wake[channel] <= 1'b1;
            settle <= '0;
          end else if (in_program || in_bitmap) begin
            if (in_bitmap ? bitmap_busy : step_active && running_program == addr[11]) begin
              bus_err <= 1'b1;
            end else begin
              state <= ACCESS_WAIT;
              access_toggle <= ~access_toggle;
              access_pending <= 1'b1;
            end
          end else if (in_range && we && step_active) begin
            bus_err <= 1'b1;
          end else if (read_error) begin
            bus_err <= 1'b1;
          end else if (we) begin
            if (in_low && addr[7:0] == ADDR_CTRL) begin
              state <= CTRL_SETTLE;
              ctrl_write <= 1'b1;
              settle <= '0;
            end
          end else begin
            state <= READ;
          end
        end

        // A read takes one more cycle, so the hubs' overflow counts arrive through a register.
        READ: begin
          state <= RESPOND;
          bus_rdata <= read_value;
        end

        // The ack waits until STATUS shows the request's outcome.
        CTRL_SETTLE: begin
          settle <= settle + 2'd1;
          if (settle == 2'd1) begin
            state <= RESPOND;
          end
        end

        CFG_WAKE: begin
          if (!part_run_now[channel]) begin
            settle <= '0;
          end else if (settle == 2'(CFG_SETTLE - 1)) begin
            state <= CFG_WAIT;
            cfg_request[channel[1:0]][channel[2]] <= 1'b1;
          end else begin
            settle <= settle + 2'd1;
          end
        end

        CFG_WAIT: begin
          if (cfg_done[channel[1:0]][channel[2]]) begin
            state <= RESPOND;
            cfg_wake <= '0;
            bus_rdata <= we ? '0 : cfg_answer[channel[1:0]];
          end
        end

        ACCESS_WAIT: begin
          if (access_done) begin
            state <= RESPOND;
            access_pending <= 1'b0;
            bus_rdata <= we ? '0 : access_rdata;
          end
        end

        RESPOND: begin
          state <= IDLE;
          bus_ack <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CONFIGURATION REQUEST AND SRAM ACCESS FIELDS
  assign cfg_write = we;
  assign cfg_index = addr[9:2];
  assign cfg_data = wdata;
  assign access_to_bitmap = in_bitmap;
  assign access_index = in_bitmap ? addr[14:11] : (in_overflow ? addr[5:2] : {3'd0, addr[11]});
  assign access_word = addr[10:3];
  assign access_high = addr[2];
  assign access_write = we;
  assign access_wdata = wdata;

  // REGISTER WRITES
  always_ff @(posedge clk) begin
    if (local_reset) begin
      config_bits <= '0;
      pc_mask <= '1;
      refresh_interval_hi <= '0;
      refresh_interval_lo <= '0;
      range_banks <= '0;
      range_row_first <= '0;
      range_row_last <= '0;
      range_col_first <= '0;
      range_col_last <= '0;
    end else if (state == DECODE && we && !read_error) begin
      if (in_range && !step_active) begin
        case (range_field)
          2'd0: range_banks[range_index] <= wdata[11:0];
          2'd1: range_row_first[range_index] <= wdata[14:0];
          2'd2: range_row_last[range_index] <= wdata[14:0];
          default: begin
            range_col_first[range_index] <= wdata[4:0];
            range_col_last[range_index] <= wdata[12:8];
          end
        endcase
      end else if (in_low) begin
        case (addr[7:0])
          ADDR_CONFIG: config_bits <= wdata[2:0];
          ADDR_PC_MASK: pc_mask <= wdata[15:0];
          ADDR_REFRESH_TICK: refresh_interval_hi <= wdata[12:0];
          ADDR_REFRESH_TICK_LO: refresh_interval_lo <= wdata[12:0];
          default: begin
          end
        endcase
      end
    end
  end

  assign ctrl_bits = wdata[2:0];
  assign program_select = config_bits[0];
  assign stop_on_fail = config_bits[1];

  for (genvar index = 0; index < 4; index++) begin : g_range
    assign ranges[index] = {range_col_last[index], range_col_first[index], range_row_last[index], range_row_first[index],
                            range_banks[index]};
  end

endmodule
