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
  logic [WIDTH-1:0] stepped;

  always_ff @(posedge clk) begin
    if (load) begin
      start_value <= down ? last : first;
      before_end <= down ? first + WIDTH'(1) : last - WIDTH'(1);
      start_is_end <= first == last;
      at_end <= first == last;
      counting_down <= down;
    end else if (step) begin
      at_end <= at_end ? start_is_end : value == before_end;
    end
  end

  // NEXT VALUE
  // A wide field keeps its upper part's next value ready, so one step only carries through the low byte.
  if (WIDTH > 8) begin : g_wide
    logic [WIDTH-9:0] upper_stepped;
    logic [WIDTH-9:0] start_upper_stepped;
    logic [7:0] low_stepped;
    logic low_wraps;

    assign low_stepped = counting_down ? value[7:0] - 8'd1 : value[7:0] + 8'd1;
    assign low_wraps = counting_down ? value[7:0] == 8'h00 : value[7:0] == 8'hFF;
    assign stepped = {low_wraps ? upper_stepped : value[WIDTH-1:8], low_stepped};

    always_ff @(posedge clk) begin
      if (load) begin
        value <= down ? last : first;
        upper_stepped <= down ? last[WIDTH-1:8] - (WIDTH - 8)'(1) : first[WIDTH-1:8] + (WIDTH - 8)'(1);
        start_upper_stepped <= down ? last[WIDTH-1:8] - (WIDTH - 8)'(1) : first[WIDTH-1:8] + (WIDTH - 8)'(1);
      end else if (step) begin
        if (at_end) begin
          value <= start_value;
          upper_stepped <= start_upper_stepped;
        end else begin
          value <= stepped;
          if (low_wraps) begin
            upper_stepped <= counting_down ? upper_stepped - (WIDTH - 8)'(1) : upper_stepped + (WIDTH - 8)'(1);
          end
        end
      end
    end
  end else begin : g_narrow
    assign stepped = counting_down ? value - WIDTH'(1) : value + WIDTH'(1);

    always_ff @(posedge clk) begin
      if (load) begin
        value <= down ? last : first;
      end else if (step) begin
        value <= at_end ? start_value : stepped;
      end
    end
  end

endmodule
