// Settings words of the channel and the cfg_ access protocol.
// An access is served from its port registers once the mixture RAM is free for it, and is
// answered by a one-cycle cfg_ack with the read data. Mixture words are write-only: their
// writes wait while the table builder reads the RAM, and their reads return 0.
module channel_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_pending,
  input  logic        cfg_we,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_served,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // status fields
  input  logic        status_busy,
  input  logic        status_table,
  input  logic [3:0]  status_iterations,
  input  logic        status_failed,

  // settings
  output logic [1:0]  offset,
  output logic [3:0]  iter_limit,
  output logic [1:0]  retry_limit,
  input  logic [1:0]  ref_attempt,
  output logic [69:0] refs,
  output logic        table_changed,

  // mixture RAM, shared with the table builder and the memory test
  input  logic        mbist_active,
  input  logic        mix_req,
  input  logic [7:0]  mix_addr,
  output logic        mix_gnt,
  output logic        mix_en,
  output logic        mix_we,
  output logic [7:0]  mix_ram_addr,
  output logic [31:0] mix_wdata
);

  logic [3:0][6:0][9:0] references;
  logic [7:0][9:0] reference_row;
  logic        is_offset;
  logic        is_iter_limit;
  logic        is_retry_limit;
  logic        is_status;
  logic        is_reference;
  logic        is_mix;
  logic [1:0]  reference_attempt;
  logic [2:0]  reference_index;
  logic        mix_write;
  logic        write;
  logic [31:0] read_value;
  logic [3:0]  limit_written;

  // Address decode
  assign is_offset = cfg_addr == 10'h000;
  assign is_iter_limit = cfg_addr == 10'h001;
  assign is_retry_limit = cfg_addr == 10'h002;
  assign is_status = cfg_addr == 10'h003;
  assign is_reference = cfg_addr[9:6] == 4'd0 && cfg_addr[5:3] >= 3'd1 && cfg_addr[5:3] <= 3'd4
                     && cfg_addr[2:0] != 3'd7;
  assign is_mix = cfg_addr[9:8] == 2'b01;
  assign reference_attempt = 2'(cfg_addr[5:3] - 3'd1);
  assign reference_index = cfg_addr[2:0];

  // A mixture write waits for the RAM
  assign mix_write = cfg_we && is_mix;
  assign cfg_served = cfg_pending && !(mix_write && (mix_req || mbist_active));
  assign write = cfg_served && cfg_we;
  assign table_changed = write && (is_reference || is_mix);

  // Settings registers
  assign limit_written = (cfg_wdata[3:0] == 4'd0) ? 4'd1 : (cfg_wdata[3:0] > 4'd10) ? 4'd10 : cfg_wdata[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= 2'd1;
    end else if (write && is_offset) begin
      offset <= cfg_wdata[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iter_limit <= 4'd10;
    end else if (write && is_iter_limit) begin
      iter_limit <= limit_written;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_limit <= 2'd3;
    end else if (write && is_retry_limit) begin
      retry_limit <= cfg_wdata[1:0];
    end
  end

  for (genvar a = 0; a < 4; a++) begin : g_attempt
    for (genvar j = 0; j < 7; j++) begin : g_reference
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          references[a][j] <= 10'(128 * (j + 1) + 16 * a);
        end else if (write && is_reference && reference_attempt == 2'(a) && reference_index == 3'(j)) begin
          references[a][j] <= cfg_wdata[9:0];
        end
      end
    end
  end

  assign refs = references[ref_attempt];
  assign reference_row = {10'd0, references[reference_attempt]};

  // Read data and acknowledge
  always_comb begin
    read_value = 32'd0;
    if (is_offset) begin
      read_value[1:0] = offset;
    end else if (is_iter_limit) begin
      read_value[3:0] = iter_limit;
    end else if (is_retry_limit) begin
      read_value[1:0] = retry_limit;
    end else if (is_status) begin
      read_value[0] = status_busy;
      read_value[1] = status_table;
      read_value[7:4] = status_iterations;
      read_value[8] = status_failed;
    end else if (is_reference) begin
      read_value[9:0] = reference_row[reference_index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_served;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= 32'd0;
    end else if (cfg_served) begin
      cfg_rdata <= cfg_we ? 32'd0 : read_value;
    end
  end

  // Mixture RAM port
  assign mix_gnt = mix_req && !mbist_active;
  assign mix_en = mix_gnt || (write && is_mix);
  assign mix_we = !mix_gnt;
  assign mix_ram_addr = mix_gnt ? mix_addr : cfg_addr[7:0];
  assign mix_wdata = cfg_wdata;

endmodule
