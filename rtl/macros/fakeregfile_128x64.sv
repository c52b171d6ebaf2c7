// Behavioural model of the 128x64 register file macro
`ifndef SYNTHESIS
`ifndef FORMAL
`include "tb/macro_watch_pkg.sv"
`endif
`endif

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read data is unknown after a cycle without a read
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

`ifndef SYNTHESIS
`ifndef FORMAL
  // Pin levels and clock edges for the testbenches
  int channel;
  int macro;
  bit placed = 1'b0;

  initial begin
    placed = macro_watch_pkg::place($sformatf("%m"), channel, macro);
    if (placed) begin
      macro_watch_pkg::read_enable[channel][macro] = ren_in;
      macro_watch_pkg::write_enable[channel][macro] = wen_in;
    end
  end

  always @(ren_in or wen_in) begin
    if (placed) begin
      macro_watch_pkg::read_enable[channel][macro] = ren_in;
      macro_watch_pkg::write_enable[channel][macro] = wen_in;
    end
  end

  always @(posedge rclk) if (placed) macro_watch_pkg::clock_edges[channel][macro]++;

  always @(posedge wclk) if (placed) macro_watch_pkg::clock_edges[channel][macro]++;
`endif
`endif

endmodule
