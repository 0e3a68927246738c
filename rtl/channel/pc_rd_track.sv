// In-order tags of the reads in flight, from RD issue to the return of their data.
module pc_rd_track import hte_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic push,
  input  stream_col_t push_command,
  input  logic read_return,                   // registered rddata_valid
  output logic pop,                           // a read returned with a tag to match
  output logic empty,
  output logic head_load,                     // the head changes this cycle
  output logic [SID_W-1:0] next_sid,          // the next head, valid with head_load
  output logic [BANK_W-1:0] next_bank,
  output logic [ROW_W-1:0] next_row,
  output logic [COL_W-1:0] next_col,
  output logic [PATTERN_W-1:0] next_pattern,
  output logic next_invert,
  output logic [BITMAP_ADDR_W-1:0] head_addr,
  output logic [SEQ_W-1:0] head_seq
);

  // A tag lives from the cycle its RD leaves on the DFI until the cycle after its data is
  // registered, so at one RD per cycle RL + 2 tags are held at once.
  localparam int DEPTH = RL_MAX + 2;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  typedef struct packed {
    logic [SID_W-1:0] sid;
    logic [BANK_W-1:0] bank;
    logic [ROW_W-1:0] row;
    logic [COL_W-1:0] col;
    logic [PATTERN_W-1:0] pattern;
    logic invert;
    logic [SEQ_W-1:0] seq;
  } read_tag_t;

  read_tag_t entries [DEPTH];
  read_tag_t push_tag;
  read_tag_t stored_next;
  read_tag_t next_tag;
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index_next;        // one past the head, where the next head waits
  logic [COUNT_W-1:0] count;
  logic count_is_one;
  logic bypass;

  function automatic logic [INDEX_W-1:0] increment(input logic [INDEX_W-1:0] index);
    if (index == INDEX_W'(DEPTH - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  // POINTERS
  assign empty = count == '0;
  assign count_is_one = count == COUNT_W'(1);
  assign pop = read_return & ~empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index_next <= INDEX_W'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_index <= increment(write_index);
      end
      if (pop) begin
        read_index_next <= increment(read_index_next);
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // STORAGE
  assign push_tag = '{
    sid: push_command.sid,
    bank: push_command.bank,
    row: push_command.row,
    col: push_command.col,
    pattern: push_command.pattern,
    invert: push_command.invert,
    seq: push_command.seq
  };

  // Leaf clock gates are instantiated here and in the other wide registers, because synthesis
  // infers none for registers whose clock passes the clock mux.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;
    read_tag_t entry;

    hte_clk_gate u_gate (
      .clk(clk),
      .enable(push && write_index == INDEX_W'(index)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_tag;
    end

    assign entries[index] = entry;
  end

  // HEAD
  // The new head comes straight from the push when the tracker holds nothing else.
  always_comb begin
    stored_next = entries[0];
    for (int index = 1; index < DEPTH; index++) begin
      if (read_index_next == INDEX_W'(index)) begin
        stored_next = entries[index];
      end
    end
  end

  assign bypass = empty | (count_is_one & pop);
  assign head_load = pop | (empty & push);
  assign next_tag = bypass ? push_tag : stored_next;

  assign next_sid = next_tag.sid;
  assign next_bank = next_tag.bank;
  assign next_row = next_tag.row;
  assign next_col = next_tag.col;
  assign next_pattern = next_tag.pattern;
  assign next_invert = next_tag.invert;

  logic head_clk;

  hte_clk_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_addr <= {next_tag.sid, next_tag.bank, next_tag.row[ROW_W-1 -: 2]};
    head_seq <= next_tag.seq;
  end

  // CHECKS
`ifndef SYNTHESIS
  // The registers power up unknown and the reset reaches them some cycles after rst_n, so the checks start
  // with the first reset that they see.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  // An overflow would pair every later read with the wrong tag
  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      assert (!(push && !pop && count == COUNT_W'(DEPTH)));
      assert (!push || push_command.op == COL_RD);
    end
  end
`endif

endmodule
