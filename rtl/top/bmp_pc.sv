// Fail bitmap of one PC: merge buffer, SRAM port with read-modify-write, clear walk, host access and overflow count.
module bmp_pc
  import hte_pkg::*;
#(
  parameter int ENTRIES = 44,
  parameter int HIGH_WATER = 16
) (
  input  logic clk,
  input  logic rst,

  // FAIL RECORDS
  input  logic fail_valid,
  input  logic [LANES-1:0] fail_lanes,
  input  logic [BITMAP_ADDR_W-1:0] fail_addr,
  input  logic [SEQ_W-1:0] fail_seq,
  output logic rec_valid,
  output logic [BITMAP_ADDR_W-1:0] rec_addr,
  output logic [SEQ_W-1:0] rec_seq,
  output logic high,
  output logic idle,

  // CLEAR
  input  logic clear_start,
  output logic clear_busy,

  // HOST ACCESS
  input  logic access_start,
  input  logic [7:0] access_word,
  input  logic access_high,
  input  logic access_write,
  input  logic [31:0] access_wdata,
  output logic access_done,
  output logic [31:0] access_rdata,  // zero unless access_done

  output logic [15:0] overflow
);

  logic evict_ready;
  logic evict;
  logic [BITMAP_ADDR_W-1:0] evict_addr;
  logic [LANES-1:0] evict_lanes;
  logic merge_empty;
  logic dropped;

  logic rmw_write;                   // second cycle of a read-modify-write
  logic [BITMAP_ADDR_W-1:0] rmw_addr;
  logic [LANES-1:0] rmw_lanes;
  logic [7:0] clear_addr;
  logic access_merge;

  logic sram_enable;
  logic sram_write;
  logic [7:0] sram_addr;
  logic [63:0] sram_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] sram_rdata;           // bits above the lanes are written as zero and never read
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0] stored;
  logic overflow_carry;              // the high byte follows the low byte one cycle later
  logic overflow_saturated;

  // MERGE BUFFER
  bmp_merge #(
    .ENTRIES(ENTRIES),
    .HIGH_WATER(HIGH_WATER)
  ) u_merge (
    .clk(clk),
    .rst(rst),
    .invalidate(clear_start),
    .in_valid(fail_valid),
    .in_lanes(fail_lanes),
    .in_addr(fail_addr),
    .in_seq(fail_seq),
    .rec_valid(rec_valid),
    .rec_addr(rec_addr),
    .rec_seq(rec_seq),
    .evict_ready(evict_ready),
    .evict(evict),
    .evict_addr(evict_addr),
    .evict_lanes(evict_lanes),
    .high(high),
    .empty(merge_empty),
    .dropped(dropped)
  );

  // PORT SEQUENCING
  // The port takes one eviction every two cycles. A clear or a host access never overlaps a step.
  assign evict_ready = !rmw_write && !clear_busy && !access_start && !access_merge;

  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_write <= 1'b0;
      clear_busy <= 1'b0;
      access_merge <= 1'b0;
      access_done <= 1'b0;
    end else begin
      rmw_write <= evict;
      access_merge <= access_start;
      access_done <= access_merge;
      if (clear_start) begin
        clear_busy <= 1'b1;
      end else if (clear_addr == 8'hFF) begin
        clear_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (evict) begin
      rmw_addr <= evict_addr;
      rmw_lanes <= evict_lanes;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      clear_addr <= '0;
    end else if (clear_busy) begin
      clear_addr <= clear_addr + 8'd1;
    end
  end

  assign idle = merge_empty && !rmw_write;

  // SRAM
  assign stored = sram_rdata[LANES-1:0];

  always_comb begin
    sram_enable = 1'b1;
    sram_write = 1'b1;
    sram_addr = evict_addr;
    sram_wdata = '0;
    if (clear_busy) begin
      sram_addr = clear_addr;
    end else if (rmw_write) begin
      sram_addr = rmw_addr;
      sram_wdata[LANES-1:0] = stored | rmw_lanes;
    end else if (access_start) begin
      sram_write = 1'b0;
      sram_addr = access_word;
    end else if (access_merge) begin
      sram_enable = access_write;
      sram_addr = access_word;
      sram_wdata[LANES-1:0] = access_high ? {access_wdata[LANES-33:0], stored[31:0]} : {stored[LANES-1:32], access_wdata};
    end else begin
      sram_enable = evict;
      sram_write = 1'b0;
    end
  end

  hte_sram_256x64 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .addr(sram_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      access_rdata <= '0;
    end else if (access_merge) begin
      access_rdata <= access_high ? {24'd0, stored[LANES-1:32]} : stored[31:0];
    end else begin
      access_rdata <= '0;
    end
  end

  // OVERFLOW
  always_ff @(posedge clk) begin
    if (rst || clear_start) begin
      overflow <= '0;
      overflow_carry <= 1'b0;
      overflow_saturated <= 1'b0;
    end else begin
      overflow_carry <= dropped && !overflow_saturated && overflow[7:0] == 8'hFF;
      overflow_saturated <= overflow_saturated || (dropped && overflow == 16'hFFFE);
      if (dropped && !overflow_saturated) begin
        overflow[7:0] <= overflow[7:0] + 8'd1;
      end
      if (overflow_carry) begin
        overflow[15:8] <= overflow[15:8] + 8'd1;
      end
    end
  end

endmodule
