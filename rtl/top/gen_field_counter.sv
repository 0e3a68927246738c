// One address field of a march element, stepping from its first to its last value or back.
module gen_field_counter #(
  parameter int WIDTH = 2
) (
  input  logic clk,
  input  logic load,
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] last,
  input  logic down,
  input  logic step,
  output logic [WIDTH-1:0] value,
  output logic at_end
);

  logic [WIDTH-1:0] start_value;
  logic [WIDTH-1:0] before_end;      // the value one step ahead of the end
  logic start_is_end;
  logic counting_down;

  always_ff @(posedge clk) begin
    if (load) begin
      value <= down ? last : first;
      start_value <= down ? last : first;
      before_end <= down ? first + WIDTH'(1) : last - WIDTH'(1);
      start_is_end <= first == last;
      at_end <= first == last;
      counting_down <= down;
    end else if (step) begin
      if (at_end) begin
        value <= start_value;
        at_end <= start_is_end;
      end else begin
        value <= counting_down ? value - WIDTH'(1) : value + WIDTH'(1);
        at_end <= value == before_end;
      end
    end
  end

endmodule
