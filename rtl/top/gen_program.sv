// The two program SRAMs, with the walkers' fetch port on the running one and host access to either when free.
module gen_program (
  input  logic clk,
  input  logic rst,
  input  logic running,
  input  logic running_program,

  // FETCH
  input  logic column_req,
  input  logic [7:0] column_addr,
  output logic column_grant,
  input  logic row_req,
  input  logic [7:0] row_addr,
  output logic row_grant,
  output logic [63:36] fetch_data,

  // HOST ACCESS
  input  logic access_start,
  input  logic access_program,
  input  logic [7:0] access_word,
  input  logic access_high,
  input  logic access_write,
  input  logic [31:0] access_wdata,
  output logic access_done,
  output logic [31:0] access_rdata   // zero unless access_done
);

  logic access_merge;                // second cycle of a host access: read data present
  logic [1:0] fetch_owned;
  logic [1:0] sram_enable;
  logic [1:0] sram_write;
  logic [7:0] sram_addr [2];
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata [2];
  logic [63:0] access_word_data;

  // FETCH ARBITRATION
  // The column walker goes first, since the row walker runs ahead of it.
  assign column_grant = column_req;
  assign row_grant = row_req & ~column_req;
  assign fetch_data = sram_rdata[running_program][63:36];

  // HOST ACCESS
  always_ff @(posedge clk) begin
    if (rst) begin
      access_merge <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_merge <= access_start;
      access_done <= access_merge;
    end
  end

  assign access_word_data = sram_rdata[access_program];

  always_ff @(posedge clk) begin
    if (rst || !access_merge) begin
      access_rdata <= '0;
    end else begin
      access_rdata <= access_high ? access_word_data[63:32] : access_word_data[31:0];
    end
  end

  assign sram_wdata = access_high ? {access_wdata, access_word_data[31:0]} : {access_word_data[63:32], access_wdata};

  // PORTS
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      fetch_owned[index] = running && running_program == 1'(index);
      if (fetch_owned[index]) begin
        sram_enable[index] = column_req | row_req;
        sram_write[index] = 1'b0;
        sram_addr[index] = column_req ? column_addr : row_addr;
      end else begin
        sram_enable[index] = access_program == 1'(index) && (access_start || (access_merge && access_write));
        sram_write[index] = access_merge;
        sram_addr[index] = access_word;
      end
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_sram
    hte_sram_256x64 u_sram (
      .clk(clk),
      .enable(sram_enable[index]),
      .write(sram_write[index]),
      .addr(sram_addr[index]),
      .wdata(sram_wdata),
      .rdata(sram_rdata[index])
    );
  end

endmodule
