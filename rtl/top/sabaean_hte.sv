// HBM3 channel test engine: eight channel partitions around the top's core and control.
module sabaean_hte
  import hte_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic clk_hi,
  input  logic clk_lo,
  input  logic hclk,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic hresetn,

  // TEST
  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // AHB-LITE
  input  logic ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0] ahb_hburst,            // ignored
  input  logic [3:0] ahb_hprot,             // ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,
  output logic irq,

  // DFI
  output logic dfi0_pc0_row_valid,
  output logic [DFI_ROW_CMD_W-1:0] dfi0_pc0_row_cmd,
  output logic dfi0_pc0_col_valid,
  output logic [DFI_COL_CMD_W-1:0] dfi0_pc0_col_cmd,
  output logic dfi0_pc0_wrdata_en,
  output logic [DFI_DATA_W-1:0] dfi0_pc0_wrdata,
  input  logic dfi0_pc0_rddata_valid,
  input  logic [DFI_DATA_W-1:0] dfi0_pc0_rddata,
  output logic dfi0_pc1_row_valid,
  output logic [DFI_ROW_CMD_W-1:0] dfi0_pc1_row_cmd,
  output logic dfi0_pc1_col_valid,
  output logic [DFI_COL_CMD_W-1:0] dfi0_pc1_col_cmd,
  output logic dfi0_pc1_wrdata_en,
  output logic [DFI_DATA_W-1:0] dfi0_pc1_wrdata,
  input  logic dfi0_pc1_rddata_valid,
  input  logic [DFI_DATA_W-1:0] dfi0_pc1_rddata,
  output logic dfi1_pc0_row_valid,
  output logic [DFI_ROW_CMD_W-1:0] dfi1_pc0_row_cmd,
  output logic dfi1_pc0_col_valid,
  output logic [DFI_COL_CMD_W-1:0] dfi1_pc0_col_cmd,
  output logic dfi1_pc0_wrdata_en,
  output logic [DFI_DATA_W-1:0] dfi1_pc0_wrdata,
  input  logic dfi1_pc0_rddata_valid,
  input  logic [DFI_DATA_W-1:0] dfi1_pc0_rddata,
  output logic dfi1_pc1_row_valid,
  output logic [DFI_ROW_CMD_W-1:0] dfi1_pc1_row_cmd,
  output logic dfi1_pc1_col_valid,
  output logic [DFI_COL_CMD_W-1:0] dfi1_pc1_col_cmd,
  output logic dfi1_pc1_wrdata_en,
  output logic [DFI_DATA_W-1:0] dfi1_pc1_wrdata,
  input  logic dfi1_pc1_rddata_valid,
  input  logic [DFI_DATA_W-1:0] dfi1_pc1_rddata,
  output logic dfi2_pc0_row_valid,
  output logic [DFI_ROW_CMD_W-1:0] dfi2_pc0_row_cmd,
  output logic dfi2_pc0_col_valid,
  output logic [DFI_COL_CMD_W-1:0] dfi2_pc0_col_cmd,
  output logic dfi2_pc0_wrdata_en,
  output logic [DFI_DATA_W-1:0] dfi2_pc0_wrdata,
  input  logic dfi2_pc0_rddata_valid,
  input  logic [DFI_DATA_W-1:0] dfi2_pc0_rddata,
  output logic dfi2_pc1_row_valid,
  output logic [DFI_ROW_CMD_W-1:0] dfi2_pc1_row_cmd,
  output logic dfi2_pc1_col_valid,
  output logic [DFI_COL_CMD_W-1:0] dfi2_pc1_col_cmd,
  output logic dfi2_pc1_wrdata_en,
  output logic [DFI_DATA_W-1:0] dfi2_pc1_wrdata,
  input  logic dfi2_pc1_rddata_valid,
  input  logic [DFI_DATA_W-1:0] dfi2_pc1_rddata,
  output logic dfi3_pc0_row_valid,
  output logic [DFI_ROW_CMD_W-1:0] dfi3_pc0_row_cmd,
  output logic dfi3_pc0_col_valid,
  output logic [DFI_COL_CMD_W-1:0] dfi3_pc0_col_cmd,
  output logic dfi3_pc0_wrdata_en,
  output logic [DFI_DATA_W-1:0] dfi3_pc0_wrdata,
  input  logic dfi3_pc0_rddata_valid,
  input  logic [DFI_DATA_W-1:0] dfi3_pc0_rddata,
  output logic dfi3_pc1_row_valid,
  output logic [DFI_ROW_CMD_W-1:0] dfi3_pc1_row_cmd,
  output logic dfi3_pc1_col_valid,
  output logic [DFI_COL_CMD_W-1:0] dfi3_pc1_col_cmd,
  output logic dfi3_pc1_wrdata_en,
  output logic [DFI_DATA_W-1:0] dfi3_pc1_wrdata,
  input  logic dfi3_pc1_rddata_valid,
  input  logic [DFI_DATA_W-1:0] dfi3_pc1_rddata,
  output logic dfi4_pc0_row_valid,
  output logic [DFI_ROW_CMD_W-1:0] dfi4_pc0_row_cmd,
  output logic dfi4_pc0_col_valid,
  output logic [DFI_COL_CMD_W-1:0] dfi4_pc0_col_cmd,
  output logic dfi4_pc0_wrdata_en,
  output logic [DFI_DATA_W-1:0] dfi4_pc0_wrdata,
  input  logic dfi4_pc0_rddata_valid,
  input  logic [DFI_DATA_W-1:0] dfi4_pc0_rddata,
  output logic dfi4_pc1_row_valid,
  output logic [DFI_ROW_CMD_W-1:0] dfi4_pc1_row_cmd,
  output logic dfi4_pc1_col_valid,
  output logic [DFI_COL_CMD_W-1:0] dfi4_pc1_col_cmd,
  output logic dfi4_pc1_wrdata_en,
  output logic [DFI_DATA_W-1:0] dfi4_pc1_wrdata,
  input  logic dfi4_pc1_rddata_valid,
  input  logic [DFI_DATA_W-1:0] dfi4_pc1_rddata,
  output logic dfi5_pc0_row_valid,
  output logic [DFI_ROW_CMD_W-1:0] dfi5_pc0_row_cmd,
  output logic dfi5_pc0_col_valid,
  output logic [DFI_COL_CMD_W-1:0] dfi5_pc0_col_cmd,
  output logic dfi5_pc0_wrdata_en,
  output logic [DFI_DATA_W-1:0] dfi5_pc0_wrdata,
  input  logic dfi5_pc0_rddata_valid,
  input  logic [DFI_DATA_W-1:0] dfi5_pc0_rddata,
  output logic dfi5_pc1_row_valid,
  output logic [DFI_ROW_CMD_W-1:0] dfi5_pc1_row_cmd,
  output logic dfi5_pc1_col_valid,
  output logic [DFI_COL_CMD_W-1:0] dfi5_pc1_col_cmd,
  output logic dfi5_pc1_wrdata_en,
  output logic [DFI_DATA_W-1:0] dfi5_pc1_wrdata,
  input  logic dfi5_pc1_rddata_valid,
  input  logic [DFI_DATA_W-1:0] dfi5_pc1_rddata,
  output logic dfi6_pc0_row_valid,
  output logic [DFI_ROW_CMD_W-1:0] dfi6_pc0_row_cmd,
  output logic dfi6_pc0_col_valid,
  output logic [DFI_COL_CMD_W-1:0] dfi6_pc0_col_cmd,
  output logic dfi6_pc0_wrdata_en,
  output logic [DFI_DATA_W-1:0] dfi6_pc0_wrdata,
  input  logic dfi6_pc0_rddata_valid,
  input  logic [DFI_DATA_W-1:0] dfi6_pc0_rddata,
  output logic dfi6_pc1_row_valid,
  output logic [DFI_ROW_CMD_W-1:0] dfi6_pc1_row_cmd,
  output logic dfi6_pc1_col_valid,
  output logic [DFI_COL_CMD_W-1:0] dfi6_pc1_col_cmd,
  output logic dfi6_pc1_wrdata_en,
  output logic [DFI_DATA_W-1:0] dfi6_pc1_wrdata,
  input  logic dfi6_pc1_rddata_valid,
  input  logic [DFI_DATA_W-1:0] dfi6_pc1_rddata,
  output logic dfi7_pc0_row_valid,
  output logic [DFI_ROW_CMD_W-1:0] dfi7_pc0_row_cmd,
  output logic dfi7_pc0_col_valid,
  output logic [DFI_COL_CMD_W-1:0] dfi7_pc0_col_cmd,
  output logic dfi7_pc0_wrdata_en,
  output logic [DFI_DATA_W-1:0] dfi7_pc0_wrdata,
  input  logic dfi7_pc0_rddata_valid,
  input  logic [DFI_DATA_W-1:0] dfi7_pc0_rddata,
  output logic dfi7_pc1_row_valid,
  output logic [DFI_ROW_CMD_W-1:0] dfi7_pc1_row_cmd,
  output logic dfi7_pc1_col_valid,
  output logic [DFI_COL_CMD_W-1:0] dfi7_pc1_col_cmd,
  output logic dfi7_pc1_wrdata_en,
  output logic [DFI_DATA_W-1:0] dfi7_pc1_wrdata,
  input  logic dfi7_pc1_rddata_valid,
  input  logic [DFI_DATA_W-1:0] dfi7_pc1_rddata
);

  // CLOCKS AND RESETS
  logic host_clk;
  logic hreset_n_sync;
  logic hrst;
  logic clk_rst_n;
  logic root_hi_clk;
  logic root_lo_clk;
  logic [1:0] root_enable;
  logic [1:0] root_enabled;
  logic core_clk;
  logic core_clk_free;
  logic core_rst_n;
  logic core_rst;
  logic channel_reset_h_n;
  logic channel_reset_h;
  logic [8:0] sel_ack;                      // partitions 0 to 7, then the top

  // HCLK SIDE
  logic [15:0] decode_addr;
  logic decode_local;
  logic decode_error;
  logic [15:0] access_addr;
  logic local_write;
  logic channel_write_done;
  logic [31:0] access_wdata;
  logic [31:0] local_rdata;
  logic bridge_start;
  logic bridge_write;
  logic bridge_done;
  logic bridge_error;
  logic [31:0] bridge_rdata;
  logic channel_in_reset;

  // BIN CONTROL
  logic bin;
  logic bin_lo;
  logic bin_running;
  logic bin_done;
  logic bin_refused;
  logic bin_request;
  logic bin_request_value;
  logic bin_busy;
  logic bin_hold;
  logic channel_hold;

  // CORE
  logic bus_req;
  logic bus_we;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic bus_ack;
  logic bus_err;
  logic [31:0] bus_rdata;
  logic [9:0] core_status;
  logic step_done_toggle;
  logic clear_done_toggle;
  logic refused_toggle;
  logic core_drained;
  logic core_run;

  // PARTITIONS
  logic [7:0] part_run;
  logic [7:0] refresh_tick;
  logic [7:0] fail_hold;
  logic [7:0] cfg_req;
  logic [7:0] cfg_we;
  logic [7:0][CFG_ADDR_W-1:0] cfg_addr;
  logic [7:0][31:0] cfg_wdata;
  logic [7:0] cfg_ack;
  logic [7:0][31:0] cfg_rdata;
  logic [7:0] cmd_row_valid;
  logic [7:0][STREAM_ROW_W-1:0] cmd_row;
  logic [7:0] cmd_col_valid;
  logic [7:0][STREAM_COL_W-1:0] cmd_col;
  logic [7:0][1:0] cmd_pc_en;
  logic [7:0][1:0] cmd_row_credit;
  logic [7:0][1:0] cmd_col_credit;
  logic [7:0][1:0] cmd_maint_req;
  logic [7:0][1:0] cmd_maint_ack;
  logic [7:0][1:0] fail_valid;
  logic [7:0][1:0][LANES-1:0] fail_lanes;
  logic [7:0][1:0][BITMAP_ADDR_W-1:0] fail_addr;
  logic [7:0][1:0][SEQ_W-1:0] fail_seq;
  logic [7:0] part_drained;
  logic [7:0] part_ready;
  logic [7:0] part_error;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][1:0] partition_scan_out;      // stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */

  // HCLK AND ITS RESET
  hte_hclk_bypass u_hclk_bypass (
    .hclk(hclk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(host_clk)
  );

  hte_rst_sync u_hreset_sync (
    .clk(host_clk),
    .rst_n_in(hresetn),
    .rst_n_out(hreset_n_sync)
  );

  assign hrst = !hreset_n_sync;

  // ENGINE RESET
  // Low only while both resets are low. It is the only reset of the clock
  // control, so neither reset alone can stop a clock.
  assign clk_rst_n = rst_n | hresetn;

  // ROOT GATES
  hte_clk_root u_root_hi (
    .clk(clk_hi),
    .clk_rst_n(clk_rst_n),
    .enable(root_enable[0]),
    .gated_clk(root_hi_clk),
    .enabled(root_enabled[0])
  );

  hte_clk_root u_root_lo (
    .clk(clk_lo),
    .clk_rst_n(clk_rst_n),
    .enable(root_enable[1]),
    .gated_clk(root_lo_clk),
    .enabled(root_enabled[1])
  );

  // TOP CLOCK MUX
  hte_clk_mux u_clk_mux (
    .clk_hi(root_hi_clk),
    .clk_lo(root_lo_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_rst_n(clk_rst_n),
    .sel(bin),
    .run(core_run),
    .clk_out(core_clk),
    .clk_free(core_clk_free),
    .sel_ack(sel_ack[8])
  );

  // CHANNEL RESET
  hte_rst_sync u_channel_reset_sync (
    .clk(core_clk_free),
    .rst_n_in(rst_n),
    .rst_n_out(core_rst_n)
  );

  assign core_rst = !core_rst_n;

  // The bridge's hclk side sees rst_n through a reset synchronizer of its
  // own, which no pulse of rst_n can pass unseen.
  hte_rst_sync u_channel_hreset_sync (
    .clk(host_clk),
    .rst_n_in(rst_n),
    .rst_n_out(channel_reset_h_n)
  );

  assign channel_reset_h = !channel_reset_h_n;

  // AHB-LITE PORT
  hte_ahb_slave u_ahb_slave (
    .hclk(host_clk),
    .hrst(hrst),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .decode_addr(decode_addr),
    .decode_local(decode_local),
    .decode_error(decode_error),
    .access_addr(access_addr),
    .local_write(local_write),
    .channel_write_done(channel_write_done),
    .wdata(access_wdata),
    .local_rdata(local_rdata),
    .bridge_start(bridge_start),
    .bridge_write(bridge_write),
    .bridge_done(bridge_done),
    .bridge_error(bridge_error),
    .bridge_rdata(bridge_rdata)
  );

  hte_regs u_regs (
    .hclk(host_clk),
    .hrst(hrst),
    .decode_addr(decode_addr),
    .decode_local(decode_local),
    .decode_error(decode_error),
    .access_addr(access_addr),
    .local_write(local_write),
    .channel_write_done(channel_write_done),
    .wdata(access_wdata),
    .local_rdata(local_rdata),
    .channel_in_reset(channel_in_reset),
    .status(core_status),
    .step_done_toggle(step_done_toggle),
    .clear_done_toggle(clear_done_toggle),
    .refused_toggle(refused_toggle),
    .bin(bin),
    .bin_running(bin_running),
    .bin_done(bin_done),
    .bin_refused(bin_refused),
    .bin_request(bin_request),
    .bin_request_value(bin_request_value),
    .bin_busy(bin_busy),
    .irq(irq)
  );

  // BRIDGE
  hte_cdc_bridge u_bridge (
    .hclk(host_clk),
    .hrst(hrst),
    .channel_rst(channel_reset_h),
    .hold(bin_hold),
    .start(bridge_start),
    .write(bridge_write),
    .addr(access_addr),
    .wdata(access_wdata),
    .done(bridge_done),
    .done_error(bridge_error),
    .done_rdata(bridge_rdata),
    .channel_in_reset(channel_in_reset),
    .clk(core_clk_free),
    .rst(core_rst),
    .channel_hold(channel_hold),
    .bus_req(bus_req),
    .bus_we(bus_we),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(bus_ack),
    .bus_err(bus_err),
    .bus_rdata(bus_rdata)
  );

  // BIN CONTROL
  hte_bin_ctrl u_bin_ctrl (
    .hclk(host_clk),
    .clk_rst_n(clk_rst_n),
    .test_mode(test_mode),
    .request(bin_request),
    .request_value(bin_request_value),
    .busy(bin_busy),
    .refused(bin_refused),
    .done(bin_done),
    .running(bin_running),
    .drained(core_drained),
    .hold(bin_hold),
    .sel_ack(sel_ack),
    .root_enabled(root_enabled),
    .root_enable(root_enable),
    .bin(bin)
  );

  // The bin changes only while the channel is held, so a plain synchronizer
  // gives the core a clean copy.
  hte_sync u_bin_sync (
    .clk(core_clk_free),
    .rst(1'b0),
    .d(bin),
    .q(bin_lo)
  );

  // CORE
  hte_top_core u_core (
    .clk(core_clk),
    .clk_free(core_clk_free),
    .rst(core_rst),
    .bin_lo(bin_lo),
    .bus_req(bus_req),
    .bus_we(bus_we),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(bus_ack),
    .bus_err(bus_err),
    .bus_rdata(bus_rdata),
    .status(core_status),
    .step_done_toggle(step_done_toggle),
    .clear_done_toggle(clear_done_toggle),
    .refused_toggle(refused_toggle),
    .hold(channel_hold),
    .drained(core_drained),
    .run(core_run),
    .part_run(part_run),
    .refresh_tick(refresh_tick),
    .fail_hold(fail_hold),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cmd_row_valid(cmd_row_valid),
    .cmd_row(cmd_row),
    .cmd_col_valid(cmd_col_valid),
    .cmd_col(cmd_col),
    .cmd_pc_en(cmd_pc_en),
    .cmd_row_credit(cmd_row_credit),
    .cmd_col_credit(cmd_col_credit),
    .cmd_maint_req(cmd_maint_req),
    .cmd_maint_ack(cmd_maint_ack),
    .fail_valid(fail_valid),
    .fail_lanes(fail_lanes),
    .fail_addr(fail_addr),
    .fail_seq(fail_seq),
    .part_drained(part_drained),
    .part_ready(part_ready),
    .part_error(part_error)
  );

  // SCAN
  // Chain 2k + c enters partition k here. The flow stitches its way out
  // through the top's own flops to scan_out, which it then drives.
  assign scan_out = '0;

  // PARTITIONS
  hte_channel u_ch0 (
    .clk_hi(root_hi_clk),
    .clk_lo(root_lo_clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .clk_rst_n(clk_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(partition_scan_out[0]),
    .clk_sel(bin),
    .clk_sel_ack(sel_ack[0]),
    .clk_run(part_run[0]),
    .refresh_tick(refresh_tick[0]),
    .fail_hold(fail_hold[0]),
    .cfg_req(cfg_req[0]),
    .cfg_we(cfg_we[0]),
    .cfg_addr(cfg_addr[0]),
    .cfg_wdata(cfg_wdata[0]),
    .cfg_ack(cfg_ack[0]),
    .cfg_rdata(cfg_rdata[0]),
    .cmd_row_valid(cmd_row_valid[0]),
    .cmd_row(cmd_row[0]),
    .cmd_col_valid(cmd_col_valid[0]),
    .cmd_col(cmd_col[0]),
    .cmd_pc_en(cmd_pc_en[0]),
    .cmd_row_credit(cmd_row_credit[0]),
    .cmd_col_credit(cmd_col_credit[0]),
    .cmd_maint_req(cmd_maint_req[0]),
    .cmd_maint_ack(cmd_maint_ack[0]),
    .fail_pc0_valid(fail_valid[0][0]),
    .fail_pc0_lanes(fail_lanes[0][0]),
    .fail_pc0_addr(fail_addr[0][0]),
    .fail_pc0_seq(fail_seq[0][0]),
    .fail_pc1_valid(fail_valid[0][1]),
    .fail_pc1_lanes(fail_lanes[0][1]),
    .fail_pc1_addr(fail_addr[0][1]),
    .fail_pc1_seq(fail_seq[0][1]),
    .sts_drained(part_drained[0]),
    .sts_ready(part_ready[0]),
    .sts_error(part_error[0]),
    .dfi_pc0_row_valid(dfi0_pc0_row_valid),
    .dfi_pc0_row_cmd(dfi0_pc0_row_cmd),
    .dfi_pc0_col_valid(dfi0_pc0_col_valid),
    .dfi_pc0_col_cmd(dfi0_pc0_col_cmd),
    .dfi_pc0_wrdata_en(dfi0_pc0_wrdata_en),
    .dfi_pc0_wrdata(dfi0_pc0_wrdata),
    .dfi_pc0_rddata_valid(dfi0_pc0_rddata_valid),
    .dfi_pc0_rddata(dfi0_pc0_rddata),
    .dfi_pc1_row_valid(dfi0_pc1_row_valid),
    .dfi_pc1_row_cmd(dfi0_pc1_row_cmd),
    .dfi_pc1_col_valid(dfi0_pc1_col_valid),
    .dfi_pc1_col_cmd(dfi0_pc1_col_cmd),
    .dfi_pc1_wrdata_en(dfi0_pc1_wrdata_en),
    .dfi_pc1_wrdata(dfi0_pc1_wrdata),
    .dfi_pc1_rddata_valid(dfi0_pc1_rddata_valid),
    .dfi_pc1_rddata(dfi0_pc1_rddata)
  );

  hte_channel u_ch1 (
    .clk_hi(root_hi_clk),
    .clk_lo(root_lo_clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .clk_rst_n(clk_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(partition_scan_out[1]),
    .clk_sel(bin),
    .clk_sel_ack(sel_ack[1]),
    .clk_run(part_run[1]),
    .refresh_tick(refresh_tick[1]),
    .fail_hold(fail_hold[1]),
    .cfg_req(cfg_req[1]),
    .cfg_we(cfg_we[1]),
    .cfg_addr(cfg_addr[1]),
    .cfg_wdata(cfg_wdata[1]),
    .cfg_ack(cfg_ack[1]),
    .cfg_rdata(cfg_rdata[1]),
    .cmd_row_valid(cmd_row_valid[1]),
    .cmd_row(cmd_row[1]),
    .cmd_col_valid(cmd_col_valid[1]),
    .cmd_col(cmd_col[1]),
    .cmd_pc_en(cmd_pc_en[1]),
    .cmd_row_credit(cmd_row_credit[1]),
    .cmd_col_credit(cmd_col_credit[1]),
    .cmd_maint_req(cmd_maint_req[1]),
    .cmd_maint_ack(cmd_maint_ack[1]),
    .fail_pc0_valid(fail_valid[1][0]),
    .fail_pc0_lanes(fail_lanes[1][0]),
    .fail_pc0_addr(fail_addr[1][0]),
    .fail_pc0_seq(fail_seq[1][0]),
    .fail_pc1_valid(fail_valid[1][1]),
    .fail_pc1_lanes(fail_lanes[1][1]),
    .fail_pc1_addr(fail_addr[1][1]),
    .fail_pc1_seq(fail_seq[1][1]),
    .sts_drained(part_drained[1]),
    .sts_ready(part_ready[1]),
    .sts_error(part_error[1]),
    .dfi_pc0_row_valid(dfi1_pc0_row_valid),
    .dfi_pc0_row_cmd(dfi1_pc0_row_cmd),
    .dfi_pc0_col_valid(dfi1_pc0_col_valid),
    .dfi_pc0_col_cmd(dfi1_pc0_col_cmd),
    .dfi_pc0_wrdata_en(dfi1_pc0_wrdata_en),
    .dfi_pc0_wrdata(dfi1_pc0_wrdata),
    .dfi_pc0_rddata_valid(dfi1_pc0_rddata_valid),
    .dfi_pc0_rddata(dfi1_pc0_rddata),
    .dfi_pc1_row_valid(dfi1_pc1_row_valid),
    .dfi_pc1_row_cmd(dfi1_pc1_row_cmd),
    .dfi_pc1_col_valid(dfi1_pc1_col_valid),
    .dfi_pc1_col_cmd(dfi1_pc1_col_cmd),
    .dfi_pc1_wrdata_en(dfi1_pc1_wrdata_en),
    .dfi_pc1_wrdata(dfi1_pc1_wrdata),
    .dfi_pc1_rddata_valid(dfi1_pc1_rddata_valid),
    .dfi_pc1_rddata(dfi1_pc1_rddata)
  );

  hte_channel u_ch2 (
    .clk_hi(root_hi_clk),
    .clk_lo(root_lo_clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .clk_rst_n(clk_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(partition_scan_out[2]),
    .clk_sel(bin),
    .clk_sel_ack(sel_ack[2]),
    .clk_run(part_run[2]),
    .refresh_tick(refresh_tick[2]),
    .fail_hold(fail_hold[2]),
    .cfg_req(cfg_req[2]),
    .cfg_we(cfg_we[2]),
    .cfg_addr(cfg_addr[2]),
    .cfg_wdata(cfg_wdata[2]),
    .cfg_ack(cfg_ack[2]),
    .cfg_rdata(cfg_rdata[2]),
    .cmd_row_valid(cmd_row_valid[2]),
    .cmd_row(cmd_row[2]),
    .cmd_col_valid(cmd_col_valid[2]),
    .cmd_col(cmd_col[2]),
    .cmd_pc_en(cmd_pc_en[2]),
    .cmd_row_credit(cmd_row_credit[2]),
    .cmd_col_credit(cmd_col_credit[2]),
    .cmd_maint_req(cmd_maint_req[2]),
    .cmd_maint_ack(cmd_maint_ack[2]),
    .fail_pc0_valid(fail_valid[2][0]),
    .fail_pc0_lanes(fail_lanes[2][0]),
    .fail_pc0_addr(fail_addr[2][0]),
    .fail_pc0_seq(fail_seq[2][0]),
    .fail_pc1_valid(fail_valid[2][1]),
    .fail_pc1_lanes(fail_lanes[2][1]),
    .fail_pc1_addr(fail_addr[2][1]),
    .fail_pc1_seq(fail_seq[2][1]),
    .sts_drained(part_drained[2]),
    .sts_ready(part_ready[2]),
    .sts_error(part_error[2]),
    .dfi_pc0_row_valid(dfi2_pc0_row_valid),
    .dfi_pc0_row_cmd(dfi2_pc0_row_cmd),
    .dfi_pc0_col_valid(dfi2_pc0_col_valid),
    .dfi_pc0_col_cmd(dfi2_pc0_col_cmd),
    .dfi_pc0_wrdata_en(dfi2_pc0_wrdata_en),
    .dfi_pc0_wrdata(dfi2_pc0_wrdata),
    .dfi_pc0_rddata_valid(dfi2_pc0_rddata_valid),
    .dfi_pc0_rddata(dfi2_pc0_rddata),
    .dfi_pc1_row_valid(dfi2_pc1_row_valid),
    .dfi_pc1_row_cmd(dfi2_pc1_row_cmd),
    .dfi_pc1_col_valid(dfi2_pc1_col_valid),
    .dfi_pc1_col_cmd(dfi2_pc1_col_cmd),
    .dfi_pc1_wrdata_en(dfi2_pc1_wrdata_en),
    .dfi_pc1_wrdata(dfi2_pc1_wrdata),
    .dfi_pc1_rddata_valid(dfi2_pc1_rddata_valid),
    .dfi_pc1_rddata(dfi2_pc1_rddata)
  );

  hte_channel u_ch3 (
    .clk_hi(root_hi_clk),
    .clk_lo(root_lo_clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .clk_rst_n(clk_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(partition_scan_out[3]),
    .clk_sel(bin),
    .clk_sel_ack(sel_ack[3]),
    .clk_run(part_run[3]),
    .refresh_tick(refresh_tick[3]),
    .fail_hold(fail_hold[3]),
    .cfg_req(cfg_req[3]),
    .cfg_we(cfg_we[3]),
    .cfg_addr(cfg_addr[3]),
    .cfg_wdata(cfg_wdata[3]),
    .cfg_ack(cfg_ack[3]),
    .cfg_rdata(cfg_rdata[3]),
    .cmd_row_valid(cmd_row_valid[3]),
    .cmd_row(cmd_row[3]),
    .cmd_col_valid(cmd_col_valid[3]),
    .cmd_col(cmd_col[3]),
    .cmd_pc_en(cmd_pc_en[3]),
    .cmd_row_credit(cmd_row_credit[3]),
    .cmd_col_credit(cmd_col_credit[3]),
    .cmd_maint_req(cmd_maint_req[3]),
    .cmd_maint_ack(cmd_maint_ack[3]),
    .fail_pc0_valid(fail_valid[3][0]),
    .fail_pc0_lanes(fail_lanes[3][0]),
    .fail_pc0_addr(fail_addr[3][0]),
    .fail_pc0_seq(fail_seq[3][0]),
    .fail_pc1_valid(fail_valid[3][1]),
    .fail_pc1_lanes(fail_lanes[3][1]),
    .fail_pc1_addr(fail_addr[3][1]),
    .fail_pc1_seq(fail_seq[3][1]),
    .sts_drained(part_drained[3]),
    .sts_ready(part_ready[3]),
    .sts_error(part_error[3]),
    .dfi_pc0_row_valid(dfi3_pc0_row_valid),
    .dfi_pc0_row_cmd(dfi3_pc0_row_cmd),
    .dfi_pc0_col_valid(dfi3_pc0_col_valid),
    .dfi_pc0_col_cmd(dfi3_pc0_col_cmd),
    .dfi_pc0_wrdata_en(dfi3_pc0_wrdata_en),
    .dfi_pc0_wrdata(dfi3_pc0_wrdata),
    .dfi_pc0_rddata_valid(dfi3_pc0_rddata_valid),
    .dfi_pc0_rddata(dfi3_pc0_rddata),
    .dfi_pc1_row_valid(dfi3_pc1_row_valid),
    .dfi_pc1_row_cmd(dfi3_pc1_row_cmd),
    .dfi_pc1_col_valid(dfi3_pc1_col_valid),
    .dfi_pc1_col_cmd(dfi3_pc1_col_cmd),
    .dfi_pc1_wrdata_en(dfi3_pc1_wrdata_en),
    .dfi_pc1_wrdata(dfi3_pc1_wrdata),
    .dfi_pc1_rddata_valid(dfi3_pc1_rddata_valid),
    .dfi_pc1_rddata(dfi3_pc1_rddata)
  );

  hte_channel u_ch4 (
    .clk_hi(root_hi_clk),
    .clk_lo(root_lo_clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .clk_rst_n(clk_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(partition_scan_out[4]),
    .clk_sel(bin),
    .clk_sel_ack(sel_ack[4]),
    .clk_run(part_run[4]),
    .refresh_tick(refresh_tick[4]),
    .fail_hold(fail_hold[4]),
    .cfg_req(cfg_req[4]),
    .cfg_we(cfg_we[4]),
    .cfg_addr(cfg_addr[4]),
    .cfg_wdata(cfg_wdata[4]),
    .cfg_ack(cfg_ack[4]),
    .cfg_rdata(cfg_rdata[4]),
    .cmd_row_valid(cmd_row_valid[4]),
    .cmd_row(cmd_row[4]),
    .cmd_col_valid(cmd_col_valid[4]),
    .cmd_col(cmd_col[4]),
    .cmd_pc_en(cmd_pc_en[4]),
    .cmd_row_credit(cmd_row_credit[4]),
    .cmd_col_credit(cmd_col_credit[4]),
    .cmd_maint_req(cmd_maint_req[4]),
    .cmd_maint_ack(cmd_maint_ack[4]),
    .fail_pc0_valid(fail_valid[4][0]),
    .fail_pc0_lanes(fail_lanes[4][0]),
    .fail_pc0_addr(fail_addr[4][0]),
    .fail_pc0_seq(fail_seq[4][0]),
    .fail_pc1_valid(fail_valid[4][1]),
    .fail_pc1_lanes(fail_lanes[4][1]),
    .fail_pc1_addr(fail_addr[4][1]),
    .fail_pc1_seq(fail_seq[4][1]),
    .sts_drained(part_drained[4]),
    .sts_ready(part_ready[4]),
    .sts_error(part_error[4]),
    .dfi_pc0_row_valid(dfi4_pc0_row_valid),
    .dfi_pc0_row_cmd(dfi4_pc0_row_cmd),
    .dfi_pc0_col_valid(dfi4_pc0_col_valid),
    .dfi_pc0_col_cmd(dfi4_pc0_col_cmd),
    .dfi_pc0_wrdata_en(dfi4_pc0_wrdata_en),
    .dfi_pc0_wrdata(dfi4_pc0_wrdata),
    .dfi_pc0_rddata_valid(dfi4_pc0_rddata_valid),
    .dfi_pc0_rddata(dfi4_pc0_rddata),
    .dfi_pc1_row_valid(dfi4_pc1_row_valid),
    .dfi_pc1_row_cmd(dfi4_pc1_row_cmd),
    .dfi_pc1_col_valid(dfi4_pc1_col_valid),
    .dfi_pc1_col_cmd(dfi4_pc1_col_cmd),
    .dfi_pc1_wrdata_en(dfi4_pc1_wrdata_en),
    .dfi_pc1_wrdata(dfi4_pc1_wrdata),
    .dfi_pc1_rddata_valid(dfi4_pc1_rddata_valid),
    .dfi_pc1_rddata(dfi4_pc1_rddata)
  );

  hte_channel u_ch5 (
    .clk_hi(root_hi_clk),
    .clk_lo(root_lo_clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .clk_rst_n(clk_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(partition_scan_out[5]),
    .clk_sel(bin),
    .clk_sel_ack(sel_ack[5]),
    .clk_run(part_run[5]),
    .refresh_tick(refresh_tick[5]),
    .fail_hold(fail_hold[5]),
    .cfg_req(cfg_req[5]),
    .cfg_we(cfg_we[5]),
    .cfg_addr(cfg_addr[5]),
    .cfg_wdata(cfg_wdata[5]),
    .cfg_ack(cfg_ack[5]),
    .cfg_rdata(cfg_rdata[5]),
    .cmd_row_valid(cmd_row_valid[5]),
    .cmd_row(cmd_row[5]),
    .cmd_col_valid(cmd_col_valid[5]),
    .cmd_col(cmd_col[5]),
    .cmd_pc_en(cmd_pc_en[5]),
    .cmd_row_credit(cmd_row_credit[5]),
    .cmd_col_credit(cmd_col_credit[5]),
    .cmd_maint_req(cmd_maint_req[5]),
    .cmd_maint_ack(cmd_maint_ack[5]),
    .fail_pc0_valid(fail_valid[5][0]),
    .fail_pc0_lanes(fail_lanes[5][0]),
    .fail_pc0_addr(fail_addr[5][0]),
    .fail_pc0_seq(fail_seq[5][0]),
    .fail_pc1_valid(fail_valid[5][1]),
    .fail_pc1_lanes(fail_lanes[5][1]),
    .fail_pc1_addr(fail_addr[5][1]),
    .fail_pc1_seq(fail_seq[5][1]),
    .sts_drained(part_drained[5]),
    .sts_ready(part_ready[5]),
    .sts_error(part_error[5]),
    .dfi_pc0_row_valid(dfi5_pc0_row_valid),
    .dfi_pc0_row_cmd(dfi5_pc0_row_cmd),
    .dfi_pc0_col_valid(dfi5_pc0_col_valid),
    .dfi_pc0_col_cmd(dfi5_pc0_col_cmd),
    .dfi_pc0_wrdata_en(dfi5_pc0_wrdata_en),
    .dfi_pc0_wrdata(dfi5_pc0_wrdata),
    .dfi_pc0_rddata_valid(dfi5_pc0_rddata_valid),
    .dfi_pc0_rddata(dfi5_pc0_rddata),
    .dfi_pc1_row_valid(dfi5_pc1_row_valid),
    .dfi_pc1_row_cmd(dfi5_pc1_row_cmd),
    .dfi_pc1_col_valid(dfi5_pc1_col_valid),
    .dfi_pc1_col_cmd(dfi5_pc1_col_cmd),
    .dfi_pc1_wrdata_en(dfi5_pc1_wrdata_en),
    .dfi_pc1_wrdata(dfi5_pc1_wrdata),
    .dfi_pc1_rddata_valid(dfi5_pc1_rddata_valid),
    .dfi_pc1_rddata(dfi5_pc1_rddata)
  );

  hte_channel u_ch6 (
    .clk_hi(root_hi_clk),
    .clk_lo(root_lo_clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .clk_rst_n(clk_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(partition_scan_out[6]),
    .clk_sel(bin),
    .clk_sel_ack(sel_ack[6]),
    .clk_run(part_run[6]),
    .refresh_tick(refresh_tick[6]),
    .fail_hold(fail_hold[6]),
    .cfg_req(cfg_req[6]),
    .cfg_we(cfg_we[6]),
    .cfg_addr(cfg_addr[6]),
    .cfg_wdata(cfg_wdata[6]),
    .cfg_ack(cfg_ack[6]),
    .cfg_rdata(cfg_rdata[6]),
    .cmd_row_valid(cmd_row_valid[6]),
    .cmd_row(cmd_row[6]),
    .cmd_col_valid(cmd_col_valid[6]),
    .cmd_col(cmd_col[6]),
    .cmd_pc_en(cmd_pc_en[6]),
    .cmd_row_credit(cmd_row_credit[6]),
    .cmd_col_credit(cmd_col_credit[6]),
    .cmd_maint_req(cmd_maint_req[6]),
    .cmd_maint_ack(cmd_maint_ack[6]),
    .fail_pc0_valid(fail_valid[6][0]),
    .fail_pc0_lanes(fail_lanes[6][0]),
    .fail_pc0_addr(fail_addr[6][0]),
    .fail_pc0_seq(fail_seq[6][0]),
    .fail_pc1_valid(fail_valid[6][1]),
    .fail_pc1_lanes(fail_lanes[6][1]),
    .fail_pc1_addr(fail_addr[6][1]),
    .fail_pc1_seq(fail_seq[6][1]),
    .sts_drained(part_drained[6]),
    .sts_ready(part_ready[6]),
    .sts_error(part_error[6]),
    .dfi_pc0_row_valid(dfi6_pc0_row_valid),
    .dfi_pc0_row_cmd(dfi6_pc0_row_cmd),
    .dfi_pc0_col_valid(dfi6_pc0_col_valid),
    .dfi_pc0_col_cmd(dfi6_pc0_col_cmd),
    .dfi_pc0_wrdata_en(dfi6_pc0_wrdata_en),
    .dfi_pc0_wrdata(dfi6_pc0_wrdata),
    .dfi_pc0_rddata_valid(dfi6_pc0_rddata_valid),
    .dfi_pc0_rddata(dfi6_pc0_rddata),
    .dfi_pc1_row_valid(dfi6_pc1_row_valid),
    .dfi_pc1_row_cmd(dfi6_pc1_row_cmd),
    .dfi_pc1_col_valid(dfi6_pc1_col_valid),
    .dfi_pc1_col_cmd(dfi6_pc1_col_cmd),
    .dfi_pc1_wrdata_en(dfi6_pc1_wrdata_en),
    .dfi_pc1_wrdata(dfi6_pc1_wrdata),
    .dfi_pc1_rddata_valid(dfi6_pc1_rddata_valid),
    .dfi_pc1_rddata(dfi6_pc1_rddata)
  );

  hte_channel u_ch7 (
    .clk_hi(root_hi_clk),
    .clk_lo(root_lo_clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .clk_rst_n(clk_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(partition_scan_out[7]),
    .clk_sel(bin),
    .clk_sel_ack(sel_ack[7]),
    .clk_run(part_run[7]),
    .refresh_tick(refresh_tick[7]),
    .fail_hold(fail_hold[7]),
    .cfg_req(cfg_req[7]),
    .cfg_we(cfg_we[7]),
    .cfg_addr(cfg_addr[7]),
    .cfg_wdata(cfg_wdata[7]),
    .cfg_ack(cfg_ack[7]),
    .cfg_rdata(cfg_rdata[7]),
    .cmd_row_valid(cmd_row_valid[7]),
    .cmd_row(cmd_row[7]),
    .cmd_col_valid(cmd_col_valid[7]),
    .cmd_col(cmd_col[7]),
    .cmd_pc_en(cmd_pc_en[7]),
    .cmd_row_credit(cmd_row_credit[7]),
    .cmd_col_credit(cmd_col_credit[7]),
    .cmd_maint_req(cmd_maint_req[7]),
    .cmd_maint_ack(cmd_maint_ack[7]),
    .fail_pc0_valid(fail_valid[7][0]),
    .fail_pc0_lanes(fail_lanes[7][0]),
    .fail_pc0_addr(fail_addr[7][0]),
    .fail_pc0_seq(fail_seq[7][0]),
    .fail_pc1_valid(fail_valid[7][1]),
    .fail_pc1_lanes(fail_lanes[7][1]),
    .fail_pc1_addr(fail_addr[7][1]),
    .fail_pc1_seq(fail_seq[7][1]),
    .sts_drained(part_drained[7]),
    .sts_ready(part_ready[7]),
    .sts_error(part_error[7]),
    .dfi_pc0_row_valid(dfi7_pc0_row_valid),
    .dfi_pc0_row_cmd(dfi7_pc0_row_cmd),
    .dfi_pc0_col_valid(dfi7_pc0_col_valid),
    .dfi_pc0_col_cmd(dfi7_pc0_col_cmd),
    .dfi_pc0_wrdata_en(dfi7_pc0_wrdata_en),
    .dfi_pc0_wrdata(dfi7_pc0_wrdata),
    .dfi_pc0_rddata_valid(dfi7_pc0_rddata_valid),
    .dfi_pc0_rddata(dfi7_pc0_rddata),
    .dfi_pc1_row_valid(dfi7_pc1_row_valid),
    .dfi_pc1_row_cmd(dfi7_pc1_row_cmd),
    .dfi_pc1_col_valid(dfi7_pc1_col_valid),
    .dfi_pc1_col_cmd(dfi7_pc1_col_cmd),
    .dfi_pc1_wrdata_en(dfi7_pc1_wrdata_en),
    .dfi_pc1_wrdata(dfi7_pc1_wrdata),
    .dfi_pc1_rddata_valid(dfi7_pc1_rddata_valid),
    .dfi_pc1_rddata(dfi7_pc1_rddata)
  );

endmodule
