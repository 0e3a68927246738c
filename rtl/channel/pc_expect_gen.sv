// Expected burst of one column command, DQ registered and check bits derived after the register.
module pc_expect_gen import hte_pkg::*; (
  input  logic clk,
  input  logic scan_en,
  input  logic load,
  input  logic [SID_W-1:0] sid,
  input  logic [BANK_W-1:0] bank,
  input  logic [ROW_W-1:0] row,
  input  logic [COL_W-1:0] col,
  input  logic [PATTERN_W-1:0] pattern,
  input  logic invert,
  output logic [LOGICAL_LANES*BEATS-1:0] lanes
);

  localparam logic [5:0] ADDRESS_TAIL = 6'b101101;

  logic [DQ_LANES*BEATS-1:0] dq_next;
  logic [DQ_LANES*BEATS-1:0] dq_q;
  logic dq_clk;
  logic [ECC_LANES*BEATS-1:0] ecc;
  logic [PARITY_LANES*BEATS-1:0] parity;

  // DQ PATTERN
  always_comb begin
    logic [DQ_LANES-1:0] address_word;
    logic [4:0] walk_position;
    logic value;
    address_word = {sid, bank, row, col, ADDRESS_TAIL};
    for (int beat = 0; beat < BEATS; beat++) begin
      walk_position = {col[2:0], 2'b00} + 5'(beat);
      for (int lane = 0; lane < DQ_LANES; lane++) begin
        case (pattern)
          PAT_CHECKER: value = 1'(lane) ^ 1'(beat) ^ row[0] ^ col[0];
          PAT_ROW_STRIPE: value = row[0];
          PAT_COL_STRIPE: value = 1'(lane);
          PAT_WALKING: value = walk_position == 5'(lane);
          PAT_ADDRESS: value = address_word[(lane + 3 * beat) % DQ_LANES];
          default: value = 1'b0;
        endcase
        dq_next[BEATS * lane + beat] = value ^ invert;
      end
    end
  end

  // DQ REGISTER
  hte_clk_gate u_dq_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(dq_clk)
  );

  always_ff @(posedge dq_clk) begin
    dq_q <= dq_next;
  end

  // CHECK BITS AND PARITY
  pc_ecc_encode u_ecc (
    .dq(dq_q),
    .ecc(ecc),
    .parity(parity)
  );

  assign lanes = {parity, ecc, dq_q};

endmodule
