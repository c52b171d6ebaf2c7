// Decision read-out of a finished codeword.
// We read the 32 decision words from the posterior RAM, one per cycle, and keep at most five
// words between the read and the accepting host. Words wait in a four-entry buffer behind the
// output register while dec_ready is low, so the reads never outrun the space.
module decision_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0]  start_tag,
  input  logic        start_status,
  output logic        rd_en,
  output logic [4:0]  rd_addr,
  input  logic [31:0] rd_signs,
  output logic        issuing,
  output logic [5:0]  issued,
  output logic        busy,
  output logic        delivered,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [31:0] dec_data,
  output logic [7:0]  dec_tag,
  output logic        dec_status,
  output logic        dec_last
);

  localparam int CREDITS = 5;

  logic        issue;
  logic        accept;
  logic [2:0]  outstanding;
  logic        rd_last;
  logic        pending;
  logic        pending_last;
  logic        word_valid;
  logic        word_last;
  logic [31:0] word;
  logic [3:0][32:0] buffer;
  logic [2:0]  buffer_count;
  logic        load_output;
  logic        take_buffer;
  logic        push_buffer;

  // Read issue
  assign issue = (start || (issuing && issued != 6'd32)) && outstanding < 3'(CREDITS);
  assign accept = dec_valid && dec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
    end else if (start) begin
      issuing <= 1'b1;
    end else if (issue && issued == 6'd31) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 6'd0;
    end else if (start) begin
      issued <= {5'd0, issue};
    end else if (issue) begin
      issued <= issued + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_addr <= start ? 5'd0 : issued[4:0];
      rd_last <= !start && issued == 6'd31;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 3'd0;
    end else if (issue && !accept) begin
      outstanding <= outstanding + 3'd1;
    end else if (accept && !issue) begin
      outstanding <= outstanding - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_tag <= 8'd0;
      dec_status <= 1'b0;
    end else if (start) begin
      dec_tag <= start_tag;
      dec_status <= start_status;
    end
  end

  // Macro output registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      pending <= rd_en;
      word_valid <= pending;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      pending_last <= rd_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pending) begin
      word <= rd_signs;
      word_last <= pending_last;
    end
  end

  // Buffer and output register
  assign load_output = !dec_valid || dec_ready;
  assign take_buffer = load_output && buffer_count != 3'd0;
  assign push_buffer = word_valid && (take_buffer || !load_output);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= 3'd0;
    end else if (push_buffer && !take_buffer) begin
      buffer_count <= buffer_count + 3'd1;
    end else if (take_buffer && !push_buffer) begin
      buffer_count <= buffer_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_buffer) begin
      for (int i = 0; i < 3; i++) begin
        buffer[i] <= buffer[i+1];
      end
    end
    if (push_buffer) begin
      buffer[buffer_count - 3'(take_buffer)] <= {word_last, word};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else if (load_output) begin
      dec_valid <= take_buffer || word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_last <= 1'b0;
      dec_data <= 32'd0;
    end else if (take_buffer) begin
      dec_last <= buffer[0][32];
      dec_data <= buffer[0][31:0];
    end else if (load_output && word_valid) begin
      dec_last <= word_last;
      dec_data <= word;
    end
  end

  assign delivered = accept && dec_last;
  assign busy = issuing || outstanding != 3'd0;

endmodule
