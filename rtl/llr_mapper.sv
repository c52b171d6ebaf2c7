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

  logic [191:0] lanes;
  logic [191:0] lanes_q;

  // Region lookup, lower and upper bit of each cell
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      lanes[12*i +: 12] = table_llr[12*cells[3*i +: 3] +: 12];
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
      lanes_q <= lanes;
    end
  end

  // Sign extension after the register
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      llr[8*j +: 8] = {{2{lanes_q[6*j + 5]}}, lanes_q[6*j +: 6]};
    end
  end

endmodule
