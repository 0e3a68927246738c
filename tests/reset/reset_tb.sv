// Four-state reset check: no control output of the engine is unknown once its resets have acted.
module reset_tb;

  import hte_pkg::*;

  timeunit 1ns;
  timeprecision 100fs;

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
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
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

  int errors = 0;

  assign rddata_valid = '0;
  assign rddata = '0;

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

  // CHECKS
  task automatic check_known(input string phase);
    if ($isunknown(row_valid) || $isunknown(col_valid) || $isunknown(wrdata_en)) begin
      $display("FAIL %s: a DFI valid output is unknown (row %b, col %b, wrdata_en %b)", phase, row_valid, col_valid,
               wrdata_en);
      errors++;
    end
    if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp) || $isunknown(irq)) begin
      $display("FAIL %s: an AHB-Lite control output is unknown (hreadyout %b, hresp %b, irq %b)", phase,
               ahb_hreadyout, ahb_hresp, irq);
      errors++;
    end
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] value, input string phase);
    logic [31:0] data;
    logic error;
    int unsigned waited;
    u_master.transfer(1'b0, address, 32'h0, 3'd2, 1'b0, data, error, waited);
    if (error || data !== value) begin
      $display("FAIL %s: read of 0x%04h gave 0x%08h (error %b), expected 0x%08h", phase, address, data, error, value);
      errors++;
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value, input string phase);
    logic [31:0] data;
    logic error;
    int unsigned waited;
    u_master.transfer(1'b1, address, value, 3'd2, 1'b0, data, error, waited);
    if (error) begin
      $display("FAIL %s: write of 0x%04h got an ERROR response", phase, address);
      errors++;
    end
  endtask

  // HREADYOUT must be high from the first hclk edge of hresetn, whatever the
  // slave's state at power-up, and the host's first STATUS read answers OKAY
  // with no wait state.
  task automatic check_ready_in_reset(input int edges, input string phase);
    int low_edges = 0;
    repeat (edges) begin
      @(negedge hclk);
      if (ahb_hreadyout !== 1'b1) begin
        low_edges++;
      end
    end
    if (low_edges != 0) begin
      $display("FAIL %s: HREADYOUT low on %0d of %0d hclk edges", phase, low_edges, edges);
      errors++;
    end
  endtask

  task automatic first_status_read(input string phase);
    logic [31:0] data;
    logic error;
    int unsigned waited;
    u_master.transfer(1'b0, 16'h000C, 32'h0, 3'd2, 1'b0, data, error, waited);
    if (error !== 1'b0 || waited != 0) begin
      $display("FAIL %s: the first STATUS read gave 0x%08h (error %b) after %0d wait states", phase, data, error, waited);
      errors++;
    end
  endtask

  // The channel domain answers only with its clock running, so a write and read-back of PC_MASK
  // proves that the channel clock came back.
  task automatic channel_round_trip(input logic [31:0] value, input string phase);
    write_register(16'h0018, value, phase);
    expect_register(16'h0018, value, phase);
  endtask

  // SEQUENCE
  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Engine reset: both resets together
    check_ready_in_reset(20, "engine reset");
    check_known("engine reset");
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (400) @(posedge hclk);
    check_known("after engine reset");
    first_status_read("after engine reset");
    expect_register(16'h0000, 32'h48544531, "after engine reset");
    channel_round_trip(32'h0000_A5A5, "after engine reset");

    // Scan shift and back to func_hi
    @(negedge scan_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge scan_clk);
      scan_in = 16'(cycle * 40503);
    end
    test_mode = 1'b0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (20) @(posedge hclk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (400) @(posedge hclk);
    check_known("after scan shift");
    channel_round_trip(32'h0000_5A5A, "after scan shift");

    // rst_n alone keeps the clocks and the hclk side
    rst_n = 1'b0;
    repeat (20) @(posedge hclk);
    check_known("rst_n alone");
    rst_n = 1'b1;
    repeat (400) @(posedge hclk);
    check_known("after rst_n alone");
    channel_round_trip(32'h0000_00FF, "after rst_n alone");

    // hresetn alone keeps the channel side
    hresetn = 1'b0;
    repeat (20) @(posedge hclk);
    check_known("hresetn alone");
    hresetn = 1'b1;
    repeat (400) @(posedge hclk);
    check_known("after hresetn alone");
    expect_register(16'h0018, 32'h0000_00FF, "after hresetn alone");

    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) $fatal(1, "reset check failed with %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000;
    $fatal(1, "reset check did not finish");
  end

endmodule
