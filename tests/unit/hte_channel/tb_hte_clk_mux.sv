// Bin switches through the clock mux with both PLL clocks running, checking pulse widths on both outputs.
`timescale 1ns / 1fs

module tb_hte_clk_mux;

  localparam real HI_HALF = 0.4545;
  localparam real LO_HALF = 0.625;
  localparam real SCAN_HALF = 5.0;
  localparam real SHORTEST = 0.4545;
  localparam real TOLERANCE = 0.000001;

  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic clk_rst_n = 1'b0;
  logic sel = 1'b0;
  logic run = 1'b0;
  logic run_request = 1'b0;
  logic clk_out;
  logic clk_free;
  logic sel_ack;

  int errors = 0;
  int switches = 0;
  bit checking = 1'b0;

  hte_clk_mux dut (
    .clk_hi(clk_hi),
    .clk_lo(clk_lo),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_rst_n(clk_rst_n),
    .sel(sel),
    .run(run),
    .clk_out(clk_out),
    .clk_free(clk_free),
    .sel_ack(sel_ack)
  );

  // CLOCKS
  initial begin
    #0.1;
    forever #(HI_HALF) clk_hi = ~clk_hi;
  end

  initial begin
    #0.37;
    forever #(LO_HALF) clk_lo = ~clk_lo;
  end

  initial begin
    #1.3;
    forever #(SCAN_HALF) scan_clk = ~scan_clk;
  end

  // The run enable leaves a register on the free-running branch, as in the partition.
  always @(posedge clk_free) run <= run_request;

  // PULSE WIDTHS
  real out_rise = 0.0;
  real out_fall = 0.0;
  real free_rise = 0.0;
  real free_fall = 0.0;
  real out_high_min = 1.0e9;
  real out_low_min = 1.0e9;
  real free_high_min = 1.0e9;
  real free_low_min = 1.0e9;
  int out_edges = 0;
  int free_edges = 0;

  always @(posedge clk_out) begin
    if (checking && out_edges > 0 && $realtime - out_fall < out_low_min) out_low_min = $realtime - out_fall;
    out_rise = $realtime;
    out_edges++;
  end

  always @(negedge clk_out) begin
    if (checking && out_edges > 0 && $realtime - out_rise < out_high_min) out_high_min = $realtime - out_rise;
    out_fall = $realtime;
  end

  always @(posedge clk_free) begin
    if (checking && free_edges > 0 && $realtime - free_fall < free_low_min) free_low_min = $realtime - free_fall;
    free_rise = $realtime;
    free_edges++;
  end

  always @(negedge clk_free) begin
    if (checking && free_edges > 0 && $realtime - free_rise < free_high_min) free_high_min = $realtime - free_rise;
    free_fall = $realtime;
  end

  // HELPERS
  task automatic wait_ack(input logic expected);
    int waited;
    waited = 0;
    while (sel_ack !== expected && waited < 200) begin
      #1.0;
      waited++;
    end
    if (sel_ack !== expected) begin
      $error("sel_ack stayed at %b after sel changed to %b", sel_ack, expected);
      errors++;
    end
  endtask

  // Measures the mean period of clk_out over a number of rising edges.
  task automatic measure_period(output real period);
    real first;
    @(posedge clk_out);
    first = $realtime;
    repeat (16) @(posedge clk_out);
    period = ($realtime - first) / 16.0;
  endtask

  task automatic check_period(input real expected, input string name);
    real period;
    measure_period(period);
    if (period < expected - 0.001 || period > expected + 0.001) begin
      $error("clk_out period %0.4f ns in the %s bin, expected %0.4f ns", period, name, expected);
      errors++;
    end
  endtask

  // STIMULUS
  int unsigned seed;
  real gap;

  initial begin
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    #5.3;
    clk_rst_n = 1'b1;
    #3.0;
    checking = 1'b1;
    run_request = 1'b1;
    check_period(2.0 * HI_HALF, "clk_hi");

    // Switches at unrelated times, with the trunk sometimes running and sometimes stopped
    repeat (40) begin
      gap = 0.05 * real'($urandom_range(1, 400));
      #(gap);
      run_request = 1'($urandom_range(0, 1));
      sel = ~sel;
      switches++;
      wait_ack(sel);
      run_request = 1'b1;
      check_period(sel ? 2.0 * LO_HALF : 2.0 * HI_HALF, sel ? "clk_lo" : "clk_hi");
      repeat ($urandom_range(0, 6)) begin
        #(0.05 * real'($urandom_range(1, 60)));
        run_request = 1'($urandom_range(0, 1));
      end
      run_request = 1'b1;
    end

    // Stopped trunk gives no edges on clk_out while clk_free keeps running
    run_request = 1'b0;
    repeat (4) @(posedge clk_free);
    begin
      int edges_before;
      edges_before = out_edges;
      repeat (20) @(posedge clk_free);
      if (out_edges != edges_before) begin
        $error("clk_out toggled %0d times with run low", out_edges - edges_before);
        errors++;
      end
    end

    // Scan leg replaces both functional legs
    checking = 1'b0;
    test_mode = 1'b1;
    #40.0;
    check_period(2.0 * SCAN_HALF, "scan");
    test_mode = 1'b0;
    #20.0;

    if (out_high_min < SHORTEST - TOLERANCE || out_low_min < SHORTEST - TOLERANCE) begin
      $error("clk_out pulse shorter than %0.4f ns: high %0.4f, low %0.4f", SHORTEST, out_high_min, out_low_min);
      errors++;
    end
    if (free_high_min < SHORTEST - TOLERANCE || free_low_min < SHORTEST - TOLERANCE) begin
      $error("clk_free pulse shorter than %0.4f ns: high %0.4f, low %0.4f", SHORTEST, free_high_min, free_low_min);
      errors++;
    end

    $display("switches %0d, clk_out shortest high %0.4f ns low %0.4f ns, clk_free shortest high %0.4f ns low %0.4f ns",
             switches, out_high_min, out_low_min, free_high_min, free_low_min);
    if (errors != 0) $fatal(1, "%0d errors", errors);
    $display("1 passed, 0 failed");
    $finish;
  end

endmodule
