// AHB-Lite slave of the register port.
module hte_ahb_slave (
  input  logic hclk,
  input  logic hrst,
  input  logic hresetn,                     // raw, for the sequence state only

  // AHB-LITE
  input  logic ahb_hsel,
  input  logic [15:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] ahb_htrans,            // SEQ and NONSEQ are taken alike
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,

  // HCLK REGISTERS
  output logic [15:0] decode_addr,          // address phase
  input  logic decode_local,
  input  logic decode_error,
  output logic [15:0] access_addr,          // data phase
  output logic local_write,                 // one cycle, with wdata
  output logic channel_write_done,          // a bridge write answered OKAY, with wdata
  output logic [31:0] wdata,
  input  logic [31:0] local_rdata,

  // BRIDGE
  output logic bridge_start,
  output logic bridge_write,
  input  logic bridge_done,
  input  logic bridge_error,
  input  logic [31:0] bridge_rdata
);

  typedef enum logic [2:0] {
    READY,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND,
    HELD
  } state_t;

  typedef enum logic [1:0] {
    KIND_LOCAL,
    KIND_BRIDGE,
    KIND_ERROR
  } kind_t;

  state_t state;
  kind_t kind;
  kind_t access_kind;
  logic accept;
  logic access_write;
  logic access_local;

  // ADDRESS PHASE
  assign decode_addr = ahb_haddr;
  assign accept = ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hreadyout;

  always_comb begin
    if (ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'b00 || decode_error) begin
      kind = KIND_ERROR;
    end else if (decode_local) begin
      kind = KIND_LOCAL;
    end else begin
      kind = KIND_BRIDGE;
    end
  end

  always_ff @(posedge hclk) begin
    if (accept) begin
      access_addr <= ahb_haddr;
      access_write <= ahb_hwrite;
      access_kind <= kind;
    end
  end

  // SEQUENCE
  // A transfer that arrives while the reset synchronizer is still releasing
  // (the master left reset first) is held with HREADYOUT low and served once
  // the slave is out of reset. The raw hresetn clears the state, because the
  // synchronized reset alone cannot tell a held transfer from a power-up
  // state, and a transfer seen while it is low is dropped. When it rises the
  // master is still in reset and the state is READY either way, so its
  // timing against hclk does not matter.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= READY;
    end else if (hrst) begin
      if (accept || state == HELD) begin
        state <= HELD;
      end else begin
        state <= READY;
      end
    end else begin
      case (state)
        READY, ERROR_SECOND: begin
          state <= READY;
          if (accept && kind != KIND_LOCAL) begin
            state <= kind == KIND_BRIDGE ? WAIT : ERROR_FIRST;
          end
        end
        HELD: begin
          case (access_kind)
            KIND_LOCAL: state <= READY;
            KIND_BRIDGE: state <= WAIT;
            default: state <= ERROR_FIRST;
          endcase
        end
        WAIT: begin
          if (bridge_done) begin
            state <= bridge_error ? ERROR_FIRST : READY;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end
        default: begin
          state <= READY;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    bridge_start <= 1'b0;
    access_local <= 1'b0;
    if (!hrst) begin
      if (state == HELD) begin
        access_local <= access_kind == KIND_LOCAL;
        bridge_start <= access_kind == KIND_BRIDGE;
      end else if (accept) begin
        access_local <= kind == KIND_LOCAL;
        bridge_start <= kind == KIND_BRIDGE;
      end
    end
  end

  // DATA PHASE
  assign ahb_hreadyout = state == READY || state == ERROR_SECOND;
  assign ahb_hresp = state == ERROR_FIRST || state == ERROR_SECOND;
  assign ahb_hrdata = ahb_hresp ? '0 : (access_local ? local_rdata : bridge_rdata);

  assign wdata = ahb_hwdata;
  assign local_write = access_local && access_write;
  assign channel_write_done = state == WAIT && bridge_done && !bridge_error && access_write;
  assign bridge_write = access_write;

endmodule
