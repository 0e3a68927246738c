// Row commands ahead of the columns: open-row table, PRE and ACT per address, and the window of addresses not yet sent.
module gen_row_planner
  import hte_pkg::*;
#(
  parameter int LOOKAHEAD = 64,      // addresses whose rows may be opened ahead of their columns
  parameter int PRIME_DEPTH = 48,    // lead at which a step's columns may begin
  parameter int RESUME_DEPTH = 16,   // lead at which columns resume after maintenance, with every bank closed
  parameter int ROW_QUEUE_DEPTH = 4   // addresses whose PRE and ACT wait for row credits
) (
  input  logic clk,
  input  logic rst,
  input  logic clear,                // every bank closed and nothing planned
  input  logic [SEQ_W-1:0] clear_last,  // sequence number of the last column already sent
  input  logic freeze,

  // ROW WALKER
  input  logic walk_valid,
  input  logic [SID_W-1:0] walk_sid,
  input  logic [BANK_W-1:0] walk_bank,
  input  logic [ROW_W-1:0] walk_row,
  input  logic walk_two_ops,
  output logic walk_take,

  // ROW STREAM
  input  logic credit_ok,
  output logic row_valid,
  output stream_row_t row_word,
  output logic rows_pending,

  // COLUMN SIDE
  input  logic address_issued,       // the last operation of the oldest address has been sent
  output logic address_ready,        // the oldest address not yet sent has its row commands queued
  output logic address_opened,       // its ACT and every older one have left the planner
  output logic lead_ready,
  output logic resume_ready
);

  localparam int BANK_IDS = 1 << (SID_W + BANK_W);
  localparam int ID_W = SID_W + BANK_W;
  localparam int POINTER_W = $clog2(LOOKAHEAD);
  localparam int QUEUE_POINTER_W = $clog2(ROW_QUEUE_DEPTH);

  // OPEN-ROW TABLE
  logic [BANK_IDS-1:0] bank_open;
  logic [ROW_W-1:0] bank_row [BANK_IDS];
  logic [SEQ_W-1:0] bank_last [BANK_IDS];   // sequence number of the last column to the open row

  // LOOKUP STAGE
  logic lookup_valid;
  logic [ID_W-1:0] lookup_id;
  logic [ROW_W-1:0] lookup_row;
  logic [SEQ_W-1:0] lookup_last;
  logic lookup_open;
  logic [ROW_W-1:0] lookup_open_row;
  logic [SEQ_W-1:0] lookup_open_last;

  // EMIT STAGE
  logic emit_valid;
  logic [ID_W-1:0] emit_id;
  logic [ROW_W-1:0] emit_row;
  logic [SEQ_W-1:0] emit_last;
  logic emit_open;
  logic emit_row_match;
  logic [ROW_W-1:0] emit_open_row;
  logic [SEQ_W-1:0] emit_open_last;
  logic emit_blocked;                // the bank's last column has not been sent yet

  // WINDOW OF ADDRESSES NOT YET SENT
  logic [ID_W-1:0] window_id [LOOKAHEAD];
  logic [LOOKAHEAD-1:0] window_valid;
  logic [POINTER_W:0] window_write;   // one bit above the index, so that positions compare across a wrap
  logic [POINTER_W:0] window_read;
  logic [POINTER_W:0] window_count;

  // ROW COMMANDS WAITING FOR CREDITS, one entry per address with its ACT and any PRE before it
  logic [ID_W-1:0] queue_id [ROW_QUEUE_DEPTH];
  logic [ROW_W-1:0] queue_row [ROW_QUEUE_DEPTH];
  logic [ROW_W-1:0] queue_open_row [ROW_QUEUE_DEPTH];
  logic [SEQ_W-1:0] queue_open_last [ROW_QUEUE_DEPTH];
  logic [SEQ_W-1:0] queue_last [ROW_QUEUE_DEPTH];
  logic [POINTER_W:0] queue_window [ROW_QUEUE_DEPTH];  // the address's place in the window
  logic [ROW_QUEUE_DEPTH-1:0] queue_pre_due;  // the entry's PRE has still to go
  logic [ROW_QUEUE_DEPTH-1:0] queue_pre_free; // the PRE's last column comes before the head's address
  logic [QUEUE_POINTER_W-1:0] queue_write;
  logic [QUEUE_POINTER_W-1:0] queue_read;
  logic [QUEUE_POINTER_W:0] queue_count;
  logic queue_room;
  logic pre_found;
  logic [QUEUE_POINTER_W-1:0] pre_slot;
  logic head_pop;
  logic out_load;
  logic out_valid;
  logic out_act;
  logic [POINTER_W:0] out_window;
  stream_row_t out_word;
  stream_row_t queue_word;

  logic [SEQ_W-1:0] walk_count;       // sequence number of the last column of the addresses taken so far
  logic [SEQ_W-1:0] walk_last;        // the same with the address now taken
  logic [7:0] walk_high_next;
  logic [8:0] walk_low_sum;
  logic [ID_W-1:0] walk_id;
  logic forward_lookup;
  logic forward_emit;
  logic need_pre;
  logic need_act;
  logic emit_done;
  logic emit_take;
  logic lookup_move;
  logic window_full;
  logic [ID_W-1:0] blocked_id;
  logic blocked_hit;
  logic [SEQ_W-1:0] head_last;
  logic [SEQ_W-1:0] head_distance [ROW_QUEUE_DEPTH];
  logic [SEQ_W-1:0] emit_distance;
  logic [POINTER_W:0] unopened;        // place of the oldest address whose ACT is still in the planner
  logic unopened_none;
  logic [POINTER_W:0] opened_ahead;    // addresses from the oldest not yet sent to that place
  logic opened_all;

  assign walk_id = {walk_sid, walk_bank};

  // EMIT DECISION
  // An address takes one cycle whatever row commands it needs, and they wait in a small queue for
  // credits, so the planner keeps its lead over the columns through row changes.
  assign need_pre = emit_open & ~emit_row_match;
  assign need_act = ~emit_open | ~emit_row_match;
  assign window_full = window_count == (POINTER_W + 1)'(LOOKAHEAD);
  assign queue_room = queue_count != (QUEUE_POINTER_W + 1)'(ROW_QUEUE_DEPTH);
  assign emit_done = emit_valid & ~freeze & ~window_full & (queue_room | ~need_act) & ~(need_pre & emit_blocked);
  assign emit_take = ~emit_valid | emit_done;
  assign lookup_move = lookup_valid & emit_take;
  assign walk_take = walk_valid & (~lookup_valid | emit_take) & ~clear;

  // ROW QUEUE
  // The PREs in the queue go out ahead of the ACTs, oldest first, unless an older entry holds the
  // same bank. The partition's in-order row queue then runs the precharges of a bank-group rotation
  // together instead of one PRE, tRP and ACT per bank in turn.
  always_ff @(posedge clk) begin
    if (emit_done && need_act) begin
      queue_id[queue_write] <= emit_id;
      queue_row[queue_write] <= emit_row;
      queue_open_row[queue_write] <= emit_open_row;
      queue_open_last[queue_write] <= emit_open_last;
      queue_last[queue_write] <= emit_last;
      queue_window[queue_write] <= window_write;
    end
  end

  // PRE ORDER
  // A PRE passes the older ACTs only when its last column comes before the head's address. Columns go
  // out before their ACTs leave the queue, so a PRE whose last column follows an ACT it passed would
  // wait in the partition's in-order row queue for that ACT. The flags lag the head by a cycle, which
  // only holds a PRE back, because the head moves forward.
  assign head_last = queue_last[queue_read];
  assign emit_distance = head_last - emit_open_last;

  always_comb begin
    for (int slot = 0; slot < ROW_QUEUE_DEPTH; slot++) begin
      head_distance[slot] = head_last - queue_open_last[slot];
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < ROW_QUEUE_DEPTH; slot++) begin
      if (emit_done && need_act && QUEUE_POINTER_W'(slot) == queue_write) begin
        queue_pre_free[slot] <= queue_count != '0 && emit_distance != '0 && !emit_distance[SEQ_W-1];
      end else begin
        queue_pre_free[slot] <= head_distance[slot] != '0 && !head_distance[slot][SEQ_W-1];
      end
    end
  end

  always_comb begin
    pre_found = 1'b0;
    pre_slot = queue_read;
    for (int age = 0; age < ROW_QUEUE_DEPTH; age++) begin
      logic [QUEUE_POINTER_W-1:0] slot;
      logic older_same_bank;
      slot = queue_read + QUEUE_POINTER_W'(age);
      older_same_bank = 1'b0;
      for (int older = 0; older < age; older++) begin
        older_same_bank = older_same_bank | (queue_id[queue_read + QUEUE_POINTER_W'(older)] == queue_id[slot]);
      end
      if (!pre_found && age < int'(queue_count) && queue_pre_due[slot] && !older_same_bank
          && (age == 0 || queue_pre_free[slot])) begin
        pre_found = 1'b1;
        pre_slot = slot;
      end
    end
  end

  // OUTPUT REGISTER
  // The chosen word waits in a register for credits, so the choice has a cycle of its own.
  assign out_load = (~out_valid | row_valid) & queue_count != '0;
  assign head_pop = out_load & ~pre_found;
  assign rows_pending = out_valid | queue_count != '0;
  assign row_valid = out_valid & credit_ok;
  assign row_word = out_word;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      queue_pre_due <= '0;
      out_valid <= 1'b0;
    end else begin
      if (emit_done && need_act) begin
        queue_write <= queue_write + QUEUE_POINTER_W'(1);
        queue_pre_due[queue_write] <= need_pre;
      end
      if (out_load && pre_found) begin
        queue_pre_due[pre_slot] <= 1'b0;
      end
      if (head_pop) begin
        queue_read <= queue_read + QUEUE_POINTER_W'(1);
      end
      queue_count <= queue_count + (QUEUE_POINTER_W + 1)'(emit_done & need_act)
                   - (QUEUE_POINTER_W + 1)'(head_pop);
      out_valid <= out_load | (out_valid & ~row_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_word <= queue_word;
      out_act <= ~pre_found;
      out_window <= queue_window[queue_read];
    end
  end

  // OPENED ADDRESSES
  // An address counts as opened once its ACT and every older ACT have left the planner. The place of
  // the oldest ACT still held is taken a cycle late, which is safe because it only moves forward, and
  // the columns sent in that cycle are taken off.
  always_comb begin
    unopened_none = 1'b0;
    if (out_valid && out_act) begin
      unopened = out_window;
    end else if (queue_count != '0) begin
      unopened = queue_window[queue_read];
    end else begin
      unopened = window_write;
      unopened_none = ~(emit_done & need_act);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      opened_all <= 1'b0;
      opened_ahead <= '0;
    end else begin
      opened_all <= unopened_none;
      opened_ahead <= unopened - window_read - (POINTER_W + 1)'(address_issued);
    end
  end

  assign address_opened = window_count != '0
                        & (opened_all | (opened_ahead != '0 & ~opened_ahead[POINTER_W]));

  always_comb begin
    if (pre_found) begin
      queue_word.op = ROW_PRE;
      queue_word.sid = queue_id[pre_slot][ID_W-1:BANK_W];
      queue_word.bank = queue_id[pre_slot][BANK_W-1:0];
      queue_word.row = queue_open_row[pre_slot];
      queue_word.last_col_seq = queue_open_last[pre_slot];
    end else begin
      queue_word.op = ROW_ACT;
      queue_word.sid = queue_id[queue_read][ID_W-1:BANK_W];
      queue_word.bank = queue_id[queue_read][BANK_W-1:0];
      queue_word.row = queue_row[queue_read];
      queue_word.last_col_seq = '0;
    end
  end

  // LOOKUP WITH FORWARDING
  // Addresses in the two stages have not written the table yet, so the newer one wins over the older and both over the table.
  assign forward_lookup = lookup_valid && lookup_id == walk_id;
  assign forward_emit = emit_valid && emit_id == walk_id;

  // SEQUENCE NUMBERS
  // The upper byte after the next wrap is kept ready, so a step only carries through the low byte.
  assign walk_low_sum = {1'b0, walk_count[7:0]} + 9'(walk_take) + 9'(walk_take & walk_two_ops);
  assign walk_last = {walk_low_sum[8] ? walk_high_next : walk_count[15:8], walk_low_sum[7:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_count <= 16'hFFFF;
      walk_high_next <= 8'h00;
    end else if (clear) begin
      walk_count <= clear_last;
      walk_high_next <= clear_last[15:8] + 8'd1;
    end else begin
      walk_count <= walk_last;
      if (walk_low_sum[8]) begin
        walk_high_next <= walk_high_next + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      lookup_valid <= 1'b0;
    end else begin
      if (walk_take) begin
        lookup_valid <= 1'b1;
        lookup_id <= walk_id;
        lookup_row <= walk_row;
        lookup_last <= walk_last;
        if (forward_lookup) begin
          lookup_open <= 1'b1;
          lookup_open_row <= lookup_row;
          lookup_open_last <= lookup_last;
        end else if (forward_emit) begin
          lookup_open <= 1'b1;
          lookup_open_row <= emit_row;
          lookup_open_last <= emit_last;
        end else begin
          lookup_open <= bank_open[walk_id];
          lookup_open_row <= bank_row[walk_id];
          lookup_open_last <= bank_last[walk_id];
        end
      end else if (lookup_move) begin
        lookup_valid <= 1'b0;
      end
    end
  end

  // EMIT STAGE
  assign blocked_id = lookup_move ? lookup_id : emit_id;

  always_comb begin
    blocked_hit = 1'b0;
    for (int index = 0; index < LOOKAHEAD; index++) begin
      blocked_hit = blocked_hit | (window_valid[index] && window_id[index] == blocked_id);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      emit_valid <= 1'b0;
    end else begin
      emit_blocked <= blocked_hit | (lookup_move & emit_done & lookup_id == emit_id);
      if (lookup_move) begin
        emit_valid <= 1'b1;
        emit_id <= lookup_id;
        emit_row <= lookup_row;
        emit_last <= lookup_last;
        emit_open <= lookup_open;
        emit_row_match <= lookup_open_row == lookup_row;
        emit_open_row <= lookup_open_row;
        emit_open_last <= lookup_open_last;
      end else if (emit_done) begin
        emit_valid <= 1'b0;
      end
    end
  end

  // TABLE UPDATE
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      bank_open <= '0;
    end else if (emit_done) begin
      bank_open[emit_id] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_done) begin
      bank_row[emit_id] <= emit_row;
      bank_last[emit_id] <= emit_last;
    end
  end

  // WINDOW
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      window_valid <= '0;
      window_write <= '0;
      window_read <= '0;
      window_count <= '0;
    end else begin
      if (emit_done) begin
        window_id[window_write[POINTER_W-1:0]] <= emit_id;
        window_valid[window_write[POINTER_W-1:0]] <= 1'b1;
        window_write <= window_write + (POINTER_W + 1)'(1);
      end
      if (address_issued) begin
        window_valid[window_read[POINTER_W-1:0]] <= 1'b0;
        window_read <= window_read + (POINTER_W + 1)'(1);
      end
      window_count <= window_count + (POINTER_W + 1)'(emit_done) - (POINTER_W + 1)'(address_issued);
    end
  end

  assign address_ready = window_count != '0;
  assign lead_ready = window_count >= (POINTER_W + 1)'(PRIME_DEPTH);
  assign resume_ready = window_count >= (POINTER_W + 1)'(RESUME_DEPTH);

endmodule
