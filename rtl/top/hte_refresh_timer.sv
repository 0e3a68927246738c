// Refresh tick for all partitions at the interval of the current bin.
module hte_refresh_timer (
  input  logic clk,
  input  logic rst,
  input  logic hold,
  input  logic bin_lo,
  input  logic [12:0] interval_hi,
  input  logic [12:0] interval_lo,
  output logic tick,
  output logic soon                  // a tick is due within four cycles, so the partitions can be woken first
);

  logic [12:0] interval;
  logic [12:0] count;

  assign interval = bin_lo ? interval_lo : interval_hi;

  // A hold or a zero interval reloads the count, so the first tick after either comes one full interval later.
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      tick <= 1'b0;
      soon <= 1'b0;
    end else begin
      tick <= 1'b0;
      if (hold || interval == '0 || count == '0) begin
        count <= interval;
      end else if (count == 13'd1) begin
        count <= interval;
        tick <= 1'b1;
      end else begin
        count <= count - 13'd1;
      end
      soon <= !hold && interval != '0 && count != '0 && count <= 13'd5;
    end
  end

endmodule
