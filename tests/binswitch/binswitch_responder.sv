// DFI responder of the bin-switch bench: stores written bursts and returns them after the read latency.
module binswitch_responder
  import hte_pkg::*;
(
  input  logic clk,                                 // the selected bin's port clock
  input  int unsigned read_latency,
  input  logic [PCS-1:0] row_valid,
  input  logic [PCS-1:0][DFI_ROW_CMD_W-1:0] row_cmd,
  input  logic [PCS-1:0] col_valid,
  input  logic [PCS-1:0][DFI_COL_CMD_W-1:0] col_cmd,
  input  logic [PCS-1:0] wrdata_en,
  input  logic [PCS-1:0][DFI_DATA_W-1:0] wrdata,
  output logic [PCS-1:0] rddata_valid,
  output logic [PCS-1:0][DFI_DATA_W-1:0] rddata
);

  timeunit 1ns;
  timeprecision 100fs;

  typedef logic [SID_W+BANK_W+ROW_W+COL_W-1:0] address_t;

  logic [DFI_DATA_W-1:0] memory [PCS][address_t];
  logic [ROW_W-1:0] open_row [PCS][SIDS*BANKS_PER_SID];
  address_t write_queue [PCS][$];
  int unsigned cycle = 0;
  int unsigned read_due [PCS][$];
  logic [DFI_DATA_W-1:0] read_data [PCS][$];
  int unsigned writes = 0;
  int unsigned reads = 0;

  initial begin
    rddata_valid = '0;
    rddata = '0;
  end

  // Outputs are sampled and inputs driven at the falling edge, clear of the design's clock tree.
  always @(negedge clk) begin
    dfi_row_cmd_t row;
    dfi_col_cmd_t col;
    address_t address;
    cycle++;
    for (int pc = 0; pc < PCS; pc++) begin
      if (row_valid[pc]) begin
        row = dfi_row_cmd_t'(row_cmd[pc]);
        if (row.op == ROW_ACT) open_row[pc][16 * int'(row.sid) + int'(row.bank)] = row.row;
      end
      if (col_valid[pc]) begin
        col = dfi_col_cmd_t'(col_cmd[pc]);
        address = {col.sid, col.bank, open_row[pc][16 * int'(col.sid) + int'(col.bank)], col.col};
        if (col.op == COL_WR) write_queue[pc].push_back(address);
        if (col.op == COL_RD) begin
          read_due[pc].push_back(cycle + read_latency);
          read_data[pc].push_back(memory[pc].exists(address) ? memory[pc][address] : '0);
          reads++;
        end
      end
      if (wrdata_en[pc]) begin
        if (write_queue[pc].size() == 0) $error("binswitch: PC %0d wrdata_en with no WR waiting", pc);
        else memory[pc][write_queue[pc].pop_front()] = wrdata[pc];
        writes++;
      end
      rddata_valid[pc] <= 1'b0;
      if (read_due[pc].size() != 0 && read_due[pc][0] == cycle) begin
        void'(read_due[pc].pop_front());
        rddata_valid[pc] <= 1'b1;
        rddata[pc] <= read_data[pc].pop_front();
      end
    end
  end

endmodule
