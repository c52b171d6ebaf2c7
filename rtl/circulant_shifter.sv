// Lane rotation of one block column: lane r of the output takes lane (r + amount) mod 32
module circulant_shifter #(
  parameter int LANE_WIDTH = 8,
  parameter int LANES = 32
) (
  input  logic [LANES*LANE_WIDTH-1:0] data_in,
  input  logic [4:0]                  amount,
  output logic [LANES*LANE_WIDTH-1:0] data_out
);

  logic [5:0][LANES*LANE_WIDTH-1:0] level;

  assign level[0] = data_in;

  // Five rotation levels of 1, 2, 4, 8 and 16 lanes
  for (genvar k = 0; k < 5; k++) begin : g_level
    for (genvar r = 0; r < LANES; r++) begin : g_lane
      assign level[k+1][r*LANE_WIDTH +: LANE_WIDTH] =
        amount[k] ? level[k][((r + (1 << k)) % LANES)*LANE_WIDTH +: LANE_WIDTH]
                  : level[k][r*LANE_WIDTH +: LANE_WIDTH];
    end
  end

  assign data_out = level[5];

endmodule
