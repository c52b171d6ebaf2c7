// Sardoal-LDPC top: eight channel partitions, their spine registers, and the shared register
// block, retry manager, concentrator, MBIST controller, test access port and clocking.
module sardoal_ldpc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_axi_n,
  input  logic         sns0_valid,
  output logic         sns0_ready,
  input  logic [47:0]  sns0_cells,
  input  logic [5:0]   sns0_bin,
  input  logic [7:0]   sns0_tag,
  input  logic [1:0]   sns0_attempt,

  input  logic         sns1_valid,
  output logic         sns1_ready,
  input  logic [47:0]  sns1_cells,
  input  logic [5:0]   sns1_bin,
  input  logic [7:0]   sns1_tag,
  input  logic [1:0]   sns1_attempt,

  input  logic         sns2_valid,
  output logic         sns2_ready,
  input  logic [47:0]  sns2_cells,
  input  logic [5:0]   sns2_bin,
  input  logic [7:0]   sns2_tag,
  input  logic [1:0]   sns2_attempt,

  input  logic         sns3_valid,
  output logic         sns3_ready,
  input  logic [47:0]  sns3_cells,
  input  logic [5:0]   sns3_bin,
  input  logic [7:0]   sns3_tag,
  input  logic [1:0]   sns3_attempt,

  input  logic         sns4_valid,
  output logic         sns4_ready,
  input  logic [47:0]  sns4_cells,
  input  logic [5:0]   sns4_bin,
  input  logic [7:0]   sns4_tag,
  input  logic [1:0]   sns4_attempt,

  input  logic         sns5_valid,
  output logic         sns5_ready,
  input  logic [47:0]  sns5_cells,
  input  logic [5:0]   sns5_bin,
  input  logic [7:0]   sns5_tag,
  input  logic [1:0]   sns5_attempt,

  input  logic         sns6_valid,
  output logic         sns6_ready,
  input  logic [47:0]  sns6_cells,
  input  logic [5:0]   sns6_bin,
  input  logic [7:0]   sns6_tag,
  input  logic [1:0]   sns6_attempt,

  input  logic         sns7_valid,
  output logic         sns7_ready,
  input  logic [47:0]  sns7_cells,
  input  logic [5:0]   sns7_bin,
  input  logic [7:0]   sns7_tag,
  input  logic [1:0]   sns7_attempt,

  output logic         host_valid,
  input  logic         host_ready,
  output logic [255:0] host_data,
  output logic [2:0]   host_chan,
  output logic [7:0]   host_tag,
  output logic         host_status,
  output logic         host_last,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_phase,

  output logic         rty_valid,
  input  logic         rty_ready,
  output logic [2:0]   rty_chan,
  output logic [7:0]   rty_tag,
  output logic [1:0]   rty_attempt,
  output logic         rty_shift,

  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  // trst_n resets the TAP asynchronously and is also sampled on clk
  /* verilator lint_off SYNCASYNCNET */
  input  logic         trst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clocks and resets
  logic core_clk;
  logic core_gclk;
  logic axi_clk;
  logic axi_gclk;
  logic core_rst_n;
  logic axi_rst_n;
  logic tap_rst_n;
  logic core_rst_n_axi;
  logic axi_rst_n_core;
  logic trst_n_core;
  logic axi_first;
  logic core_wake;
  logic axi_wake;

  // partition side of the spine
  logic [7:0]       part_rst_n;
  logic [7:0]       part_dec_valid;
  logic [7:0]       part_dec_ready;
  logic [7:0][31:0] part_dec_data;
  logic [7:0][7:0]  part_dec_tag;
  logic [7:0]       part_dec_status;
  logic [7:0]       part_fail_valid;
  logic [7:0]       part_fail_ready;
  logic [7:0][7:0]  part_fail_tag;
  logic [7:0][1:0]  part_fail_attempt;
  logic [7:0]       part_cfg_req;
  logic [7:0]       part_cfg_we;
  logic [7:0][9:0]  part_cfg_addr;
  logic [7:0][31:0] part_cfg_wdata;
  logic [7:0]       part_cfg_ack;
  logic [7:0][31:0] part_cfg_rdata;
  logic [7:0]       part_cfg_enable;
  logic [7:0]       part_cfg_busy;
  logic [7:0]       part_mbist_en;
  logic [7:0]       part_mbist_op;
  logic [7:0][7:0]  part_mbist_addr;
  logic [7:0]       part_mbist_pat;
  logic [7:0]       part_mbist_fail;
  logic [7:0][3:0]  part_scan_in;
  logic [7:0][3:0]  part_scan_out;

  // the word count already marks a codeword's end, and a retry request carries no bin
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]       part_dec_last;
  logic [7:0][5:0]  part_fail_bin;
  /* verilator lint_on UNUSEDSIGNAL */

  // top side of the spine
  logic [7:0]       word_valid;
  logic [7:0]       word_ready;
  logic [7:0][31:0] word_data;
  logic [7:0][7:0]  word_tag;
  logic [7:0]       word_status;
  logic [7:0]       notice_valid;
  logic [7:0]       notice_ready;
  logic [7:0][7:0]  notice_tag;
  logic [7:0][1:0]  notice_attempt;
  logic [7:0]       cfg_req;
  logic             cfg_we;
  logic [9:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [7:0]       cfg_ack;
  logic [7:0][31:0] cfg_rdata;
  logic [7:0]       chan_enable;
  logic [7:0]       chan_enable_core;
  logic [7:0]       chan_busy;
  logic             mbist_en;
  logic             mbist_op;
  logic [7:0]       mbist_addr;
  logic             mbist_pat;
  logic [7:0]       mbist_fail;
  logic [7:0]       spine_wake;

  // shared units
  logic [7:0]       retry_shift;
  logic [7:0][31:0] chan_count;
  logic [15:0]      retry_count;
  logic             concentrator_busy;
  logic             retry_busy;
  logic             mbist_start;
  logic             mbist_start_core;
  logic             cfg_access_busy;
  logic             mbist_running;
  logic             mbist_testing;
  logic             mbist_done;
  logic             mbist_refused;
  logic             mbist_pass;
  logic [7:0]       mbist_fail_result;
  logic             tap_start;
  logic             tap_start_taken;
  logic             tap_wake;
  logic             axi_core_wake;

  // clocks, resets and root gates
  clock_reset u_clock_reset (
    .clk           (clk),
    .tck           (tck),
    .rst_n         (rst_n),
    .rst_axi_n     (rst_axi_n),
    .trst_n        (trst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .core_wake     (core_wake),
    .axi_wake      (axi_wake),
    .core_clk      (core_clk),
    .core_gclk     (core_gclk),
    .axi_clk       (axi_clk),
    .axi_gclk      (axi_gclk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .tap_rst_n     (tap_rst_n),
    .core_rst_n_axi(core_rst_n_axi),
    .axi_rst_n_core(axi_rst_n_core),
    .trst_n_core   (trst_n_core),
    .axi_first     (axi_first)
  );

  assign axi_phase = axi_clk;

  // AXI register outputs count on clk only once the AXI domain is out of reset
  assign chan_enable_core = chan_enable & {8{axi_rst_n_core}};
  assign mbist_start_core = mbist_start & axi_rst_n_core;
  assign core_wake = (|spine_wake) | concentrator_busy | retry_busy | mbist_running | axi_core_wake | tap_wake;

  // scan chains: top chain t runs through chains 2(t%2) and 2(t%2)+1 of partition t/2,
  // stitched after synthesis
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      part_scan_in[p][0] = scan_in[2*p];
      part_scan_in[p][1] = part_scan_out[p][0];
      part_scan_in[p][2] = scan_in[2*p+1];
      part_scan_in[p][3] = part_scan_out[p][2];
    end
  end

  assign scan_out = 16'd0;

  // channel partitions
  ldpc_channel u_chan0 (
    .clk         (core_clk),
    .rst_n       (part_rst_n[0]),
    .sns_valid   (sns0_valid),
    .sns_ready   (sns0_ready),
    .sns_cells   (sns0_cells),
    .sns_bin     (sns0_bin),
    .sns_tag     (sns0_tag),
    .sns_attempt (sns0_attempt),
    .dec_valid   (part_dec_valid[0]),
    .dec_ready   (part_dec_ready[0]),
    .dec_data    (part_dec_data[0]),
    .dec_tag     (part_dec_tag[0]),
    .dec_status  (part_dec_status[0]),
    .dec_last    (part_dec_last[0]),
    .fail_valid  (part_fail_valid[0]),
    .fail_ready  (part_fail_ready[0]),
    .fail_tag    (part_fail_tag[0]),
    .fail_bin    (part_fail_bin[0]),
    .fail_attempt(part_fail_attempt[0]),
    .cfg_req     (part_cfg_req[0]),
    .cfg_we      (part_cfg_we[0]),
    .cfg_addr    (part_cfg_addr[0]),
    .cfg_wdata   (part_cfg_wdata[0]),
    .cfg_ack     (part_cfg_ack[0]),
    .cfg_rdata   (part_cfg_rdata[0]),
    .cfg_enable  (part_cfg_enable[0]),
    .cfg_busy    (part_cfg_busy[0]),
    .mbist_en    (part_mbist_en[0]),
    .mbist_op    (part_mbist_op[0]),
    .mbist_addr  (part_mbist_addr[0]),
    .mbist_pat   (part_mbist_pat[0]),
    .mbist_fail  (part_mbist_fail[0]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (part_scan_in[0]),
    .scan_out    (part_scan_out[0])
  );

  ldpc_channel u_chan1 (
    .clk         (core_clk),
    .rst_n       (part_rst_n[1]),
    .sns_valid   (sns1_valid),
    .sns_ready   (sns1_ready),
    .sns_cells   (sns1_cells),
    .sns_bin     (sns1_bin),
    .sns_tag     (sns1_tag),
    .sns_attempt (sns1_attempt),
    .dec_valid   (part_dec_valid[1]),
    .dec_ready   (part_dec_ready[1]),
    .dec_data    (part_dec_data[1]),
    .dec_tag     (part_dec_tag[1]),
    .dec_status  (part_dec_status[1]),
    .dec_last    (part_dec_last[1]),
    .fail_valid  (part_fail_valid[1]),
    .fail_ready  (part_fail_ready[1]),
    .fail_tag    (part_fail_tag[1]),
    .fail_bin    (part_fail_bin[1]),
    .fail_attempt(part_fail_attempt[1]),
    .cfg_req     (part_cfg_req[1]),
    .cfg_we      (part_cfg_we[1]),
    .cfg_addr    (part_cfg_addr[1]),
    .cfg_wdata   (part_cfg_wdata[1]),
    .cfg_ack     (part_cfg_ack[1]),
    .cfg_rdata   (part_cfg_rdata[1]),
    .cfg_enable  (part_cfg_enable[1]),
    .cfg_busy    (part_cfg_busy[1]),
    .mbist_en    (part_mbist_en[1]),
    .mbist_op    (part_mbist_op[1]),
    .mbist_addr  (part_mbist_addr[1]),
    .mbist_pat   (part_mbist_pat[1]),
    .mbist_fail  (part_mbist_fail[1]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (part_scan_in[1]),
    .scan_out    (part_scan_out[1])
  );

  ldpc_channel u_chan2 (
    .clk         (core_clk),
    .rst_n       (part_rst_n[2]),
    .sns_valid   (sns2_valid),
    .sns_ready   (sns2_ready),
    .sns_cells   (sns2_cells),
    .sns_bin     (sns2_bin),
    .sns_tag     (sns2_tag),
    .sns_attempt (sns2_attempt),
    .dec_valid   (part_dec_valid[2]),
    .dec_ready   (part_dec_ready[2]),
    .dec_data    (part_dec_data[2]),
    .dec_tag     (part_dec_tag[2]),
    .dec_status  (part_dec_status[2]),
    .dec_last    (part_dec_last[2]),
    .fail_valid  (part_fail_valid[2]),
    .fail_ready  (part_fail_ready[2]),
    .fail_tag    (part_fail_tag[2]),
    .fail_bin    (part_fail_bin[2]),
    .fail_attempt(part_fail_attempt[2]),
    .cfg_req     (part_cfg_req[2]),
    .cfg_we      (part_cfg_we[2]),
    .cfg_addr    (part_cfg_addr[2]),
    .cfg_wdata   (part_cfg_wdata[2]),
    .cfg_ack     (part_cfg_ack[2]),
    .cfg_rdata   (part_cfg_rdata[2]),
    .cfg_enable  (part_cfg_enable[2]),
    .cfg_busy    (part_cfg_busy[2]),
    .mbist_en    (part_mbist_en[2]),
    .mbist_op    (part_mbist_op[2]),
    .mbist_addr  (part_mbist_addr[2]),
    .mbist_pat   (part_mbist_pat[2]),
    .mbist_fail  (part_mbist_fail[2]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (part_scan_in[2]),
    .scan_out    (part_scan_out[2])
  );

  ldpc_channel u_chan3 (
    .clk         (core_clk),
    .rst_n       (part_rst_n[3]),
    .sns_valid   (sns3_valid),
    .sns_ready   (sns3_ready),
    .sns_cells   (sns3_cells),
    .sns_bin     (sns3_bin),
    .sns_tag     (sns3_tag),
    .sns_attempt (sns3_attempt),
    .dec_valid   (part_dec_valid[3]),
    .dec_ready   (part_dec_ready[3]),
    .dec_data    (part_dec_data[3]),
    .dec_tag     (part_dec_tag[3]),
    .dec_status  (part_dec_status[3]),
    .dec_last    (part_dec_last[3]),
    .fail_valid  (part_fail_valid[3]),
    .fail_ready  (part_fail_ready[3]),
    .fail_tag    (part_fail_tag[3]),
    .fail_bin    (part_fail_bin[3]),
    .fail_attempt(part_fail_attempt[3]),
    .cfg_req     (part_cfg_req[3]),
    .cfg_we      (part_cfg_we[3]),
    .cfg_addr    (part_cfg_addr[3]),
    .cfg_wdata   (part_cfg_wdata[3]),
    .cfg_ack     (part_cfg_ack[3]),
    .cfg_rdata   (part_cfg_rdata[3]),
    .cfg_enable  (part_cfg_enable[3]),
    .cfg_busy    (part_cfg_busy[3]),
    .mbist_en    (part_mbist_en[3]),
    .mbist_op    (part_mbist_op[3]),
    .mbist_addr  (part_mbist_addr[3]),
    .mbist_pat   (part_mbist_pat[3]),
    .mbist_fail  (part_mbist_fail[3]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (part_scan_in[3]),
    .scan_out    (part_scan_out[3])
  );

  ldpc_channel u_chan4 (
    .clk         (core_clk),
    .rst_n       (part_rst_n[4]),
    .sns_valid   (sns4_valid),
    .sns_ready   (sns4_ready),
    .sns_cells   (sns4_cells),
    .sns_bin     (sns4_bin),
    .sns_tag     (sns4_tag),
    .sns_attempt (sns4_attempt),
    .dec_valid   (part_dec_valid[4]),
    .dec_ready   (part_dec_ready[4]),
    .dec_data    (part_dec_data[4]),
    .dec_tag     (part_dec_tag[4]),
    .dec_status  (part_dec_status[4]),
    .dec_last    (part_dec_last[4]),
    .fail_valid  (part_fail_valid[4]),
    .fail_ready  (part_fail_ready[4]),
    .fail_tag    (part_fail_tag[4]),
    .fail_bin    (part_fail_bin[4]),
    .fail_attempt(part_fail_attempt[4]),
    .cfg_req     (part_cfg_req[4]),
    .cfg_we      (part_cfg_we[4]),
    .cfg_addr    (part_cfg_addr[4]),
    .cfg_wdata   (part_cfg_wdata[4]),
    .cfg_ack     (part_cfg_ack[4]),
    .cfg_rdata   (part_cfg_rdata[4]),
    .cfg_enable  (part_cfg_enable[4]),
    .cfg_busy    (part_cfg_busy[4]),
    .mbist_en    (part_mbist_en[4]),
    .mbist_op    (part_mbist_op[4]),
    .mbist_addr  (part_mbist_addr[4]),
    .mbist_pat   (part_mbist_pat[4]),
    .mbist_fail  (part_mbist_fail[4]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (part_scan_in[4]),
    .scan_out    (part_scan_out[4])
  );

  ldpc_channel u_chan5 (
    .clk         (core_clk),
    .rst_n       (part_rst_n[5]),
    .sns_valid   (sns5_valid),
    .sns_ready   (sns5_ready),
    .sns_cells   (sns5_cells),
    .sns_bin     (sns5_bin),
    .sns_tag     (sns5_tag),
    .sns_attempt (sns5_attempt),
    .dec_valid   (part_dec_valid[5]),
    .dec_ready   (part_dec_ready[5]),
    .dec_data    (part_dec_data[5]),
    .dec_tag     (part_dec_tag[5]),
    .dec_status  (part_dec_status[5]),
    .dec_last    (part_dec_last[5]),
    .fail_valid  (part_fail_valid[5]),
    .fail_ready  (part_fail_ready[5]),
    .fail_tag    (part_fail_tag[5]),
    .fail_bin    (part_fail_bin[5]),
    .fail_attempt(part_fail_attempt[5]),
    .cfg_req     (part_cfg_req[5]),
    .cfg_we      (part_cfg_we[5]),
    .cfg_addr    (part_cfg_addr[5]),
    .cfg_wdata   (part_cfg_wdata[5]),
    .cfg_ack     (part_cfg_ack[5]),
    .cfg_rdata   (part_cfg_rdata[5]),
    .cfg_enable  (part_cfg_enable[5]),
    .cfg_busy    (part_cfg_busy[5]),
    .mbist_en    (part_mbist_en[5]),
    .mbist_op    (part_mbist_op[5]),
    .mbist_addr  (part_mbist_addr[5]),
    .mbist_pat   (part_mbist_pat[5]),
    .mbist_fail  (part_mbist_fail[5]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (part_scan_in[5]),
    .scan_out    (part_scan_out[5])
  );

  ldpc_channel u_chan6 (
    .clk         (core_clk),
    .rst_n       (part_rst_n[6]),
    .sns_valid   (sns6_valid),
    .sns_ready   (sns6_ready),
    .sns_cells   (sns6_cells),
    .sns_bin     (sns6_bin),
    .sns_tag     (sns6_tag),
    .sns_attempt (sns6_attempt),
    .dec_valid   (part_dec_valid[6]),
    .dec_ready   (part_dec_ready[6]),
    .dec_data    (part_dec_data[6]),
    .dec_tag     (part_dec_tag[6]),
    .dec_status  (part_dec_status[6]),
    .dec_last    (part_dec_last[6]),
    .fail_valid  (part_fail_valid[6]),
    .fail_ready  (part_fail_ready[6]),
    .fail_tag    (part_fail_tag[6]),
    .fail_bin    (part_fail_bin[6]),
    .fail_attempt(part_fail_attempt[6]),
    .cfg_req     (part_cfg_req[6]),
    .cfg_we      (part_cfg_we[6]),
    .cfg_addr    (part_cfg_addr[6]),
    .cfg_wdata   (part_cfg_wdata[6]),
    .cfg_ack     (part_cfg_ack[6]),
    .cfg_rdata   (part_cfg_rdata[6]),
    .cfg_enable  (part_cfg_enable[6]),
    .cfg_busy    (part_cfg_busy[6]),
    .mbist_en    (part_mbist_en[6]),
    .mbist_op    (part_mbist_op[6]),
    .mbist_addr  (part_mbist_addr[6]),
    .mbist_pat   (part_mbist_pat[6]),
    .mbist_fail  (part_mbist_fail[6]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (part_scan_in[6]),
    .scan_out    (part_scan_out[6])
  );

  ldpc_channel u_chan7 (
    .clk         (core_clk),
    .rst_n       (part_rst_n[7]),
    .sns_valid   (sns7_valid),
    .sns_ready   (sns7_ready),
    .sns_cells   (sns7_cells),
    .sns_bin     (sns7_bin),
    .sns_tag     (sns7_tag),
    .sns_attempt (sns7_attempt),
    .dec_valid   (part_dec_valid[7]),
    .dec_ready   (part_dec_ready[7]),
    .dec_data    (part_dec_data[7]),
    .dec_tag     (part_dec_tag[7]),
    .dec_status  (part_dec_status[7]),
    .dec_last    (part_dec_last[7]),
    .fail_valid  (part_fail_valid[7]),
    .fail_ready  (part_fail_ready[7]),
    .fail_tag    (part_fail_tag[7]),
    .fail_bin    (part_fail_bin[7]),
    .fail_attempt(part_fail_attempt[7]),
    .cfg_req     (part_cfg_req[7]),
    .cfg_we      (part_cfg_we[7]),
    .cfg_addr    (part_cfg_addr[7]),
    .cfg_wdata   (part_cfg_wdata[7]),
    .cfg_ack     (part_cfg_ack[7]),
    .cfg_rdata   (part_cfg_rdata[7]),
    .cfg_enable  (part_cfg_enable[7]),
    .cfg_busy    (part_cfg_busy[7]),
    .mbist_en    (part_mbist_en[7]),
    .mbist_op    (part_mbist_op[7]),
    .mbist_addr  (part_mbist_addr[7]),
    .mbist_pat   (part_mbist_pat[7]),
    .mbist_fail  (part_mbist_fail[7]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (part_scan_in[7]),
    .scan_out    (part_scan_out[7])
  );

  // spine registers, one set near each partition
  spine_stage u_spine0 (
    .clk              (core_gclk),
    .free_clk         (core_clk),
    .rst_n            (core_rst_n),
    .part_rst_n       (part_rst_n[0]),
    .part_dec_valid   (part_dec_valid[0]),
    .part_dec_ready   (part_dec_ready[0]),
    .part_dec_data    (part_dec_data[0]),
    .part_dec_tag     (part_dec_tag[0]),
    .part_dec_status  (part_dec_status[0]),
    .part_fail_valid  (part_fail_valid[0]),
    .part_fail_ready  (part_fail_ready[0]),
    .part_fail_tag    (part_fail_tag[0]),
    .part_fail_attempt(part_fail_attempt[0]),
    .part_cfg_req     (part_cfg_req[0]),
    .part_cfg_we      (part_cfg_we[0]),
    .part_cfg_addr    (part_cfg_addr[0]),
    .part_cfg_wdata   (part_cfg_wdata[0]),
    .part_cfg_ack     (part_cfg_ack[0]),
    .part_cfg_rdata   (part_cfg_rdata[0]),
    .part_cfg_enable  (part_cfg_enable[0]),
    .part_cfg_busy    (part_cfg_busy[0]),
    .part_mbist_en    (part_mbist_en[0]),
    .part_mbist_op    (part_mbist_op[0]),
    .part_mbist_addr  (part_mbist_addr[0]),
    .part_mbist_pat   (part_mbist_pat[0]),
    .part_mbist_fail  (part_mbist_fail[0]),
    .word_valid       (word_valid[0]),
    .word_ready       (word_ready[0]),
    .word_data        (word_data[0]),
    .word_tag         (word_tag[0]),
    .word_status      (word_status[0]),
    .notice_valid     (notice_valid[0]),
    .notice_ready     (notice_ready[0]),
    .notice_tag       (notice_tag[0]),
    .notice_attempt   (notice_attempt[0]),
    .cfg_req          (cfg_req[0]),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[0]),
    .cfg_rdata        (cfg_rdata[0]),
    .cfg_enable       (chan_enable_core[0]),
    .busy             (chan_busy[0]),
    .mbist_en         (mbist_en),
    .mbist_op         (mbist_op),
    .mbist_addr       (mbist_addr),
    .mbist_pat        (mbist_pat),
    .mbist_fail       (mbist_fail[0]),
    .wake             (spine_wake[0])
  );

  spine_stage u_spine1 (
    .clk              (core_gclk),
    .free_clk         (core_clk),
    .rst_n            (core_rst_n),
    .part_rst_n       (part_rst_n[1]),
    .part_dec_valid   (part_dec_valid[1]),
    .part_dec_ready   (part_dec_ready[1]),
    .part_dec_data    (part_dec_data[1]),
    .part_dec_tag     (part_dec_tag[1]),
    .part_dec_status  (part_dec_status[1]),
    .part_fail_valid  (part_fail_valid[1]),
    .part_fail_ready  (part_fail_ready[1]),
    .part_fail_tag    (part_fail_tag[1]),
    .part_fail_attempt(part_fail_attempt[1]),
    .part_cfg_req     (part_cfg_req[1]),
    .part_cfg_we      (part_cfg_we[1]),
    .part_cfg_addr    (part_cfg_addr[1]),
    .part_cfg_wdata   (part_cfg_wdata[1]),
    .part_cfg_ack     (part_cfg_ack[1]),
    .part_cfg_rdata   (part_cfg_rdata[1]),
    .part_cfg_enable  (part_cfg_enable[1]),
    .part_cfg_busy    (part_cfg_busy[1]),
    .part_mbist_en    (part_mbist_en[1]),
    .part_mbist_op    (part_mbist_op[1]),
    .part_mbist_addr  (part_mbist_addr[1]),
    .part_mbist_pat   (part_mbist_pat[1]),
    .part_mbist_fail  (part_mbist_fail[1]),
    .word_valid       (word_valid[1]),
    .word_ready       (word_ready[1]),
    .word_data        (word_data[1]),
    .word_tag         (word_tag[1]),
    .word_status      (word_status[1]),
    .notice_valid     (notice_valid[1]),
    .notice_ready     (notice_ready[1]),
    .notice_tag       (notice_tag[1]),
    .notice_attempt   (notice_attempt[1]),
    .cfg_req          (cfg_req[1]),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[1]),
    .cfg_rdata        (cfg_rdata[1]),
    .cfg_enable       (chan_enable_core[1]),
    .busy             (chan_busy[1]),
    .mbist_en         (mbist_en),
    .mbist_op         (mbist_op),
    .mbist_addr       (mbist_addr),
    .mbist_pat        (mbist_pat),
    .mbist_fail       (mbist_fail[1]),
    .wake             (spine_wake[1])
  );

  spine_stage u_spine2 (
    .clk              (core_gclk),
    .free_clk         (core_clk),
    .rst_n            (core_rst_n),
    .part_rst_n       (part_rst_n[2]),
    .part_dec_valid   (part_dec_valid[2]),
    .part_dec_ready   (part_dec_ready[2]),
    .part_dec_data    (part_dec_data[2]),
    .part_dec_tag     (part_dec_tag[2]),
    .part_dec_status  (part_dec_status[2]),
    .part_fail_valid  (part_fail_valid[2]),
    .part_fail_ready  (part_fail_ready[2]),
    .part_fail_tag    (part_fail_tag[2]),
    .part_fail_attempt(part_fail_attempt[2]),
    .part_cfg_req     (part_cfg_req[2]),
    .part_cfg_we      (part_cfg_we[2]),
    .part_cfg_addr    (part_cfg_addr[2]),
    .part_cfg_wdata   (part_cfg_wdata[2]),
    .part_cfg_ack     (part_cfg_ack[2]),
    .part_cfg_rdata   (part_cfg_rdata[2]),
    .part_cfg_enable  (part_cfg_enable[2]),
    .part_cfg_busy    (part_cfg_busy[2]),
    .part_mbist_en    (part_mbist_en[2]),
    .part_mbist_op    (part_mbist_op[2]),
    .part_mbist_addr  (part_mbist_addr[2]),
    .part_mbist_pat   (part_mbist_pat[2]),
    .part_mbist_fail  (part_mbist_fail[2]),
    .word_valid       (word_valid[2]),
    .word_ready       (word_ready[2]),
    .word_data        (word_data[2]),
    .word_tag         (word_tag[2]),
    .word_status      (word_status[2]),
    .notice_valid     (notice_valid[2]),
    .notice_ready     (notice_ready[2]),
    .notice_tag       (notice_tag[2]),
    .notice_attempt   (notice_attempt[2]),
    .cfg_req          (cfg_req[2]),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[2]),
    .cfg_rdata        (cfg_rdata[2]),
    .cfg_enable       (chan_enable_core[2]),
    .busy             (chan_busy[2]),
    .mbist_en         (mbist_en),
    .mbist_op         (mbist_op),
    .mbist_addr       (mbist_addr),
    .mbist_pat        (mbist_pat),
    .mbist_fail       (mbist_fail[2]),
    .wake             (spine_wake[2])
  );

  spine_stage u_spine3 (
    .clk              (core_gclk),
    .free_clk         (core_clk),
    .rst_n            (core_rst_n),
    .part_rst_n       (part_rst_n[3]),
    .part_dec_valid   (part_dec_valid[3]),
    .part_dec_ready   (part_dec_ready[3]),
    .part_dec_data    (part_dec_data[3]),
    .part_dec_tag     (part_dec_tag[3]),
    .part_dec_status  (part_dec_status[3]),
    .part_fail_valid  (part_fail_valid[3]),
    .part_fail_ready  (part_fail_ready[3]),
    .part_fail_tag    (part_fail_tag[3]),
    .part_fail_attempt(part_fail_attempt[3]),
    .part_cfg_req     (part_cfg_req[3]),
    .part_cfg_we      (part_cfg_we[3]),
    .part_cfg_addr    (part_cfg_addr[3]),
    .part_cfg_wdata   (part_cfg_wdata[3]),
    .part_cfg_ack     (part_cfg_ack[3]),
    .part_cfg_rdata   (part_cfg_rdata[3]),
    .part_cfg_enable  (part_cfg_enable[3]),
    .part_cfg_busy    (part_cfg_busy[3]),
    .part_mbist_en    (part_mbist_en[3]),
    .part_mbist_op    (part_mbist_op[3]),
    .part_mbist_addr  (part_mbist_addr[3]),
    .part_mbist_pat   (part_mbist_pat[3]),
    .part_mbist_fail  (part_mbist_fail[3]),
    .word_valid       (word_valid[3]),
    .word_ready       (word_ready[3]),
    .word_data        (word_data[3]),
    .word_tag         (word_tag[3]),
    .word_status      (word_status[3]),
    .notice_valid     (notice_valid[3]),
    .notice_ready     (notice_ready[3]),
    .notice_tag       (notice_tag[3]),
    .notice_attempt   (notice_attempt[3]),
    .cfg_req          (cfg_req[3]),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[3]),
    .cfg_rdata        (cfg_rdata[3]),
    .cfg_enable       (chan_enable_core[3]),
    .busy             (chan_busy[3]),
    .mbist_en         (mbist_en),
    .mbist_op         (mbist_op),
    .mbist_addr       (mbist_addr),
    .mbist_pat        (mbist_pat),
    .mbist_fail       (mbist_fail[3]),
    .wake             (spine_wake[3])
  );

  spine_stage u_spine4 (
    .clk              (core_gclk),
    .free_clk         (core_clk),
    .rst_n            (core_rst_n),
    .part_rst_n       (part_rst_n[4]),
    .part_dec_valid   (part_dec_valid[4]),
    .part_dec_ready   (part_dec_ready[4]),
    .part_dec_data    (part_dec_data[4]),
    .part_dec_tag     (part_dec_tag[4]),
    .part_dec_status  (part_dec_status[4]),
    .part_fail_valid  (part_fail_valid[4]),
    .part_fail_ready  (part_fail_ready[4]),
    .part_fail_tag    (part_fail_tag[4]),
    .part_fail_attempt(part_fail_attempt[4]),
    .part_cfg_req     (part_cfg_req[4]),
    .part_cfg_we      (part_cfg_we[4]),
    .part_cfg_addr    (part_cfg_addr[4]),
    .part_cfg_wdata   (part_cfg_wdata[4]),
    .part_cfg_ack     (part_cfg_ack[4]),
    .part_cfg_rdata   (part_cfg_rdata[4]),
    .part_cfg_enable  (part_cfg_enable[4]),
    .part_cfg_busy    (part_cfg_busy[4]),
    .part_mbist_en    (part_mbist_en[4]),
    .part_mbist_op    (part_mbist_op[4]),
    .part_mbist_addr  (part_mbist_addr[4]),
    .part_mbist_pat   (part_mbist_pat[4]),
    .part_mbist_fail  (part_mbist_fail[4]),
    .word_valid       (word_valid[4]),
    .word_ready       (word_ready[4]),
    .word_data        (word_data[4]),
    .word_tag         (word_tag[4]),
    .word_status      (word_status[4]),
    .notice_valid     (notice_valid[4]),
    .notice_ready     (notice_ready[4]),
    .notice_tag       (notice_tag[4]),
    .notice_attempt   (notice_attempt[4]),
    .cfg_req          (cfg_req[4]),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[4]),
    .cfg_rdata        (cfg_rdata[4]),
    .cfg_enable       (chan_enable_core[4]),
    .busy             (chan_busy[4]),
    .mbist_en         (mbist_en),
    .mbist_op         (mbist_op),
    .mbist_addr       (mbist_addr),
    .mbist_pat        (mbist_pat),
    .mbist_fail       (mbist_fail[4]),
    .wake             (spine_wake[4])
  );

  spine_stage u_spine5 (
    .clk              (core_gclk),
    .free_clk         (core_clk),
    .rst_n            (core_rst_n),
    .part_rst_n       (part_rst_n[5]),
    .part_dec_valid   (part_dec_valid[5]),
    .part_dec_ready   (part_dec_ready[5]),
    .part_dec_data    (part_dec_data[5]),
    .part_dec_tag     (part_dec_tag[5]),
    .part_dec_status  (part_dec_status[5]),
    .part_fail_valid  (part_fail_valid[5]),
    .part_fail_ready  (part_fail_ready[5]),
    .part_fail_tag    (part_fail_tag[5]),
    .part_fail_attempt(part_fail_attempt[5]),
    .part_cfg_req     (part_cfg_req[5]),
    .part_cfg_we      (part_cfg_we[5]),
    .part_cfg_addr    (part_cfg_addr[5]),
    .part_cfg_wdata   (part_cfg_wdata[5]),
    .part_cfg_ack     (part_cfg_ack[5]),
    .part_cfg_rdata   (part_cfg_rdata[5]),
    .part_cfg_enable  (part_cfg_enable[5]),
    .part_cfg_busy    (part_cfg_busy[5]),
    .part_mbist_en    (part_mbist_en[5]),
    .part_mbist_op    (part_mbist_op[5]),
    .part_mbist_addr  (part_mbist_addr[5]),
    .part_mbist_pat   (part_mbist_pat[5]),
    .part_mbist_fail  (part_mbist_fail[5]),
    .word_valid       (word_valid[5]),
    .word_ready       (word_ready[5]),
    .word_data        (word_data[5]),
    .word_tag         (word_tag[5]),
    .word_status      (word_status[5]),
    .notice_valid     (notice_valid[5]),
    .notice_ready     (notice_ready[5]),
    .notice_tag       (notice_tag[5]),
    .notice_attempt   (notice_attempt[5]),
    .cfg_req          (cfg_req[5]),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[5]),
    .cfg_rdata        (cfg_rdata[5]),
    .cfg_enable       (chan_enable_core[5]),
    .busy             (chan_busy[5]),
    .mbist_en         (mbist_en),
    .mbist_op         (mbist_op),
    .mbist_addr       (mbist_addr),
    .mbist_pat        (mbist_pat),
    .mbist_fail       (mbist_fail[5]),
    .wake             (spine_wake[5])
  );

  spine_stage u_spine6 (
    .clk              (core_gclk),
    .free_clk         (core_clk),
    .rst_n            (core_rst_n),
    .part_rst_n       (part_rst_n[6]),
    .part_dec_valid   (part_dec_valid[6]),
    .part_dec_ready   (part_dec_ready[6]),
    .part_dec_data    (part_dec_data[6]),
    .part_dec_tag     (part_dec_tag[6]),
    .part_dec_status  (part_dec_status[6]),
    .part_fail_valid  (part_fail_valid[6]),
    .part_fail_ready  (part_fail_ready[6]),
    .part_fail_tag    (part_fail_tag[6]),
    .part_fail_attempt(part_fail_attempt[6]),
    .part_cfg_req     (part_cfg_req[6]),
    .part_cfg_we      (part_cfg_we[6]),
    .part_cfg_addr    (part_cfg_addr[6]),
    .part_cfg_wdata   (part_cfg_wdata[6]),
    .part_cfg_ack     (part_cfg_ack[6]),
    .part_cfg_rdata   (part_cfg_rdata[6]),
    .part_cfg_enable  (part_cfg_enable[6]),
    .part_cfg_busy    (part_cfg_busy[6]),
    .part_mbist_en    (part_mbist_en[6]),
    .part_mbist_op    (part_mbist_op[6]),
    .part_mbist_addr  (part_mbist_addr[6]),
    .part_mbist_pat   (part_mbist_pat[6]),
    .part_mbist_fail  (part_mbist_fail[6]),
    .word_valid       (word_valid[6]),
    .word_ready       (word_ready[6]),
    .word_data        (word_data[6]),
    .word_tag         (word_tag[6]),
    .word_status      (word_status[6]),
    .notice_valid     (notice_valid[6]),
    .notice_ready     (notice_ready[6]),
    .notice_tag       (notice_tag[6]),
    .notice_attempt   (notice_attempt[6]),
    .cfg_req          (cfg_req[6]),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[6]),
    .cfg_rdata        (cfg_rdata[6]),
    .cfg_enable       (chan_enable_core[6]),
    .busy             (chan_busy[6]),
    .mbist_en         (mbist_en),
    .mbist_op         (mbist_op),
    .mbist_addr       (mbist_addr),
    .mbist_pat        (mbist_pat),
    .mbist_fail       (mbist_fail[6]),
    .wake             (spine_wake[6])
  );

  spine_stage u_spine7 (
    .clk              (core_gclk),
    .free_clk         (core_clk),
    .rst_n            (core_rst_n),
    .part_rst_n       (part_rst_n[7]),
    .part_dec_valid   (part_dec_valid[7]),
    .part_dec_ready   (part_dec_ready[7]),
    .part_dec_data    (part_dec_data[7]),
    .part_dec_tag     (part_dec_tag[7]),
    .part_dec_status  (part_dec_status[7]),
    .part_fail_valid  (part_fail_valid[7]),
    .part_fail_ready  (part_fail_ready[7]),
    .part_fail_tag    (part_fail_tag[7]),
    .part_fail_attempt(part_fail_attempt[7]),
    .part_cfg_req     (part_cfg_req[7]),
    .part_cfg_we      (part_cfg_we[7]),
    .part_cfg_addr    (part_cfg_addr[7]),
    .part_cfg_wdata   (part_cfg_wdata[7]),
    .part_cfg_ack     (part_cfg_ack[7]),
    .part_cfg_rdata   (part_cfg_rdata[7]),
    .part_cfg_enable  (part_cfg_enable[7]),
    .part_cfg_busy    (part_cfg_busy[7]),
    .part_mbist_en    (part_mbist_en[7]),
    .part_mbist_op    (part_mbist_op[7]),
    .part_mbist_addr  (part_mbist_addr[7]),
    .part_mbist_pat   (part_mbist_pat[7]),
    .part_mbist_fail  (part_mbist_fail[7]),
    .word_valid       (word_valid[7]),
    .word_ready       (word_ready[7]),
    .word_data        (word_data[7]),
    .word_tag         (word_tag[7]),
    .word_status      (word_status[7]),
    .notice_valid     (notice_valid[7]),
    .notice_ready     (notice_ready[7]),
    .notice_tag       (notice_tag[7]),
    .notice_attempt   (notice_attempt[7]),
    .cfg_req          (cfg_req[7]),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack[7]),
    .cfg_rdata        (cfg_rdata[7]),
    .cfg_enable       (chan_enable_core[7]),
    .busy             (chan_busy[7]),
    .mbist_en         (mbist_en),
    .mbist_op         (mbist_op),
    .mbist_addr       (mbist_addr),
    .mbist_pat        (mbist_pat),
    .mbist_fail       (mbist_fail[7]),
    .wake             (spine_wake[7])
  );

  // host bus
  concentrator u_concentrator (
    .clk        (core_gclk),
    .rst_n      (core_rst_n),
    .word_valid (word_valid),
    .word_ready (word_ready),
    .word_data  (word_data),
    .word_tag   (word_tag),
    .word_status(word_status),
    .host_valid (host_valid),
    .host_ready (host_ready),
    .host_data  (host_data),
    .host_chan  (host_chan),
    .host_tag   (host_tag),
    .host_status(host_status),
    .host_last  (host_last),
    .chan_count (chan_count),
    .busy       (concentrator_busy)
  );

  // retry requests
  retry_manager u_retry_manager (
    .clk           (core_gclk),
    .rst_n         (core_rst_n),
    .notice_valid  (notice_valid),
    .notice_ready  (notice_ready),
    .notice_tag    (notice_tag),
    .notice_attempt(notice_attempt),
    .retry_shift   (retry_shift),
    .rty_valid     (rty_valid),
    .rty_ready     (rty_ready),
    .rty_chan      (rty_chan),
    .rty_tag       (rty_tag),
    .rty_attempt   (rty_attempt),
    .rty_shift     (rty_shift),
    .retry_count   (retry_count),
    .busy          (retry_busy)
  );

  // register block and settings bridge
  axi_regs u_axi_regs (
    .axi_clk        (axi_gclk),
    .axi_rst_n      (axi_rst_n),
    .core_rst_n_axi (core_rst_n_axi),
    .clk            (core_gclk),
    .rst_n          (core_rst_n),
    .axi_rst_n_core (axi_rst_n_core),
    .axi_first      (axi_first),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .chan_enable    (chan_enable),
    .retry_shift    (retry_shift),
    .chan_busy      (chan_busy),
    .chan_count     (chan_count),
    .retry_count    (retry_count),
    .mbist_start    (mbist_start),
    .cfg_access_busy(cfg_access_busy),
    .mbist_running  (mbist_running),
    .mbist_testing  (mbist_testing),
    .mbist_done     (mbist_done),
    .mbist_refused  (mbist_refused),
    .mbist_pass     (mbist_pass),
    .mbist_fail     (mbist_fail_result),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .axi_wake       (axi_wake),
    .core_wake      (axi_core_wake)
  );

  // memory test
  mbist_ctrl u_mbist_ctrl (
    .clk            (core_gclk),
    .rst_n          (core_rst_n),
    .axi_first      (axi_first),
    .start_axi      (mbist_start_core),
    .start_tap      (tap_start),
    .start_tap_taken(tap_start_taken),
    .cfg_access_busy(cfg_access_busy),
    .chan_enable    (chan_enable_core),
    .chan_busy      (chan_busy),
    .mbist_en       (mbist_en),
    .mbist_op       (mbist_op),
    .mbist_addr     (mbist_addr),
    .mbist_pat      (mbist_pat),
    .mbist_fail     (mbist_fail),
    .running        (mbist_running),
    .testing        (mbist_testing),
    .done           (mbist_done),
    .refused        (mbist_refused),
    .pass           (mbist_pass),
    .fail           (mbist_fail_result)
  );

  // test access port
  jtag_tap u_jtag_tap (
    .tck           (tck),
    .tap_rst_n     (tap_rst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .clk           (core_gclk),
    .free_clk      (core_clk),
    .rst_n         (core_rst_n),
    .trst_n_core   (trst_n_core),
    .start_request (tap_start),
    .start_taken   (tap_start_taken),
    .status        ({mbist_fail_result, mbist_pass, mbist_refused, mbist_done, mbist_running}),
    .wake          (tap_wake)
  );

endmodule
