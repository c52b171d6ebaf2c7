// March C- over addresses 0 to 255, one operation per cycle, broadcast to every partition.
// A start first watches the channels for CHECK_CYCLES cycles and runs only if every enable
// and busy bit stayed 0, which covers a codeword taken just before its channel was disabled.
// After the last operation the final read is repeated for DRAIN_CYCLES cycles, so every
// compare has come back through the spine before the verdict.
// Running falls one axi_clk cycle after refused or done rises, with the result already set, so
// that a TAP capture, whose status bits cross into tck each through its own synchronizer within
// one clk period, never shows running at 0 without the outcome of the start.
module mbist_ctrl #(
  parameter int CHECK_CYCLES = 8,
  parameter int DRAIN_CYCLES = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_first,

  input  logic        start_axi,
  input  logic        start_tap,
  output logic        start_tap_taken,
  input  logic        cfg_access_busy,
  input  logic [7:0]  chan_enable,
  input  logic [7:0]  chan_busy,

  output logic        mbist_en,
  output logic        mbist_op,
  output logic [7:0]  mbist_addr,
  output logic        mbist_pat,
  input  logic [7:0]  mbist_fail,

  output logic        running,
  output logic        testing,
  output logic        done,
  output logic        refused,
  output logic        pass,
  output logic [7:0]  fail
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    MARCH,
    DRAIN,
    VERDICT,
    CLOSE
  } state_t;

  state_t     state;
  logic [3:0] wait_count;
  logic       quiet;
  logic       disturbed_q;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] address;
  logic       descending;
  logic       two_ops;
  logic       element_end;
  logic       read_pat;
  logic       start_event;
  logic       tap_event;
  logic       en_q;
  logic       op_q;
  logic [7:0] addr_q;
  logic       pat_q;
  logic       running_q;
  logic       done_q;
  logic       refused_q;
  logic       pass_q;
  logic [7:0] fail_q;

  // Start requests are taken, and the status that axi_clk reads changes, only in the first
  // clk cycle of an axi_clk cycle. CHAN_ENABLE is then stable for the decision, and a clk
  // edge that is also an axi_clk edge never moves the status.
  assign tap_event = axi_first & start_tap & ~cfg_access_busy;
  assign start_event = (axi_first & start_axi) | tap_event;
  assign start_tap_taken = tap_event;

  // March C- elements: w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign element_end = descending ? (address == 8'd0) : (address == 8'd255);
  assign read_pat = (element == 3'd2) | (element == 3'd4);
  assign quiet = (chan_enable == 8'd0) & (chan_busy == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      running_q <= 1'b0;
      wait_count <= 4'd0;
      disturbed_q <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 8'd0;
      done_q <= 1'b0;
      refused_q <= 1'b0;
      pass_q <= 1'b0;
      fail_q <= 8'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start_event) begin
            state <= CHECK;
            running_q <= 1'b1;
            wait_count <= 4'd0;
            disturbed_q <= 1'b0;
          end
        end
        CHECK: begin
          if (wait_count != 4'(CHECK_CYCLES - 1)) begin
            wait_count <= wait_count + 4'd1;
          end
          if (!quiet) begin
            disturbed_q <= 1'b1;
          end
          if ((wait_count == 4'(CHECK_CYCLES - 1)) & axi_first & (disturbed_q | !quiet)) begin
            state <= CLOSE;
            refused_q <= 1'b1;
          end else if ((wait_count == 4'(CHECK_CYCLES - 1)) & axi_first) begin
            state <= MARCH;
            element <= 3'd0;
            second_op <= 1'b0;
            address <= 8'd0;
            done_q <= 1'b0;
            refused_q <= 1'b0;
            pass_q <= 1'b0;
            fail_q <= 8'd0;
          end
        end
        MARCH: begin
          fail_q <= fail_q | mbist_fail;
          if (two_ops & ~second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!element_end) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element == 3'd5) begin
              state <= DRAIN;
              wait_count <= 4'd0;
            end else begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) | (element == 3'd3)) ? 8'd255 : 8'd0;
            end
          end
        end
        DRAIN: begin
          fail_q <= fail_q | mbist_fail;
          if (wait_count == 4'(DRAIN_CYCLES - 1)) begin
            state <= VERDICT;
            pass_q <= ((fail_q | mbist_fail) == 8'd0);
          end else begin
            wait_count <= wait_count + 4'd1;
          end
        end
        VERDICT: begin
          if (axi_first) begin
            state <= CLOSE;
            done_q <= 1'b1;
          end
        end
        CLOSE: begin
          if (axi_first) begin
            state <= IDLE;
            running_q <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          running_q <= 1'b0;
        end
      endcase
    end
  end

  // operation register, holding the last read through the drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      en_q <= 1'b0;
    end else begin
      en_q <= (state == MARCH) | (state == DRAIN);
    end
  end

  always_ff @(posedge clk) begin
    if (state == MARCH) begin
      op_q <= (element == 3'd0) | second_op;
      addr_q <= address;
      pat_q <= second_op ? ~read_pat : read_pat;
    end
  end

  assign mbist_en = en_q;
  assign mbist_op = op_q;
  assign mbist_addr = addr_q;
  assign mbist_pat = pat_q;

  // every status bit leaves a flop, because the TAP samples them through synchronizers
  assign running = running_q;
  assign testing = (state == MARCH) | (state == DRAIN) | (state == VERDICT);
  assign done = done_q;
  assign refused = refused_q;
  assign pass = pass_q;
  assign fail = fail_q;

  status_before_running_falls : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $fell(running_q) |-> (done_q | refused_q) & $stable({done_q, refused_q, pass_q, fail_q}));

endmodule
