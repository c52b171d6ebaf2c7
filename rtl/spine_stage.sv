// Spine pipeline registers between one partition and the top logic, placed near the partition.
// Decision words pass a two-entry skid buffer so that dec_ready leaves a register. The
// ready outputs follow the ungated activity flop, which also wakes the root gate, so a
// handshake is only offered on an edge that the gated clock will deliver.
module spine_stage (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        rst_n,

  // partition side
  output logic        part_rst_n,
  input  logic        part_dec_valid,
  output logic        part_dec_ready,
  input  logic [31:0] part_dec_data,
  input  logic [7:0]  part_dec_tag,
  input  logic        part_dec_status,
  input  logic        part_fail_valid,
  output logic        part_fail_ready,
  input  logic [7:0]  part_fail_tag,
  input  logic [1:0]  part_fail_attempt,
  output logic        part_cfg_req,
  output logic        part_cfg_we,
  output logic [9:0]  part_cfg_addr,
  output logic [31:0] part_cfg_wdata,
  input  logic        part_cfg_ack,
  input  logic [31:0] part_cfg_rdata,
  output logic        part_cfg_enable,
  input  logic        part_cfg_busy,
  output logic        part_mbist_en,
  output logic        part_mbist_op,
  output logic [7:0]  part_mbist_addr,
  output logic        part_mbist_pat,
  input  logic        part_mbist_fail,

  // top side
  output logic        word_valid,
  input  logic        word_ready,
  output logic [31:0] word_data,
  output logic [7:0]  word_tag,
  output logic        word_status,
  output logic        notice_valid,
  input  logic        notice_ready,
  output logic [7:0]  notice_tag,
  output logic [1:0]  notice_attempt,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        cfg_enable,
  output logic        busy,
  input  logic        mbist_en,
  input  logic        mbist_op,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_pat,
  output logic        mbist_fail,
  output logic        wake
);

  logic        part_rst_n_q;
  logic        activity_q;
  logic        enable_q;
  logic        dec_ready_q;
  logic        main_valid;
  logic        skid_valid;
  logic [40:0] main_word;
  logic [40:0] skid_word;
  logic [40:0] in_word;
  logic        take;
  logic        pop;
  logic        main_free;
  logic        skid_next;
  logic        fail_ready_q;
  logic        notice_q;
  logic        notice_next;
  logic        take_notice;
  logic [9:0]  notice_word;
  logic        cfg_req_q;
  logic        cfg_we_q;
  logic [9:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic        cfg_ack_q;
  logic [31:0] cfg_rdata_q;
  logic        busy_q;
  logic        mbist_en_q;
  logic        mbist_op_q;
  logic [7:0]  mbist_addr_q;
  logic        mbist_pat_q;
  logic        mbist_fail_q;

  // ungated group: partition reset, wake-up and channel enable
  always_ff @(posedge free_clk) begin
    part_rst_n_q <= rst_n;
  end

  assign part_rst_n = part_rst_n_q;

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      activity_q <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      activity_q <= part_dec_valid | part_fail_valid | part_cfg_busy;
      enable_q <= cfg_enable;
    end
  end

  assign part_cfg_enable = enable_q;

  // decision skid buffer
  assign in_word = {part_dec_status, part_dec_tag, part_dec_data};
  assign take = part_dec_valid & dec_ready_q;
  assign pop = main_valid & word_ready;
  assign main_free = pop | ~main_valid;
  assign skid_next = main_free ? (skid_valid & take) : (skid_valid | take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      dec_ready_q <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid | take;
      end
      skid_valid <= skid_next;
      dec_ready_q <= activity_q & ~skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free & skid_valid) begin
      main_word <= skid_word;
    end else if (main_free & take) begin
      main_word <= in_word;
    end
    if (take & (skid_valid | ~main_free)) begin
      skid_word <= in_word;
    end
  end

  assign part_dec_ready = dec_ready_q;
  assign word_valid = main_valid;
  assign word_data = main_word[31:0];
  assign word_tag = main_word[39:32];
  assign word_status = main_word[40];

  // failure notices, at most one held
  assign take_notice = part_fail_valid & fail_ready_q;
  assign notice_next = take_notice | (notice_q & ~notice_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_q <= 1'b0;
      fail_ready_q <= 1'b0;
    end else begin
      notice_q <= notice_next;
      fail_ready_q <= activity_q & ~notice_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take_notice) begin
      notice_word <= {part_fail_attempt, part_fail_tag};
    end
  end

  assign part_fail_ready = fail_ready_q;
  assign notice_valid = notice_q;
  assign notice_tag = notice_word[7:0];
  assign notice_attempt = notice_word[9:8];

  // settings bus, fields held from request to acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req_q <= 1'b0;
      cfg_ack_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      cfg_req_q <= cfg_req;
      cfg_ack_q <= part_cfg_ack;
      busy_q <= part_cfg_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req) begin
      cfg_we_q <= cfg_we;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
    end
    if (part_cfg_ack) begin
      cfg_rdata_q <= part_cfg_rdata;
    end
  end

  assign part_cfg_req = cfg_req_q;
  assign part_cfg_we = cfg_we_q;
  assign part_cfg_addr = cfg_addr_q;
  assign part_cfg_wdata = cfg_wdata_q;
  assign cfg_ack = cfg_ack_q;
  assign cfg_rdata = cfg_rdata_q;
  assign busy = busy_q;

  // memory test bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_en_q <= 1'b0;
      mbist_fail_q <= 1'b0;
    end else begin
      mbist_en_q <= mbist_en;
      mbist_fail_q <= part_mbist_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (mbist_en) begin
      mbist_op_q <= mbist_op;
      mbist_addr_q <= mbist_addr;
      mbist_pat_q <= mbist_pat;
    end
  end

  assign part_mbist_en = mbist_en_q;
  assign part_mbist_op = mbist_op_q;
  assign part_mbist_addr = mbist_addr_q;
  assign part_mbist_pat = mbist_pat_q;
  assign mbist_fail = mbist_fail_q;

  assign wake = activity_q | main_valid | skid_valid | notice_q | cfg_req_q | cfg_ack_q;

  skid_has_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !take | main_free | ~skid_valid);
  notice_has_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !take_notice | ~notice_q);

endmodule
