// Codeword sequencing of the channel partition.
// We take the 36 sense beats of a codeword into the mapper, which feeds the first layer
// directly, then run the layers on a fixed 44-cycle grid, four per iteration, with the
// write-back of each layer starting at its slot 37. The syndrome of every iteration's last
// layer decides between another iteration, success or failure, and a stop cancels the
// iteration already started. The outcome goes out as decision words or as a failure notice.
module decode_scheduler (
  input  logic         clk,
  input  logic         rst_n,

  // sense port, port registers
  input  logic         sns_valid,
  input  logic [47:0]  sns_cells,
  input  logic [5:0]   sns_bin,
  input  logic [7:0]   sns_tag,
  input  logic [1:0]   sns_attempt,
  output logic         sns_ready,

  // settings
  input  logic         cfg_enable,
  input  logic [1:0]   offset_setting,
  input  logic [3:0]   iter_limit_setting,
  input  logic [1:0]   retry_limit_setting,
  input  logic         table_changed,
  input  logic         mbist_active,

  // table builder
  output logic         table_start,
  output logic         table_discard,
  input  logic         table_busy,
  input  logic         table_done,
  output logic         table_valid,

  // beat register, into the mapper
  output logic         beat_valid,
  output logic [5:0]   beat_column,
  output logic [47:0]  beat_cells,

  // layer decoder
  output logic         rd_valid,
  output logic         rd_read,
  output logic [5:0]   rd_column,
  output logic [1:0]   rd_layer,
  output logic         rd_first_iteration,
  output logic         prefetch_valid,
  output logic [2:0]   prefetch_word,
  output logic [6:0]   prefetch_address,
  output logic         wb_valid,
  output logic         wb_read,
  output logic [5:0]   wb_column,
  output logic [1:0]   wb_layer,
  output logic         cancel,
  output logic         fifo_restart,
  output logic [1:0]   offset,
  input  logic         hard_valid,
  input  logic [1:0]   hard_layer,
  input  logic [5:0]   hard_column,
  input  logic [31:0]  hard,

  // decision read-out from the posterior RAM
  output logic         readout_rd_en,
  output logic [4:0]   readout_rd_addr,
  input  logic [31:0]  readout_signs,

  // decisions and failure notices
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [31:0]  dec_data,
  output logic [7:0]   dec_tag,
  output logic         dec_status,
  output logic         dec_last,
  output logic         fail_valid,
  input  logic         fail_ready,
  output logic [7:0]   fail_tag,
  output logic [5:0]   fail_bin,
  output logic [1:0]   fail_attempt,

  // status
  output logic         busy,
  output logic         active,
  output logic [3:0]   last_iterations,
  output logic         last_failed
);

  import ldpc_code_pkg::*;

  // Beat handshake, seen one cycle after the edge that took the beat
  logic       ready_seen;
  logic       beat_taken;
  logic [5:0] beat_count;
  logic       loading;
  logic [5:0] next_beat;
  logic       next_loading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= sns_ready;
    end
  end

  assign beat_taken = sns_valid && ready_seen;
  assign next_beat = !beat_taken ? beat_count : (beat_count == 6'd35) ? 6'd0 : beat_count + 6'd1;
  assign next_loading = beat_taken ? beat_count != 6'd35 : loading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 6'd0;
      loading <= 1'b0;
    end else if (beat_taken) begin
      beat_count <= next_beat;
      loading <= next_loading;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_taken) begin
      beat_column <= beat_count;
      beat_cells <= sns_cells;
    end
  end

  // Codeword context, sampled with the first beat
  logic       first_taken;
  logic [7:0] codeword_tag;
  logic [5:0] codeword_bin;
  logic [1:0] codeword_attempt;
  logic [3:0] iter_limit;
  logic [1:0] retry_limit;
  logic       decoding;

  assign first_taken = beat_taken && beat_count == 6'd0;
  assign fifo_restart = first_taken;

  always_ff @(posedge clk) begin
    if (first_taken) begin
      codeword_tag <= sns_tag;
      codeword_bin <= sns_bin;
      codeword_attempt <= sns_attempt;
      iter_limit <= iter_limit_setting;
      retry_limit <= retry_limit_setting;
      offset <= offset_setting;
    end
  end

  // Table of the presented codeword
  logic discard_now;

  assign discard_now = !cfg_enable || table_changed;
  assign table_discard = discard_now;
  assign table_start = sns_valid && !beat_taken && !loading && !beat_valid && cfg_enable && !table_valid
                    && !table_busy && !table_done && !discard_now && !mbist_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
    end else if (discard_now || first_taken) begin
      table_valid <= 1'b0;
    end else if (table_done) begin
      table_valid <= 1'b1;
    end
  end

  // Read-side layer sequencer: slot s is presented in the cycle before column s is read
  logic       running;
  logic [5:0] slot;
  logic [1:0] layer;
  logic [3:0] iteration;
  logic       stop;
  logic       next_running;
  logic [5:0] next_slot;
  logic [1:0] next_layer;
  logic [3:0] next_iteration;
  logic       last_beat_loaded;

  assign last_beat_loaded = beat_valid && beat_column == 6'd35;

  always_comb begin
    next_running = running;
    next_slot = slot;
    next_layer = layer;
    next_iteration = iteration;
    if (stop) begin
      next_running = 1'b0;
    end else if (last_beat_loaded) begin
      next_running = 1'b1;
      next_slot = 6'd36;
      next_layer = 2'd0;
      next_iteration = 4'd1;
    end else if (running) begin
      if (slot == 6'd43) begin
        next_slot = 6'd0;
        next_layer = layer + 2'd1;
        if (layer == 2'd3) begin
          next_iteration = iteration + 4'd1;
        end
      end else begin
        next_slot = slot + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= next_running;
    end
  end

  always_ff @(posedge clk) begin
    if (running || last_beat_loaded) begin
      slot <= next_slot;
      layer <= next_layer;
      iteration <= next_iteration;
    end
  end

  // Read-side outputs
  logic       next_rd_valid;
  logic       next_prefetch;
  logic [1:0] following_layer;

  assign next_rd_valid = next_running && next_slot < 6'd36;
  assign following_layer = next_layer + 2'd1;
  assign next_prefetch = next_running && next_slot >= 6'd37 && next_slot <= 6'd41
                      && (next_layer == 2'd3 || next_iteration != 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_read <= 1'b0;
      prefetch_valid <= 1'b0;
    end else begin
      rd_valid <= next_rd_valid;
      rd_read <= next_rd_valid && has_circulant(next_layer, next_slot);
      prefetch_valid <= next_prefetch;
    end
  end

  always_ff @(posedge clk) begin
    if (next_rd_valid) begin
      rd_column <= next_slot;
      rd_layer <= next_layer;
      rd_first_iteration <= next_iteration == 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (next_prefetch) begin
      prefetch_word <= 3'(next_slot - 6'd37);
      prefetch_address <= 7'd72 + 7'(5 * following_layer) + 7'(next_slot - 6'd37);
    end
  end

  // Write-back sequencer, started at slot 37 of the layer
  logic       wb_active;
  logic [5:0] wb_slot;
  logic [3:0] wb_iteration;
  logic       wb_paced;
  logic       wb_start;
  logic       wb_next_active;
  logic [5:0] wb_next_slot;

  assign wb_start = running && slot == 6'd37;
  assign wb_next_active = wb_start || (wb_active && wb_slot != 6'd35);
  assign wb_next_slot = wb_start ? 6'd0 : wb_slot + 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_active <= 1'b0;
    end else begin
      wb_active <= wb_next_active;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_next_active) begin
      wb_slot <= wb_next_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_start) begin
      wb_layer <= layer;
      wb_iteration <= iteration;
      wb_paced <= layer == 2'd0 && iteration == 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_read <= 1'b0;
    end else begin
      wb_valid <= wb_next_active;
      wb_read <= wb_next_active && (has_circulant(wb_start ? layer : wb_layer, wb_next_slot)
                                    || (wb_start ? layer == 2'd0 && iteration == 4'd1 : wb_paced));
    end
  end

  always_ff @(posedge clk) begin
    if (wb_next_active) begin
      wb_column <= wb_next_slot;
    end
  end

  // Syndrome of layer 3
  logic verdict_valid;
  logic syndrome_zero;

  syndrome_unit u_syndrome (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (hard_valid && hard_layer == 2'd3 && !cancel),
    .in_first     (hard_column == 6'd0),
    .in_last      (hard_column == 6'd35),
    .in_column    (hard_column),
    .hard         (hard),
    .verdict_valid(verdict_valid),
    .syndrome_zero(syndrome_zero)
  );

  // Verdict: stop on a zero syndrome or at the iteration limit
  logic deliver;
  logic notice;
  logic readout_waiting;
  logic [3:0] verdict_iterations;
  logic verdict_failed;
  logic [3:0] output_iterations;
  logic output_failed;
  logic delivered;
  logic readout_start;
  logic readout_busy;
  logic readout_issuing;
  logic [5:0] readout_issued;

  assign stop = verdict_valid && (syndrome_zero || wb_iteration == iter_limit);
  assign deliver = syndrome_zero || codeword_attempt >= retry_limit;
  assign notice = stop && !deliver;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoding <= 1'b0;
    end else if (first_taken) begin
      decoding <= 1'b1;
    end else if (stop) begin
      decoding <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel <= 1'b0;
    end else if (first_taken) begin
      cancel <= 1'b0;
    end else if (stop) begin
      cancel <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stop) begin
      verdict_iterations <= wb_iteration;
      verdict_failed <= !syndrome_zero;
    end
  end

  // Read-out starts at once, or after the previous codeword's words have left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_waiting <= 1'b0;
    end else if (stop && deliver && readout_busy) begin
      readout_waiting <= 1'b1;
    end else if (readout_start) begin
      readout_waiting <= 1'b0;
    end
  end

  assign readout_start = !readout_busy && (readout_waiting || (stop && deliver));

  always_ff @(posedge clk) begin
    if (readout_start) begin
      output_iterations <= readout_waiting ? verdict_iterations : wb_iteration;
      output_failed <= readout_waiting ? verdict_failed : !syndrome_zero;
    end
  end

  decision_output u_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (readout_start),
    .start_tag   (codeword_tag),
    .start_status(readout_waiting ? verdict_failed : !syndrome_zero),
    .rd_en       (readout_rd_en),
    .rd_addr     (readout_rd_addr),
    .rd_signs    (readout_signs),
    .issuing     (readout_issuing),
    .issued      (readout_issued),
    .busy        (readout_busy),
    .delivered   (delivered),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_data    (dec_data),
    .dec_tag     (dec_tag),
    .dec_status  (dec_status),
    .dec_last    (dec_last)
  );

  // Failure notice, kept behind the words of earlier codewords
  logic notice_waiting;
  logic raise_notice;
  logic notice_taken;

  assign raise_notice = (notice || notice_waiting) && !readout_busy;
  assign notice_taken = fail_valid && fail_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_waiting <= 1'b0;
    end else if (raise_notice) begin
      notice_waiting <= 1'b0;
    end else if (notice) begin
      notice_waiting <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_valid <= 1'b0;
    end else if (raise_notice) begin
      fail_valid <= 1'b1;
    end else if (fail_ready) begin
      fail_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_tag <= 8'd0;
      fail_bin <= 6'd0;
      fail_attempt <= 2'd0;
    end else if (notice) begin
      fail_tag <= codeword_tag;
      fail_bin <= codeword_bin;
      fail_attempt <= codeword_attempt;
    end
  end

  // Status of the last finished codeword
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_iterations <= 4'd0;
      last_failed <= 1'b0;
    end else if (delivered) begin
      last_iterations <= output_iterations;
      last_failed <= output_failed;
    end else if (notice_taken) begin
      last_iterations <= verdict_iterations;
      last_failed <= 1'b1;
    end
  end

  // Sense port: beat c waits until decision word c has been read. The beat at the coming edge
  // is not known when ready is registered, so the new ready must hold either way.
  logic read_pending;
  logic beat_allowed;
  logic following_allowed;
  logic first_allowed;
  logic ready_if_kept;
  logic ready_if_taken;
  logic next_ready;

  assign read_pending = readout_waiting || readout_issuing;
  assign beat_allowed = !read_pending || next_beat >= 6'd32
                     || (readout_issuing && readout_issued > next_beat);
  assign following_allowed = !read_pending || next_beat >= 6'd31
                          || (readout_issuing && readout_issued > next_beat + 6'd1);
  assign first_allowed = sns_valid && !beat_taken && cfg_enable && table_valid && !discard_now
                      && !decoding && !fail_valid && !notice && !notice_waiting && !stop && !mbist_active;
  assign ready_if_kept = beat_allowed && (next_loading || first_allowed);
  assign ready_if_taken = next_beat != 6'd35 && following_allowed;
  assign next_ready = ready_if_kept && (!sns_ready || ready_if_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sns_ready <= 1'b0;
    end else begin
      sns_ready <= next_ready;
    end
  end

  // Codeword held until its words are delivered or its notice is taken
  assign active = loading || decoding || readout_waiting || readout_busy || notice_waiting || fail_valid;
  assign busy = active || table_busy || table_start || table_valid && !cfg_enable || sns_ready
             || next_ready || ready_seen || beat_valid || running || wb_active || verdict_valid;

endmodule
