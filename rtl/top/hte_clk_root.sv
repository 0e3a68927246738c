// Root clock gate of one PLL clock at the west edge.
module hte_clk_root (
  input  logic clk,                 // PLL clock at its pin
  input  logic clk_rst_n,           // engine reset
  input  logic enable,              // from the bin control, hclk domain
  output logic gated_clk,           // first trunk segment
  output logic enabled              // enable as the gate takes it
);

  logic ctrl_rst_n;

  // ENGINE RESET RELEASE
  hte_rst_sync u_rst_sync (
    .clk(clk),
    .rst_n_in(clk_rst_n),
    .rst_n_out(ctrl_rst_n)
  );

  // ENABLE
  // Both roots reset to open, so every mux can complete its selection
  // whatever state its leg enables powered up in.
  hte_ctrl_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_enable_sync (
    .clk(clk),
    .rst_n(ctrl_rst_n),
    .d(enable),
    .q(enabled)
  );

  // GATE
  hte_clk_gate u_gate (
    .clk(clk),
    .enable(enabled),
    .test_enable(1'b0),
    .gated_clk(gated_clk)
  );

endmodule
