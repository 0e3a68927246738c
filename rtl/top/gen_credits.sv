// Credit counters of one queue kind for all sixteen PCs.
module gen_credits
  import hte_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic refill,               // step start: every queue empty
  input  logic [PCS-1:0] enabled,
  input  logic [PCS-1:0] returned,
  input  logic taken,                // one word to every enabled PC
  output logic ok,                   // every enabled PC has a credit
  output logic all_back              // every enabled PC has all its credits
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [COUNT_W-1:0] count [PCS];
  logic [PCS-1:0] have;
  logic [PCS-1:0] complete;
  logic [COUNT_W-1:0] count_next [PCS];

  always_comb begin
    for (int pc = 0; pc < PCS; pc++) begin
      count_next[pc] = count[pc] + COUNT_W'(returned[pc]) - COUNT_W'(taken & enabled[pc]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || refill) begin
      for (int pc = 0; pc < PCS; pc++) begin
        count[pc] <= COUNT_W'(DEPTH);
      end
      have <= '1;
      complete <= '1;
    end else begin
      for (int pc = 0; pc < PCS; pc++) begin
        count[pc] <= count_next[pc];
        have[pc] <= count_next[pc] != '0;
        complete[pc] <= count_next[pc] == COUNT_W'(DEPTH);
      end
    end
  end

  assign ok = &(have | ~enabled);
  assign all_back = &(complete | ~enabled);

endmodule
