// Layered offset min-sum datapath of the channel partition.
// The read side takes one block column per cycle from the posterior RAM (or from the mapper in
// the first layer of a codeword), rotates it into check order, subtracts the old check
// message and pushes Q into the V2C FIFO while the min-finder follows it. Once the layer's
// last column has passed, the write-back side reads Q back from the FIFO, adds the new check
// message, rotates the result back and writes the posterior. Check signs and minima of every
// layer go to the check store, from which a later iteration rebuilds its old messages.
module layer_decoder (
  input  logic         clk,
  input  logic         rst_n,

  // read side, one cycle before the posterior read
  input  logic         rd_valid,
  input  logic         rd_read,
  input  logic [5:0]   rd_column,
  input  logic [1:0]   rd_layer,
  input  logic         rd_first_iteration,

  // minima prefetch for the next layer, one cycle before the check store read
  input  logic         prefetch_valid,
  input  logic [2:0]   prefetch_word,
  input  logic [6:0]   prefetch_address,

  // first layer of a codeword, columns from the mapper
  input  logic         load_valid,
  input  logic [5:0]   load_column,
  input  logic [255:0] llr,

  // write-back side, one cycle before the V2C FIFO read
  input  logic         wb_valid,
  input  logic         wb_read,
  input  logic [5:0]   wb_column,
  input  logic [1:0]   wb_layer,

  input  logic         cancel,
  input  logic         fifo_restart,
  input  logic [1:0]   offset,

  // posterior RAM
  output logic         post_rd_en,
  output logic [5:0]   post_rd_addr,
  input  logic [255:0] post_rd_data,
  output logic         post_wr_en,
  output logic [5:0]   post_wr_addr,
  output logic [255:0] post_wr_data,

  // V2C FIFO
  output logic         v2c_rd_en,
  output logic [5:0]   v2c_rd_addr,
  input  logic [255:0] v2c_rd_data,
  output logic         v2c_wr_en,
  output logic [5:0]   v2c_wr_addr,
  output logic [255:0] v2c_wr_data,

  // check store, two macros
  output logic [1:0]         chk_rd_en,
  output logic [1:0][6:0]    chk_rd_addr,
  input  logic [1:0][63:0]   chk_rd_data,
  output logic [1:0]         chk_wr_en,
  output logic [1:0][6:0]    chk_wr_addr,
  output logic [1:0][63:0]   chk_wr_data,
  output logic [1:0][63:0]   chk_wr_mask,

  // hard decisions written back, for the syndrome
  output logic         hard_valid,
  output logic [1:0]   hard_layer,
  output logic [5:0]   hard_column,
  output logic [31:0]  hard
);

  import ldpc_code_pkg::*;

  localparam logic [6:0] MINIMA_BASE = 7'd72;

  // Saturation to -127..127
  function automatic logic [7:0] saturate(input logic [8:0] sum);
    if (!sum[8] && sum[7]) begin
      return 8'sd127;
    end
    if (sum[8] && !sum[7]) begin
      return -8'sd127;
    end
    if (sum[7:0] == 8'h80) begin
      return -8'sd127;
    end
    return sum[7:0];
  endfunction

  // Signed check message of one lane; the index field is compared by the caller
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [7:0] check_message(input logic [18:0] state, input logic second,
                                               input logic edge_sign);
    logic [5:0] magnitude;
    magnitude = second ? state[11:6] : state[5:0];
    return (state[18] ^ edge_sign) ? 8'(-{2'b00, magnitude}) : {2'b00, magnitude};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Check store addresses
  function automatic logic [6:0] sign_address(input logic [1:0] layer, input logic [4:0] column_pair);
    return 7'(18 * layer) + 7'(column_pair);
  endfunction

  function automatic logic [6:0] minima_address(input logic [1:0] layer, input logic [2:0] word);
    return MINIMA_BASE + 7'(5 * layer) + 7'(word);
  endfunction

  // Stage M: posterior read in flight
  logic       m_valid;
  logic       m_has;
  logic       m_paced;
  logic       m_first_iteration;
  logic [5:0] m_column;
  logic       m_sign_read;
  logic [6:0] m_sign_addr;
  logic [4:0] m_shift;
  logic       source_paced;
  logic [5:0] source_column;
  logic [1:0] source_layer;
  logic       source_has;

  assign source_paced = load_valid;
  assign source_column = load_valid ? load_column : rd_column;
  assign source_layer = load_valid ? 2'd0 : rd_layer;
  assign source_has = has_circulant(source_layer, source_column);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_sign_read <= 1'b0;
    end else begin
      m_valid <= (rd_valid || load_valid) && !cancel;
      m_sign_read <= rd_valid && !load_valid && source_has && !rd_first_iteration && !cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid || load_valid) begin
      m_has <= source_has;
      m_paced <= source_paced;
      m_first_iteration <= load_valid || rd_first_iteration;
      m_column <= source_column;
      m_sign_addr <= sign_address(source_layer, source_column[5:1]);
      m_shift <= circulant_shift(source_layer, source_column);
    end
  end

  assign post_rd_en = rd_read;
  assign post_rd_addr = rd_column;

  // Check store reads: signs of the current column, or minima for the next layer
  logic       prefetch_pending;
  logic [2:0] prefetch_pending_word;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      chk_rd_en[m] = prefetch_valid || (m_sign_read && m_column[0] == m[0]);
      chk_rd_addr[m] = prefetch_valid ? prefetch_address : m_sign_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_pending <= 1'b0;
    end else begin
      prefetch_pending <= prefetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_valid) begin
      prefetch_pending_word <= prefetch_word;
    end
  end

  // Stage B: posterior or channel LLRs registered
  logic         b_valid;
  logic         b_has;
  logic         b_paced;
  logic         b_first_iteration;
  logic [5:0]   b_column;
  logic [4:0]   b_shift;
  logic         b_sign_read;
  logic [255:0] b_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_sign_read <= 1'b0;
    end else begin
      b_valid <= m_valid && !cancel;
      b_sign_read <= m_sign_read && !cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (m_valid) begin
      b_has <= m_has;
      b_paced <= m_paced;
      b_first_iteration <= m_first_iteration;
      b_column <= m_column;
      b_shift <= m_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (m_valid && (m_has || m_paced)) begin
      b_data <= m_paced ? llr : post_rd_data;
    end
  end

  // Old minima of the layer being read
  logic [639:0] old_state;

  for (genvar w = 0; w < 5; w++) begin : g_prefetch
    for (genvar m = 0; m < 2; m++) begin : g_macro
      always_ff @(posedge clk) begin
        if (prefetch_pending && prefetch_pending_word == 3'(w)) begin
          old_state[(2*w + m)*64 +: 64] <= chk_rd_data[m];
        end
      end
    end
  end

  // Stage C: read shifter, edge signs of the old messages
  logic         c_valid;
  logic         c_has;
  logic         c_paced;
  logic         c_first_iteration;
  logic [5:0]   c_column;
  logic [255:0] c_data;
  logic [255:0] rotated;
  logic [1:0][31:0] edge_signs;
  logic [31:0]  c_second;

  circulant_shifter u_read_shifter (
    .data_in (b_data),
    .amount  (b_shift),
    .data_out(rotated)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid && !cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      c_has <= b_has;
      c_paced <= b_paced;
      c_first_iteration <= b_first_iteration;
      c_column <= b_column;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid && (b_has || b_paced)) begin
      c_data <= rotated;
    end
  end

  // Columns that hold a check's smallest magnitude take its second smallest
  always_ff @(posedge clk) begin
    if (b_valid && b_has && !b_first_iteration) begin
      for (int r = 0; r < 32; r++) begin
        c_second[r] <= b_column == old_state[19*r + 12 +: 6];
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_edge_signs
    always_ff @(posedge clk) begin
      if (b_sign_read && b_column[0] == 1'(m)) begin
        edge_signs[m] <= chk_rd_data[m][31:0];
      end
    end
  end

  // Stage D: Q = sat8(P - R_old)
  logic         d_valid;
  logic         d_has;
  logic         d_paced;
  logic [5:0]   d_column;
  logic [255:0] d_q;
  logic [255:0] q_next;
  logic [31:0]  c_edge_signs;

  assign c_edge_signs = edge_signs[c_column[0]];

  always_comb begin
    for (int r = 0; r < 32; r++) begin
      logic [7:0] message;
      message = check_message(old_state[19*r +: 19], c_second[r], c_edge_signs[r]);
      q_next[8*r +: 8] = saturate({c_data[8*r + 7], c_data[8*r +: 8]} - {message[7], message});
      if (c_first_iteration) begin
        q_next[8*r +: 8] = c_data[8*r +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid && !cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      d_has <= c_has;
      d_paced <= c_paced;
      d_column <= c_column;
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid && (c_has || c_paced)) begin
      d_q <= q_next;
    end
  end

  // V2C FIFO push and min-finder
  logic [5:0]   fifo_write_pointer;
  logic [5:0]   fifo_read_pointer;
  logic [607:0] final_state;

  assign v2c_wr_en = d_valid && (d_has || d_paced) && !cancel;
  assign v2c_wr_addr = fifo_write_pointer;
  assign v2c_wr_data = d_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_pointer <= 6'd0;
    end else if (fifo_restart) begin
      fifo_write_pointer <= 6'd0;
    end else if (v2c_wr_en) begin
      fifo_write_pointer <= fifo_write_pointer + 6'd1;
    end
  end

  min_finder u_min_finder (
    .clk        (clk),
    .in_valid   (d_valid && !cancel),
    .in_update  (d_has),
    .in_first   (d_column == 6'd0),
    .in_last    (d_column == 6'd35),
    .in_column  (d_column),
    .in_q       (d_q),
    .offset     (offset),
    .final_state(final_state)
  );

  // Write-back: V2C FIFO read
  logic       wm_valid;
  logic       wm_read;
  logic [5:0] wm_column;
  logic [1:0] wm_layer;

  assign v2c_rd_en = wb_read && !cancel;
  assign v2c_rd_addr = fifo_read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_read_pointer <= 6'd0;
    end else if (fifo_restart) begin
      fifo_read_pointer <= 6'd0;
    end else if (v2c_rd_en) begin
      fifo_read_pointer <= fifo_read_pointer + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wm_valid <= 1'b0;
    end else begin
      wm_valid <= wb_valid && !cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_valid) begin
      wm_read <= wb_read;
      wm_column <= wb_column;
      wm_layer <= wb_layer;
    end
  end

  // Stage F: Q registered from the FIFO
  logic         f_valid;
  logic         f_has;
  logic         f_write;
  logic [5:0]   f_column;
  logic [1:0]   f_layer;
  logic [4:0]   f_back_shift;
  logic [255:0] f_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
    end else begin
      f_valid <= wm_valid && !cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (wm_valid) begin
      f_has <= has_circulant(wm_layer, wm_column);
      f_write <= wm_read;
      f_column <= wm_column;
      f_layer <= wm_layer;
      f_back_shift <= 5'd0 - circulant_shift(wm_layer, wm_column);
    end
  end

  always_ff @(posedge clk) begin
    if (wm_valid && wm_read) begin
      f_q <= v2c_rd_data;
    end
  end

  // Stage G: P_new = sat8(Q + R_new), check store writes
  logic         g_valid;
  logic         g_write;
  logic [5:0]   g_column;
  logic [1:0]   g_layer;
  logic [4:0]   g_back_shift;
  logic [255:0] g_p;
  logic [255:0] p_next;
  logic [7:0][1:0][63:0] final_words;
  logic [31:0]  q_signs;

  assign final_words = {416'd0, final_state};

  // Both sums are formed while the column is compared with the check's index, so the compare
  // stays off the adder's path.
  always_comb begin
    for (int r = 0; r < 32; r++) begin
      logic [7:0] first_message;
      logic [7:0] second_message;
      logic [7:0] first_sum;
      logic [7:0] second_sum;
      logic       second;
      first_message = check_message(final_state[19*r +: 19], 1'b0, f_q[8*r + 7]);
      second_message = check_message(final_state[19*r +: 19], 1'b1, f_q[8*r + 7]);
      first_sum = saturate({f_q[8*r + 7], f_q[8*r +: 8]} + {first_message[7], first_message});
      second_sum = saturate({f_q[8*r + 7], f_q[8*r +: 8]} + {second_message[7], second_message});
      second = f_column == final_state[19*r + 12 +: 6];
      p_next[8*r +: 8] = second ? second_sum : first_sum;
      if (!f_has) begin
        p_next[8*r +: 8] = f_q[8*r +: 8];
      end
      q_signs[r] = f_q[8*r + 7];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g_valid <= 1'b0;
    end else begin
      g_valid <= f_valid && !cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (f_valid) begin
      g_write <= f_write;
      g_column <= f_column;
      g_layer <= f_layer;
      g_back_shift <= f_back_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (f_valid && f_write) begin
      g_p <= p_next;
    end
  end

  // Signs of column c go to macro c mod 2; minima word c ^ 1 goes to the other macro in the
  // same cycle for c < 10, so the two macros share the layer's writes without a conflict.
  logic       sign_write;
  logic       minima_write;
  logic [2:0] minima_word_pair;

  assign sign_write = f_valid && f_has && !cancel;
  assign minima_write = f_valid && f_column < 6'd10 && !cancel;
  assign minima_word_pair = f_column[3:1];

  for (genvar m = 0; m < 2; m++) begin : g_check_write
    logic sign_here;
    logic minima_here;

    assign sign_here = sign_write && f_column[0] == 1'(m);
    assign minima_here = minima_write && f_column[0] != 1'(m);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chk_wr_en[m] <= 1'b0;
      end else begin
        chk_wr_en[m] <= sign_here || minima_here;
      end
    end

    always_ff @(posedge clk) begin
      if (sign_here) begin
        chk_wr_addr[m] <= sign_address(f_layer, f_column[5:1]);
        chk_wr_data[m] <= {32'd0, q_signs};
        chk_wr_mask[m] <= {32'd0, 32'hFFFF_FFFF};
      end else if (minima_here) begin
        chk_wr_addr[m] <= minima_address(f_layer, minima_word_pair);
        chk_wr_data[m] <= final_words[minima_word_pair][m];
        chk_wr_mask[m] <= {64{1'b1}};
      end
    end
  end

  // Stage H: write shifter
  logic         h_valid;
  logic         h_write;
  logic [5:0]   h_column;
  logic [1:0]   h_layer;
  logic [255:0] h_p;
  logic [255:0] restored;
  circulant_shifter u_write_shifter (
    .data_in (g_p),
    .amount  (g_back_shift),
    .data_out(restored)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
    end else begin
      h_valid <= g_valid && !cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (g_valid) begin
      h_write <= g_write;
      h_column <= g_column;
      h_layer <= g_layer;
    end
  end

  always_ff @(posedge clk) begin
    if (g_valid && g_write) begin
      h_p <= restored;
    end
  end

  // Stage I: posterior write registered at the macro
  logic         i_valid;
  logic [1:0]   i_layer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i_valid <= 1'b0;
      post_wr_en <= 1'b0;
    end else begin
      i_valid <= h_valid && !cancel;
      post_wr_en <= h_valid && h_write && !cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (h_valid) begin
      post_wr_addr <= h_column;
      i_layer <= h_layer;
    end
  end

  always_ff @(posedge clk) begin
    if (h_valid && h_write) begin
      post_wr_data <= h_p;
    end
  end

  // Hard decisions for the syndrome
  assign hard_valid = i_valid;
  assign hard_layer = i_layer;
  assign hard_column = post_wr_addr;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      hard[j] = post_wr_data[8*j + 7];
    end
  end

endmodule
