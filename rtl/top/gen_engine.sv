// Command generator: program sequencing, row planning, credits and the broadcast stream words.
module gen_engine
  import hte_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // STEP CONTROL, toggles from the free-running side
  input  logic start_toggle,
  input  logic stop_toggle,
  output logic start_echo,
  output logic started,
  input  logic running_program,
  input  logic [PCS-1:0] pc_mask,
  input  logic [3:0][51:0] ranges,
  input  logic fail_stop,
  output logic busy,
  output logic credits_back,
  output logic program_error,
  output logic [31:0] step_columns,

  // HOST ACCESS TO A PROGRAM
  input  logic access_toggle,
  input  logic access_to_program,
  input  logic access_program,
  input  logic [7:0] access_word,
  input  logic access_high,
  input  logic access_write,
  input  logic [31:0] access_wdata,
  output logic access_done,
  output logic [31:0] access_rdata,

  // STREAM
  output logic row_out_valid,
  output stream_row_t row_out,
  output logic col_out_valid,
  output stream_col_t col_out,
  output logic [PCS-1:0] pc_enable,
  input  logic [PCS-1:0] row_credit,
  input  logic [PCS-1:0] col_credit,
  input  logic [PCS-1:0] maint_req,
  input  logic [PCS-1:0] maint_ack
);

  localparam int PRIME_CYCLES = 63;  // longest wait for the row planner's lead before a step's columns begin
  localparam int RESUME_CYCLES = 20; // the same after maintenance, which repeats and counts in the throughput
  localparam int PRIMED_ADDRESSES = 4; // most addresses that a pause meeting the priming sends (plan, Refresh window)

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    PAUSE_DRAIN,
    PAUSE_CLOSE,
    PAUSE_WAIT,
    END_DRAIN,
    END_CLOSE
  } engine_state_t;

  engine_state_t state;
  engine_state_t state_next;
  logic planner_freeze;
  logic columns_running;             // state flags from their own flops, for the column issue decision
  logic columns_draining;
  logic columns_ending;
  logic start_seen;
  logic stop_seen;
  logic access_seen;
  logic start_now;
  logic stop_request;
  logic stopping;
  logic [SEQ_W-1:0] col_seq;
  logic [SEQ_W-1:0] col_last;          // sequence number of the last column sent
  logic [PCS-1:0] maint_req_last;
  logic [PCS-1:0] maint_pending;
  logic maint_open;
  logic maint_done;
  logic drain_primed;                // the pause met the priming
  logic drain_opened;
  logic [2:0] drain_sent;            // addresses sent since the pause began
  logic drain_room;                  // the pause may send another address that it has opened
  logic priming;
  logic resuming;                    // the priming after maintenance, to the shorter lead
  logic [5:0] prime_count;
  logic resume_ready;
  logic [7:0] col_seq_high_next;
  logic col_seq_wrap;                // the sequence numbers wrapped this cycle
  logic [15:0] col_seq_wraps;
  logic col_seq_wraps_carry;

  // column walker
  logic cw_fetch_req;
  logic [7:0] cw_fetch_addr;
  logic cw_fetch_grant;
  logic cw_valid;
  logic [SID_W-1:0] cw_sid;
  logic [BANK_W-1:0] cw_bank;
  logic [ROW_W-1:0] cw_row;
  logic [COL_W-1:0] cw_col;
  logic cw_two_ops;
  logic cw_op_first;
  logic cw_op_write;
  logic [PATTERN_W-1:0] cw_op_pattern;
  logic cw_op_invert;
  logic cw_finished;
  logic cw_error;

  // row walker
  logic rw_fetch_req;
  logic [7:0] rw_fetch_addr;
  logic rw_fetch_grant;
  logic rw_valid;
  logic [SID_W-1:0] rw_sid;
  logic [BANK_W-1:0] rw_bank;
  logic [ROW_W-1:0] rw_row;
  logic rw_two_ops;
  logic rw_take;

  logic [63:36] fetch_data;
  logic walkers_cancel;
  logic rewind;                      // the row walker takes over the column walker's position
  logic [306:0] column_walker_copy;
  logic planner_clear;
  logic planner_row_valid;
  stream_row_t planner_row_word;
  logic address_ready;
  logic address_opened;
  logic address_issued;
  logic lead_ready;
  logic rows_pending;
  logic col_credit_ok;
  logic row_credit_ok;
  logic col_credits_back;
  logic row_credits_back;
  logic col_allowed;
  logic col_issue;
  logic prea_now;
  logic row_taken;
  logic access_start;
  logic request_toggle;              // host access request, copied beside the program SRAMs
  logic request_to_program;
  logic request_program;
  logic [7:0] request_word;
  logic request_high;
  logic request_write;
  logic [31:0] request_wdata;
  stream_row_t prea_word;

  // COMMANDS FROM STEP CONTROL
  assign start_now = start_seen != start_toggle;
  assign access_start = access_seen != request_toggle && request_to_program;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_seen <= 1'b0;
      stop_seen <= 1'b0;
      access_seen <= 1'b0;
      stop_request <= 1'b0;
    end else begin
      start_seen <= start_toggle;
      stop_seen <= stop_toggle;
      access_seen <= request_toggle;
      if (start_now) begin
        stop_request <= 1'b0;
      end else if (stop_seen != stop_toggle && state != IDLE) begin
        stop_request <= 1'b1;
      end
    end
  end

  // HOST ACCESS REQUEST
  // The request is taken into flops beside the SRAMs before it starts an access, so that no SRAM pin
  // hangs on the register bus. The fields are set before the toggle and held until the access is done.
  always_ff @(posedge clk) begin
    request_toggle <= access_toggle;
    request_to_program <= access_to_program;
    request_program <= access_program;
    request_word <= access_word;
    request_high <= access_high;
    request_write <= access_write;
    request_wdata <= access_wdata;
  end

  assign start_echo = start_seen;
  assign started = start_now;
  assign stopping = stop_request | fail_stop;

  // PROGRAMS
  gen_program u_program (
    .clk(clk),
    .rst(rst),
    .running(state != IDLE),
    .running_program(running_program),
    .column_req(cw_fetch_req),
    .column_addr(cw_fetch_addr),
    .column_grant(cw_fetch_grant),
    .row_req(rw_fetch_req),
    .row_addr(rw_fetch_addr),
    .row_grant(rw_fetch_grant),
    .fetch_data(fetch_data),
    .access_start(access_start),
    .access_program(request_program),
    .access_word(request_word),
    .access_high(request_high),
    .access_write(request_write),
    .access_wdata(request_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  // WALKERS
  // Both walkers run the same program. The row walker runs ahead and opens rows, and the column walker follows it.
  gen_walker #(
    .COLUMN_SIDE(1'b1)
  ) u_column_walker (
    .clk(clk),
    .rst(rst),
    .start(start_now),
    .cancel(walkers_cancel),
    .fetch_req(cw_fetch_req),
    .fetch_addr(cw_fetch_addr),
    .fetch_grant(cw_fetch_grant),
    .fetch_data(fetch_data),
    .state_copy(column_walker_copy),
    .restore(1'b0),
    .restore_copy('0),
    .ranges(ranges),
    .addr_valid(cw_valid),
    .sid(cw_sid),
    .bank(cw_bank),
    .row(cw_row),
    .col(cw_col),
    .two_ops(cw_two_ops),
    .op_first(cw_op_first),
    .op_write(cw_op_write),
    .op_pattern(cw_op_pattern),
    .op_invert(cw_op_invert),
    .advance(col_issue),
    .finished(cw_finished),
    .program_error(cw_error)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  gen_walker #(
    .COLUMN_SIDE(1'b0)
  ) u_row_walker (
    .clk(clk),
    .rst(rst),
    .start(start_now),
    .cancel(walkers_cancel),
    .fetch_req(rw_fetch_req),
    .fetch_addr(rw_fetch_addr),
    .fetch_grant(rw_fetch_grant),
    .fetch_data(fetch_data),
    .state_copy(),
    .restore(rewind),
    .restore_copy(column_walker_copy),
    .ranges(ranges),
    .addr_valid(rw_valid),
    .sid(rw_sid),
    .bank(rw_bank),
    .row(rw_row),
    .col(),
    .two_ops(rw_two_ops),
    .op_first(),
    .op_write(),
    .op_pattern(),
    .op_invert(),
    .advance(rw_take),
    .finished(),
    .program_error()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ROW PLANNING
  assign planner_clear = start_now | walkers_cancel | rewind;

  gen_row_planner u_planner (
    .clk(clk),
    .rst(rst),
    .clear(planner_clear),
    .clear_last(start_now ? 16'hFFFF : col_last),
    .freeze(planner_freeze),
    .walk_valid(rw_valid),
    .walk_sid(rw_sid),
    .walk_bank(rw_bank),
    .walk_row(rw_row),
    .walk_two_ops(rw_two_ops),
    .walk_take(rw_take),
    .credit_ok(row_credit_ok),
    .row_valid(planner_row_valid),
    .row_word(planner_row_word),
    .rows_pending(rows_pending),
    .address_issued(address_issued),
    .address_ready(address_ready),
    .address_opened(address_opened),
    .lead_ready(lead_ready),
    .resume_ready(resume_ready)
  );

  // CREDITS
  gen_credits u_row_credits (
    .clk(clk),
    .rst(rst),
    .refill(start_now),
    .enabled(pc_enable),
    .returned(row_credit),
    .taken(row_taken),
    .ok(row_credit_ok),
    .all_back(row_credits_back)
  );

  gen_credits u_col_credits (
    .clk(clk),
    .rst(rst),
    .refill(start_now),
    .enabled(pc_enable),
    .returned(col_credit),
    .taken(col_issue),
    .ok(col_credit_ok),
    .all_back(col_credits_back)
  );

  assign credits_back = row_credits_back & col_credits_back;

  // ISSUE
  // Columns begin only once the row planner has a lead, or after a bounded wait, so that ACTs run ahead of
  // their columns. For maintenance and at the end, the column walker only finishes the address it has
  // started. Addresses planned beyond it are dropped, and the row walker restarts from its position after
  // the maintenance. A request that meets the priming would find no column sent since the last resume, so
  // that pause also sends the addresses whose ACTs have left the planner, up to PRIMED_ADDRESSES of them,
  // which keeps its stall within the bound S of the plan. Otherwise it stops at the next address, because
  // the maintenance stall leaves no room for more columns.
  assign col_allowed = (columns_running & ~priming) | (columns_draining & (~cw_op_first | drain_opened))
                     | (columns_ending & ~cw_op_first);
  assign drain_opened = drain_primed & drain_room & address_opened;

  always_ff @(posedge clk) begin
    if (state == RUN) begin
      drain_primed <= priming;
    end
  end

  // The count starts in the first cycle of the pause and closes the room as the last allowed address ends,
  // a cycle before the next address could begin.
  always_ff @(posedge clk) begin
    if (state != PAUSE_DRAIN) begin
      drain_sent <= '0;
      drain_room <= 1'b1;
    end else if (address_issued) begin
      drain_sent <= drain_sent + 3'd1;
      drain_room <= drain_sent != 3'(PRIMED_ADDRESSES - 1);
    end
  end

  assign col_issue = col_allowed & cw_valid & address_ready & col_credit_ok;
  assign address_issued = col_issue & (~cw_two_ops | ~cw_op_first);
  assign prea_now = (state == PAUSE_CLOSE || state == END_CLOSE) && !rows_pending && row_credit_ok;
  assign row_taken = planner_row_valid | prea_now;
  assign walkers_cancel = state == END_CLOSE && prea_now;
  assign rewind = state == PAUSE_WAIT && maint_done && !stopping && !cw_finished;

  always_ff @(posedge clk) begin
    if (rst) begin
      priming <= 1'b0;
      resuming <= 1'b0;
      prime_count <= '0;
    end else if (start_now || rewind) begin
      priming <= 1'b1;
      resuming <= rewind;
      prime_count <= rewind ? 6'(RESUME_CYCLES) : 6'(PRIME_CYCLES);
    end else if (priming) begin
      prime_count <= prime_count - 6'd1;
      if ((resuming ? resume_ready : lead_ready) || prime_count == '0) begin
        priming <= 1'b0;
      end
    end
  end

  // SEQUENCE
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_now) begin
          state_next = RUN;
        end
      end

      RUN: begin
        if (stopping || cw_finished) begin
          state_next = END_DRAIN;
        end else if (maint_open) begin
          state_next = PAUSE_DRAIN;
        end
      end

      PAUSE_DRAIN: begin
        if (stopping || cw_finished) begin
          state_next = END_DRAIN;
        end else if (!(cw_valid && (!cw_op_first || drain_opened))) begin
          state_next = PAUSE_CLOSE;
        end
      end

      PAUSE_CLOSE: begin
        if (prea_now) begin
          state_next = PAUSE_WAIT;
        end
      end

      PAUSE_WAIT: begin
        if (stopping || cw_finished) begin
          state_next = END_DRAIN;
        end else if (maint_done) begin
          state_next = RUN;
        end
      end

      END_DRAIN: begin
        if (!(cw_valid && !cw_op_first)) begin
          state_next = END_CLOSE;
        end
      end

      END_CLOSE: begin
        if (prea_now) begin
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // The planner's freeze and the column flags come from their own flops, because they gate decisions with a wide fan-out.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      planner_freeze <= 1'b1;
      columns_running <= 1'b0;
      columns_draining <= 1'b0;
      columns_ending <= 1'b0;
    end else begin
      state <= state_next;
      planner_freeze <= state_next != RUN;
      columns_running <= state_next == RUN;
      columns_draining <= state_next == PAUSE_DRAIN;
      columns_ending <= state_next == END_DRAIN;
    end
  end

  // MAINTENANCE
  // A request counts from its rising edge until that PC acknowledges, so a level that outlives its acknowledgement asks nothing more.
  always_ff @(posedge clk) begin
    if (rst || start_now) begin
      maint_req_last <= '0;
      maint_pending <= '0;
    end else begin
      maint_req_last <= maint_req;
      maint_pending <= (maint_pending | (maint_req & ~maint_req_last & pc_enable)) & ~maint_ack;
    end
  end

  assign maint_open = maint_pending != '0;

  // The PREA has left every row queue once every enabled PC holds all its row credits again. A PC that
  // did not ask may still hold it behind its own work, and a column sent before then could pass it.
  // The flag is registered to keep the credit counts of all PCs off the walkers' paths. It cannot be
  // stale in PAUSE_WAIT: maint_open is set from the cycle before a pause starts until the last
  // acknowledgement, which comes only after the PREA has issued.
  always_ff @(posedge clk) begin
    if (rst) begin
      maint_done <= 1'b0;
    end else begin
      maint_done <= !maint_open && row_credits_back;
    end
  end

  // STREAM WORDS
  always_comb begin
    prea_word = '0;
    prea_word.op = ROW_PREA;
    prea_word.last_col_seq = col_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_out_valid <= 1'b0;
      col_out_valid <= 1'b0;
      row_out <= '0;
      col_out <= '0;
      pc_enable <= '0;
    end else begin
      row_out_valid <= row_taken;
      col_out_valid <= col_issue;
      if (row_taken) begin
        row_out <= prea_now ? prea_word : planner_row_word;
      end
      if (col_issue) begin
        col_out.op <= cw_op_write ? COL_WR : COL_RD;
        col_out.sid <= cw_sid;
        col_out.bank <= cw_bank;
        col_out.row <= cw_row;
        col_out.col <= cw_col;
        col_out.pattern <= cw_op_pattern;
        col_out.invert <= cw_op_invert;
        col_out.seq <= col_seq;
      end
      if (start_now) begin
        pc_enable <= pc_mask;
      end
    end
  end

  // COUNTS
  // The upper byte after the next wrap is kept ready, so a column only carries through the low byte.
  always_ff @(posedge clk) begin
    if (rst || start_now) begin
      col_seq <= '0;
      col_seq_high_next <= 8'd1;
    end else if (col_issue) begin
      col_seq[7:0] <= col_seq[7:0] + 8'd1;
      if (col_seq[7:0] == 8'hFF) begin
        col_seq[15:8] <= col_seq_high_next;
        col_seq_high_next <= col_seq_high_next + 8'd1;
      end
    end
  end

  // A PREA before any column carries 0xFFFF, the number before the first.
  always_ff @(posedge clk) begin
    if (rst || start_now) begin
      col_last <= 16'hFFFF;
    end else if (col_issue) begin
      col_last <= col_seq;
    end
  end

  // The step's column count is the wrap count above the sequence number.
  always_ff @(posedge clk) begin
    if (rst || start_now) begin
      col_seq_wrap <= 1'b0;
      program_error <= 1'b0;
    end else begin
      col_seq_wrap <= col_issue && col_seq == 16'hFFFF;
      if (cw_error) begin
        program_error <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start_now) begin
      col_seq_wraps <= '0;
      col_seq_wraps_carry <= 1'b0;
    end else begin
      col_seq_wraps_carry <= col_seq_wrap && col_seq_wraps[7:0] == 8'hFF;
      if (col_seq_wrap) begin
        col_seq_wraps[7:0] <= col_seq_wraps[7:0] + 8'd1;
      end
      if (col_seq_wraps_carry) begin
        col_seq_wraps[15:8] <= col_seq_wraps[15:8] + 8'd1;
      end
    end
  end

  assign step_columns = pc_enable[0] ? {col_seq_wraps, col_seq} : 32'd0;

  assign busy = state != IDLE || row_out_valid || col_out_valid || maint_open;

endmodule
