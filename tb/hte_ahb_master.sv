// AHB-Lite master of the testbench, driven by task calls from the bench top.
module hte_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  timeunit 1ns;
  timeprecision 100fs;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;
  localparam logic [2:0] BURST_SINGLE = 3'b000;
  localparam logic [2:0] BURST_INCR = 3'b001;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  int unsigned wait_limit = 4000;         // hclk cycles a data phase may wait
  int unsigned transfers = 0;
  int unsigned longest_wait = 0;

  // The bench holds the only slave, so the slave's ready is fed back as the bus ready.
  assign hready = hreadyout;

  // Outputs change a quarter period after the rising edge. The design's clock passes a bypass mux, so
  // a change at the edge itself could reach its flops in the same edge.
  task automatic next_cycle();
    @(posedge hclk);
    #0.6;
  endtask

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = SIZE_WORD;
    hburst = BURST_SINGLE;
    hprot = 4'b0011;
    hwdata = '0;
  end

  // BUS PHASES
  task automatic address_phase(input logic [15:0] address, input logic write, input logic [2:0] size,
                               input logic [1:0] trans, input logic [2:0] burst);
    hsel = 1'b1;
    haddr = address;
    htrans = trans;
    hwrite = write;
    hsize = size;
    hburst = burst;
  endtask

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hburst = BURST_SINGLE;
  endtask

  // Samples at the falling edge, so the slave's outputs of this cycle are settled. The first cycle
  // of an ERROR response cancels the address phase that waits behind it.
  task automatic wait_ready(output logic [31:0] rdata, output logic error, output int unsigned waited);
    logic cancel;
    cancel = 1'b0;
    waited = 0;
    forever begin
      @(negedge hclk);
      if (hreadyout === 1'b1) break;
      if (hresp === 1'b1) cancel = 1'b1;
      waited++;
      if (waited == wait_limit) begin
        $display("BENCH FAIL ahb: no ready after %0d hclk cycles at address 0x%04h, %0.3f ns", waited, haddr,
                 $realtime);
        break;
      end
      next_cycle();
      if (cancel) bus_idle();
    end
    rdata = hrdata;
    error = (hresp !== 1'b0);
    transfers++;
    if (waited > longest_wait) longest_wait = waited;
  endtask

  // SINGLE TRANSFERS
  // With at_once set the address phase starts now instead of after the next rising edge.
  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                          input logic [2:0] size, input logic at_once, output logic [31:0] rdata,
                          output logic error, output int unsigned waited);
    if (!at_once) next_cycle();
    address_phase(address, write, size, TRANS_NONSEQ, BURST_SINGLE);
    next_cycle();
    bus_idle();
    hwdata = write ? wdata : 32'h0;
    wait_ready(rdata, error, waited);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] wdata, output logic error);
    logic [31:0] unused;
    int unsigned waited;
    transfer(1'b1, address, wdata, SIZE_WORD, 1'b0, unused, error, waited);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] rdata, output logic error);
    int unsigned waited;
    transfer(1'b0, address, 32'h0, SIZE_WORD, 1'b0, rdata, error, waited);
  endtask

  // BURSTS
  // Address phase n + 1 overlaps data phase n; after an ERROR the rest of the burst is dropped.
  task automatic write_burst(input logic [15:0] address, input logic [31:0] words[$], output logic error);
    logic [31:0] unused;
    int unsigned waited;
    error = 1'b0;
    next_cycle();
    address_phase(address, 1'b1, SIZE_WORD, TRANS_NONSEQ, BURST_INCR);
    for (int beat = 0; beat < words.size(); beat++) begin
      next_cycle();
      hwdata = words[beat];
      if (beat + 1 < words.size()) begin
        address_phase(address + 16'(4 * (beat + 1)), 1'b1, SIZE_WORD, TRANS_SEQ, BURST_INCR);
      end else begin
        bus_idle();
      end
      wait_ready(unused, error, waited);
      if (error) break;
    end
  endtask

  task automatic read_burst(input logic [15:0] address, input int unsigned count, output logic [31:0] words[$],
                            output logic error);
    logic [31:0] rdata;
    int unsigned waited;
    error = 1'b0;
    words = {};
    next_cycle();
    address_phase(address, 1'b0, SIZE_WORD, TRANS_NONSEQ, BURST_INCR);
    for (int beat = 0; beat < count; beat++) begin
      next_cycle();
      if (beat + 1 < count) begin
        address_phase(address + 16'(4 * (beat + 1)), 1'b0, SIZE_WORD, TRANS_SEQ, BURST_INCR);
      end else begin
        bus_idle();
      end
      wait_ready(rdata, error, waited);
      words.push_back(rdata);
      if (error) break;
    end
  endtask

endmodule
