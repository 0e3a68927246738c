// Program sequencer with the address counters of the running march element.
module gen_walker
  import hte_pkg::*;
#(
  parameter bit COLUMN_SIDE = 1'b0   // steps through both operations of an address and executes WAIT
) (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic cancel,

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

  // DECODE
  assign opcode = instruction[63:60];
  assign load_element = state == LOAD;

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
    .down(element_down),
    .step(address_advance & ~last_address & step_sid),
    .value(sid),
    .at_end(sid_end)
  );

  gen_field_counter #(
    .WIDTH(2)
  ) u_bg (
    .clk(clk),
    .load(load_element),
    .first(element_range[5:4]),
    .last(element_range[7:6]),
    .down(element_down),
    .step(address_advance & ~last_address & step_bg),
    .value(bg),
    .at_end(bg_end)
  );

  gen_field_counter #(
    .WIDTH(2)
  ) u_ba (
    .clk(clk),
    .load(load_element),
    .first(element_range[9:8]),
    .last(element_range[11:10]),
    .down(element_down),
    .step(address_advance & ~last_address & step_ba),
    .value(ba),
    .at_end(ba_end)
  );

  gen_field_counter #(
    .WIDTH(ROW_W)
  ) u_row (
    .clk(clk),
    .load(load_element),
    .first(element_range[26:12]),
    .last(element_range[41:27]),
    .down(element_down),
    .step(address_advance & ~last_address & step_row),
    .value(row),
    .at_end(row_end)
  );

  gen_field_counter #(
    .WIDTH(COL_W)
  ) u_col (
    .clk(clk),
    .load(load_element),
    .first(element_range[46:42]),
    .last(element_range[51:47]),
    .down(element_down),
    .step(address_advance & ~last_address & step_col),
    .value(col),
    .at_end(col_end)
  );

  assign bank = {bg, ba};

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      state <= IDLE;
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
              element_range <= ranges[instruction[45:44]];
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
