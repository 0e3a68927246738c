// Read-return compare of 40 lanes over eight beats into a lane fail vector.
module pc_compare import hte_pkg::*; (
  input  logic [REDUNDANT_LANES-1:0] entry_enable,
  input  logic [REDUNDANT_LANES-1:0][LANE_INDEX_W-1:0] entry_lane,
  input  logic [LOGICAL_LANES*BEATS-1:0] mismatch,   // received after repair, XOR expected
  input  logic [REDUNDANT_LANES*BEATS-1:0] spare_adjust,
  output logic [LANES-1:0] lane_fail
);

  logic [REDUNDANT_LANES-1:0] entry_active;
  logic [REDUNDANT_LANES-1:0][BEATS-1:0] spare_mismatch;

  always_comb begin
    for (int entry = 0; entry < REDUNDANT_LANES; entry++) begin
      entry_active[entry] = entry_enable[entry] & (entry_lane[entry] < LANE_INDEX_W'(LOGICAL_LANES));
    end
  end

  // LANE FLAGS
  // A spare that carries its lane matches exactly when that lane's repaired data matches.
  always_comb begin
    for (int lane = 0; lane < LOGICAL_LANES; lane++) begin
      lane_fail[lane] = |mismatch[BEATS * lane +: BEATS];
    end
    for (int entry = 0; entry < REDUNDANT_LANES; entry++) begin
      spare_mismatch[entry] = spare_adjust[BEATS * entry +: BEATS];
      for (int lane = 0; lane < LOGICAL_LANES; lane++) begin
        if (entry_active[entry] && entry_lane[entry] == LANE_INDEX_W'(lane)) begin
          spare_mismatch[entry] = spare_adjust[BEATS * entry +: BEATS] ^ mismatch[BEATS * lane +: BEATS];
        end
      end
      lane_fail[LOGICAL_LANES + entry] = |spare_mismatch[entry];
    end
  end

endmodule
