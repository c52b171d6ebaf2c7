// Top netlist under test with every port on a bench signal of its own name.
// Inputs start idle: resets high, valids low, test inputs low.

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         rst_axi_n = 1'b1;
  logic [7:0]   sns_valid = '0;
  logic [7:0]   sns_ready;
  logic         host_valid;
  logic         host_ready = 1'b0;
  logic [255:0] host_data;
  logic [2:0]   host_chan;
  logic [7:0]   host_tag;
  logic         host_status;
  logic         host_last;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [15:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [15:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_phase;
  logic         rty_valid;
  logic         rty_ready = 1'b0;
  logic [2:0]   rty_chan;
  logic [7:0]   rty_tag;
  logic [1:0]   rty_attempt;
  logic         rty_shift;
  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         trst_n = 1'b1;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  sardoal_ldpc dut (
    .clk(clk), .rst_n(rst_n), .rst_axi_n(rst_axi_n),
    .sns0_valid(sns_valid[0]), .sns0_ready(sns_ready[0]), .sns0_cells(48'd0), .sns0_bin(6'd0),
    .sns0_tag(8'd0), .sns0_attempt(2'd0),
    .sns1_valid(sns_valid[1]), .sns1_ready(sns_ready[1]), .sns1_cells(48'd0), .sns1_bin(6'd0),
    .sns1_tag(8'd0), .sns1_attempt(2'd0),
    .sns2_valid(sns_valid[2]), .sns2_ready(sns_ready[2]), .sns2_cells(48'd0), .sns2_bin(6'd0),
    .sns2_tag(8'd0), .sns2_attempt(2'd0),
    .sns3_valid(sns_valid[3]), .sns3_ready(sns_ready[3]), .sns3_cells(48'd0), .sns3_bin(6'd0),
    .sns3_tag(8'd0), .sns3_attempt(2'd0),
    .sns4_valid(sns_valid[4]), .sns4_ready(sns_ready[4]), .sns4_cells(48'd0), .sns4_bin(6'd0),
    .sns4_tag(8'd0), .sns4_attempt(2'd0),
    .sns5_valid(sns_valid[5]), .sns5_ready(sns_ready[5]), .sns5_cells(48'd0), .sns5_bin(6'd0),
    .sns5_tag(8'd0), .sns5_attempt(2'd0),
    .sns6_valid(sns_valid[6]), .sns6_ready(sns_ready[6]), .sns6_cells(48'd0), .sns6_bin(6'd0),
    .sns6_tag(8'd0), .sns6_attempt(2'd0),
    .sns7_valid(sns_valid[7]), .sns7_ready(sns_ready[7]), .sns7_cells(48'd0), .sns7_bin(6'd0),
    .sns7_tag(8'd0), .sns7_attempt(2'd0),
    .host_valid(host_valid), .host_ready(host_ready), .host_data(host_data), .host_chan(host_chan),
    .host_tag(host_tag), .host_status(host_status), .host_last(host_last),
    .axi_awvalid(axi_awvalid), .axi_awready(axi_awready), .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid), .axi_wready(axi_wready), .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid), .axi_bready(axi_bready), .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid), .axi_arready(axi_arready), .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid), .axi_rready(axi_rready), .axi_rdata(axi_rdata), .axi_rresp(axi_rresp),
    .axi_phase(axi_phase),
    .rty_valid(rty_valid), .rty_ready(rty_ready), .rty_chan(rty_chan), .rty_tag(rty_tag),
    .rty_attempt(rty_attempt), .rty_shift(rty_shift),
    .tck(tck), .tms(tms), .tdi(tdi), .tdo(tdo), .trst_n(trst_n),
    .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );
