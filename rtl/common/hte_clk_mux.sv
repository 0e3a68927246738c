// Glitch-free clock mux between the two PLL clocks, with a gated trunk, a free-running branch and a scan leg.
module hte_clk_mux (
  input  logic clk_hi,
  input  logic clk_lo,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic clk_rst_n,
  input  logic sel,
  input  logic run,
  output logic clk_out,
  output logic clk_free,
  output logic sel_ack
);

  logic hi_request;
  logic hi_stage1;
  logic hi_select;
  logic lo_request;
  logic lo_stage1;
  logic lo_select;
  logic hi_free_enable;
  logic hi_trunk_enable;
  logic lo_free_enable;
  logic lo_trunk_enable;
  logic hi_free_clk;
  logic hi_trunk_clk;
  logic lo_free_clk;
  logic lo_trunk_clk;
  logic scan_leg_clk;

  // LEG SELECTION
  // Each leg asks to open only after the other leg's enable has fallen, so the legs never overlap.
  assign hi_request = ~sel & ~lo_select;
  assign lo_request = sel & ~hi_select;

  always_ff @(posedge clk_hi or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      hi_stage1 <= 1'b1;
      hi_select <= 1'b1;
    end else begin
      hi_stage1 <= hi_request;
      hi_select <= hi_stage1;
    end
  end

  always_ff @(posedge clk_lo or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      lo_stage1 <= 1'b0;
      lo_select <= 1'b0;
    end else begin
      lo_stage1 <= lo_request;
      lo_select <= lo_stage1;
    end
  end

  // LEG ENABLES
  assign hi_free_enable = hi_select & ~test_mode;
  assign hi_trunk_enable = hi_select & run & ~test_mode;
  assign lo_free_enable = lo_select & ~test_mode;
  assign lo_trunk_enable = lo_select & run & ~test_mode;

  // LEGS
  hte_clk_gate u_hi_free (
    .clk(clk_hi),
    .enable(hi_free_enable),
    .test_enable(1'b0),
    .gated_clk(hi_free_clk)
  );

  hte_clk_gate u_hi_trunk (
    .clk(clk_hi),
    .enable(hi_trunk_enable),
    .test_enable(1'b0),
    .gated_clk(hi_trunk_clk)
  );

  hte_clk_gate u_lo_free (
    .clk(clk_lo),
    .enable(lo_free_enable),
    .test_enable(1'b0),
    .gated_clk(lo_free_clk)
  );

  hte_clk_gate u_lo_trunk (
    .clk(clk_lo),
    .enable(lo_trunk_enable),
    .test_enable(1'b0),
    .gated_clk(lo_trunk_clk)
  );

  hte_clk_gate u_scan (
    .clk(scan_clk),
    .enable(test_mode),
    .test_enable(1'b0),
    .gated_clk(scan_leg_clk)
  );

  // OUTPUTS
  assign clk_out = hi_trunk_clk | lo_trunk_clk | scan_leg_clk;
  assign clk_free = hi_free_clk | lo_free_clk | scan_leg_clk;

  // The acknowledgement is sampled on the output clock, so it changes only with the first edge of the new clock.
  always_ff @(posedge clk_free or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      sel_ack <= 1'b0;
    end else begin
      sel_ack <= lo_select;
    end
  end

endmodule
