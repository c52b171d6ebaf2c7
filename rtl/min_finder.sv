// Per-check minimum search over the Q messages of one layer.
// Every check keeps its two smallest magnitudes, the column of the smallest and the
// parity of the signs while the layer's columns pass, one column per cycle. The slot of
// column 0 restarts the search and the slot of column 35 copies the result, with the
// offset already taken off both magnitudes, into the final state that the write-back uses.
module min_finder (
  input  logic         clk,
  input  logic         in_valid,
  input  logic         in_update,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [5:0]   in_column,
  input  logic [255:0] in_q,
  input  logic [1:0]   offset,
  output logic [607:0] final_state
);

  logic [31:0][5:0] min1;
  logic [31:0][5:0] min2;
  logic [31:0][5:0] index;
  logic [31:0]      parity;
  logic [31:0][5:0] next_min1;
  logic [31:0][5:0] next_min2;
  logic [31:0][5:0] next_index;
  logic [31:0]      next_parity;

  for (genvar r = 0; r < 32; r++) begin : g_check
    logic [7:0] q;
    logic [7:0] absolute;
    logic [5:0] magnitude;
    logic [5:0] base_min1;
    logic [5:0] base_min2;
    logic [5:0] base_index;
    logic       base_parity;
    logic [6:0] reduced_min1;
    logic [6:0] reduced_min2;

    assign q = in_q[8*r +: 8];
    assign absolute = q[7] ? 8'(-q) : q;
    assign magnitude = (absolute > 8'd63) ? 6'd63 : absolute[5:0];

    // Search restarts at column 0
    assign base_min1 = in_first ? 6'd63 : min1[r];
    assign base_min2 = in_first ? 6'd63 : min2[r];
    assign base_index = in_first ? 6'd0 : index[r];
    assign base_parity = in_first ? 1'b0 : parity[r];

    always_comb begin
      next_min1[r] = base_min1;
      next_min2[r] = base_min2;
      next_index[r] = base_index;
      next_parity[r] = base_parity;
      if (in_update) begin
        next_parity[r] = base_parity ^ q[7];
        if (magnitude < base_min1) begin
          next_min2[r] = base_min1;
          next_min1[r] = magnitude;
          next_index[r] = in_column;
        end else if (magnitude < base_min2) begin
          next_min2[r] = magnitude;
        end
      end
    end

    // Offset taken off once per layer
    assign reduced_min1 = {1'b0, next_min1[r]} - {5'd0, offset};
    assign reduced_min2 = {1'b0, next_min2[r]} - {5'd0, offset};

    always_ff @(posedge clk) begin
      if (in_valid) begin
        min1[r] <= next_min1[r];
        min2[r] <= next_min2[r];
        index[r] <= next_index[r];
        parity[r] <= next_parity[r];
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid && in_last) begin
        final_state[19*r +: 6] <= reduced_min1[6] ? 6'd0 : reduced_min1[5:0];
        final_state[19*r + 6 +: 6] <= reduced_min2[6] ? 6'd0 : reduced_min2[5:0];
        final_state[19*r + 12 +: 6] <= next_index[r];
        final_state[19*r + 18] <= next_parity[r];
      end
    end
  end

endmodule
