// Reset synchronizer with asynchronous assertion and synchronous release.
module hte_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic release_stage1;
  logic release_stage2;

  // These two flops are the only asynchronous-reset registers outside the clock control
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_stage1 <= 1'b0;
      release_stage2 <= 1'b0;
    end else begin
      release_stage1 <= 1'b1;
      release_stage2 <= release_stage1;
    end
  end

  assign rst_n_out = release_stage2;

endmodule
