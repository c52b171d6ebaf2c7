// Static clock select, one kit cell so that constraints can name its output pin
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  assign sel_n = ~sel;

  AO22x2_ASAP7_75t_R u_cell (
    .A1(clk0),
    .A2(sel_n),
    .B1(clk1),
    .B2(sel),
    .Y (clk_out)
  );

endmodule
