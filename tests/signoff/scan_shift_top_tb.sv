// Scan shift through every chain of the top netlist: tck clocks every domain through the
// clock muxes, and the resets stay high
`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam int CHAINS = 16;

  `include "top_dut.svh"

  initial begin
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 'x;
    tck = 1'b1;
    forever #5 tck = ~tck;
  end

  `include "scan_shift_check.svh"

endmodule
