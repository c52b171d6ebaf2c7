// Four-state reset check of the channel partition netlist: from an all-X start, no control
// output may be unknown once rst_n has been held for its minimum of 16 clk cycles
`timescale 1ns/1ps

module reset_x_channel_tb;

  localparam int CONTROLS = 8;
  localparam int RESET_CYCLES = 16;
  localparam int WATCH_CYCLES = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic       sns_ready;
  logic       dec_valid;
  logic       dec_status;
  logic       dec_last;
  logic       fail_valid;
  logic       cfg_ack;
  logic       cfg_busy;
  logic       mbist_fail;

  logic [CONTROLS-1:0] control;
  string control_name [CONTROLS] = '{"sns_ready", "dec_valid", "dec_status", "dec_last",
                                     "fail_valid", "cfg_ack", "cfg_busy", "mbist_fail"};

  assign control = {mbist_fail, cfg_busy, cfg_ack, fail_valid, dec_last, dec_status, dec_valid,
                    sns_ready};

  ldpc_channel dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .sns_valid   (1'b0),
    .sns_ready   (sns_ready),
    .sns_cells   (48'd0),
    .sns_bin     (6'd0),
    .sns_tag     (8'd0),
    .sns_attempt (2'd0),
    .dec_valid   (dec_valid),
    .dec_ready   (1'b0),
    .dec_data    (),
    .dec_tag     (),
    .dec_status  (dec_status),
    .dec_last    (dec_last),
    .fail_valid  (fail_valid),
    .fail_ready  (1'b0),
    .fail_tag    (),
    .fail_bin    (),
    .fail_attempt(),
    .cfg_req     (1'b0),
    .cfg_we      (1'b0),
    .cfg_addr    (10'd0),
    .cfg_wdata   (32'd0),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (),
    .cfg_enable  (1'b0),
    .cfg_busy    (cfg_busy),
    .mbist_en    (1'b0),
    .mbist_op    (1'b0),
    .mbist_addr  (8'd0),
    .mbist_pat   (1'b0),
    .mbist_fail  (mbist_fail),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    ()
  );

  always #0.5 clk = ~clk;

  `include "reset_x_check.svh"

  // Inputs change a quarter period after the rising edge
  task automatic pulse_reset(string name);
    phase = name;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.25 rst_n = 1'b1;
    @(negedge clk);
    checking = 1'b1;
    repeat (WATCH_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;
    end_phase();
  endtask

  initial begin
    list_controls();
    #0.25 check_x_start();
    pulse_reset("rst_n from X");
    @(posedge clk);
    #0.25 rst_n = 1'b0;
    checking = 1'b1;
    pulse_reset("rst_n again");
    finish_check();
  end

  initial begin
    #10000;
    $display("RESET-X FAIL: watchdog");
    $fatal(1);
  end

endmodule
