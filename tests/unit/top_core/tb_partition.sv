// Simple model of one channel partition at the top's ports: queues, credits, bank state, reads and fail records.
module tb_partition
  import hte_pkg::*;
  import tb_core_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic clk_free,
  input  logic rst,
  input  logic clk_run,
  input  logic fail_hold,
  input  logic cfg_req,
  input  logic cfg_we,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic cmd_row_valid,
  input  logic [STREAM_ROW_W-1:0] cmd_row,
  input  logic cmd_col_valid,
  input  logic [STREAM_COL_W-1:0] cmd_col,
  input  logic [1:0] cmd_pc_en,
  output logic [1:0] cmd_row_credit,
  output logic [1:0] cmd_col_credit,
  output logic [1:0] cmd_maint_req,
  output logic [1:0] cmd_maint_ack,
  output logic [1:0] fail_valid,
  output logic [1:0][LANES-1:0] fail_lanes,
  output logic [1:0][BITMAP_ADDR_W-1:0] fail_addr,
  output logic [1:0][SEQ_W-1:0] fail_seq,
  output logic drained,
  output logic ready
);

  typedef struct {
    int due;
    logic [LANES-1:0] lanes;
    logic [BITMAP_ADDR_W-1:0] addr;
    logic [SEQ_W-1:0] seq;
  } record_t;

  logic clk;
  logic row_in_valid;
  stream_row_t row_in;
  logic col_in_valid;
  stream_col_t col_in;
  logic [1:0] pc_en_in;
  logic hold_in;
  logic cfg_req_in;
  logic cfg_we_in;
  logic [CFG_ADDR_W-1:0] cfg_addr_in;
  logic [31:0] cfg_wdata_in;
  logic [31:0] cfg_space [256];
  stream_row_t row_queue [2][$];
  stream_col_t col_queue [2][$];
  record_t records [2][$];
  logic [63:0] bank_open [2];
  logic [ROW_W-1:0] bank_row [2][64];
  int maint_state [2];                  // 0 none, 1 asked, 2 served and waiting
  int maint_wait [2];
  int again_wait [2];                   // cycles to the next request, 0 for none
  int quiet;
  int ready_count;

  // GATED CLOCK, as the partition's mux leg
  hte_clk_gate u_gate (
    .clk(clk_free),
    .enable(clk_run),
    .test_enable(1'b0),
    .gated_clk(clk)
  );

  function automatic bit column_issued(int pc, logic [SEQ_W-1:0] seq);
    logic [SEQ_W-1:0] distance;
    distance = SEQ_W'(issued[pc] - 1) - seq;
    return distance < 16'h8000;
  endfunction

  function automatic logic [LANES-1:0] lanes_of(int pc, stream_col_t column);
    logic [LANES-1:0] lanes;
    lanes = '0;
    case (fail_mode)
      FAIL_EVERY_READ: lanes[(int'(column.col) + pc) % LANES] = 1'b1;
      FAIL_SCATTERED: lanes[(column.seq * 7 + pc) % LANES] = 1'b1;
      FAIL_SINGLE: begin
        if (pc == fail_target_pc && int'(column.seq) == fail_target_seq) begin
          lanes[3] = 1'b1;
          lanes[38] = 1'b1;
        end
      end
      default: begin
      end
    endcase
    return lanes;
  endfunction

  function automatic logic [BITMAP_ADDR_W-1:0] address_of(int pc, stream_col_t column);
    if (fail_mode == FAIL_SCATTERED) begin
      return BITMAP_ADDR_W'(column.seq * 37 + pc * 11);
    end
    return {column.sid, column.bank, column.row[14:13]};
  endfunction

  // INPUT REGISTERS
  always @(posedge clk) begin
    row_in_valid <= cmd_row_valid;
    row_in <= cmd_row;
    col_in_valid <= cmd_col_valid;
    col_in <= cmd_col;
    pc_en_in <= cmd_pc_en;
    hold_in <= fail_hold;
    cfg_req_in <= cfg_req;
    cfg_we_in <= cfg_we;
    cfg_addr_in <= cfg_addr;
    cfg_wdata_in <= cfg_wdata;
  end

  // CONFIGURATION
  always @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_in;
      if (cfg_req_in) begin
        if (cfg_we_in) begin
          cfg_space[cfg_addr_in] <= cfg_wdata_in;
        end
        cfg_rdata <= cfg_we_in ? '0 : cfg_space[cfg_addr_in];
      end
    end
  end

  // QUEUES, ISSUE AND FAIL RECORDS
  always @(posedge clk) begin
    if (rst) begin
      cmd_row_credit <= '0;
      cmd_col_credit <= '0;
      cmd_maint_req <= '0;
      cmd_maint_ack <= '0;
      fail_valid <= '0;
      ready_count <= 0;
      ready <= 1'b0;
      quiet <= 0;
      for (int pc_index = 0; pc_index < 2; pc_index++) begin
        row_queue[pc_index].delete();
        col_queue[pc_index].delete();
        records[pc_index].delete();
        bank_open[pc_index] = '0;
        maint_state[pc_index] <= 0;
        again_wait[pc_index] = 0;
      end
    end else begin
      if (ready_count < 10) begin
        ready_count <= ready_count + 1;
      end
      ready <= ready_count >= 10;
      quiet <= (row_in_valid || col_in_valid) ? 0 : quiet + 1;

      for (int pc_index = 0; pc_index < 2; pc_index++) begin
        int pc;
        stream_row_t row_head;
        stream_col_t col_head;
        logic [5:0] id;
        pc = 2 * CHANNEL + pc_index;
        cmd_row_credit[pc_index] <= 1'b0;
        cmd_col_credit[pc_index] <= 1'b0;
        cmd_maint_ack[pc_index] <= 1'b0;
        fail_valid[pc_index] <= 1'b0;

        // take the stream words
        if (row_in_valid && pc_en_in[pc_index]) begin
          if (row_queue[pc_index].size() >= 8) begin
            report_error($sformatf("row queue overflow at PC %0d", pc));
          end
          row_queue[pc_index].push_back(row_in);
        end
        if (col_in_valid && pc_en_in[pc_index]) begin
          if (col_queue[pc_index].size() >= 8) begin
            report_error($sformatf("column queue overflow at PC %0d", pc));
          end
          col_queue[pc_index].push_back(col_in);
        end

        // row command
        if (row_queue[pc_index].size() > 0) begin
          row_head = row_queue[pc_index][0];
          id = {row_head.sid, row_head.bank};
          case (row_head.op)
            ROW_ACT: begin
              if (bank_open[pc_index][id]) begin
                report_error($sformatf("ACT to an open bank at PC %0d", pc));
              end
              if (maint_state[pc_index] == 2) begin
                report_error($sformatf("ACT during maintenance at PC %0d", pc));
              end
              bank_open[pc_index][id] = 1'b1;
              bank_row[pc_index][id] = row_head.row;
              void'(row_queue[pc_index].pop_front());
              cmd_row_credit[pc_index] <= 1'b1;
            end
            ROW_PRE: begin
              if (column_issued(pc, row_head.last_col_seq)) begin
                if (!bank_open[pc_index][id]) begin
                  report_error($sformatf("PRE to a closed bank at PC %0d", pc));
                end
                bank_open[pc_index][id] = 1'b0;
                void'(row_queue[pc_index].pop_front());
                cmd_row_credit[pc_index] <= 1'b1;
              end
            end
            ROW_PREA: begin
              if (column_issued(pc, row_head.last_col_seq)) begin
                bank_open[pc_index] = '0;
                prea_count[pc] = prea_count[pc] + 1;
                if (maint_state[pc_index] == 1) begin
                  maint_state[pc_index] <= 2;
                  maint_wait[pc_index] <= 20;
                end
                void'(row_queue[pc_index].pop_front());
                cmd_row_credit[pc_index] <= 1'b1;
              end
            end
            default: begin
              report_error($sformatf("row word with op %0d at PC %0d", row_head.op, pc));
              void'(row_queue[pc_index].pop_front());
            end
          endcase
        end

        // column command
        if (col_queue[pc_index].size() > 0 && $urandom_range(99) >= stall_percent) begin
          col_head = col_queue[pc_index][0];
          id = {col_head.sid, col_head.bank};
          if (bank_open[pc_index][id] && bank_row[pc_index][id] == col_head.row
              && !(col_head.op == COL_RD && hold_in)) begin
            if (int'(col_head.seq) != issued[pc] % 65536) begin
              report_error($sformatf("column seq %0d where %0d was due at PC %0d", col_head.seq, issued[pc], pc));
            end
            issued[pc] = issued[pc] + 1;
            captured[pc].push_back(col_head);
            capture_cycle[pc].push_back(cycle);
            void'(col_queue[pc_index].pop_front());
            cmd_col_credit[pc_index] <= 1'b1;
            if (col_head.op == COL_RD) begin
              record_t record;
              record.lanes = lanes_of(pc, col_head);
              record.addr = address_of(pc, col_head);
              record.seq = col_head.seq;
              record.due = cycle + 1 + read_latency + 4;
              if (record.lanes != '0) begin
                records[pc_index].push_back(record);
              end
            end
          end
        end

        // fail record output register
        if (records[pc_index].size() > 0 && records[pc_index][0].due <= cycle + 1) begin
          record_t record;
          record = records[pc_index].pop_front();
          fail_valid[pc_index] <= 1'b1;
          fail_lanes[pc_index] <= record.lanes;
          fail_addr[pc_index] <= record.addr;
          fail_seq[pc_index] <= record.seq;
          expected_bitmap[pc][record.addr] = expected_bitmap[pc][record.addr] | record.lanes;
          records_sent[pc] = records_sent[pc] + 1;
        end

        // maintenance
        if (maint_state[pc_index] == 0
            && ((maint_at_column[pc] >= 0 && issued[pc] >= maint_at_column[pc]) || again_wait[pc_index] == 1)) begin
          maint_state[pc_index] <= 1;
          cmd_maint_req[pc_index] <= 1'b1;
          maint_at_column[pc] = -1;
          again_wait[pc_index] = 0;
        end else if (maint_state[pc_index] == 2) begin
          maint_wait[pc_index] <= maint_wait[pc_index] - 1;
          if (maint_wait[pc_index] == 0) begin
            maint_state[pc_index] <= 0;
            cmd_maint_req[pc_index] <= 1'b0;
            cmd_maint_ack[pc_index] <= 1'b1;
            maint_served[pc] = maint_served[pc] + 1;
            if (maint_again_after[pc] >= 0) begin
              again_wait[pc_index] = maint_again_after[pc] + 1;
              maint_again_after[pc] = maint_again_after[pc] < maint_again_last[pc] ? maint_again_after[pc] + 1 : -1;
            end
          end
        end else if (again_wait[pc_index] > 1) begin
          again_wait[pc_index]--;
        end
      end
    end
  end

  assign drained = row_queue[0].size() == 0 && row_queue[1].size() == 0
                && col_queue[0].size() == 0 && col_queue[1].size() == 0
                && records[0].size() == 0 && records[1].size() == 0
                && maint_state[0] == 0 && maint_state[1] == 0 && quiet > 3;

endmodule
