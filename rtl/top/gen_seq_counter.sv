// Sixteen-bit sequence counter that steps by up to two per cycle with a short carry chain.
module gen_seq_counter #(
  parameter logic [15:0] START = '0
) (
  input  logic clk,
  input  logic restart,
  input  logic [1:0] step,
  output logic [15:0] value,
  output logic [15:0] next_value
);

  logic [7:0] high_plus_one;         // ready ahead, because the low byte wraps at most once in 128 cycles
  logic [8:0] low_sum;

  assign low_sum = {1'b0, value[7:0]} + 9'(step);
  assign next_value = {low_sum[8] ? high_plus_one : value[15:8], low_sum[7:0]};

  always_ff @(posedge clk) begin
    if (restart) begin
      value <= START;
      high_plus_one <= START[15:8] + 8'd1;
    end else begin
      value <= next_value;
      if (low_sum[8]) begin
        high_plus_one <= high_plus_one + 8'd1;
      end
    end
  end

endmodule
