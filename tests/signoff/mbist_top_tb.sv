// MBIST of the top netlist from AXI4-Lite, as software runs it: channels disabled and idle,
// MBIST_CTRL start, poll until the run ends, then the verdict and MBIST_FAIL.
// +expect_fail=K names a partition whose memories carry a planted fault; the run then
// prints the failing partitions, and fails as a check should.
`timescale 1ns/1ps

module mbist_top_tb;

  localparam int RESET_CYCLES = 16;
  localparam int POLL_LIMIT = 2000;
  localparam logic [15:0] CHAN_ENABLE = 16'h0004;
  localparam logic [15:0] CHAN_BUSY = 16'h0008;
  localparam logic [15:0] MBIST_CTRL = 16'h0010;
  localparam logic [15:0] MBIST_FAIL = 16'h0014;

  `include "top_dut.svh"

  always #0.5 clk = ~clk;
  always #5 tck = ~tck;

  // Ready and valid as the design drives them just before each axi_clk edge
  clocking axi_cb @(posedge axi_phase);
    input axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata,
          axi_rresp;
  endclocking

  int errors = 0;

  // The master drives a quarter clk period after each axi_phase rising edge
  task automatic axi_write(logic [15:0] address, logic [31:0] data);
    bit address_taken;
    bit data_taken;
    @(axi_cb);
    #0.25;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_bready = 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    while (!(address_taken && data_taken)) begin
      @(axi_cb);
      if (axi_awvalid && axi_cb.axi_awready) address_taken = 1'b1;
      if (axi_wvalid && axi_cb.axi_wready) data_taken = 1'b1;
      #0.25;
      if (address_taken) axi_awvalid = 1'b0;
      if (data_taken) axi_wvalid = 1'b0;
    end
    do @(axi_cb); while (axi_cb.axi_bvalid !== 1'b1);
    #0.25 axi_bready = 1'b0;
    if (axi_cb.axi_bresp !== 2'b00) begin
      $display("MBIST FAIL: write of 0x%08h to 0x%04h answered %b", data, address, axi_cb.axi_bresp);
      errors++;
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    @(axi_cb);
    #0.25;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    do @(axi_cb); while (axi_cb.axi_arready !== 1'b1);
    #0.25 axi_arvalid = 1'b0;
    while (axi_cb.axi_rvalid !== 1'b1) @(axi_cb);
    data = axi_cb.axi_rdata;
    #0.25 axi_rready = 1'b0;
    if (axi_cb.axi_rresp !== 2'b00) begin
      $display("MBIST FAIL: read of 0x%04h answered %b", address, axi_cb.axi_rresp);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] fail_bits;
    int expect_fail;
    int polls;
    string failing;

    if (!$value$plusargs("expect_fail=%d", expect_fail)) expect_fail = -1;

    // power-up: all three resets together
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    trst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.25;
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    trst_n = 1'b1;
    repeat (32) @(posedge clk);

    // channels disabled and idle
    axi_write(CHAN_ENABLE, 32'd0);
    polls = 0;
    do begin
      axi_read(CHAN_BUSY, data);
      polls++;
    end while (data[7:0] !== 8'd0 && polls < POLL_LIMIT);
    if (data[7:0] !== 8'd0) begin
      $display("MBIST FAIL: CHAN_BUSY reads 0x%02h", data[7:0]);
      $error("MBIST failed");
      $finish;
    end

    // start and poll until the run has ended
    axi_write(MBIST_CTRL, 32'd1);
    polls = 0;
    do begin
      axi_read(MBIST_CTRL, data);
      polls++;
    end while (!(data[0] === 1'b0 && (data[1] === 1'b1 || data[2] === 1'b1)) && polls < POLL_LIMIT);
    axi_read(MBIST_FAIL, fail_bits);
    $display("MBIST_CTRL 0x%08h (running %b done %b refused %b pass %b) after %0d polls, MBIST_FAIL 0x%02h",
             data, data[0], data[1], data[2], data[3], polls, fail_bits[7:0]);

    failing = "";
    for (int p = 0; p < 8; p++) if (fail_bits[p] === 1'b1) failing = {failing, $sformatf(" %0d", p)};
    if (data[0] !== 1'b0 || data[1] !== 1'b1) begin
      $display("MBIST FAIL: the run did not finish (running %b done %b refused %b)", data[0], data[1], data[2]);
      errors++;
    end else if ($isunknown(fail_bits[7:0]) || $isunknown(data[3])) begin
      $display("MBIST FAIL: unknown verdict, pass %b MBIST_FAIL %b", data[3], fail_bits[7:0]);
      errors++;
    end else if (data[3] !== 1'b1 || fail_bits[7:0] !== 8'd0) begin
      $display("MBIST FAIL: partitions failing:%s", failing);
      errors++;
    end
    if (data[3] === 1'b1 && fail_bits[7:0] !== 8'd0) begin
      $display("MBIST FAIL: pass is set with MBIST_FAIL 0x%02h", fail_bits[7:0]);
      errors++;
    end
    if (expect_fail >= 0) begin
      $display("planted fault in partition %0d", expect_fail);
    end

    if (errors == 0) begin
      $display("MBIST PASS: 88 macros, every MBIST_FAIL bit 0");
    end else begin
      $error("MBIST failed");
    end
    $finish;
  end

  initial begin
    #40000;
    $display("MBIST FAIL: watchdog");
    $fatal(1);
  end

endmodule
