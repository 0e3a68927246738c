// Settings and shared records of the top core bench.
package tb_core_pkg;
  import hte_pkg::*;

  // PARTITION MODEL SETTINGS
  localparam int FAIL_NONE = 0;
  localparam int FAIL_EVERY_READ = 1;    // every read fails at its own bitmap address
  localparam int FAIL_SCATTERED = 2;     // every read fails, each record at a new address
  localparam int FAIL_SINGLE = 3;        // one read of one PC fails

  int read_latency = RL_MAX;
  int fail_mode = FAIL_NONE;
  int fail_target_pc = 0;
  int fail_target_seq = 0;
  int stall_percent = 0;
  int maint_at_column [PCS];             // column count at which the PC asks for maintenance, -1 for never
  int maint_again_after [PCS];           // cycles after its acknowledgement at which the PC asks again, -1 for never
  int maint_again_last [PCS];            // the delay grows by one each round up to this one

  // RECORDS
  int errors = 0;
  int cycle = 0;
  int issued [PCS];
  stream_col_t captured [PCS][$];
  int capture_cycle [PCS][$];
  int prea_count [PCS];
  int maint_served [PCS];
  int tick_count [CHANNELS];
  int tick_cycle [CHANNELS];
  logic [LANES-1:0] expected_bitmap [PCS][256];
  int records_sent [PCS];

  function automatic void report_error(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void clear_records();
    for (int pc = 0; pc < PCS; pc++) begin
      issued[pc] = 0;
      captured[pc].delete();
      capture_cycle[pc].delete();
      prea_count[pc] = 0;
      maint_served[pc] = 0;
      records_sent[pc] = 0;
    end
  endfunction

endpackage
