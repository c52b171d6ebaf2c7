// The cancel of a stopped codeword never meets a write-back column in stage F
module cancel_gap_context (
  input logic       clk,
  input logic       rst_n,
  input logic       running,
  input logic [5:0] slot,
  input logic       decoding,
  input logic       loading,
  input logic [5:0] beat_count,
  input logic       beat_valid,
  input logic       sns_ready,
  input logic       ready_seen,
  input logic       wb_active,
  input logic [5:0] wb_slot,
  input logic       wb_valid,
  input logic [5:0] wb_column,
  input logic       cancel,
  input logic       complete,
  input logic       verdict_valid,
  input logic       wm_valid,
  input logic [5:0] wm_column,
  input logic       f_valid,
  input logic [5:0] f_column,
  input logic       g_valid,
  input logic [5:0] g_column,
  input logic       h_valid,
  input logic [5:0] h_column,
  input logic       i_valid,
  input logic [5:0] i_column
);

  // Slot of the 44-slot layer grid in which a write-back stage holds this column
  function automatic logic [5:0] slot_of(logic [5:0] column, int stage);
    return 6'((int'(column) + 38 + stage) % 44);
  endfunction

  logic first = 1'b1;

  always @(posedge clk) first <= 1'b0;

  always @* if (first) assume (!rst_n);

  always @* if (!first) begin
    assert (!(f_valid && cancel));

    // Load and decode
    assert (loading || beat_count == 6'd0);
    assert (!loading || decoding);
    assert (!beat_valid || decoding);
    assert (!(decoding && !loading) || (!sns_ready && !ready_seen));
    assert (!running || (slot < 6'd44 && decoding && !loading && !beat_valid && !sns_ready && !ready_seen));
    assert (!cancel || (!running && !decoding));

    // Write-back columns in step with the read slots
    assert (wb_valid == wb_active);
    assert (!wb_active || (running && wb_slot <= 6'd35 && wb_column == wb_slot && slot == slot_of(wb_slot, 0)));
    assert (!wm_valid || (running && wm_column <= 6'd35 && slot == slot_of(wm_column, 1)));
    assert (!f_valid || (running && f_column <= 6'd35 && slot == slot_of(f_column, 2)));
    assert (!g_valid || (running && g_column <= 6'd35 && slot == slot_of(g_column, 3)));
    assert (!h_valid || (running && h_column <= 6'd35 && slot == slot_of(h_column, 4)));
    assert (!i_valid || (running && i_column <= 6'd35 && slot == slot_of(i_column, 5)));

    // Verdict one slot before the stop
    assert (!complete || (running && slot == 6'd35));
    assert (!verdict_valid || (running && slot == 6'd36));
  end

endmodule

bind ldpc_channel cancel_gap_context u_cancel_gap_context (
  .clk          (gclk),
  .rst_n        (reset_n),
  .running      (u_scheduler.running),
  .slot         (u_scheduler.slot),
  .decoding     (u_scheduler.decoding),
  .loading      (u_scheduler.loading),
  .beat_count   (u_scheduler.beat_count),
  .beat_valid   (u_scheduler.beat_valid),
  .sns_ready    (u_scheduler.sns_ready),
  .ready_seen   (u_scheduler.ready_seen),
  .wb_active    (u_scheduler.wb_active),
  .wb_slot      (u_scheduler.wb_slot),
  .wb_valid     (u_scheduler.wb_valid),
  .wb_column    (u_scheduler.wb_column),
  .cancel       (u_scheduler.cancel),
  .complete     (u_scheduler.u_syndrome.complete),
  .verdict_valid(u_scheduler.u_syndrome.verdict_valid),
  .wm_valid     (u_decoder.wm_valid),
  .wm_column    (u_decoder.wm_column),
  .f_valid      (u_decoder.f_valid),
  .f_column     (u_decoder.f_column),
  .g_valid      (u_decoder.g_valid),
  .g_column     (u_decoder.g_column),
  .h_valid      (u_decoder.h_valid),
  .h_column     (u_decoder.h_column),
  .i_valid      (u_decoder.i_valid),
  .i_column     (u_decoder.post_wr_addr)
);
