// Two-phase register-access bridge between hclk and the channel clock.
module hte_cdc_bridge (
  // HCLK SIDE
  input  logic hclk,
  input  logic hrst,
  input  logic channel_rst,          // rst_n through a reset synchronizer on hclk
  input  logic hold,                 // bin switch running, taken on the channel side
  input  logic start,                // one cycle, first cycle of the data phase
  input  logic write,
  input  logic [15:0] addr,
  input  logic [31:0] wdata,         // stable through the data phase
  output logic done,                 // one cycle
  output logic done_error,
  output logic [31:0] done_rdata,    // held until the next done
  output logic channel_in_reset,

  // CHANNEL SIDE
  input  logic clk,                  // free-running branch of the top's mux
  input  logic rst,
  output logic channel_hold,
  output logic bus_req,
  output logic bus_we,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic bus_ack,
  input  logic bus_err,
  input  logic [31:0] bus_rdata
);

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_PENDING,
    HOST_REQUEST
  } host_state_t;

  typedef enum logic [1:0] {
    CHANNEL_DRAIN,
    CHANNEL_IDLE,
    CHANNEL_BUSY
  } channel_state_t;

  host_state_t host_state;
  logic request;                     // request phase, toggles once per transfer
  logic request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic acknowledge_seen;
  logic blocked_seen;
  logic blocked_taken;               // the block as seen after the channel reset, with the request phase cleared
  logic launch;
  logic complete;

  channel_state_t channel_state;
  logic acknowledge;                 // acknowledge phase, follows the request phase
  logic blocked;
  logic request_seen;
  logic blocked_echo;
  logic blocked_echo_delayed;
  logic echo_low_seen;               // the echo has read 0 since the channel reset
  logic accept;
  logic response_error;
  logic [31:0] response_rdata;

  // HCLK SIDE SYNCHRONIZERS
  // Neither synchronizer is reset, so after hresetn alone the hclk side sees
  // the channel side's true state before it launches again.
  hte_sync u_acknowledge_sync (
    .clk(hclk),
    .rst(1'b0),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  hte_sync u_blocked_sync (
    .clk(hclk),
    .rst(1'b0),
    .d(blocked),
    .q(blocked_seen)
  );

  assign channel_in_reset = blocked_seen;

  // HCLK SIDE CONTROL
  assign launch = host_state == HOST_PENDING && !channel_in_reset && request == acknowledge_seen;
  assign complete = host_state == HOST_REQUEST && !channel_in_reset && request == acknowledge_seen;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      host_state <= HOST_IDLE;
      done <= 1'b0;
      done_error <= 1'b0;
    end else begin
      done <= 1'b0;
      case (host_state)
        HOST_IDLE: begin
          if (start) begin
            host_state <= HOST_PENDING;
          end
        end
        HOST_PENDING: begin
          if (channel_in_reset) begin
            done <= 1'b1;
            done_error <= 1'b1;
            host_state <= HOST_IDLE;
          end else if (launch) begin
            host_state <= HOST_REQUEST;
          end
        end
        HOST_REQUEST: begin
          if (channel_in_reset) begin
            done <= 1'b1;
            done_error <= 1'b1;
            host_state <= HOST_IDLE;
          end else if (complete) begin
            done <= 1'b1;
            done_error <= response_error;
            host_state <= HOST_IDLE;
          end
        end
        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

  // REQUEST PHASE
  // Only a channel reset brings the phase to a known value. It is cleared in
  // every cycle in which the hclk side sees the channel side blocked, and the
  // channel side takes it over only after blocked_taken, which rises in the
  // same cycle as the last clear, has come back. No reset of the hclk side
  // changes the phase, so hresetn alone, before, during or after a channel
  // reset, starts no transfer, and a transfer already launched completes on
  // the channel side and its answer is recognized and dropped.
  always_ff @(posedge hclk) begin
    if (channel_in_reset) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= !request;
    end
  end

  // ECHO OF THE BLOCK
  // channel_rst is set from the fall of rst_n, however short its pulse, until
  // two hclk edges after its rise, and holds blocked_taken at 0 meanwhile, for
  // at least one whole hclk cycle after the channel side has left its reset.
  // Once channel_rst has fallen, blocked_seen only carries samples taken
  // after the reset's assertion, so blocked_taken rises again only on the
  // block of the latest reset, with the request phase cleared in that cycle.
  always_ff @(posedge hclk) begin
    if (channel_rst) begin
      blocked_taken <= 1'b0;
    end else begin
      blocked_taken <= blocked_seen;
    end
  end

  // HCLK SIDE DATA
  always_ff @(posedge hclk) begin
    if (launch) begin
      request_write <= write;
      request_addr <= addr;
      request_wdata <= wdata;
    end
    if (complete) begin
      done_rdata <= response_rdata;
    end
  end

  // CHANNEL SIDE SYNCHRONIZERS
  hte_sync u_request_sync (
    .clk(clk),
    .rst(1'b0),
    .d(request),
    .q(request_seen)
  );

  hte_sync u_echo_sync (
    .clk(clk),
    .rst(1'b0),
    .d(blocked_taken),
    .q(blocked_echo)
  );

  // The hold reads as set through a channel reset, so no run enable can rise
  // in the cycles after a reset that lands during a bin switch.
  hte_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_hold_sync (
    .clk(clk),
    .rst(rst),
    .d(hold),
    .q(channel_hold)
  );

  // CHANNEL SIDE CONTROL
  // After a channel reset the side stays blocked until the hclk side has seen
  // the block and cleared the request phase, then takes the phase without
  // running it. It leaves the drain only on an echo that rises after it has
  // read the echo low since the reset, so an echo left from an earlier block
  // is never taken for the present one (the echo's synchronizer is not reset,
  // so every value it shows is a sample). The extra cycle covers the last
  // clear of the phase, which changes in the same hclk cycle as blocked_taken
  // and whose synchronizer may resolve one cycle later.
  // The acknowledge phase is kept through the reset and changes only with
  // that copy, because the hclk side may see it before the block and would
  // then take the reset for an answer.
  assign accept = channel_state == CHANNEL_IDLE && request_seen != acknowledge && !channel_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      channel_state <= CHANNEL_DRAIN;
      blocked <= 1'b1;
      blocked_echo_delayed <= 1'b0;
      echo_low_seen <= 1'b0;
      bus_req <= 1'b0;
    end else begin
      bus_req <= accept;
      blocked_echo_delayed <= blocked_echo;
      if (!blocked_echo) begin
        echo_low_seen <= 1'b1;
      end
      case (channel_state)
        CHANNEL_DRAIN: begin
          if (echo_low_seen && blocked_echo_delayed) begin
            acknowledge <= request_seen;
            blocked <= 1'b0;
            channel_state <= CHANNEL_IDLE;
          end
        end
        CHANNEL_IDLE: begin
          if (accept) begin
            channel_state <= CHANNEL_BUSY;
          end
        end
        CHANNEL_BUSY: begin
          if (bus_ack) begin
            acknowledge <= !acknowledge;
            channel_state <= CHANNEL_IDLE;
          end
        end
        default: begin
          channel_state <= CHANNEL_IDLE;
        end
      endcase
    end
  end

  // CHANNEL SIDE DATA
  always_ff @(posedge clk) begin
    if (accept) begin
      bus_we <= request_write;
      bus_addr <= request_addr;
      bus_wdata <= request_wdata;
    end
    if (channel_state == CHANNEL_BUSY && bus_ack) begin
      response_error <= bus_err;
      response_rdata <= bus_rdata;
    end
  end

endmodule
