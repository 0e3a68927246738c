// Bench model of a level's glitch-free clock mux: interlocked legs, enables taken on the falling edge.
module tb_clk_mux_model #(
  parameter int STAGES = 2                  // synchronizer depth of each leg
) (
  input  logic clk_hi,
  input  logic clk_lo,
  input  logic clk_rst_n,
  input  logic sel,
  output logic clk_out,
  output logic sel_ack
);

  logic [STAGES-1:0] hi_sync;
  logic [STAGES-1:0] lo_sync;
  logic hi_enable;
  logic lo_enable;

  always_ff @(posedge clk_hi or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      hi_sync <= '1;
    end else begin
      hi_sync <= {hi_sync[STAGES-2:0], !sel && !lo_enable};
    end
  end

  always_ff @(negedge clk_hi or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      hi_enable <= 1'b1;
    end else begin
      hi_enable <= hi_sync[STAGES-1];
    end
  end

  always_ff @(posedge clk_lo or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      lo_sync <= '0;
    end else begin
      lo_sync <= {lo_sync[STAGES-2:0], sel && !hi_enable};
    end
  end

  always_ff @(negedge clk_lo or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      lo_enable <= 1'b0;
    end else begin
      lo_enable <= lo_sync[STAGES-1];
    end
  end

  assign clk_out = (clk_hi && hi_enable) || (clk_lo && lo_enable);
  assign sel_ack = sel ? lo_enable : !hi_enable;

endmodule
