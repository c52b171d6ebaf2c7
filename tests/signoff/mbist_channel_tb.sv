// MBIST of the channel partition netlist: March C- over addresses 0 to 255 on the mbist_
// bus, one operation a cycle, as the top's controller issues it
`timescale 1ns/1ps

module mbist_channel_tb;

  localparam int RESET_CYCLES = 16;
  localparam int DRAIN_CYCLES = 10;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       mbist_en = 1'b0;
  logic       mbist_op = 1'b0;
  logic [7:0] mbist_addr = '0;
  logic       mbist_pat = 1'b0;
  logic       mbist_fail;

  ldpc_channel dut (
    .clk         (clk),
    .rst_n       (rst_n),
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
    .mbist_en    (mbist_en),
    .mbist_op    (mbist_op),
    .mbist_addr  (mbist_addr),
    .mbist_pat   (mbist_pat),
    .mbist_fail  (mbist_fail),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    ()
  );

  always #0.5 clk = ~clk;

  int    operations = 0;
  int    fail_cycle = -1;
  string trace [int];

  // Inputs change a quarter period after the rising edge
  task automatic operation(logic write, int address, logic pattern, string label);
    @(posedge clk);
    #0.25;
    mbist_en = 1'b1;
    mbist_op = write;
    mbist_addr = 8'(address);
    mbist_pat = pattern;
    trace[operations] = $sformatf("%s %0d at address %0d (element %s)", write ? "write" : "read",
                                  pattern, address, label);
    operations++;
  endtask

  task automatic element(string label, bit down, logic read_pattern, bit reads, bit writes);
    for (int step = 0; step < 256; step++) begin
      int address = down ? 255 - step : step;
      if (reads) operation(1'b0, address, read_pattern, label);
      if (writes) operation(1'b1, address, ~read_pattern, label);
    end
  endtask

  // A mismatch or an unknown flag from the partition is a failure
  always @(negedge clk) begin
    if (mbist_en && fail_cycle < 0 && mbist_fail !== 1'b0) fail_cycle = operations;
  end

  initial begin
    int seen;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.25 rst_n = 1'b1;
    repeat (8) @(posedge clk);

    element("w0", 1'b0, 1'b1, 1'b0, 1'b1);
    element("up r0 w1", 1'b0, 1'b0, 1'b1, 1'b1);
    element("up r1 w0", 1'b0, 1'b1, 1'b1, 1'b1);
    element("down r0 w1", 1'b1, 1'b0, 1'b1, 1'b1);
    element("down r1 w0", 1'b1, 1'b1, 1'b1, 1'b1);
    element("r0", 1'b0, 1'b0, 1'b1, 1'b0);
    repeat (DRAIN_CYCLES) @(posedge clk);
    @(negedge clk);
    seen = operations;

    if (fail_cycle < 0 && mbist_fail === 1'b0) begin
      $display("MBIST PASS: March C- over addresses 0 to 255, %0d operations, mbist_fail 0", seen);
    end else begin
      if (fail_cycle < 0) fail_cycle = operations;
      $display("MBIST FAIL: mbist_fail %b, first set after operation %0d; the operations before it:",
               mbist_fail, fail_cycle);
      for (int i = fail_cycle - 7; i < fail_cycle; i++) begin
        if (trace.exists(i)) $display("  %0d: %s", i, trace[i]);
      end
      $error("MBIST failed");
    end
    #0.25 mbist_en = 1'b0;
    repeat (2) @(posedge clk);
    $finish;
  end

  initial begin
    #20000;
    $display("MBIST FAIL: watchdog");
    $fatal(1);
  end

endmodule
