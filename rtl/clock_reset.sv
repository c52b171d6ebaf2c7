// Clock selection, AXI clock divider, reset synchronizers and the top's root clock gates.
// The divider runs while either rst_n or rst_axi_n is released, so each domain sees
// clock edges during its own reset. Its phase flop is held only while both are asserted.
// Every root gate opens while its domain's reset is asserted.
module clock_reset (
  input  logic clk,
  input  logic tck,
  input  logic rst_n,
  input  logic rst_axi_n,
  input  logic trst_n,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic core_wake,
  input  logic axi_wake,
  output logic core_clk,
  output logic core_gclk,
  output logic axi_clk,
  output logic axi_gclk,
  output logic core_rst_n,
  output logic axi_rst_n,
  output logic tap_rst_n,
  output logic core_rst_n_axi,
  output logic axi_rst_n_core,
  output logic trst_n_core,
  output logic axi_first
);

  logic any_rst_n;
  logic divider_rst_n;
  logic divider_q;
  logic core_rst_n_sync;
  logic core_rst_n_q;
  logic phase_q;
  logic core_gate_en_q;
  logic axi_gate_en_q;
  logic axi_rst_n_sync;
  logic divider_stopped;
  logic [2:0] axi_hold_q;
  logic axi_hold_sync_q;
  logic axi_rst_n_seen;

  // divider, stopped only while both resets are asserted
  assign any_rst_n = rst_n | rst_axi_n;

  reset_sync u_divider_reset (
    .clk   (clk),
    .arst_n(any_rst_n),
    .rst_n (divider_rst_n)
  );

  always_ff @(posedge clk or negedge divider_rst_n) begin
    if (!divider_rst_n) begin
      divider_q <= 1'b0;
    end else begin
      divider_q <= ~divider_q;
    end
  end

  // test clock selection
  clock_mux u_core_clock_mux (
    .clk0   (clk),
    .clk1   (tck),
    .sel    (scan_mode),
    .clk_out(core_clk)
  );

  clock_mux u_axi_clock_mux (
    .clk0   (divider_q),
    .clk1   (tck),
    .sel    (scan_mode),
    .clk_out(axi_clk)
  );

  // phase copy in clk: high in the clk cycle that follows an axi_clk rising edge
  always_ff @(posedge core_clk) begin
    phase_q <= ~divider_q;
  end

  assign axi_first = phase_q;

  // core reset and its ungated pipeline register
  reset_sync u_core_reset (
    .clk   (core_clk),
    .arst_n(rst_n),
    .rst_n (core_rst_n_sync)
  );

  always_ff @(posedge core_clk) begin
    core_rst_n_q <= core_rst_n_sync;
  end

  assign core_rst_n = core_rst_n_q;

  // AXI reset. axi_clk stops while both resets are asserted, so the synchronizer alone may
  // miss an assertion that no clock edge or event shows it (a power-up with both resets
  // low). The hold register runs on clk and is cleared while the divider stands still (two
  // clk cycles with divider_q low). Its last stage rises on a clk edge between axi_clk edges
  // and is copied onto axi_clk, so the AXI reset covers the first three axi_clk edges after
  // the divider starts and the forced-low outputs are timed from axi_clk alone.
  reset_sync u_axi_reset (
    .clk   (axi_clk),
    .arst_n(rst_axi_n),
    .rst_n (axi_rst_n_sync)
  );

  assign divider_stopped = ~divider_q & phase_q;

  always_ff @(posedge core_clk) begin
    if (divider_stopped) begin
      axi_hold_q <= 3'd0;
    end else begin
      axi_hold_q <= {axi_hold_q[1:0], 1'b1};
    end
  end

  always_ff @(posedge axi_clk) begin
    axi_hold_sync_q <= axi_hold_q[2];
  end

  assign axi_rst_n = axi_rst_n_sync & axi_hold_sync_q;

  // TAP reset
  reset_sync u_tap_reset (
    .clk   (tck),
    .arst_n(trst_n),
    .rst_n (tap_rst_n)
  );

  // reset states seen by the other domains
  sync_2ff u_core_rst_to_axi (
    .clk(axi_clk),
    .d  (core_rst_n_q),
    .q  (core_rst_n_axi)
  );

  // trst_n itself, so that the clk side ignores the TAP even with tck parked
  sync_2ff u_trst_to_core (
    .clk(core_clk),
    .d  (trst_n),
    .q  (trst_n_core)
  );

  // The AXI registers hold power-up values until axi_clk runs, so the clk side treats the
  // AXI domain as in reset until the divider has run long enough to reset it.
  sync_2ff u_axi_rst_to_core (
    .clk(core_clk),
    .d  (axi_rst_n),
    .q  (axi_rst_n_seen)
  );

  assign axi_rst_n_core = axi_rst_n_seen & axi_hold_q[2];

  // root gates
  always_ff @(posedge core_clk) begin
    core_gate_en_q <= ~core_rst_n_q | core_wake;
  end

  clock_gate u_core_root_gate (
    .clk    (core_clk),
    .en     (core_gate_en_q),
    .test_en(scan_en),
    .gclk   (core_gclk)
  );

  always_ff @(posedge axi_clk) begin
    axi_gate_en_q <= ~axi_rst_n | axi_wake;
  end

  clock_gate u_axi_root_gate (
    .clk    (axi_clk),
    .en     (axi_gate_en_q),
    .test_en(scan_en),
    .gclk   (axi_gclk)
  );

endmodule
