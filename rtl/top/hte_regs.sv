// ID, STATUS, IRQ and BIN registers, the interrupt and the address decode for immediate errors, on hclk.
module hte_regs (
  input  logic hclk,
  input  logic hrst,

  // ACCESS FROM THE SLAVE
  input  logic [15:0] decode_addr,
  output logic decode_local,
  output logic decode_error,                // answered ERROR at once, without the bridge
  input  logic [15:0] access_addr,
  input  logic local_write,
  input  logic channel_write_done,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] local_rdata,

  // CHANNEL DOMAIN
  input  logic channel_in_reset,            // hclk domain, from the bridge
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0] status,                // bits 5, 7 and 8 are made on this side
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic step_done_toggle,
  input  logic clear_done_toggle,
  input  logic refused_toggle,

  // BIN CONTROL
  input  logic bin,
  input  logic bin_running,
  input  logic bin_done,
  input  logic bin_refused,
  output logic bin_request,
  output logic bin_request_value,
  output logic bin_busy,

  output logic irq
);

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_CONFIG = 16'h0008;
  localparam logic [15:0] ADDR_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_IRQ = 16'h0010;
  localparam logic [15:0] ADDR_BIN = 16'h0014;
  localparam logic [31:0] ID_VALUE = 32'h4854_4531;

  localparam logic [15:0] ADDR_LAST_LOW = 16'h0030;

  localparam int STATUS_STEP_ACTIVE = 0;
  localparam int STATUS_FLUSH_OR_CLEAR = 3;
  localparam int STATUS_BITMAP_BUSY = 4;
  localparam int STATUS_REFUSED = 9;

  localparam int IRQ_STEP_DONE = 0;
  localparam int IRQ_CLEAR_DONE = 1;
  localparam int IRQ_BIN_DONE = 2;
  localparam int IRQ_REFUSED = 3;

  logic [6:0] status_seen;
  logic [6:0] status_previous;
  logic [9:0] channel_status;
  logic [2:0] toggle_seen;
  logic [2:0] toggle_previous;
  logic [2:0] toggle_before;
  logic [2:0] channel_event;
  logic [3:0] irq_pending;
  logic [3:0] irq_next;
  logic irq_enable;
  logic irq_enable_next;
  logic program_copy;
  logic running_copy;
  logic ctrl_request_done;
  logic bin_refused_last;
  logic channel_refusal_hidden;
  logic [9:0] status_word;
  logic in_low;
  logic in_overflow;
  logic in_range;
  logic in_cfg;
  logic in_program;
  logic in_bitmap;
  logic mapped;

  // DECODE
  assign decode_local = decode_addr == ADDR_ID
                     || decode_addr == ADDR_STATUS
                     || decode_addr == ADDR_IRQ
                     || decode_addr == ADDR_BIN;

  assign in_low = decode_addr[15:6] == 10'd0 && decode_addr[5:0] <= ADDR_LAST_LOW[5:0];
  assign in_overflow = decode_addr[15:6] == 10'd1;
  assign in_range = decode_addr[15:6] == 10'd4;
  assign in_cfg = decode_addr[15:13] == 3'b001;
  assign in_program = decode_addr[15:12] == 4'h4;
  assign in_bitmap = decode_addr[15];
  assign mapped = in_low || in_overflow || in_range || in_cfg || in_program || in_bitmap;

  // The channel side refuses the same accesses after the bridge's wait
  // states. It still does so for an access in the first cycles of a step,
  // before the step's status has reached this side.
  assign decode_error = !mapped
                     || (in_bitmap && channel_status[STATUS_BITMAP_BUSY])
                     || (in_program && channel_status[STATUS_STEP_ACTIVE] && decode_addr[11] == running_copy);

  // CHANNEL STATUS
  // The levels are taken one register after the synchronizer, as the event
  // toggles are, so the channel reset that clears them is always seen first
  // and STATUS[0], [3] and [4] cannot fall before STATUS[5] rises.
  hte_sync #(
    .WIDTH(7)
  ) u_status_sync (
    .clk(hclk),
    .rst(1'b0),
    .d({status[9], status[6], status[4:0]}),
    .q(status_seen)
  );

  always_ff @(posedge hclk) begin
    status_previous <= status_seen;
  end

  always_comb begin
    channel_status = '0;
    if (!channel_in_reset) begin
      channel_status[4:0] = status_previous[4:0];
      channel_status[6] = status_previous[5];
      channel_status[9] = status_previous[6];
    end
  end

  // CHANNEL EVENTS
  // Edges are taken one register after the synchronizer, so the channel
  // reset, which also clears the toggles, is always seen first and its edges
  // raise nothing.
  hte_sync #(
    .WIDTH(3)
  ) u_toggle_sync (
    .clk(hclk),
    .rst(1'b0),
    .d({refused_toggle, clear_done_toggle, step_done_toggle}),
    .q(toggle_seen)
  );

  always_ff @(posedge hclk) begin
    toggle_previous <= toggle_seen;
    toggle_before <= toggle_previous;
  end

  assign channel_event = channel_in_reset ? '0 : toggle_previous ^ toggle_before;

  // IRQ
  always_comb begin
    irq_next = irq_pending;
    if (local_write && access_addr == ADDR_IRQ) begin
      irq_next = irq_pending & ~wdata[3:0];
    end
    irq_next[IRQ_STEP_DONE] = irq_next[IRQ_STEP_DONE] | channel_event[0];
    irq_next[IRQ_CLEAR_DONE] = irq_next[IRQ_CLEAR_DONE] | channel_event[1];
    irq_next[IRQ_BIN_DONE] = irq_next[IRQ_BIN_DONE] | bin_done;
    irq_next[IRQ_REFUSED] = irq_next[IRQ_REFUSED] | channel_event[2] | bin_refused;
  end

  always_ff @(posedge hclk) begin
    if (hrst) begin
      irq_pending <= '0;
      irq <= 1'b0;
    end else begin
      irq_pending <= irq_next;
      irq <= irq_enable_next && irq_next != '0;
    end
  end

  // CONFIG COPIES
  // CONFIG lives in the channel domain, so its program select and interrupt
  // enable are copied from every write that the channel side answers OKAY.
  // The copies follow the channel reset, not hresetn, as CONFIG itself does.
  // The running copy stands still while a step is seen, because the host may
  // rewrite CONFIG[0] for the next step while this one runs.
  always_comb begin
    irq_enable_next = irq_enable;
    if (channel_in_reset) begin
      irq_enable_next = 1'b0;
    end else if (channel_write_done && access_addr == ADDR_CONFIG) begin
      irq_enable_next = wdata[2];
    end
  end

  always_ff @(posedge hclk) begin
    irq_enable <= irq_enable_next;
    if (channel_in_reset) begin
      program_copy <= 1'b0;
      running_copy <= 1'b0;
    end else begin
      if (channel_write_done && access_addr == ADDR_CONFIG) begin
        program_copy <= wdata[0];
      end
      if (!channel_status[STATUS_STEP_ACTIVE]) begin
        running_copy <= program_copy;
      end
    end
  end

  // BIN
  assign bin_request = local_write && access_addr == ADDR_BIN;
  assign bin_request_value = wdata[0];
  assign bin_busy = channel_in_reset
                 || channel_status[STATUS_STEP_ACTIVE]
                 || channel_status[STATUS_FLUSH_OR_CLEAR]
                 || channel_status[STATUS_BITMAP_BUSY];

  // LAST REQUEST REFUSED
  // STATUS[9] tells the outcome of the last start, clear or BIN write. A BIN
  // write hides a refusal that the channel side still shows, until the
  // channel side reports again (a CTRL request answered, or a step's end).
  // The refusal pulse itself is read as well, because a STATUS read can
  // follow the BIN write back to back and bin_refused_last is a cycle later.
  assign ctrl_request_done = channel_write_done && access_addr == ADDR_CTRL && wdata[1:0] != 2'b00;

  always_ff @(posedge hclk) begin
    if (hrst || bin_request || ctrl_request_done) begin
      bin_refused_last <= 1'b0;
    end else if (bin_refused) begin
      bin_refused_last <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (channel_in_reset || ctrl_request_done || channel_event[0] || channel_event[2]) begin
      channel_refusal_hidden <= 1'b0;
    end else if (bin_request) begin
      channel_refusal_hidden <= 1'b1;
    end
  end

  // STATUS
  always_comb begin
    status_word = channel_status;
    status_word[5] = channel_in_reset;
    status_word[7] = bin_running;
    status_word[8] = bin;
    status_word[STATUS_REFUSED] = (channel_status[STATUS_REFUSED] && !channel_refusal_hidden) || bin_refused_last || bin_refused;
  end

  // READ
  always_comb begin
    case (access_addr)
      ADDR_ID: local_rdata = ID_VALUE;
      ADDR_STATUS: local_rdata = {22'd0, status_word};
      ADDR_IRQ: local_rdata = {28'd0, irq_pending};
      ADDR_BIN: local_rdata = {31'd0, bin};
      default: local_rdata = '0;
    endcase
  end

endmodule
