// Packs each channel's decision words into 256-bit host beats and sends one whole codeword
// (4 beats) at a time, round-robin among the channels. Each channel has one beat register
// that is filled word by word, and a full beat moves into a two-entry output queue whose
// head drives the host bus. Moves depend only on registered queue state, so host_ready
// reaches no further than the queue, and word_ready to the spine leaves a register.
module concentrator (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0]       word_valid,
  output logic [7:0]       word_ready,
  input  logic [7:0][31:0] word_data,
  input  logic [7:0][7:0]  word_tag,
  input  logic [7:0]       word_status,

  output logic             host_valid,
  input  logic             host_ready,
  output logic [255:0]     host_data,
  output logic [2:0]       host_chan,
  output logic [7:0]       host_tag,
  output logic             host_status,
  output logic             host_last,

  output logic [7:0][31:0] chan_count,
  output logic             busy
);

  localparam int BEAT_BITS = 256 + 3 + 8 + 1 + 1;

  logic [7:0][7:0][31:0] beat_data;
  logic [7:0][2:0]   beat_slot;
  logic [7:0][1:0]   beat_index;
  logic [7:0]        beat_full;
  logic [7:0][7:0]   beat_tag;
  logic [7:0]        beat_status;
  logic [7:0]        accept;
  logic [7:0]        move;
  logic [7:0]        full_next;
  logic [7:0]        move_sure_next;
  logic [7:0]        ready_q;
  logic              second_bound_next;
  logic [7:0]        first_beat;
  logic [7:0]        filling;

  logic              locked_q;
  logic [2:0]        grant_q;
  logic [2:0]        pick;
  logic              pick_found;
  logic              push;
  logic              last_push;
  logic [BEAT_BITS-1:0] push_entry;
  logic [BEAT_BITS-1:0] head_entry;
  logic [BEAT_BITS-1:0] second_entry;
  logic              head_valid;
  logic              second_valid;
  logic              pop;

  logic              count_event_q;
  logic [2:0]        count_chan_q;
  logic              count_status_q;

  // channel beat registers
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      move[k] = locked_q & (grant_q == 3'(k)) & beat_full[k] & ~second_valid;
      accept[k] = word_valid[k] & ready_q[k];
      full_next[k] = accept[k] ? (beat_slot[k] == 3'd7) : (beat_full[k] & ~move[k]);
      move_sure_next[k] = (locked_q ? (~last_push & (grant_q == 3'(k))) : (pick_found & (pick == 3'(k)))) & full_next[k] & ~second_bound_next;
      first_beat[k] = full_next[k] & (beat_index[k] == 2'd0);
      filling[k] = beat_full[k] | (beat_slot[k] != 3'd0) | (beat_index[k] != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!rst_n) begin
        beat_slot[k] <= 3'd0;
        beat_index[k] <= 2'd0;
        beat_full[k] <= 1'b0;
      end else begin
        if (accept[k]) begin
          beat_slot[k] <= beat_slot[k] + 3'd1;
        end
        if (move[k]) begin
          beat_index[k] <= beat_index[k] + 2'd1;
        end
        if (accept[k]) begin
          beat_full[k] <= (beat_slot[k] == 3'd7);
        end else if (move[k]) begin
          beat_full[k] <= 1'b0;
        end
      end
    end
  end

  // a word taken during a move starts the next beat, so the moving beat's fields are
  // read by the queue before this edge overwrites them. Words are written by slot index,
  // because a shifted part-select write is misread by some simulators once synthesized.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (accept[k]) begin
        beat_data[k][beat_slot[k]] <= word_data[k];
      end
      if (accept[k] & (beat_slot[k] == 3'd0) & ((beat_index[k] + 2'(move[k])) == 2'd0)) begin
        beat_tag[k] <= word_tag[k];
        beat_status[k] <= word_status[k];
      end
    end
  end

  // round-robin choice among channels whose first beat of a codeword is full at the next
  // edge, so that the beat moves in the cycle after it fills
  always_comb begin
    pick = grant_q;
    pick_found = 1'b0;
    for (int i = 1; i <= 8; i++) begin
      if (!pick_found && first_beat[3'(grant_q + 3'(i))]) begin
        pick = grant_q + 3'(i);
        pick_found = 1'b1;
      end
    end
  end

  assign push = |move;
  assign last_push = push & (beat_index[grant_q] == 2'd3);

  // word_ready leaves a register, so the long way to the spine starts at a flop. It is set
  // only when the beat register will have room: either it is not full, or the full beat of
  // the channel that holds or is taking the grant will move. The move is judged with the queue's second entry taken
  // as it would be without a pop, which host_ready can only improve.
  assign second_bound_next = second_valid | (head_valid & push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 8'd0;
    end else begin
      ready_q <= ~full_next | move_sure_next;
    end
  end

  assign word_ready = ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked_q <= 1'b0;
      grant_q <= 3'd7;
    end else if (!locked_q) begin
      if (pick_found) begin
        locked_q <= 1'b1;
        grant_q <= pick;
      end
    end else if (last_push) begin
      locked_q <= 1'b0;
    end
  end

  // output queue
  assign push_entry = {beat_index[grant_q] == 2'd3, beat_status[grant_q], beat_tag[grant_q], grant_q, beat_data[grant_q]};
  assign pop = head_valid & host_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (pop | ~head_valid) begin
      head_valid <= second_valid | push;
      second_valid <= 1'b0;
    end else if (push) begin
      second_valid <= 1'b1;
    end
  end

  // status and last are control outputs, so they start known
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_entry[BEAT_BITS-1:BEAT_BITS-2] <= 2'b00;
    end else if (pop | ~head_valid) begin
      if (second_valid) begin
        head_entry <= second_entry;
      end else if (push) begin
        head_entry <= push_entry;
      end
    end else if (push) begin
      second_entry <= push_entry;
    end
  end

  assign host_valid = head_valid;
  assign host_data = head_entry[255:0];
  assign host_chan = head_entry[258:256];
  assign host_tag = head_entry[266:259];
  assign host_status = head_entry[267];
  assign host_last = head_entry[268];

  // delivered codeword counters, one cycle after the last beat leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_event_q <= 1'b0;
    end else begin
      count_event_q <= pop & host_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pop & host_last) begin
      count_chan_q <= host_chan;
      count_status_q <= host_status;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!rst_n) begin
        chan_count[k] <= 32'd0;
      end else if (count_event_q & (count_chan_q == 3'(k))) begin
        if (count_status_q) begin
          chan_count[k][31:16] <= chan_count[k][31:16] + 16'd1;
        end else begin
          chan_count[k][15:0] <= chan_count[k][15:0] + 16'd1;
        end
      end
    end
  end

  assign busy = (|filling) | locked_q | head_valid | second_valid | count_event_q;

  beat_has_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (accept & beat_full & ~move) == 8'd0);
  queue_has_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !push | ~second_valid);

endmodule
