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

  logic [12:0] interval;             // registered, since bin_lo and the registers come from afar
  logic interval_zero;
  logic [4:0] count_high;            // the count is split in two so the borrow chain stays short
  logic [7:0] count_low;
  logic count_zero;
  logic count_one;

  always_ff @(posedge clk) begin
    interval <= bin_lo ? interval_lo : interval_hi;
    interval_zero <= (bin_lo ? interval_lo : interval_hi) == '0;
  end

  assign count_zero = count_high == '0 && count_low == '0;
  assign count_one = count_high == '0 && count_low == 8'd1;

  // A hold or a zero interval reloads the count, so the first tick after either comes one full interval later.
  always_ff @(posedge clk) begin
    if (rst) begin
      count_high <= '0;
      count_low <= '0;
      tick <= 1'b0;
      soon <= 1'b0;
    end else begin
      tick <= 1'b0;
      if (hold || interval_zero || count_zero || count_one) begin
        count_high <= interval[12:8];
        count_low <= interval[7:0];
        tick <= count_one && !hold && !interval_zero;
      end else if (count_low != '0) begin
        count_low <= count_low - 8'd1;
      end else begin
        count_low <= 8'hFF;
        count_high <= count_high - 5'd1;
      end
      soon <= !hold && !interval_zero && !count_zero && count_high == '0 && count_low <= 8'd5;
    end
  end

endmodule
