// Cell region to channel LLR lookup, one register stage
module llr_mapper (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [47:0]  cells,
  input  logic [95:0]  table_llr,
  output logic         out_valid,
  output logic [255:0] llr
);

  logic [255:0] lanes;

  // Region lookup, two bits per cell
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [2:0] region;
      logic [5:0] lower;
      logic [5:0] upper;
      region = cells[3*i +: 3];
      lower = table_llr[12*region +: 6];
      upper = table_llr[12*region + 6 +: 6];
      lanes[16*i +: 8] = {{2{lower[5]}}, lower};
      lanes[16*i + 8 +: 8] = {{2{upper[5]}}, upper};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      llr <= lanes;
    end
  end

endmodule
