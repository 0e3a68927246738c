// Redundant-lane repair of one pseudo-channel, toward the stack and back.
module pc_repair import hte_pkg::*; (
  input  logic [REDUNDANT_LANES-1:0] entry_enable,
  input  logic [REDUNDANT_LANES-1:0][LANE_INDEX_W-1:0] entry_lane,
  input  logic [LOGICAL_LANES*BEATS-1:0] write_logical,
  output logic [DFI_DATA_W-1:0] write_lanes,
  input  logic [DFI_DATA_W-1:0] read_lanes,
  output logic [LOGICAL_LANES*BEATS-1:0] read_logical,
  output logic [REDUNDANT_LANES*BEATS-1:0] spare_adjust   // what a spare compare adds to the mismatch of its lane
);

  logic [REDUNDANT_LANES-1:0] entry_active;
  logic [REDUNDANT_LANES-1:0][BEATS-1:0] spare_write;
  logic [REDUNDANT_LANES-1:0][BEATS-1:0] spare_read;

  // An entry that names a lane outside the logical lanes acts as disabled
  always_comb begin
    for (int entry = 0; entry < REDUNDANT_LANES; entry++) begin
      entry_active[entry] = entry_enable[entry] & (entry_lane[entry] < LANE_INDEX_W'(LOGICAL_LANES));
    end
  end

  // WRITE DIRECTION
  always_comb begin
    for (int entry = 0; entry < REDUNDANT_LANES; entry++) begin
      spare_write[entry] = '0;
      for (int lane = 0; lane < LOGICAL_LANES; lane++) begin
        if (entry_active[entry] && entry_lane[entry] == LANE_INDEX_W'(lane)) begin
          spare_write[entry] = write_logical[BEATS * lane +: BEATS];
        end
      end
    end
  end

  assign write_lanes = {spare_write, write_logical};

  // READ DIRECTION
  assign spare_read = read_lanes[DFI_DATA_W-1 -: REDUNDANT_LANES * BEATS];

  // Entry 1 is applied last, so it wins when both entries name one lane
  always_comb begin
    read_logical = read_lanes[LOGICAL_LANES*BEATS-1:0];
    for (int entry = 0; entry < REDUNDANT_LANES; entry++) begin
      for (int lane = 0; lane < LOGICAL_LANES; lane++) begin
        if (entry_active[entry] && entry_lane[entry] == LANE_INDEX_W'(lane)) begin
          read_logical[BEATS * lane +: BEATS] = spare_read[entry];
        end
      end
    end
  end

  // A spare whose lane it lost to entry 1 is compared against its own data, not the winner's.
  always_comb begin
    if (!entry_active[0]) begin
      spare_adjust[BEATS-1:0] = spare_read[0];
    end else if (entry_active[1] && entry_lane[1] == entry_lane[0]) begin
      spare_adjust[BEATS-1:0] = spare_read[0] ^ spare_read[1];
    end else begin
      spare_adjust[BEATS-1:0] = '0;
    end
    if (!entry_active[1]) begin
      spare_adjust[2*BEATS-1:BEATS] = spare_read[1];
    end else begin
      spare_adjust[2*BEATS-1:BEATS] = '0;
    end
  end

endmodule
