// Scan shift through every chain of the channel partition netlist
`timescale 1ns/1ps

module scan_shift_channel_tb;

  localparam int CHAINS = 4;

  logic       tck = 1'b1;
  logic [3:0] scan_in = 'x;
  logic [3:0] scan_out;

  ldpc_channel dut (
    .clk         (tck),
    .rst_n       (1'b1),
    .sns_valid   (1'b0),
    .sns_ready   (),
    .sns_cells   (48'd0),
    .sns_bin     (6'd0),
    .sns_tag     (8'd0),
    .sns_attempt (2'd0),
    .dec_valid   (),
    .dec_ready   (1'b0),
    .dec_data    (),
    .dec_tag     (),
    .dec_status  (),
    .dec_last    (),
    .fail_valid  (),
    .fail_ready  (1'b0),
    .fail_tag    (),
    .fail_bin    (),
    .fail_attempt(),
    .cfg_req     (1'b0),
    .cfg_we      (1'b0),
    .cfg_addr    (10'd0),
    .cfg_wdata   (32'd0),
    .cfg_ack     (),
    .cfg_rdata   (),
    .cfg_enable  (1'b0),
    .cfg_busy    (),
    .mbist_en    (1'b0),
    .mbist_op    (1'b0),
    .mbist_addr  (8'd0),
    .mbist_pat   (1'b0),
    .mbist_fail  (),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #5 tck = ~tck;

  `include "scan_shift_check.svh"

endmodule
