// Stage F and the cancel never meet, as cancel_gap_context.sv proves in the partition
module cancel_gap_assume (
  input logic f_valid,
  input logic cancel
);

  always @* assume (!(f_valid && cancel));

endmodule

bind layer_decoder cancel_gap_assume u_cancel_gap_assume (
  .f_valid(f_valid),
  .cancel (cancel)
);
