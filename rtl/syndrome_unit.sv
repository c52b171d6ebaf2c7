// Syndrome of the hard decisions written back by layer 3.
// Each column's 32 hard bits are rotated into the check order of every layer that has a
// circulant in that column and added into that layer's 32 parity checks. The verdict comes
// one cycle after the last column, as a pulse with the all-zero flag.
module syndrome_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [5:0]  in_column,
  input  logic [31:0] hard,
  output logic        verdict_valid,
  output logic        syndrome_zero
);

  import ldpc_code_pkg::*;

  logic [3:0][31:0] checks;
  logic [3:0][31:0] rotated;
  logic [3:0][31:0] next_checks;
  logic             complete;

  for (genvar l = 0; l < 4; l++) begin : g_layer
    logic [4:0] amount;
    logic       present;

    assign amount = circulant_shift(2'(l), in_column);
    assign present = has_circulant(2'(l), in_column);

    circulant_shifter #(
      .LANE_WIDTH(1)
    ) u_rotate (
      .data_in (hard),
      .amount  (amount),
      .data_out(rotated[l])
    );

    assign next_checks[l] = (in_first ? 32'd0 : checks[l]) ^ (present ? rotated[l] : 32'd0);
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      checks <= next_checks;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= 1'b0;
    end else begin
      complete <= in_valid && in_last;
    end
  end

  // Verdict
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      syndrome_zero <= checks == '0;
    end
  end

endmodule
