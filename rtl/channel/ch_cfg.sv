// Configuration and status registers of the partition, on the free-running clock branch.
module ch_cfg import hte_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic cfg_req,
  input  logic cfg_we,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic sel_ack,
  input  logic drained,
  input  logic ready,
  input  logic sid_error,
  output logic [TIMING_PARAMS*TIMING_W-1:0] timing,
  output logic [TIMING_PARAMS*TIMING_W-1:0] timing_max,
  output logic refresh_enable,
  output logic refresh_all_bank,
  output logic [3:0] postpone_limit,
  output logic [10:0] raaimt,
  output logic [SID_W-1:0] sid_base,
  output logic [PCS_PER_CHANNEL-1:0][REDUNDANT_LANES-1:0] repair_enable,
  output logic [PCS_PER_CHANNEL-1:0][REDUNDANT_LANES-1:0][LANE_INDEX_W-1:0] repair_lane,
  output logic error,
  output logic changing                      // a write or a bin change is still taking effect
);

  function automatic logic [TIMING_W-1:0] default_timing(input int index, input logic low_bin);
    case (index)
      T_RCD: return low_bin ? 9'd12 : 9'd16;
      T_RAS: return low_bin ? 9'd27 : 9'd36;
      T_RP: return low_bin ? 9'd12 : 9'd16;
      T_RC: return low_bin ? 9'd39 : 9'd52;
      T_RTP: return low_bin ? 9'd3 : 9'd4;
      T_WR: return low_bin ? 9'd15 : 9'd20;
      T_CCD_S: return 9'd1;
      T_CCD_L: return 9'd2;
      T_RRD_S: return 9'd2;
      T_RRD_L: return low_bin ? 9'd3 : 9'd4;
      T_WTR_S: return 9'd3;
      T_WTR_L: return low_bin ? 9'd5 : 9'd6;
      T_RTW: return 9'd4;
      T_FAW: return low_bin ? 9'd14 : 9'd18;
      T_RFC_PB: return low_bin ? 9'd128 : 9'd176;
      T_RFC_AB: return low_bin ? 9'd224 : 9'd308;
      T_RREFD: return low_bin ? 9'd7 : 9'd9;
      T_RFM: return low_bin ? 9'd128 : 9'd176;
      T_RL: return low_bin ? 9'd18 : 9'd24;
      T_WL: return low_bin ? 9'd3 : 9'd4;
      default: return 9'd0;
    endcase
  endfunction

  localparam logic [CFG_ADDR_W-1:0] TIMING_LAST_HI = CFG_TIMING_HI + CFG_ADDR_W'(TIMING_PARAMS - 1);
  localparam logic [CFG_ADDR_W-1:0] TIMING_LAST_LO = CFG_TIMING_LO + CFG_ADDR_W'(TIMING_PARAMS - 1);

  // REQUEST STAGE
  logic request_q;
  logic write_q;
  logic [CFG_ADDR_W-1:0] address_q;
  logic [14:0] wdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_q <= 1'b0;
    end else begin
      request_q <= cfg_req;
    end
  end

  logic request_clk;

  hte_clk_gate u_request_gate (
    .clk(clk),
    .enable(cfg_req),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    write_q <= cfg_we;
    address_q <= cfg_addr;
    wdata_q <= cfg_wdata[14:0];
  end

  // DECODE
  logic write_enable;
  logic timing_hi_hit;
  logic timing_lo_hit;
  logic [4:0] timing_index;

  assign write_enable = request_q & write_q;
  assign timing_hi_hit = address_q <= TIMING_LAST_HI;
  assign timing_lo_hit = address_q >= CFG_TIMING_LO && address_q <= TIMING_LAST_LO;
  assign timing_index = address_q[4:0];

  // REGISTERS
  logic [TIMING_PARAMS-1:0][TIMING_W-1:0] timing_hi_q;
  logic [TIMING_PARAMS-1:0][TIMING_W-1:0] timing_lo_q;
  logic [5:0] refresh_q;
  logic [10:0] rfm_q;
  logic [SID_W-1:0] sid_base_q;
  logic error_q;

  // Each timing parameter has its own gate, which the reset opens to load the default.
  for (genvar index = 0; index < TIMING_PARAMS; index++) begin : g_timing
    logic hi_clk;
    logic lo_clk;
    logic hi_write;
    logic lo_write;
    logic [TIMING_W-1:0] hi_value;
    logic [TIMING_W-1:0] lo_value;

    assign hi_write = write_enable & timing_hi_hit & (timing_index == 5'(index));
    assign lo_write = write_enable & timing_lo_hit & (timing_index == 5'(index));

    hte_clk_gate u_hi_gate (
      .clk(clk),
      .enable(rst | hi_write),
      .test_enable(scan_en),
      .gated_clk(hi_clk)
    );

    hte_clk_gate u_lo_gate (
      .clk(clk),
      .enable(rst | lo_write),
      .test_enable(scan_en),
      .gated_clk(lo_clk)
    );

    always_ff @(posedge hi_clk) begin
      if (rst) begin
        hi_value <= default_timing(index, 1'b0);
      end else begin
        hi_value <= wdata_q[TIMING_W-1:0];
      end
    end

    always_ff @(posedge lo_clk) begin
      if (rst) begin
        lo_value <= default_timing(index, 1'b1);
      end else begin
        lo_value <= wdata_q[TIMING_W-1:0];
      end
    end

    assign timing_hi_q[index] = hi_value;
    assign timing_lo_q[index] = lo_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_q <= {4'd8, 1'b0, 1'b0};
      rfm_q <= 11'd1024;
      sid_base_q <= '0;
      repair_enable <= '0;
      repair_lane <= '0;
    end else if (write_enable) begin
      if (address_q == CFG_REFRESH) begin
        refresh_q <= wdata_q[5:0];
      end
      if (address_q == CFG_RFM) begin
        rfm_q <= wdata_q[10:0];
      end
      if (address_q == CFG_SID_BASE) begin
        sid_base_q <= wdata_q[SID_W-1:0];
      end
      for (int pc = 0; pc < PCS_PER_CHANNEL; pc++) begin
        if (address_q == CFG_REPAIR_PC0 + CFG_ADDR_W'(pc)) begin
          repair_lane[pc][0] <= wdata_q[5:0];
          repair_enable[pc][0] <= wdata_q[6];
          repair_lane[pc][1] <= wdata_q[13:8];
          repair_enable[pc][1] <= wdata_q[14];
        end
      end
    end
  end

  // A new error in the cycle of a clearing write stays set, so no error is lost
  always_ff @(posedge clk) begin
    if (rst) begin
      error_q <= 1'b0;
    end else if (sid_error) begin
      error_q <= 1'b1;
    end else if (write_enable && address_q == CFG_ERRORS && wdata_q[0]) begin
      error_q <= 1'b0;
    end
  end

  // READ AND ACKNOWLEDGE
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    for (int index = 0; index < TIMING_PARAMS; index++) begin
      if (timing_hi_hit && timing_index == 5'(index)) begin
        read_value[TIMING_W-1:0] = timing_hi_q[index];
      end
      if (timing_lo_hit && timing_index == 5'(index)) begin
        read_value[TIMING_W-1:0] = timing_lo_q[index];
      end
    end
    case (address_q)
      CFG_REFRESH: read_value[5:0] = refresh_q;
      CFG_RFM: read_value[10:0] = rfm_q;
      CFG_SID_BASE: read_value[SID_W-1:0] = sid_base_q;
      CFG_REPAIR_PC0: read_value[14:0] = {repair_enable[0][1], repair_lane[0][1], 1'b0, repair_enable[0][0], repair_lane[0][0]};
      CFG_REPAIR_PC1: read_value[14:0] = {repair_enable[1][1], repair_lane[1][1], 1'b0, repair_enable[1][0], repair_lane[1][0]};
      CFG_STATUS: read_value[3:0] = {sel_ack, error_q, ready, drained};
      CFG_ERRORS: read_value[0] = error_q;
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= request_q;
    end
  end

  logic answer_clk;

  hte_clk_gate u_answer_gate (
    .clk(clk),
    .enable(request_q),
    .test_enable(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    cfg_rdata <= read_value;
  end

  // ACTIVE TIMING SET
  // Both derived sets are reloaded during reset and for one cycle after each write or bin change.
  logic sel_seen;
  logic reload;

  always_ff @(posedge clk) begin
    sel_seen <= sel_ack;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reload <= 1'b1;
    end else begin
      reload <= write_enable | (sel_ack != sel_seen);
    end
  end

  logic reload_clk;

  hte_clk_gate u_reload_gate (
    .clk(clk),
    .enable(reload),
    .test_enable(scan_en),
    .gated_clk(reload_clk)
  );

  always_ff @(posedge reload_clk) begin
    for (int index = 0; index < TIMING_PARAMS; index++) begin
      timing[TIMING_W * index +: TIMING_W] <= sel_ack ? timing_lo_q[index] : timing_hi_q[index];
      if (timing_lo_q[index] > timing_hi_q[index]) begin
        timing_max[TIMING_W * index +: TIMING_W] <= timing_lo_q[index];
      end else begin
        timing_max[TIMING_W * index +: TIMING_W] <= timing_hi_q[index];
      end
    end
  end

  assign changing = request_q | reload;

  // OUTPUTS
  assign refresh_enable = refresh_q[0];
  assign refresh_all_bank = refresh_q[1];
  assign postpone_limit = refresh_q[5:2];
  assign raaimt = rfm_q;
  assign sid_base = sid_base_q;
  assign error = error_q;

endmodule
