// One address field of a march element, stepping from its first to its last value or back.
module gen_field_counter #(
  parameter int WIDTH = 2,
  parameter int STATE_W = 3 * WIDTH + 3 + (WIDTH > 8 ? 2 * (WIDTH - 8) : 0)
) (
  input  logic clk,
  input  logic load,
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] last,
  input  logic [WIDTH-1:0] first_plus_one,
  input  logic [WIDTH-1:0] last_minus_one,
  input  logic down,
  input  logic step,
  output logic [WIDTH-1:0] value,
  output logic at_end,

  // COPY OF THE WHOLE COUNTER, for a walker that takes over another's position
  output logic [STATE_W-1:0] state,
  input  logic restore,
  input  logic [STATE_W-1:0] restore_state
);

  logic [WIDTH-1:0] start_value;
  logic [WIDTH-1:0] before_end;      // the value one step ahead of the end
  logic start_is_end;
  logic counting_down;
  logic [WIDTH-1:0] stepped;
  logic [3*WIDTH+2:0] common_state;

  assign common_state = {value, start_value, before_end, start_is_end, at_end, counting_down};

  always_ff @(posedge clk) begin
    if (restore) begin
      {start_value, before_end, start_is_end, at_end, counting_down} <= restore_state[STATE_W-WIDTH-1:STATE_W-3*WIDTH-3];
    end else if (load) begin
      start_value <= down ? last : first;
      before_end <= down ? first_plus_one : last_minus_one;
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
    assign state = {common_state, upper_stepped, start_upper_stepped};

    always_ff @(posedge clk) begin
      if (restore) begin
        value <= restore_state[STATE_W-1:STATE_W-WIDTH];
        {upper_stepped, start_upper_stepped} <= restore_state[2*(WIDTH-8)-1:0];
      end else if (load) begin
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
    assign state = common_state;

    always_ff @(posedge clk) begin
      if (restore) begin
        value <= restore_state[STATE_W-1:STATE_W-WIDTH];
      end else if (load) begin
        value <= down ? last : first;
      end else if (step) begin
        value <= at_end ? start_value : stepped;
      end
    end
  end

endmodule
