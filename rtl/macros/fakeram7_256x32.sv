// Behavioural model of the 256x32 single-port RAM macro
`ifndef SYNTHESIS
`ifndef FORMAL
`include "tb/macro_watch_pkg.sv"
`endif
`endif

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  // Read data is unknown after a write or an idle cycle
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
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
      macro_watch_pkg::read_enable[channel][macro] = ce_in && !we_in;
      macro_watch_pkg::write_enable[channel][macro] = ce_in && we_in;
    end
  end

  always @(ce_in or we_in) begin
    if (placed) begin
      macro_watch_pkg::read_enable[channel][macro] = ce_in && !we_in;
      macro_watch_pkg::write_enable[channel][macro] = ce_in && we_in;
    end
  end

  always @(posedge clk) if (placed) macro_watch_pkg::clock_edges[channel][macro]++;
`endif
`endif

endmodule
