// Root gate as a plain wire, for proofs in which every input of the gated logic is free
module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  assign gclk = clk;

endmodule
