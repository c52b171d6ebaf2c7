// Four-state reset check of the top netlist: power-up from all X, then each reset alone and
// all three together, each for its minimum length
`timescale 1ns/1ps

module reset_x_top_tb;

  localparam int CONTROLS = 19;
  localparam int RESET_CYCLES = 16;
  localparam real TCK_HALF = 5.0;
  localparam int WATCH_CYCLES = 64;

  `include "top_dut.svh"

  logic [CONTROLS-1:0] control;
  string control_name [CONTROLS] = '{
    "sns0_ready", "sns1_ready", "sns2_ready", "sns3_ready", "sns4_ready", "sns5_ready",
    "sns6_ready", "sns7_ready", "host_valid", "host_status", "host_last", "axi_awready",
    "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid", "axi_phase", "rty_valid", "tdo"};

  assign control = {tdo, rty_valid, axi_phase, axi_rvalid, axi_arready, axi_bvalid,
                    axi_wready, axi_awready, host_last, host_status, host_valid, sns_ready[7],
                    sns_ready[6], sns_ready[5], sns_ready[4], sns_ready[3], sns_ready[2],
                    sns_ready[1], sns_ready[0]};

  always #0.5 clk = ~clk;
  always #(TCK_HALF) tck = ~tck;

  `include "reset_x_check.svh"

  // Inputs change a quarter clk period after the rising edge of clk
  task automatic apply(string name, bit core, bit axi, bit tap);
    phase = name;
    @(posedge clk);
    #0.25;
    if (core) rst_n = 1'b0;
    if (axi) rst_axi_n = 1'b0;
    if (tap) trst_n = 1'b0;
    fork
      if (core || axi) begin
        repeat (RESET_CYCLES) @(posedge clk);
        #0.25;
        rst_n = 1'b1;
        rst_axi_n = 1'b1;
      end
      if (tap) begin
        #(4 * TCK_HALF);
        trst_n = 1'b1;
      end
    join
    @(negedge clk);
    checking = 1'b1;
    repeat (WATCH_CYCLES) @(posedge clk);
    @(negedge clk);
    end_phase();
  endtask

  initial begin
    list_controls();
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    trst_n = 1'b0;
    #0.25 check_x_start();
    phase = "power-up, all three";
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #0.25;
        rst_n = 1'b1;
        rst_axi_n = 1'b1;
      end
      begin
        #(4 * TCK_HALF);
        trst_n = 1'b1;
      end
    join
    @(negedge clk);
    checking = 1'b1;
    repeat (WATCH_CYCLES) @(posedge clk);
    @(negedge clk);
    end_phase();
    // Each reset alone starts from the powered-up state. The divider behind axi_clk is reset
    // only while rst_n and rst_axi_n are both low, so a lone reset from X leaves axi_clk unknown.
    apply("rst_n alone", 1'b1, 1'b0, 1'b0);
    apply("rst_axi_n alone", 1'b0, 1'b1, 1'b0);
    apply("trst_n alone", 1'b0, 1'b0, 1'b1);
    apply("all three", 1'b1, 1'b1, 1'b1);
    finish_check();
  end

  initial begin
    #20000;
    $display("RESET-X FAIL: watchdog");
    $fatal(1);
  end

endmodule
