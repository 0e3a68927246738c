// First fail record of a step with stop on fail: lowest PC of the first cycle that has one.
module bmp_fail_latch
  import hte_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic clear,
  input  logic enable,
  input  logic [3:0][3:0] present,   // per column, local PCs south 0, south 1, north 0, north 1
  input  logic [3:0][BITMAP_ADDR_W-1:0] first_addr,
  input  logic [3:0][SEQ_W-1:0] first_seq,
  output logic latched,
  output logic [3:0] fail_pc,
  output logic [BITMAP_ADDR_W-1:0] fail_addr,
  output logic [SEQ_W-1:0] fail_seq
);

  logic [PCS-1:0] by_pc;
  logic [3:0] winner;

  // PC p sits in column p[2:1] at local index {p[3], p[0]}
  always_comb begin
    for (int pc = 0; pc < PCS; pc++) begin
      by_pc[pc] = present[pc / 2 % 4][(pc / 8) * 2 + pc % 2];
    end
  end

  always_comb begin
    winner = 4'd15;
    for (int pc = PCS - 1; pc >= 0; pc--) begin
      if (by_pc[pc]) begin
        winner = 4'(pc);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      latched <= 1'b0;
      fail_pc <= '0;
      fail_addr <= '0;
      fail_seq <= '0;
    end else if (enable && !latched && by_pc != '0) begin
      latched <= 1'b1;
      fail_pc <= winner;
      fail_addr <= first_addr[winner[2:1]];
      fail_seq <= first_seq[winner[2:1]];
    end
  end

endmodule
