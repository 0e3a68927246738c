// Bin switches with both PLL clocks running, measuring the shortest pulse at every clock mux output.
module binswitch_tb;

  import hte_pkg::*;

  timeunit 1ns;
  timeprecision 100fs;

  localparam real HALF_CLK_HI_NS = 0.4545;        // a pulse this long is a normal clk_hi phase

  // CLOCKS
  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;

  always #0.4545 clk_hi = ~clk_hi;
  always #0.625 clk_lo = ~clk_lo;
  always #1.25 hclk = ~hclk;
  always #5.0 scan_clk = ~scan_clk;

  // DESIGN PORTS
  logic rst_n;
  logic hresetn;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic irq;
  logic [PCS-1:0] row_valid;
  logic [PCS-1:0][DFI_ROW_CMD_W-1:0] row_cmd;
  logic [PCS-1:0] col_valid;
  logic [PCS-1:0][DFI_COL_CMD_W-1:0] col_cmd;
  logic [PCS-1:0] wrdata_en;
  logic [PCS-1:0][DFI_DATA_W-1:0] wrdata;
  logic [PCS-1:0] rddata_valid;
  logic [PCS-1:0][DFI_DATA_W-1:0] rddata;

  logic bin_lo = 1'b0;
  logic armed = 1'b0;
  int unsigned read_latency = 24;
  int errors = 0;
  int checks = 0;

  sabaean_hte dut (
    .clk_hi(clk_hi),
    .clk_lo(clk_lo),
    .hclk(hclk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .dfi0_pc0_row_valid(row_valid[0]),
    .dfi0_pc0_row_cmd(row_cmd[0]),
    .dfi0_pc0_col_valid(col_valid[0]),
    .dfi0_pc0_col_cmd(col_cmd[0]),
    .dfi0_pc0_wrdata_en(wrdata_en[0]),
    .dfi0_pc0_wrdata(wrdata[0]),
    .dfi0_pc0_rddata_valid(rddata_valid[0]),
    .dfi0_pc0_rddata(rddata[0]),
    .dfi0_pc1_row_valid(row_valid[1]),
    .dfi0_pc1_row_cmd(row_cmd[1]),
    .dfi0_pc1_col_valid(col_valid[1]),
    .dfi0_pc1_col_cmd(col_cmd[1]),
    .dfi0_pc1_wrdata_en(wrdata_en[1]),
    .dfi0_pc1_wrdata(wrdata[1]),
    .dfi0_pc1_rddata_valid(rddata_valid[1]),
    .dfi0_pc1_rddata(rddata[1]),
    .dfi1_pc0_row_valid(row_valid[2]),
    .dfi1_pc0_row_cmd(row_cmd[2]),
    .dfi1_pc0_col_valid(col_valid[2]),
    .dfi1_pc0_col_cmd(col_cmd[2]),
    .dfi1_pc0_wrdata_en(wrdata_en[2]),
    .dfi1_pc0_wrdata(wrdata[2]),
    .dfi1_pc0_rddata_valid(rddata_valid[2]),
    .dfi1_pc0_rddata(rddata[2]),
    .dfi1_pc1_row_valid(row_valid[3]),
    .dfi1_pc1_row_cmd(row_cmd[3]),
    .dfi1_pc1_col_valid(col_valid[3]),
    .dfi1_pc1_col_cmd(col_cmd[3]),
    .dfi1_pc1_wrdata_en(wrdata_en[3]),
    .dfi1_pc1_wrdata(wrdata[3]),
    .dfi1_pc1_rddata_valid(rddata_valid[3]),
    .dfi1_pc1_rddata(rddata[3]),
    .dfi2_pc0_row_valid(row_valid[4]),
    .dfi2_pc0_row_cmd(row_cmd[4]),
    .dfi2_pc0_col_valid(col_valid[4]),
    .dfi2_pc0_col_cmd(col_cmd[4]),
    .dfi2_pc0_wrdata_en(wrdata_en[4]),
    .dfi2_pc0_wrdata(wrdata[4]),
    .dfi2_pc0_rddata_valid(rddata_valid[4]),
    .dfi2_pc0_rddata(rddata[4]),
    .dfi2_pc1_row_valid(row_valid[5]),
    .dfi2_pc1_row_cmd(row_cmd[5]),
    .dfi2_pc1_col_valid(col_valid[5]),
    .dfi2_pc1_col_cmd(col_cmd[5]),
    .dfi2_pc1_wrdata_en(wrdata_en[5]),
    .dfi2_pc1_wrdata(wrdata[5]),
    .dfi2_pc1_rddata_valid(rddata_valid[5]),
    .dfi2_pc1_rddata(rddata[5]),
    .dfi3_pc0_row_valid(row_valid[6]),
    .dfi3_pc0_row_cmd(row_cmd[6]),
    .dfi3_pc0_col_valid(col_valid[6]),
    .dfi3_pc0_col_cmd(col_cmd[6]),
    .dfi3_pc0_wrdata_en(wrdata_en[6]),
    .dfi3_pc0_wrdata(wrdata[6]),
    .dfi3_pc0_rddata_valid(rddata_valid[6]),
    .dfi3_pc0_rddata(rddata[6]),
    .dfi3_pc1_row_valid(row_valid[7]),
    .dfi3_pc1_row_cmd(row_cmd[7]),
    .dfi3_pc1_col_valid(col_valid[7]),
    .dfi3_pc1_col_cmd(col_cmd[7]),
    .dfi3_pc1_wrdata_en(wrdata_en[7]),
    .dfi3_pc1_wrdata(wrdata[7]),
    .dfi3_pc1_rddata_valid(rddata_valid[7]),
    .dfi3_pc1_rddata(rddata[7]),
    .dfi4_pc0_row_valid(row_valid[8]),
    .dfi4_pc0_row_cmd(row_cmd[8]),
    .dfi4_pc0_col_valid(col_valid[8]),
    .dfi4_pc0_col_cmd(col_cmd[8]),
    .dfi4_pc0_wrdata_en(wrdata_en[8]),
    .dfi4_pc0_wrdata(wrdata[8]),
    .dfi4_pc0_rddata_valid(rddata_valid[8]),
    .dfi4_pc0_rddata(rddata[8]),
    .dfi4_pc1_row_valid(row_valid[9]),
    .dfi4_pc1_row_cmd(row_cmd[9]),
    .dfi4_pc1_col_valid(col_valid[9]),
    .dfi4_pc1_col_cmd(col_cmd[9]),
    .dfi4_pc1_wrdata_en(wrdata_en[9]),
    .dfi4_pc1_wrdata(wrdata[9]),
    .dfi4_pc1_rddata_valid(rddata_valid[9]),
    .dfi4_pc1_rddata(rddata[9]),
    .dfi5_pc0_row_valid(row_valid[10]),
    .dfi5_pc0_row_cmd(row_cmd[10]),
    .dfi5_pc0_col_valid(col_valid[10]),
    .dfi5_pc0_col_cmd(col_cmd[10]),
    .dfi5_pc0_wrdata_en(wrdata_en[10]),
    .dfi5_pc0_wrdata(wrdata[10]),
    .dfi5_pc0_rddata_valid(rddata_valid[10]),
    .dfi5_pc0_rddata(rddata[10]),
    .dfi5_pc1_row_valid(row_valid[11]),
    .dfi5_pc1_row_cmd(row_cmd[11]),
    .dfi5_pc1_col_valid(col_valid[11]),
    .dfi5_pc1_col_cmd(col_cmd[11]),
    .dfi5_pc1_wrdata_en(wrdata_en[11]),
    .dfi5_pc1_wrdata(wrdata[11]),
    .dfi5_pc1_rddata_valid(rddata_valid[11]),
    .dfi5_pc1_rddata(rddata[11]),
    .dfi6_pc0_row_valid(row_valid[12]),
    .dfi6_pc0_row_cmd(row_cmd[12]),
    .dfi6_pc0_col_valid(col_valid[12]),
    .dfi6_pc0_col_cmd(col_cmd[12]),
    .dfi6_pc0_wrdata_en(wrdata_en[12]),
    .dfi6_pc0_wrdata(wrdata[12]),
    .dfi6_pc0_rddata_valid(rddata_valid[12]),
    .dfi6_pc0_rddata(rddata[12]),
    .dfi6_pc1_row_valid(row_valid[13]),
    .dfi6_pc1_row_cmd(row_cmd[13]),
    .dfi6_pc1_col_valid(col_valid[13]),
    .dfi6_pc1_col_cmd(col_cmd[13]),
    .dfi6_pc1_wrdata_en(wrdata_en[13]),
    .dfi6_pc1_wrdata(wrdata[13]),
    .dfi6_pc1_rddata_valid(rddata_valid[13]),
    .dfi6_pc1_rddata(rddata[13]),
    .dfi7_pc0_row_valid(row_valid[14]),
    .dfi7_pc0_row_cmd(row_cmd[14]),
    .dfi7_pc0_col_valid(col_valid[14]),
    .dfi7_pc0_col_cmd(col_cmd[14]),
    .dfi7_pc0_wrdata_en(wrdata_en[14]),
    .dfi7_pc0_wrdata(wrdata[14]),
    .dfi7_pc0_rddata_valid(rddata_valid[14]),
    .dfi7_pc0_rddata(rddata[14]),
    .dfi7_pc1_row_valid(row_valid[15]),
    .dfi7_pc1_row_cmd(row_cmd[15]),
    .dfi7_pc1_col_valid(col_valid[15]),
    .dfi7_pc1_col_cmd(col_cmd[15]),
    .dfi7_pc1_wrdata_en(wrdata_en[15]),
    .dfi7_pc1_wrdata(wrdata[15]),
    .dfi7_pc1_rddata_valid(rddata_valid[15]),
    .dfi7_pc1_rddata(rddata[15]),
    .irq(irq)
  );

  hte_ahb_master u_master (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hburst(ahb_hburst),
    .hprot(ahb_hprot),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hrdata(ahb_hrdata),
    .hresp(ahb_hresp)
  );

  binswitch_responder u_responder (
    .clk(bin_lo ? clk_lo : clk_hi),
    .read_latency(read_latency),
    .row_valid(row_valid),
    .row_cmd(row_cmd),
    .col_valid(col_valid),
    .col_cmd(col_cmd),
    .wrdata_en(wrdata_en),
    .wrdata(wrdata),
    .rddata_valid(rddata_valid),
    .rddata(rddata)
  );

  // PULSE MONITORS
  binswitch_pulse_monitor u_ch0_clk_out (.clk(dut.u_ch0.u_clk_mux.clk_out), .armed(armed));
  binswitch_pulse_monitor u_ch0_clk_free (.clk(dut.u_ch0.u_clk_mux.clk_free), .armed(armed));
  binswitch_pulse_monitor u_ch1_clk_out (.clk(dut.u_ch1.u_clk_mux.clk_out), .armed(armed));
  binswitch_pulse_monitor u_ch1_clk_free (.clk(dut.u_ch1.u_clk_mux.clk_free), .armed(armed));
  binswitch_pulse_monitor u_ch2_clk_out (.clk(dut.u_ch2.u_clk_mux.clk_out), .armed(armed));
  binswitch_pulse_monitor u_ch2_clk_free (.clk(dut.u_ch2.u_clk_mux.clk_free), .armed(armed));
  binswitch_pulse_monitor u_ch3_clk_out (.clk(dut.u_ch3.u_clk_mux.clk_out), .armed(armed));
  binswitch_pulse_monitor u_ch3_clk_free (.clk(dut.u_ch3.u_clk_mux.clk_free), .armed(armed));
  binswitch_pulse_monitor u_ch4_clk_out (.clk(dut.u_ch4.u_clk_mux.clk_out), .armed(armed));
  binswitch_pulse_monitor u_ch4_clk_free (.clk(dut.u_ch4.u_clk_mux.clk_free), .armed(armed));
  binswitch_pulse_monitor u_ch5_clk_out (.clk(dut.u_ch5.u_clk_mux.clk_out), .armed(armed));
  binswitch_pulse_monitor u_ch5_clk_free (.clk(dut.u_ch5.u_clk_mux.clk_free), .armed(armed));
  binswitch_pulse_monitor u_ch6_clk_out (.clk(dut.u_ch6.u_clk_mux.clk_out), .armed(armed));
  binswitch_pulse_monitor u_ch6_clk_free (.clk(dut.u_ch6.u_clk_mux.clk_free), .armed(armed));
  binswitch_pulse_monitor u_ch7_clk_out (.clk(dut.u_ch7.u_clk_mux.clk_out), .armed(armed));
  binswitch_pulse_monitor u_ch7_clk_free (.clk(dut.u_ch7.u_clk_mux.clk_free), .armed(armed));
  binswitch_pulse_monitor u_top_clk_out (.clk(dut.u_clk_mux.clk_out), .armed(armed));
  binswitch_pulse_monitor u_top_clk_free (.clk(dut.u_clk_mux.clk_free), .armed(armed));

  // REGISTER ACCESS
  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic error;
    int unsigned waited;
    u_master.transfer(1'b1, address, value, 3'd2, 1'b0, data, error, waited);
    if (error) begin
      $display("FAIL write of 0x%04h got an ERROR response at %0.1f ns", address, $realtime);
      errors++;
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic error;
    int unsigned waited;
    u_master.transfer(1'b0, address, 32'h0, 3'd2, 1'b0, value, error, waited);
    if (error) begin
      $display("FAIL read of 0x%04h got an ERROR response at %0.1f ns", address, $realtime);
      errors++;
    end
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    checks++;
    if ((data & mask) !== value) begin
      $display("FAIL %s: 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, value, mask);
      errors++;
    end
  endtask

  task automatic wait_status(input int bit_index, input logic value, input string what);
    logic [31:0] status;
    for (int poll = 0; poll < 4000; poll++) begin
      read_register(16'h000C, status);
      if (status[bit_index] === value) return;
    end
    $display("FAIL %s: STATUS[%0d] never became %b (STATUS 0x%08h) at %0.1f ns", what, bit_index, value, status,
             $realtime);
    errors++;
  endtask

  // A write element and a read element over 16 addresses of every PC, stopping on the first fail.
  task automatic load_program();
    write_register(16'h0100, 32'h0000_00C0);
    write_register(16'h0104, 32'h0);
    write_register(16'h0108, 32'h0);
    write_register(16'h010C, 32'h0000_0300);
    write_register(16'h4000, 32'h0);
    write_register(16'h4004, 32'h1890_0000);
    write_register(16'h4008, 32'h0);
    write_register(16'h400C, 32'h1810_0000);
    write_register(16'h4010, 32'h0);
    write_register(16'h4014, 32'h0);
    write_register(16'h0008, 32'h0000_0002);
  endtask

  task automatic run_step(input string what);
    write_register(16'h0004, 32'h0000_0001);
    wait_status(1, 1'b1, {what, " step done"});
    expect_register(16'h000C, 32'h0000_0004, 32'h0, {what, " no stop on fail"});
    expect_register(16'h0024, 32'h0000_0100, 32'h0, {what, " no failing PC"});
    for (int pc = 0; pc < PCS; pc++) expect_register(16'(16'h0040 + 4 * pc), 32'h0000_FFFF, 32'h0, {what, " overflow"});
  endtask

  task automatic switch_bin(input logic to_lo, input string what);
    write_register(16'h0014, {31'h0, to_lo});
    wait_status(7, 1'b0, {what, " switch ends"});
    expect_register(16'h000C, 32'h0000_0100, {23'h0, to_lo, 8'h0}, {what, " bin"});
    bin_lo = to_lo;
    read_latency = to_lo ? 18 : 24;
  endtask

  task automatic report_mux(input string name, input real out_high, input real out_low, input real free_high,
                            input real free_low);
    real shortest;
    shortest = out_high;
    if (out_low < shortest) shortest = out_low;
    if (free_high < shortest) shortest = free_high;
    if (free_low < shortest) shortest = free_low;
    $display("mux %-6s shortest pulse %0.4f ns (trunk high %0.4f low %0.4f, free high %0.4f low %0.4f)", name, shortest,
             out_high, out_low, free_high, free_low);
    checks++;
    if (shortest < HALF_CLK_HI_NS - 0.0001) begin
      $display("FAIL mux %s has a pulse of %0.4f ns, shorter than half a clk_hi period", name, shortest);
      errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (20) @(posedge hclk);
    rst_n = 1'b1;
    hresetn = 1'b1;

    // The engine reset may cut a pulse, so the monitors start once it has ended.
    repeat (100) @(posedge hclk);
    armed = 1'b1;
    wait_status(6, 1'b1, "partitions ready");
    load_program();
    run_step("clk_hi");

    switch_bin(1'b1, "to clk_lo");
    run_step("clk_lo");
    switch_bin(1'b0, "back to clk_hi");
    run_step("clk_hi again");

    $display("binswitch: %0d reads and %0d writes answered", u_responder.reads, u_responder.writes);
    if (u_responder.reads == 0 || u_responder.writes == 0) begin
      $display("FAIL no traffic reached the DFI ports");
      errors++;
    end
    report_mux("u_ch0", u_ch0_clk_out.shortest_high, u_ch0_clk_out.shortest_low, u_ch0_clk_free.shortest_high,
               u_ch0_clk_free.shortest_low);
    report_mux("u_ch1", u_ch1_clk_out.shortest_high, u_ch1_clk_out.shortest_low, u_ch1_clk_free.shortest_high,
               u_ch1_clk_free.shortest_low);
    report_mux("u_ch2", u_ch2_clk_out.shortest_high, u_ch2_clk_out.shortest_low, u_ch2_clk_free.shortest_high,
               u_ch2_clk_free.shortest_low);
    report_mux("u_ch3", u_ch3_clk_out.shortest_high, u_ch3_clk_out.shortest_low, u_ch3_clk_free.shortest_high,
               u_ch3_clk_free.shortest_low);
    report_mux("u_ch4", u_ch4_clk_out.shortest_high, u_ch4_clk_out.shortest_low, u_ch4_clk_free.shortest_high,
               u_ch4_clk_free.shortest_low);
    report_mux("u_ch5", u_ch5_clk_out.shortest_high, u_ch5_clk_out.shortest_low, u_ch5_clk_free.shortest_high,
               u_ch5_clk_free.shortest_low);
    report_mux("u_ch6", u_ch6_clk_out.shortest_high, u_ch6_clk_out.shortest_low, u_ch6_clk_free.shortest_high,
               u_ch6_clk_free.shortest_low);
    report_mux("u_ch7", u_ch7_clk_out.shortest_high, u_ch7_clk_out.shortest_low, u_ch7_clk_free.shortest_high,
               u_ch7_clk_free.shortest_low);
    report_mux("top", u_top_clk_out.shortest_high, u_top_clk_out.shortest_low, u_top_clk_free.shortest_high,
               u_top_clk_free.shortest_low);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) $fatal(1, "bin-switch check failed");
    $finish;
  end

  // WATCHDOG
  initial begin
    #400000;
    $fatal(1, "bin-switch check did not finish");
  end

endmodule
