// DFI port registers of both pseudo-channels, at the partition's DFI edge.
module ch_dfi_regs import hte_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic rst_n_async,                   // low from the assertion of rst_n, without a clock edge
  input  logic scan_en,
  input  logic [PCS_PER_CHANNEL-1:0] issue_row_valid,
  input  dfi_row_cmd_t [PCS_PER_CHANNEL-1:0] issue_row,
  input  logic [PCS_PER_CHANNEL-1:0] issue_col_valid,
  input  stream_col_t [PCS_PER_CHANNEL-1:0] issue_col,
  input  logic [PCS_PER_CHANNEL-1:0] wrdata_en_next,
  input  logic [PCS_PER_CHANNEL-1:0][DFI_DATA_W-1:0] wrdata_next,
  output logic [PCS_PER_CHANNEL-1:0] dfi_row_valid,
  output dfi_row_cmd_t [PCS_PER_CHANNEL-1:0] dfi_row_cmd,
  output logic [PCS_PER_CHANNEL-1:0] dfi_col_valid,
  output dfi_col_cmd_t [PCS_PER_CHANNEL-1:0] dfi_col_cmd,
  output logic [PCS_PER_CHANNEL-1:0] dfi_wrdata_en,
  output logic [PCS_PER_CHANNEL-1:0][DFI_DATA_W-1:0] dfi_wrdata,
  input  logic [PCS_PER_CHANNEL-1:0] dfi_rddata_valid,
  input  logic [PCS_PER_CHANNEL-1:0][DFI_DATA_W-1:0] dfi_rddata,
  output logic [PCS_PER_CHANNEL-1:0] rddata_valid_q,
  output logic [PCS_PER_CHANNEL-1:0][DFI_DATA_W-1:0] rddata_q
);

  logic [PCS_PER_CHANNEL-1:0] row_valid_q;
  logic [PCS_PER_CHANNEL-1:0] col_valid_q;
  logic [PCS_PER_CHANNEL-1:0] wrdata_en_q;

  // COMMANDS
  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid_q <= '0;
      col_valid_q <= '0;
    end else begin
      row_valid_q <= issue_row_valid;
      col_valid_q <= issue_col_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int pc = 0; pc < PCS_PER_CHANNEL; pc++) begin
      dfi_row_cmd[pc] <= issue_row[pc];
      dfi_col_cmd[pc] <= '{
        op: issue_col[pc].op,
        sid: issue_col[pc].sid,
        bank: issue_col[pc].bank,
        col: issue_col[pc].col
      };
    end
  end

  // WRITE DATA
  always_ff @(posedge clk) begin
    if (rst) begin
      wrdata_en_q <= '0;
    end else begin
      wrdata_en_q <= wrdata_en_next;
    end
  end

  for (genvar pc = 0; pc < PCS_PER_CHANNEL; pc++) begin : g_wrdata
    logic wrdata_clk;
    logic [DFI_DATA_W-1:0] wrdata_q;

    hte_clk_gate u_gate (
      .clk(clk),
      .enable(wrdata_en_next[pc]),
      .test_enable(scan_en),
      .gated_clk(wrdata_clk)
    );

    always_ff @(posedge wrdata_clk) begin
      wrdata_q <= wrdata_next[pc];
    end

    assign dfi_wrdata[pc] = wrdata_q;
  end

  // VALID OUTPUTS
  // The reset gates the valids directly, because the stack must see no command from the moment rst_n falls.
  assign dfi_row_valid = row_valid_q & {PCS_PER_CHANNEL{rst_n_async}};
  assign dfi_col_valid = col_valid_q & {PCS_PER_CHANNEL{rst_n_async}};
  assign dfi_wrdata_en = wrdata_en_q & {PCS_PER_CHANNEL{rst_n_async}};

  // READ DATA
  always_ff @(posedge clk) begin
    if (rst) begin
      rddata_valid_q <= '0;
    end else begin
      rddata_valid_q <= dfi_rddata_valid;
    end
  end

  for (genvar pc = 0; pc < PCS_PER_CHANNEL; pc++) begin : g_rddata
    logic rddata_clk;
    logic [DFI_DATA_W-1:0] data_q;

    hte_clk_gate u_gate (
      .clk(clk),
      .enable(dfi_rddata_valid[pc]),
      .test_enable(scan_en),
      .gated_clk(rddata_clk)
    );

    always_ff @(posedge rddata_clk) begin
      data_q <= dfi_rddata[pc];
    end

    assign rddata_q[pc] = data_q;
  end

endmodule
