// Recovery sequence after reset: precharge all, one all-bank refresh, then a read round trip.
module pc_recovery
  import hte_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic issue_row_valid,
  input  logic [ROW_OP_W-1:0] issue_row_op,
  output logic prea_req,
  output logic refab_req,
  output logic ready
);

  localparam int WAIT_W = $clog2(RL_MAX + 1);

  typedef enum logic [1:0] {
    PRECHARGE,
    REFRESH,
    DRAIN,
    DONE
  } state_t;

  state_t state;
  logic [WAIT_W-1:0] wait_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= PRECHARGE;
      wait_count <= '0;
      ready <= 1'b0;
    end else begin
      case (state)
        PRECHARGE: begin
          if (issue_row_valid && issue_row_op == ROW_PREA) begin
            state <= REFRESH;
          end
        end
        REFRESH: begin
          if (issue_row_valid && issue_row_op == ROW_REFAB) begin
            state <= DRAIN;
            wait_count <= WAIT_W'(RL_MAX - 1);
          end
        end
        DRAIN: begin
          if (wait_count == '0) begin
            state <= DONE;
            ready <= 1'b1;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end
        default: begin
          ready <= 1'b1;
        end
      endcase
    end
  end

  assign prea_req = state == PRECHARGE;
  assign refab_req = state == REFRESH;

endmodule
