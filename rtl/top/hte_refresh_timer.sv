// Refresh tick for all partitions at the interval of the current bin.
module hte_refresh_timer (
  input  logic clk,
  input  logic rst,
  input  logic hold,
  input  logic defer,                // ticks that fall due are counted and sent once this falls
  input  logic bin_lo,
  input  logic [12:0] interval_hi,
  input  logic [12:0] interval_lo,
  output logic tick,
  output logic soon                  // a tick is due within four cycles, so the partitions can be woken first
);

  localparam int RELEASE_SPACING = 8;

  logic [12:0] interval;             // registered, since bin_lo and the registers come from afar
  logic interval_zero;
  logic [4:0] count_high;            // the count is split in two so the borrow chain stays short
  logic [7:0] count_low;
  logic count_zero;
  logic count_one;
  logic due;
  logic [5:0] deferred;
  logic [2:0] release_wait;
  logic releasing;
  logic release_now;

  always_ff @(posedge clk) begin
    interval <= bin_lo ? interval_lo : interval_hi;
    interval_zero <= (bin_lo ? interval_lo : interval_hi) == '0;
  end

  assign count_zero = count_high == '0 && count_low == '0;
  assign count_one = count_high == '0 && count_low == 8'd1;
  assign due = count_one && !hold && !interval_zero;

  // A hold or a zero interval reloads the count, so the first tick after either comes one full interval later.
  always_ff @(posedge clk) begin
    if (rst) begin
      count_high <= '0;
      count_low <= '0;
      tick <= 1'b0;
      soon <= 1'b0;
    end else begin
      if (hold || interval_zero || count_zero || count_one) begin
        count_high <= interval[12:8];
        count_low <= interval[7:0];
      end else if (count_low != '0) begin
        count_low <= count_low - 8'd1;
      end else begin
        count_low <= 8'hFF;
        count_high <= count_high - 5'd1;
      end
      tick <= (due && !defer) || release_now;
      soon <= releasing || (!hold && !interval_zero && !defer && !count_zero && count_high == '0 && count_low <= 8'd5);
    end
  end

  // DEFERRED TICKS
  // They go out one every few cycles with soon held high throughout, so every partition runs when each arrives.
  assign releasing = !defer && !hold && deferred != '0;
  assign release_now = releasing && release_wait == '0 && !due;

  always_ff @(posedge clk) begin
    if (rst || interval_zero) begin
      deferred <= '0;
      release_wait <= 3'(RELEASE_SPACING - 1);
    end else begin
      if (due && defer && deferred != '1) begin
        deferred <= deferred + 6'd1;
      end else if (release_now) begin
        deferred <= deferred - 6'd1;
      end
      if (!releasing || release_now) begin
        release_wait <= 3'(RELEASE_SPACING - 1);
      end else if (release_wait != '0) begin
        release_wait <= release_wait - 3'd1;
      end
    end
  end

endmodule
