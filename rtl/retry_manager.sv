// Turns failure notices into retry requests, round-robin among channels. A request is
// loaded only into an empty output register, so rty_ready never reaches the notice stages
// in the spine; notices are rare and the lost cycle after each request costs nothing.
module retry_manager (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [7:0]      notice_valid,
  output logic [7:0]      notice_ready,
  input  logic [7:0][7:0] notice_tag,
  input  logic [7:0][1:0] notice_attempt,
  input  logic [7:0]      retry_shift,

  output logic            rty_valid,
  input  logic            rty_ready,
  output logic [2:0]      rty_chan,
  output logic [7:0]      rty_tag,
  output logic [1:0]      rty_attempt,
  output logic            rty_shift,

  output logic [15:0]     retry_count,
  output logic            busy
);

  logic       valid_q;
  logic [2:0] chan_q;
  logic [7:0] tag_q;
  logic [1:0] attempt_q;
  logic       shift_q;
  logic [2:0] last_q;
  logic [2:0] pick;
  logic       pick_found;
  logic       load;
  logic       count_event_q;
  logic [7:0] pop_q;

  // round-robin choice, starting after the channel served last
  always_comb begin
    pick = last_q;
    pick_found = 1'b0;
    for (int i = 1; i <= 8; i++) begin
      if (!pick_found && notice_valid[3'(last_q + 3'(i))]) begin
        pick = last_q + 3'(i);
        pick_found = 1'b1;
      end
    end
  end

  assign load = ~valid_q & pick_found;

  // The pop of the taken notice leaves a register, so no path runs to the spine and back in
  // one cycle. The notice is gone by the edge at which the next load can happen.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!rst_n) begin
        pop_q[k] <= 1'b0;
      end else begin
        pop_q[k] <= load & (pick == 3'(k));
      end
    end
  end

  assign notice_ready = pop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      last_q <= 3'd7;
    end else if (load) begin
      valid_q <= 1'b1;
      last_q <= pick;
    end else if (rty_ready) begin
      valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      chan_q <= pick;
      tag_q <= notice_tag[pick];
      attempt_q <= notice_attempt[pick] + 2'd1;
      shift_q <= retry_shift[pick];
    end
  end

  assign rty_valid = valid_q;
  assign rty_chan = chan_q;
  assign rty_tag = tag_q;
  assign rty_attempt = attempt_q;
  assign rty_shift = shift_q;

  // requests issued, counted a cycle after the handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_event_q <= 1'b0;
      retry_count <= 16'd0;
    end else begin
      count_event_q <= valid_q & rty_ready;
      if (count_event_q) begin
        retry_count <= retry_count + 16'd1;
      end
    end
  end

  assign busy = valid_q | count_event_q | (|notice_valid) | (|pop_q);

  attempt_in_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !load | (notice_attempt[pick] != 2'd3));

endmodule
