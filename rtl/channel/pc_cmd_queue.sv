// In-order command queue with the head at entry 0 and a status flag per entry.
module pc_cmd_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  input  logic [DEPTH-1:0] flag_set,              // by the entry's position in this cycle
  input  logic [DEPTH-1:0] flag_clear,
  output logic [DEPTH-1:0][WIDTH-1:0] entry,
  output logic [DEPTH-1:0] entry_valid,           // thermometer, entry 0 first
  output logic [DEPTH-1:0] entry_flag,
  output logic [DEPTH-1:0] entry_fresh            // pushed at the last clock edge
);

  logic [DEPTH-1:0] valid_shifted;
  logic [DEPTH-1:0] flag_updated;
  logic [DEPTH-1:0] write_slot;

  // OCCUPANCY AFTER THE POP
  assign valid_shifted = pop ? (entry_valid >> 1) : entry_valid;
  assign flag_updated = (entry_flag | flag_set) & ~flag_clear;

  // A word pushed into a full queue without a pop is lost, which the credits prevent.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        write_slot[i] = push && !valid_shifted[0];
      end else begin
        write_slot[i] = push && valid_shifted[i-1] && !valid_shifted[i];
      end
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_slot[i]) begin
        entry[i] <= push_data;
      end else if (pop && i < DEPTH - 1) begin
        entry[i] <= entry[(i+1)%DEPTH];
      end
    end
  end

  // STATUS BITS
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_flag <= '0;
      entry_fresh <= '0;
    end else begin
      entry_valid <= valid_shifted | write_slot;
      entry_fresh <= write_slot;
      for (int i = 0; i < DEPTH; i++) begin
        if (write_slot[i]) begin
          entry_flag[i] <= 1'b0;
        end else if (pop) begin
          entry_flag[i] <= (i < DEPTH - 1) ? flag_updated[(i+1)%DEPTH] : 1'b0;
        end else begin
          entry_flag[i] <= flag_updated[i];
        end
      end
    end
  end

endmodule
