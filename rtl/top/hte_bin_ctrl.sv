// Speed-bin switch and the clock control that it owns.
module hte_bin_ctrl (
  input  logic hclk,
  input  logic clk_rst_n,           // engine reset
  input  logic test_mode,

  // REQUEST
  input  logic request,             // BIN write, one cycle
  input  logic request_value,
  input  logic busy,                // step, flush, clear or channel reset
  output logic refused,             // one cycle
  output logic done,                // one cycle
  output logic running,

  // CHANNEL DOMAIN
  input  logic drained,             // given only while the channel side sees the hold
  output logic hold,

  // CLOCKS
  input  logic [8:0] sel_ack,       // eight partitions and the top
  input  logic [1:0] root_enabled,  // index 0 clk_hi, 1 clk_lo, each in its own domain
  output logic [1:0] root_enable,
  output logic bin                  // clk_sel of all nine muxes
);

  typedef enum logic [2:0] {
    INIT,
    INIT_CLOSE,
    IDLE,
    DRAIN,
    OPEN,
    SELECT,
    CLOSE,
    RELEASE
  } state_t;

  state_t state;
  logic ctrl_rst_n;
  logic drained_seen;
  logic [8:0] sel_ack_seen;
  logic [1:0] root_enabled_seen;
  logic all_selected;
  logic test_mode_seen;
  logic advance;

  // ENGINE RESET RELEASE
  hte_rst_sync u_rst_sync (
    .clk(hclk),
    .rst_n_in(clk_rst_n),
    .rst_n_out(ctrl_rst_n)
  );

  // SYNCHRONIZERS
  hte_ctrl_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_drained_sync (
    .clk(hclk),
    .rst_n(ctrl_rst_n),
    .d(drained),
    .q(drained_seen)
  );

  hte_ctrl_sync #(
    .WIDTH(9),
    .RESET_VALUE(9'd0)
  ) u_sel_ack_sync (
    .clk(hclk),
    .rst_n(ctrl_rst_n),
    .d(sel_ack),
    .q(sel_ack_seen)
  );

  hte_ctrl_sync #(
    .WIDTH(2),
    .RESET_VALUE(2'b11)
  ) u_root_sync (
    .clk(hclk),
    .rst_n(ctrl_rst_n),
    .d(root_enabled),
    .q(root_enabled_seen)
  );

  assign all_selected = sel_ack_seen == {9{bin}};
  assign running = state != IDLE;

  // SCAN MODES
  // The sequence stands still in the scan modes, where its inputs follow the
  // shifted chains and its own flops are not on a chain. test_mode also
  // switches this clock to scan_clk, so it is taken through a synchronizer
  // to keep the mode change and the clock change apart.
  hte_ctrl_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_test_mode_sync (
    .clk(hclk),
    .rst_n(ctrl_rst_n),
    .d(test_mode),
    .q(test_mode_seen)
  );

  assign advance = !test_mode_seen;

  // SEQUENCE

  always_ff @(posedge hclk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      state <= INIT;
      bin <= 1'b0;
      root_enable <= 2'b11;
      hold <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
    end else begin
      done <= 1'b0;
      refused <= request && (busy || running);
      if (advance) begin
        case (state)
          INIT: begin
            if (all_selected) begin
              root_enable[!bin] <= 1'b0;
              state <= INIT_CLOSE;
            end
          end
          INIT_CLOSE: begin
            if (!root_enabled_seen[!bin]) begin
              state <= IDLE;
            end
          end
          IDLE: begin
            if (request && !busy && request_value != bin) begin
              hold <= 1'b1;
              state <= DRAIN;
            end
          end
          DRAIN: begin
            if (drained_seen) begin
              root_enable[!bin] <= 1'b1;
              state <= OPEN;
            end
          end
          OPEN: begin
            if (root_enabled_seen[!bin]) begin
              bin <= !bin;
              state <= SELECT;
            end
          end
          SELECT: begin
            if (all_selected) begin
              root_enable[!bin] <= 1'b0;
              state <= CLOSE;
            end
          end
          CLOSE: begin
            if (!root_enabled_seen[!bin]) begin
              hold <= 1'b0;
              state <= RELEASE;
            end
          end

          // The channel reports drained only while it sees the hold, so the
          // next switch cannot start on the level left over from this one.
          RELEASE: begin
            if (!drained_seen) begin
              done <= 1'b1;
              state <= IDLE;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

endmodule
