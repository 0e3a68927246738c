// Test bypass that puts the hclk flops on scan_clk in the scan modes.
module hte_hclk_bypass (
  input  logic hclk,
  input  logic scan_clk,
  input  logic test_mode,           // static in every mode
  output logic clk_out
);

  assign clk_out = test_mode ? scan_clk : hclk;

endmodule
