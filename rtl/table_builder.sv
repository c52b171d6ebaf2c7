// Channel LLR table builder.
// We read the four mixture words of the codeword's drift bin from the mixture RAM, then
// evaluate the cost of every state at the centre of every region, one region and state per
// cycle, through a ten-stage pipeline with two small multipliers. When the fourth state of a
// region leaves the pipeline, the lower and upper bit LLRs of that region are written into the
// table, and the write of region 7 raises done. A discard stops the work at once.
module table_builder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [5:0]  bin,
  input  logic [69:0] refs,
  output logic        mix_req,
  output logic [7:0]  mix_addr,
  input  logic        mix_gnt,
  input  logic [31:0] mix_rdata,
  input  logic        discard,
  output logic        busy,
  output logic        done,
  output logic [95:0] table_llr
);

  localparam int STAGES = 9;

  logic                     launch;
  logic                     done_next;
  logic [5:0]               bin_q;
  logic [69:0]              refs_q;
  logic [1:0]               request_state;
  logic                     read_pending;
  logic [1:0]               received;
  logic [9:0]               mean [4];
  logic [5:0]               scale [4];
  logic [7:0]               penalty [4];
  logic                     issuing;
  logic [4:0]               issue_index;
  logic [STAGES:1]          stage_valid;
  logic [STAGES:1][4:0]     stage_index;
  logic [9:0]               ref_low;
  logic [9:0]               ref_high;
  logic [9:0]               mean_1;
  logic [9:0]               centre;
  logic [9:0]               mean_2;
  logic [9:0]               distance;
  logic [5:0]               scale_3;
  logic [11:0]              product;
  logic [7:0]               excess;
  logic [8:0]               square;
  logic [8:0]               cost [4];
  logic [8:0]               lower_one;
  logic [8:0]               lower_zero;
  logic [8:0]               upper_one;
  logic [8:0]               upper_zero;
  logic                     lower_negative;
  logic                     upper_negative;
  logic [6:0]               lower_magnitude;
  logic [6:0]               upper_magnitude;

  assign launch = start && !busy && !discard;
  assign mix_addr = {bin_q, request_state};

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (discard) begin
      busy <= 1'b0;
    end else if (launch) begin
      busy <= 1'b1;
    end else if (done_next) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= done_next && !discard;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      bin_q <= bin;
      refs_q <= refs;
    end
  end

  // Mixture word requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mix_req <= 1'b0;
    end else if (discard) begin
      mix_req <= 1'b0;
    end else if (launch) begin
      mix_req <= 1'b1;
    end else if (mix_req && mix_gnt && request_state == 2'd3) begin
      mix_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_state <= 2'd0;
    end else if (launch) begin
      request_state <= 2'd0;
    end else if (mix_req && mix_gnt) begin
      request_state <= request_state + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= mix_req && mix_gnt && !discard;
    end
  end

  // Mixture words, states 0 to 3 in read order
  always_ff @(posedge clk) begin
    if (read_pending) begin
      mean[3] <= mix_rdata[9:0];
      scale[3] <= mix_rdata[15:10];
      penalty[3] <= mix_rdata[23:16];
      for (int s = 0; s < 3; s++) begin
        mean[s] <= mean[s+1];
        scale[s] <= scale[s+1];
        penalty[s] <= penalty[s+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received <= 2'd0;
    end else if (discard || launch) begin
      received <= 2'd0;
    end else if (read_pending) begin
      received <= received + 2'd1;
    end
  end

  // Evaluation issue, index = 4 * region + state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
    end else if (discard) begin
      issuing <= 1'b0;
    end else if (read_pending && received == 2'd3) begin
      issuing <= 1'b1;
    end else if (issue_index == 5'd31) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_index <= 5'd0;
    end else if (!issuing) begin
      issue_index <= 5'd0;
    end else begin
      issue_index <= issue_index + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (discard) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], issuing};
    end
  end

  always_ff @(posedge clk) begin
    if (busy) begin
      stage_index <= {stage_index[STAGES-1:1], issue_index};
    end
  end

  // Stage 1: neighbouring references and state mean
  always_ff @(posedge clk) begin
    if (issuing) begin
      case (issue_index[4:2])
        3'd0: begin
          ref_low <= refs_q[9:0];
          ref_high <= refs_q[9:0];
        end
        3'd1: begin
          ref_low <= refs_q[9:0];
          ref_high <= refs_q[19:10];
        end
        3'd2: begin
          ref_low <= refs_q[19:10];
          ref_high <= refs_q[29:20];
        end
        3'd3: begin
          ref_low <= refs_q[29:20];
          ref_high <= refs_q[39:30];
        end
        3'd4: begin
          ref_low <= refs_q[39:30];
          ref_high <= refs_q[49:40];
        end
        3'd5: begin
          ref_low <= refs_q[49:40];
          ref_high <= refs_q[59:50];
        end
        3'd6: begin
          ref_low <= refs_q[59:50];
          ref_high <= refs_q[69:60];
        end
        3'd7: begin
          ref_low <= refs_q[69:60];
          ref_high <= refs_q[69:60];
        end
      endcase
      mean_1 <= mean[issue_index[1:0]];
    end
  end

  // Stage 2: region centre
  logic [9:0]  centre_middle;
  logic [10:0] centre_below;
  logic [10:0] centre_above;

  assign centre_middle = 10'(({1'b0, ref_low} + {1'b0, ref_high}) >> 1);
  assign centre_below = {1'b0, ref_low} - 11'd16;
  assign centre_above = {1'b0, ref_high} + 11'd16;

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      case (stage_index[1][4:2])
        3'd0: centre <= centre_below[10] ? 10'd0 : centre_below[9:0];
        3'd7: centre <= centre_above[10] ? 10'd1023 : centre_above[9:0];
        default: centre <= centre_middle;
      endcase
      mean_2 <= mean_1;
    end
  end

  // Stage 3: distance to the mean
  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      distance <= (centre >= mean_2) ? centre - mean_2 : mean_2 - centre;
      scale_3 <= scale[stage_index[2][1:0]];
    end
  end

  // Stage 4: scaled distance, shifted
  logic [11:0] product_next;

  assign product_next = 12'(({6'd0, distance} * {10'd0, scale_3}) >> 4);

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      product <= product_next;
    end
  end

  // Stage 5: shift and saturate
  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      excess <= (product[11:8] != 4'd0) ? 8'd255 : product[7:0];
    end
  end

  // Stage 6: square, shifted
  logic [8:0] square_next;

  assign square_next = 9'(({8'd0, excess} * {8'd0, excess}) >> 7);

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      square <= square_next;
    end
  end

  // Stage 7: state cost with penalty
  logic [9:0] cost_sum;

  assign cost_sum = {1'b0, square} + {2'd0, penalty[stage_index[6][1:0]]};

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      cost[stage_index[6][1:0]] <= cost_sum[9] ? 9'd511 : cost_sum[8:0];
    end
  end

  // Stage 8: minimum cost per bit value
  logic region_costed;

  assign region_costed = stage_valid[7] && stage_index[7][1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (region_costed) begin
      lower_one <= (cost[0] < cost[3]) ? cost[0] : cost[3];
      lower_zero <= (cost[1] < cost[2]) ? cost[1] : cost[2];
      upper_one <= (cost[0] < cost[1]) ? cost[0] : cost[1];
      upper_zero <= (cost[2] < cost[3]) ? cost[2] : cost[3];
    end
  end

  // Stage 9: cost differences
  logic       region_compared;
  logic [6:0] lower_difference;
  logic [6:0] upper_difference;

  assign region_compared = stage_valid[8] && stage_index[8][1:0] == 2'd3;
  assign lower_difference = 7'(((lower_one < lower_zero) ? lower_zero - lower_one : lower_one - lower_zero) >> 2);
  assign upper_difference = 7'(((upper_one < upper_zero) ? upper_zero - upper_one : upper_one - upper_zero) >> 2);

  always_ff @(posedge clk) begin
    if (region_compared) begin
      lower_negative <= lower_one < lower_zero;
      upper_negative <= upper_one < upper_zero;
      lower_magnitude <= lower_difference;
      upper_magnitude <= upper_difference;
    end
  end

  // Stage 10: table write
  logic       region_finished;
  logic [2:0] finished_region;
  logic [4:0] lower_scaled;
  logic [4:0] upper_scaled;
  logic [5:0] lower_llr;
  logic [5:0] upper_llr;
  logic [7:0][11:0] table_entry;

  assign region_finished = stage_valid[9] && stage_index[9][1:0] == 2'd3;
  assign finished_region = stage_index[9][4:2];
  assign lower_scaled = (lower_magnitude[6:5] != 2'd0) ? 5'd31 : lower_magnitude[4:0];
  assign upper_scaled = (upper_magnitude[6:5] != 2'd0) ? 5'd31 : upper_magnitude[4:0];
  assign lower_llr = lower_negative ? -{1'b0, lower_scaled} : {1'b0, lower_scaled};
  assign upper_llr = upper_negative ? -{1'b0, upper_scaled} : {1'b0, upper_scaled};
  assign done_next = region_finished && finished_region == 3'd7;

  // Entries are written whole by region index. A shifted part-select write becomes a
  // negative-offset select in the synthesized netlist, which some simulators misread.
  always_ff @(posedge clk) begin
    if (region_finished) begin
      table_entry[finished_region] <= {upper_llr, lower_llr};
    end
  end

  assign table_llr = table_entry;

endmodule
