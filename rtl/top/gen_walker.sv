// Program sequencer with the address counters of the running march element.
module gen_walker
  import hte_pkg::*;
#(
  parameter bit COLUMN_SIDE = 1'b0,  // steps through both operations of an address and executes WAIT
  parameter int STATE_W = 307
) (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic cancel,

  // COPY OF THE WHOLE WALKER, so the row walker can take over the column walker's position
  output logic [STATE_W-1:0] state_copy,
  input  logic restore,
  input  logic [STATE_W-1:0] restore_copy,

  // PROGRAM PORT
  output logic fetch_req,
  output logic [7:0] fetch_addr,
  input  logic fetch_grant,
  input  logic [63:36] fetch_data,   // the cycle after the grant; the low bits of an instruction are zero

  // ADDRESS RANGES
  input  logic [3:0][51:0] ranges,

  // CURRENT ADDRESS AND OPERATION
  output logic addr_valid,
  output logic [SID_W-1:0] sid,
  output logic [BANK_W-1:0] bank,
  output logic [ROW_W-1:0] row,
  output logic [COL_W-1:0] col,
  output logic two_ops,
  output logic op_first,
  output logic op_write,
  output logic [PATTERN_W-1:0] op_pattern,
  output logic op_invert,
  input  logic advance,

  output logic finished,
  output logic program_error
);

  localparam logic [3:0] OPCODE_END = 4'd0;
  localparam logic [3:0] OPCODE_ELEM = 4'd1;
  localparam logic [3:0] OPCODE_LOOP = 4'd2;
  localparam logic [3:0] OPCODE_WAIT = 4'd3;
  localparam logic [1:0] ORDER_ROW_FAST = 2'd1;
  localparam logic [1:0] ORDER_INTERLEAVED = 2'd2;
  localparam int OWN_W = 200;
  localparam int NARROW_W = 9;       // copy of a two-bit field counter
  localparam int ROW_COPY_W = 62;
  localparam int COL_COPY_W = 18;
  localparam int SID_AT = OWN_W;
  localparam int BG_AT = SID_AT + NARROW_W;
  localparam int BA_AT = BG_AT + NARROW_W;
  localparam int ROW_AT = BA_AT + NARROW_W;
  localparam int COL_AT = ROW_AT + ROW_COPY_W;

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    READ,
    EXECUTE,
    LOAD,
    RUN,
    WAITING,
    DONE
  } walker_state_t;

  walker_state_t state;
  logic [7:0] pc;
  logic [63:36] instruction;
  logic loop_active;
  logic [7:0] loop_owner;
  logic [7:0] loop_remaining_high;   // counters are split in bytes to keep the borrow chain short
  logic [7:0] loop_remaining_low;
  logic [7:0] wait_high;
  logic [7:0] wait_low;
  logic [1:0] element_order;
  logic [51:0] element_range;        // registered, so the counters load from a flop
  logic [25:0] element_first_plus_one;   // {col, row, ba, bg, sid}
  logic [25:0] element_last_minus_one;
  logic element_down;
  logic [4:0] op0_code;              // {write, pattern, invert}
  logic [4:0] op1_code;
  logic op_index;

  logic [3:0] opcode;
  logic load_element;
  logic address_advance;
  logic last_address;
  logic step_sid;
  logic step_bg;
  logic step_ba;
  logic step_row;
  logic step_col;
  logic sid_end;
  logic bg_end;
  logic ba_end;
  logic row_end;
  logic col_end;
  logic [1:0] bg;
  logic [1:0] ba;
  logic [4:0] op_code;
  logic [OWN_W-1:0] own_copy;
  logic [51:0] range_word;

  // DECODE
  assign opcode = instruction[63:60];
  assign load_element = state == LOAD;
  assign range_word = ranges[instruction[45:44]];

  // NESTING OF THE FIELDS
  always_comb begin
    case (element_order)
      ORDER_ROW_FAST: begin
        step_row = 1'b1;
        step_col = row_end;
        step_ba = row_end & col_end;
        step_bg = step_ba & ba_end;
        step_sid = step_bg & bg_end;
      end
      ORDER_INTERLEAVED: begin
        step_bg = 1'b1;
        step_col = bg_end;
        step_ba = bg_end & col_end;
        step_row = step_ba & ba_end;
        step_sid = step_row & row_end;
      end
      default: begin
        step_col = 1'b1;
        step_row = col_end;
        step_ba = col_end & row_end;
        step_bg = step_ba & ba_end;
        step_sid = step_bg & bg_end;
      end
    endcase
  end

  assign last_address = sid_end & bg_end & ba_end & row_end & col_end;
  assign address_advance = advance && state == RUN && (!COLUMN_SIDE || !two_ops || op_index);

  // ADDRESS COUNTERS
  gen_field_counter #(
    .WIDTH(SID_W)
  ) u_sid (
    .clk(clk),
    .load(load_element),
    .first(element_range[1:0]),
    .last(element_range[3:2]),
    .first_plus_one(element_first_plus_one[1:0]),
    .last_minus_one(element_last_minus_one[1:0]),
    .down(element_down),
    .step(address_advance & ~last_address & step_sid),
    .value(sid),
    .at_end(sid_end),
    .state(state_copy[SID_AT+NARROW_W-1:SID_AT]),
    .restore(restore),
    .restore_state(restore_copy[SID_AT+NARROW_W-1:SID_AT])
  );

  gen_field_counter #(
    .WIDTH(2)
  ) u_bg (
    .clk(clk),
    .load(load_element),
    .first(element_range[5:4]),
    .last(element_range[7:6]),
    .first_plus_one(element_first_plus_one[3:2]),
    .last_minus_one(element_last_minus_one[3:2]),
    .down(element_down),
    .step(address_advance & ~last_address & step_bg),
    .value(bg),
    .at_end(bg_end),
    .state(state_copy[BG_AT+NARROW_W-1:BG_AT]),
    .restore(restore),
    .restore_state(restore_copy[BG_AT+NARROW_W-1:BG_AT])
  );

  gen_field_counter #(
    .WIDTH(2)
  ) u_ba (
    .clk(clk),
    .load(load_element),
    .first(element_range[9:8]),
    .last(element_range[11:10]),
    .first_plus_one(element_first_plus_one[5:4]),
    .last_minus_one(element_last_minus_one[5:4]),
    .down(element_down),
    .step(address_advance & ~last_address & step_ba),
    .value(ba),
    .at_end(ba_end),
    .state(state_copy[BA_AT+NARROW_W-1:BA_AT]),
    .restore(restore),
    .restore_state(restore_copy[BA_AT+NARROW_W-1:BA_AT])
  );

  gen_field_counter #(
    .WIDTH(ROW_W)
  ) u_row (
    .clk(clk),
    .load(load_element),
    .first(element_range[26:12]),
    .last(element_range[41:27]),
    .first_plus_one(element_first_plus_one[20:6]),
    .last_minus_one(element_last_minus_one[20:6]),
    .down(element_down),
    .step(address_advance & ~last_address & step_row),
    .value(row),
    .at_end(row_end),
    .state(state_copy[ROW_AT+ROW_COPY_W-1:ROW_AT]),
    .restore(restore),
    .restore_state(restore_copy[ROW_AT+ROW_COPY_W-1:ROW_AT])
  );

  gen_field_counter #(
    .WIDTH(COL_W)
  ) u_col (
    .clk(clk),
    .load(load_element),
    .first(element_range[46:42]),
    .last(element_range[51:47]),
    .first_plus_one(element_first_plus_one[25:21]),
    .last_minus_one(element_last_minus_one[25:21]),
    .down(element_down),
    .step(address_advance & ~last_address & step_col),
    .value(col),
    .at_end(col_end),
    .state(state_copy[COL_AT+COL_COPY_W-1:COL_AT]),
    .restore(restore),
    .restore_state(restore_copy[COL_AT+COL_COPY_W-1:COL_AT])
  );

  assign bank = {bg, ba};

  // COPY
  assign own_copy = {state, pc, instruction, loop_active, loop_owner, loop_remaining_high, loop_remaining_low,
                     wait_high, wait_low, element_order, element_range, element_first_plus_one,
                     element_last_minus_one, element_down, two_ops, op0_code,
                     op1_code, op_index, program_error};
  assign state_copy[OWN_W-1:0] = own_copy;

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      state <= IDLE;
    end else if (restore) begin
      state <= walker_state_t'(restore_copy[OWN_W-1:OWN_W-3]);
      {pc, instruction, loop_active, loop_owner, loop_remaining_high, loop_remaining_low, wait_high, wait_low,
       element_order, element_range, element_first_plus_one, element_last_minus_one, element_down, two_ops,
       op0_code, op1_code, op_index, program_error} <= restore_copy[OWN_W-4:0];
    end else if (start) begin
      state <= FETCH;
      pc <= '0;
      loop_active <= 1'b0;
      program_error <= 1'b0;
    end else begin
      case (state)
        FETCH: begin
          if (fetch_grant) begin
            state <= READ;
          end
        end

        READ: begin
          instruction <= fetch_data;
          state <= EXECUTE;
        end

        EXECUTE: begin
          state <= FETCH;
          case (opcode)
            OPCODE_END: begin
              state <= DONE;
            end

            OPCODE_ELEM: begin
              state <= LOAD;
              element_range <= range_word;
              element_first_plus_one <= {range_word[46:42] + 5'd1, range_word[26:12] + 15'd1, range_word[9:8] + 2'd1,
                                         range_word[5:4] + 2'd1, range_word[1:0] + 2'd1};
              element_last_minus_one <= {range_word[51:47] - 5'd1, range_word[41:27] - 15'd1, range_word[11:10] - 2'd1,
                                         range_word[7:6] - 2'd1, range_word[3:2] - 2'd1};
              element_down <= instruction[57];
              element_order <= instruction[59:58];
              two_ops <= instruction[56];
              op0_code <= instruction[55:51];
              op1_code <= instruction[50:46];
              op_index <= 1'b0;
            end

            OPCODE_LOOP: begin
              if (loop_active && loop_owner != pc) begin
                state <= DONE;
                program_error <= 1'b1;
              end else if (loop_active) begin
                if (loop_remaining_low != '0) begin
                  loop_remaining_low <= loop_remaining_low - 8'd1;
                end else begin
                  loop_remaining_low <= 8'hFF;
                  loop_remaining_high <= loop_remaining_high - 8'd1;
                end
                if (loop_remaining_high == '0 && loop_remaining_low == 8'd1) begin
                  loop_active <= 1'b0;
                  pc <= pc + 8'd1;
                end else begin
                  pc <= instruction[59:52];
                end
              end else if (instruction[51:36] == '0) begin
                pc <= pc + 8'd1;
              end else begin
                loop_active <= 1'b1;
                loop_owner <= pc;
                loop_remaining_high <= instruction[51:44];
                loop_remaining_low <= instruction[43:36];
                pc <= instruction[59:52];
              end
            end

            OPCODE_WAIT: begin
              if (COLUMN_SIDE && instruction[59:44] != '0) begin
                state <= WAITING;
                wait_high <= instruction[59:52];
                wait_low <= instruction[51:44];
              end else begin
                pc <= pc + 8'd1;
              end
            end

            default: begin
              state <= DONE;
              program_error <= 1'b1;
            end
          endcase
        end

        LOAD: begin
          state <= RUN;
        end

        RUN: begin
          if (advance) begin
            op_index <= COLUMN_SIDE && two_ops && !op_index;
          end
          if (address_advance && last_address) begin
            state <= FETCH;
            pc <= pc + 8'd1;
          end
        end

        WAITING: begin
          if (wait_low != '0) begin
            wait_low <= wait_low - 8'd1;
          end else begin
            wait_low <= 8'hFF;
            wait_high <= wait_high - 8'd1;
          end
          if (wait_high == '0 && wait_low == 8'd1) begin
            state <= FETCH;
            pc <= pc + 8'd1;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // OUTPUTS
  assign fetch_req = state == FETCH;
  assign fetch_addr = pc;
  assign addr_valid = state == RUN;
  assign finished = state == DONE;
  assign op_first = !op_index;
  assign op_code = op_index ? op1_code : op0_code;
  assign op_write = op_code[4];
  assign op_pattern = op_code[3:1];
  assign op_invert = op_code[0];

endmodule
