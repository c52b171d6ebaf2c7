// Memory test port of the partition.
// We register each test operation, turn it into read and write strobes for the macros whose
// depth covers the address, and capture the macro outputs in the cycle after a read. The
// captured words are compared with the pattern one cycle later, so a mismatch sets the sticky
// fail flag three cycles after the operation is registered.
module mbist_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mbist_en,
  input  logic         mbist_op,
  input  logic [7:0]   mbist_addr,
  input  logic         mbist_pat,
  output logic         mbist_fail,
  output logic         active,
  output logic         rd64,
  output logic         wr64,
  output logic         rd128,
  output logic         wr128,
  output logic         rd256,
  output logic         wr256,
  output logic [7:0]   addr,
  output logic [63:0]  wdata,
  input  logic [511:0] rdata64,
  input  logic [127:0] rdata128,
  input  logic [31:0]  rdata256
);

  logic         pattern;
  logic         read64_pending;
  logic         read128_pending;
  logic         read256_pending;
  logic         pattern_pending;
  logic         check64;
  logic         check128;
  logic         check256;
  logic         pattern_check;
  logic [511:0] data64;
  logic [127:0] data128;
  logic [31:0]  data256;
  logic         mismatch;

  // Operation register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      rd64 <= 1'b0;
      wr64 <= 1'b0;
      rd128 <= 1'b0;
      wr128 <= 1'b0;
      rd256 <= 1'b0;
      wr256 <= 1'b0;
    end else begin
      active <= mbist_en;
      rd64 <= mbist_en && !mbist_op && mbist_addr[7:6] == 2'd0;
      wr64 <= mbist_en && mbist_op && mbist_addr[7:6] == 2'd0;
      rd128 <= mbist_en && !mbist_op && !mbist_addr[7];
      wr128 <= mbist_en && mbist_op && !mbist_addr[7];
      rd256 <= mbist_en && !mbist_op;
      wr256 <= mbist_en && mbist_op;
    end
  end

  always_ff @(posedge clk) begin
    if (mbist_en) begin
      addr <= mbist_addr;
      pattern <= mbist_pat;
    end
  end

  assign wdata = {64{pattern}};

  // Read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read64_pending <= 1'b0;
      read128_pending <= 1'b0;
      read256_pending <= 1'b0;
    end else begin
      read64_pending <= rd64;
      read128_pending <= rd128;
      read256_pending <= rd256;
    end
  end

  always_ff @(posedge clk) begin
    if (rd256) begin
      pattern_pending <= pattern;
    end
  end

  // Macro output capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check64 <= 1'b0;
      check128 <= 1'b0;
      check256 <= 1'b0;
    end else begin
      check64 <= read64_pending;
      check128 <= read128_pending;
      check256 <= read256_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read256_pending) begin
      pattern_check <= pattern_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read64_pending) begin
      data64 <= rdata64;
    end
  end

  always_ff @(posedge clk) begin
    if (read128_pending) begin
      data128 <= rdata128;
    end
  end

  always_ff @(posedge clk) begin
    if (read256_pending) begin
      data256 <= rdata256;
    end
  end

  // Compare and sticky fail
  assign mismatch = (check64 && data64 != {512{pattern_check}})
                 || (check128 && data128 != {128{pattern_check}})
                 || (check256 && data256 != {32{pattern_check}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_fail <= 1'b0;
    end else if (!active) begin
      mbist_fail <= 1'b0;
    end else if (mismatch) begin
      mbist_fail <= 1'b1;
    end
  end

endmodule
