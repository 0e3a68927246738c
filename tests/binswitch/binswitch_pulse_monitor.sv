// Shortest high and low pulse of one clock signal while armed.
module binswitch_pulse_monitor (
  input logic clk,
  input logic armed
);

  timeunit 1ns;
  timeprecision 100fs;

  real last_edge = 0.0;
  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;

  always @(clk) begin
    if (armed && last_edge > 0.0) begin
      if (clk === 1'b0 && $realtime - last_edge < shortest_high) shortest_high = $realtime - last_edge;
      if (clk === 1'b1 && $realtime - last_edge < shortest_low) shortest_low = $realtime - last_edge;
    end
    last_edge = $realtime;
  end

endmodule
