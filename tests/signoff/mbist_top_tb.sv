// MBIST of the top netlist, started from AXI4-Lite as software runs it (channels disabled
// and idle, MBIST_CTRL start, poll until the run ends), or with +start=tap from the TAP as a
// tester runs it (MBIST_START, then MBIST_STATUS scanned until the run ends).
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
  localparam logic [3:0] INSTR_MBIST_START = 4'b0010;
  localparam logic [3:0] INSTR_MBIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  // March C- at every partition pin: 5 x 256 writes, 5 x 256 reads and the last read
  // repeated for the controller's 10 drain cycles
  localparam int ADDRESSES = 256;
  localparam int DRAIN_CYCLES = 10;
  localparam int MARCH_WRITES = 5 * ADDRESSES;
  localparam int MARCH_READS = 5 * ADDRESSES + DRAIN_CYCLES;

  `include "top_dut.svh"

  always #0.5 clk = ~clk;
  always #5 tck = ~tck;

  // Ready and valid as the design drives them just before each axi_clk edge
  clocking axi_cb @(posedge axi_phase);
    input axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata,
          axi_rresp;
  endclocking

  int errors = 0;

  // Operations seen at each partition's mbist_ pins, counted in clk cycles
  logic [7:0] part_en;
  logic [7:0] part_op;
  int         cycle = 0;
  int         start_cycle = -1;
  int         en_cycles [8];
  int         writes [8];
  int         reads [8];
  int         first_cycle [8];
  int         last_cycle [8];
  int         unknown_ops = 0;

  assign part_en = {dut.u_chan7.mbist_en, dut.u_chan6.mbist_en, dut.u_chan5.mbist_en, dut.u_chan4.mbist_en,
                    dut.u_chan3.mbist_en, dut.u_chan2.mbist_en, dut.u_chan1.mbist_en, dut.u_chan0.mbist_en};
  assign part_op = {dut.u_chan7.mbist_op, dut.u_chan6.mbist_op, dut.u_chan5.mbist_op, dut.u_chan4.mbist_op,
                    dut.u_chan3.mbist_op, dut.u_chan2.mbist_op, dut.u_chan1.mbist_op, dut.u_chan0.mbist_op};

  initial begin
    foreach (en_cycles[p]) begin
      en_cycles[p] = 0;
      writes[p] = 0;
      reads[p] = 0;
      first_cycle[p] = -1;
      last_cycle[p] = -1;
    end
  end

  // Unknown operations count from the start request on
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (start_cycle >= 0) begin
      for (int p = 0; p < 8; p++) begin
        if (part_en[p] === 1'b1) begin
          en_cycles[p]++;
          if (first_cycle[p] < 0) first_cycle[p] = cycle;
          last_cycle[p] = cycle;
          if (part_op[p] === 1'b1) writes[p]++;
          else if (part_op[p] === 1'b0) reads[p]++;
          else unknown_ops++;
        end else if (part_en[p] !== 1'b0) begin
          unknown_ops++;
        end
      end
    end
  end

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

  // TMS and TDI change on the falling edge of tck, TDO is sampled on the rising edge
  task automatic tap_step(bit mode, bit data, output bit out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_reset();
    bit out;
    repeat (5) tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // From Run-Test/Idle through one scan back to Run-Test/Idle
  task automatic tap_scan(bit instruction, int bits, logic [31:0] data_in, output logic [31:0] data_out);
    bit out;
    data_out = '0;
    tap_step(1'b1, 1'b0, out);
    if (instruction) tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [31:0] captured;
    tap_scan(1'b1, 4, 32'(code), captured);
    if (captured[3:0] !== IR_CAPTURE) begin
      $display("MBIST FAIL: instruction register captured %b", captured[3:0]);
      errors++;
    end
  endtask

  // Start from AXI, poll MBIST_CTRL until the run has ended; returns MBIST_CTRL and MBIST_FAIL
  task automatic run_from_axi(output logic [31:0] control, output logic [31:0] fail_bits);
    logic [31:0] data;
    int polls;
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

    start_cycle = cycle;
    axi_write(MBIST_CTRL, 32'd1);
    polls = 0;
    do begin
      axi_read(MBIST_CTRL, control);
      polls++;
    end while (!(control[0] === 1'b0 && (control[1] === 1'b1 || control[2] === 1'b1)) && polls < POLL_LIMIT);
    axi_read(MBIST_FAIL, fail_bits);
    $display("start: AXI write of 1 to MBIST_CTRL");
    $display("MBIST_CTRL 0x%08h (running %b done %b refused %b pass %b) after %0d polls, MBIST_FAIL 0x%02h",
             control, control[0], control[1], control[2], control[3], polls, fail_bits[7:0]);
  endtask

  // Start from the TAP with the channels as reset left them, scan MBIST_STATUS until the run
  // has ended; returns the status in the MBIST_CTRL and MBIST_FAIL layout
  task automatic run_from_tap(output logic [31:0] control, output logic [31:0] fail_bits);
    logic [31:0] captured;
    logic [11:0] status;
    int polls;
    tap_reset();
    tap_instruction(INSTR_MBIST_START);
    start_cycle = cycle;
    tap_scan(1'b0, 1, 32'd1, captured);
    if (captured[0] !== 1'b0) begin
      $display("MBIST FAIL: MBIST_START captured %b", captured[0]);
      errors++;
    end

    tap_instruction(INSTR_MBIST_STATUS);
    polls = 0;
    do begin
      tap_scan(1'b0, 12, 32'd0, captured);
      status = captured[11:0];
      polls++;
    end while (!(status[0] === 1'b0 && (status[1] === 1'b1 || status[2] === 1'b1)) && polls < POLL_LIMIT);
    control = {28'd0, status[3:0]};
    fail_bits = {24'd0, status[11:4]};
    $display("start: TAP MBIST_START, Update-DR with 1");
    $display("MBIST_STATUS 0x%03h (running %b done %b refused %b pass %b) after %0d scans, fail bits 0x%02h",
             status, status[0], status[1], status[2], status[3], polls, status[11:4]);
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] fail_bits;
    logic [31:0] axi_fail_bits;
    int expect_fail;
    string start;
    string failing;

    if (!$value$plusargs("expect_fail=%d", expect_fail)) expect_fail = -1;
    if (!$value$plusargs("start=%s", start)) start = "axi";
    if (start != "axi" && start != "tap") begin
      $display("MBIST FAIL: +start=%s is neither axi nor tap", start);
      $fatal(1);
    end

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

    if (start == "tap") run_from_tap(data, fail_bits);
    else run_from_axi(data, fail_bits);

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

    // AXI must read the verdict that the TAP scanned
    if (start == "tap") begin
      logic [31:0] control;
      axi_read(MBIST_CTRL, control);
      axi_read(MBIST_FAIL, axi_fail_bits);
      $display("MBIST_CTRL 0x%08h, MBIST_FAIL 0x%02h read from AXI after the run", control, axi_fail_bits[7:0]);
      if (control[3:0] !== data[3:0] || axi_fail_bits[7:0] !== fail_bits[7:0]) begin
        $display("MBIST FAIL: AXI reads %b and 0x%02h, the TAP scanned %b and 0x%02h",
                 control[3:0], axi_fail_bits[7:0], data[3:0], fail_bits[7:0]);
        errors++;
      end
    end

    // every partition saw the whole March C- once
    for (int p = 0; p < 8; p++) begin
      if (en_cycles[p] != MARCH_WRITES + MARCH_READS || writes[p] != MARCH_WRITES || reads[p] != MARCH_READS
          || last_cycle[p] - first_cycle[p] + 1 != en_cycles[p]) begin
        $display("MBIST FAIL: partition %0d saw %0d cycles of mbist_en from cycle %0d to %0d, %0d writes and %0d reads (expected %0d, %0d and %0d in one stretch)",
                 p, en_cycles[p], first_cycle[p], last_cycle[p], writes[p], reads[p],
                 MARCH_WRITES + MARCH_READS, MARCH_WRITES, MARCH_READS);
        errors++;
      end
    end
    if (unknown_ops != 0) begin
      $display("MBIST FAIL: mbist_en or mbist_op unknown at a partition pin in %0d cycles", unknown_ops);
      errors++;
    end
    $display("MBIST cycles: mbist_en at every partition pin for %0d clk cycles (%0d writes, %0d reads), from %0d to %0d cycles after the start request began",
             en_cycles[0], writes[0], reads[0], first_cycle[0] - start_cycle, last_cycle[0] - start_cycle);
    if (expect_fail >= 0) begin
      $display("planted fault in partition %0d", expect_fail);
    end

    if (errors == 0) begin
      $display("MBIST PASS: 88 macros, every MBIST_FAIL bit 0, started from %s", start == "tap" ? "the TAP" : "AXI");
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
