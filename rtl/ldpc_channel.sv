// Channel partition: table builder, mapper, layered decoder and scheduler with their macros.
// A small group of registers runs on the pin clock: the reset pipeline, the port registers
// that wake the partition, and the enable of the root clock gate. Everything else runs behind
// that gate, which is open while the reset is asserted or the partition has work.
module ldpc_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sns_valid,
  output logic        sns_ready,
  input  logic [47:0] sns_cells,
  input  logic [5:0]  sns_bin,
  input  logic [7:0]  sns_tag,
  input  logic [1:0]  sns_attempt,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [31:0] dec_data,
  output logic [7:0]  dec_tag,
  output logic        dec_status,
  output logic        dec_last,
  output logic        fail_valid,
  input  logic        fail_ready,
  output logic [7:0]  fail_tag,
  output logic [5:0]  fail_bin,
  output logic [1:0]  fail_attempt,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        cfg_enable,
  output logic        cfg_busy,
  input  logic        mbist_en,
  input  logic        mbist_op,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_pat,
  output logic        mbist_fail,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Scan chains are stitched after synthesis, so scan_mode and scan_in stay unread here
  assign scan_out = 4'd0;

  // Reset pipeline
  logic rst_sync_n;
  logic reset_n;

  reset_sync u_reset_sync (
    .clk   (clk),
    .arst_n(rst_n),
    .rst_n (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    reset_n <= rst_sync_n;
  end

  // Wake-up port registers on the pin clock
  logic sns_valid_q;
  logic cfg_req_q;
  logic cfg_enable_q;
  logic mbist_en_q;
  logic cfg_pending;
  logic cfg_served;
  logic root_enable;
  logic root_enable_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sns_valid_q <= 1'b0;
      cfg_req_q <= 1'b0;
      cfg_enable_q <= 1'b0;
      mbist_en_q <= 1'b0;
    end else begin
      sns_valid_q <= sns_valid;
      cfg_req_q <= cfg_req;
      cfg_enable_q <= cfg_enable;
      mbist_en_q <= mbist_en;
    end
  end

  // Loaded only with their strobes, so synthesis gates them from the pin clock
  logic [47:0] sns_cells_q;
  logic [5:0]  sns_bin_q;
  logic [7:0]  sns_tag_q;
  logic [1:0]  sns_attempt_q;
  logic        cfg_we_q;
  logic [9:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic        mbist_op_q;
  logic [7:0]  mbist_addr_q;
  logic        mbist_pat_q;

  always_ff @(posedge clk) begin
    if (sns_valid) begin
      sns_cells_q <= sns_cells;
      sns_bin_q <= sns_bin;
      sns_tag_q <= sns_tag;
      sns_attempt_q <= sns_attempt;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req) begin
      cfg_we_q <= cfg_we;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (mbist_en) begin
      mbist_op_q <= mbist_op;
      mbist_addr_q <= mbist_addr;
      mbist_pat_q <= mbist_pat;
    end
  end

  // A request is held until a gated edge has served it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_pending <= 1'b0;
    end else if (cfg_req_q) begin
      cfg_pending <= 1'b1;
    end else if (cfg_served && root_enable) begin
      cfg_pending <= 1'b0;
    end
  end

  // Root clock gate
  logic gclk;
  logic scheduler_busy;
  logic mbist_active;
  logic cfg_ack_q;
  logic cfg_busy_next;

  assign root_enable_next = !reset_n || (sns_valid_q && cfg_enable_q) || cfg_req_q || cfg_pending
                         || mbist_en_q || mbist_active || cfg_ack_q || cfg_busy || scheduler_busy;

  always_ff @(posedge clk) begin
    root_enable <= root_enable_next;
  end

  clock_gate u_root_gate (
    .clk    (clk),
    .en     (root_enable),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  // Memory test port
  logic         mbist_rd64;
  logic         mbist_wr64;
  logic         mbist_rd128;
  logic         mbist_wr128;
  logic         mbist_rd256;
  logic         mbist_wr256;
  logic [7:0]   mbist_ram_addr;
  logic [63:0]  mbist_wdata;
  logic [511:0] rdata64;
  logic [127:0] rdata128;
  logic [31:0]  rdata256;

  mbist_port u_mbist_port (
    .clk       (clk),
    .rst_n     (reset_n),
    .mbist_en  (mbist_en_q),
    .mbist_op  (mbist_op_q),
    .mbist_addr(mbist_addr_q),
    .mbist_pat (mbist_pat_q),
    .mbist_fail(mbist_fail),
    .active    (mbist_active),
    .rd64      (mbist_rd64),
    .wr64      (mbist_wr64),
    .rd128     (mbist_rd128),
    .wr128     (mbist_wr128),
    .rd256     (mbist_rd256),
    .wr256     (mbist_wr256),
    .addr      (mbist_ram_addr),
    .wdata     (mbist_wdata),
    .rdata64   (rdata64),
    .rdata128  (rdata128),
    .rdata256  (rdata256)
  );

  // Settings
  logic [1:0]  offset_setting;
  logic [3:0]  iter_limit_setting;
  logic [1:0]  retry_limit_setting;
  logic [69:0] refs;
  logic        table_changed;
  logic        status_table;
  logic [3:0]  status_iterations;
  logic        status_failed;
  logic        mix_req;
  logic [7:0]  mix_addr;
  logic        mix_gnt;
  logic        mix_en;
  logic        mix_we;
  logic [7:0]  mix_ram_addr;
  logic [31:0] mix_wdata;
  logic        codeword_active;
  logic        table_busy;

  channel_regs u_regs (
    .clk              (gclk),
    .rst_n            (reset_n),
    .cfg_pending      (cfg_pending),
    .cfg_we           (cfg_we_q),
    .cfg_addr         (cfg_addr_q),
    .cfg_wdata        (cfg_wdata_q),
    .cfg_served       (cfg_served),
    .cfg_ack          (cfg_ack_q),
    .cfg_rdata        (cfg_rdata),
    .status_busy      (cfg_busy_next),
    .status_table     (status_table),
    .status_iterations(status_iterations),
    .status_failed    (status_failed),
    .offset           (offset_setting),
    .iter_limit       (iter_limit_setting),
    .retry_limit      (retry_limit_setting),
    .ref_attempt      (sns_attempt_q),
    .refs             (refs),
    .table_changed    (table_changed),
    .mbist_active     (mbist_active),
    .mix_req          (mix_req),
    .mix_addr         (mix_addr),
    .mix_gnt          (mix_gnt),
    .mix_en           (mix_en),
    .mix_we           (mix_we),
    .mix_ram_addr     (mix_ram_addr),
    .mix_wdata        (mix_wdata)
  );

  assign cfg_ack = cfg_ack_q;

  // Table builder and mapper
  logic         table_start;
  logic         table_discard;
  logic         table_done;
  logic [95:0]  table_llr;
  logic [31:0]  mix_rdata;
  logic         beat_valid;
  logic [5:0]   beat_column;
  logic [47:0]  beat_cells;
  logic [255:0] llr;

  table_builder u_table_builder (
    .clk      (gclk),
    .rst_n    (reset_n),
    .start    (table_start),
    .bin      (sns_bin_q),
    .refs     (refs),
    .mix_req  (mix_req),
    .mix_addr (mix_addr),
    .mix_gnt  (mix_gnt),
    .mix_rdata(mix_rdata),
    .discard  (table_discard),
    .busy     (table_busy),
    .done     (table_done),
    .table_llr(table_llr)
  );

  llr_mapper u_mapper (
    .clk      (gclk),
    .rst_n    (reset_n),
    .in_valid (beat_valid),
    .cells    (beat_cells),
    .table_llr(table_llr),
    .out_valid(),
    .llr      (llr)
  );

  // Scheduler
  logic         rd_valid;
  logic         rd_read;
  logic [5:0]   rd_column;
  logic [1:0]   rd_layer;
  logic         rd_first_iteration;
  logic         prefetch_valid;
  logic [2:0]   prefetch_word;
  logic [6:0]   prefetch_address;
  logic         wb_valid;
  logic         wb_read;
  logic [5:0]   wb_column;
  logic [1:0]   wb_layer;
  logic         cancel;
  logic         fifo_restart;
  logic [1:0]   offset;
  logic         hard_valid;
  logic [1:0]   hard_layer;
  logic [5:0]   hard_column;
  logic [31:0]  hard;
  logic         readout_rd_en;
  logic [4:0]   readout_rd_addr;
  logic [255:0] post_rd_data;
  logic [31:0]  readout_signs;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      readout_signs[j] = post_rd_data[8*j + 7];
    end
  end

  decode_scheduler u_scheduler (
    .clk                (gclk),
    .rst_n              (reset_n),
    .sns_valid          (sns_valid_q),
    .sns_cells          (sns_cells_q),
    .sns_bin            (sns_bin_q),
    .sns_tag            (sns_tag_q),
    .sns_attempt        (sns_attempt_q),
    .sns_ready          (sns_ready),
    .cfg_enable         (cfg_enable_q),
    .offset_setting     (offset_setting),
    .iter_limit_setting (iter_limit_setting),
    .retry_limit_setting(retry_limit_setting),
    .table_changed      (table_changed),
    .mbist_active       (mbist_active),
    .table_start        (table_start),
    .table_discard      (table_discard),
    .table_busy         (table_busy),
    .table_done         (table_done),
    .table_valid        (status_table),
    .beat_valid         (beat_valid),
    .beat_column        (beat_column),
    .beat_cells         (beat_cells),
    .rd_valid           (rd_valid),
    .rd_read            (rd_read),
    .rd_column          (rd_column),
    .rd_layer           (rd_layer),
    .rd_first_iteration (rd_first_iteration),
    .prefetch_valid     (prefetch_valid),
    .prefetch_word      (prefetch_word),
    .prefetch_address   (prefetch_address),
    .wb_valid           (wb_valid),
    .wb_read            (wb_read),
    .wb_column          (wb_column),
    .wb_layer           (wb_layer),
    .cancel             (cancel),
    .fifo_restart       (fifo_restart),
    .offset             (offset),
    .hard_valid         (hard_valid),
    .hard_layer         (hard_layer),
    .hard_column        (hard_column),
    .hard               (hard),
    .readout_rd_en      (readout_rd_en),
    .readout_rd_addr    (readout_rd_addr),
    .readout_signs      (readout_signs),
    .dec_valid          (dec_valid),
    .dec_ready          (dec_ready),
    .dec_data           (dec_data),
    .dec_tag            (dec_tag),
    .dec_status         (dec_status),
    .dec_last           (dec_last),
    .fail_valid         (fail_valid),
    .fail_ready         (fail_ready),
    .fail_tag           (fail_tag),
    .fail_bin           (fail_bin),
    .fail_attempt       (fail_attempt),
    .busy               (scheduler_busy),
    .active             (codeword_active),
    .last_iterations    (status_iterations),
    .last_failed        (status_failed)
  );

  assign cfg_busy_next = codeword_active || table_busy;

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      cfg_busy <= 1'b0;
    end else begin
      cfg_busy <= cfg_busy_next;
    end
  end

  // Layered decoder
  logic             layer_rd_en;
  logic [5:0]       layer_rd_addr;
  logic             post_wr_en;
  logic [5:0]       post_wr_addr;
  logic [255:0]     post_wr_data;
  logic             v2c_rd_en;
  logic [5:0]       v2c_rd_addr;
  logic [255:0]     v2c_rd_data;
  logic             v2c_wr_en;
  logic [5:0]       v2c_wr_addr;
  logic [255:0]     v2c_wr_data;
  logic [1:0]       chk_rd_en;
  logic [1:0][6:0]  chk_rd_addr;
  logic [1:0][63:0] chk_rd_data;
  logic [1:0]       chk_wr_en;
  logic [1:0][6:0]  chk_wr_addr;
  logic [1:0][63:0] chk_wr_data;
  logic [1:0][63:0] chk_wr_mask;

  layer_decoder u_decoder (
    .clk               (gclk),
    .rst_n             (reset_n),
    .rd_valid          (rd_valid),
    .rd_read           (rd_read),
    .rd_column         (rd_column),
    .rd_layer          (rd_layer),
    .rd_first_iteration(rd_first_iteration),
    .prefetch_valid    (prefetch_valid),
    .prefetch_word     (prefetch_word),
    .prefetch_address  (prefetch_address),
    .load_valid        (beat_valid),
    .load_column       (beat_column),
    .llr               (llr),
    .wb_valid          (wb_valid),
    .wb_read           (wb_read),
    .wb_column         (wb_column),
    .wb_layer          (wb_layer),
    .cancel            (cancel),
    .fifo_restart      (fifo_restart),
    .offset            (offset),
    .post_rd_en        (layer_rd_en),
    .post_rd_addr      (layer_rd_addr),
    .post_rd_data      (post_rd_data),
    .post_wr_en        (post_wr_en),
    .post_wr_addr      (post_wr_addr),
    .post_wr_data      (post_wr_data),
    .v2c_rd_en         (v2c_rd_en),
    .v2c_rd_addr       (v2c_rd_addr),
    .v2c_rd_data       (v2c_rd_data),
    .v2c_wr_en         (v2c_wr_en),
    .v2c_wr_addr       (v2c_wr_addr),
    .v2c_wr_data       (v2c_wr_data),
    .chk_rd_en         (chk_rd_en),
    .chk_rd_addr       (chk_rd_addr),
    .chk_rd_data       (chk_rd_data),
    .chk_wr_en         (chk_wr_en),
    .chk_wr_addr       (chk_wr_addr),
    .chk_wr_data       (chk_wr_data),
    .chk_wr_mask       (chk_wr_mask),
    .hard_valid        (hard_valid),
    .hard_layer        (hard_layer),
    .hard_column       (hard_column),
    .hard              (hard)
  );

  // Posterior read port: layer reads and decision read-out never share a cycle
  logic       post_rd_en;
  logic [5:0] post_rd_addr;

  assign post_rd_en = layer_rd_en || readout_rd_en;
  assign post_rd_addr = readout_rd_en ? {1'b0, readout_rd_addr} : layer_rd_addr;

  // Macros, under the memory test while it is active
  logic [63:0] full_mask;

  assign full_mask = {64{1'b1}};

  ram_1r1w_64x64 u_post0 (
    .clk    (gclk),
    .rd_en  (mbist_active ? mbist_rd64 : post_rd_en),
    .rd_addr(mbist_active ? mbist_ram_addr[5:0] : post_rd_addr),
    .rd_data(post_rd_data[63:0]),
    .wr_en  (mbist_active ? mbist_wr64 : post_wr_en),
    .wr_addr(mbist_active ? mbist_ram_addr[5:0] : post_wr_addr),
    .wr_data(mbist_active ? mbist_wdata : post_wr_data[63:0]),
    .wr_mask(full_mask)
  );

  ram_1r1w_64x64 u_post1 (
    .clk    (gclk),
    .rd_en  (mbist_active ? mbist_rd64 : post_rd_en),
    .rd_addr(mbist_active ? mbist_ram_addr[5:0] : post_rd_addr),
    .rd_data(post_rd_data[127:64]),
    .wr_en  (mbist_active ? mbist_wr64 : post_wr_en),
    .wr_addr(mbist_active ? mbist_ram_addr[5:0] : post_wr_addr),
    .wr_data(mbist_active ? mbist_wdata : post_wr_data[127:64]),
    .wr_mask(full_mask)
  );

  ram_1r1w_64x64 u_post2 (
    .clk    (gclk),
    .rd_en  (mbist_active ? mbist_rd64 : post_rd_en),
    .rd_addr(mbist_active ? mbist_ram_addr[5:0] : post_rd_addr),
    .rd_data(post_rd_data[191:128]),
    .wr_en  (mbist_active ? mbist_wr64 : post_wr_en),
    .wr_addr(mbist_active ? mbist_ram_addr[5:0] : post_wr_addr),
    .wr_data(mbist_active ? mbist_wdata : post_wr_data[191:128]),
    .wr_mask(full_mask)
  );

  ram_1r1w_64x64 u_post3 (
    .clk    (gclk),
    .rd_en  (mbist_active ? mbist_rd64 : post_rd_en),
    .rd_addr(mbist_active ? mbist_ram_addr[5:0] : post_rd_addr),
    .rd_data(post_rd_data[255:192]),
    .wr_en  (mbist_active ? mbist_wr64 : post_wr_en),
    .wr_addr(mbist_active ? mbist_ram_addr[5:0] : post_wr_addr),
    .wr_data(mbist_active ? mbist_wdata : post_wr_data[255:192]),
    .wr_mask(full_mask)
  );

  ram_1r1w_64x64 u_v2c0 (
    .clk    (gclk),
    .rd_en  (mbist_active ? mbist_rd64 : v2c_rd_en),
    .rd_addr(mbist_active ? mbist_ram_addr[5:0] : v2c_rd_addr),
    .rd_data(v2c_rd_data[63:0]),
    .wr_en  (mbist_active ? mbist_wr64 : v2c_wr_en),
    .wr_addr(mbist_active ? mbist_ram_addr[5:0] : v2c_wr_addr),
    .wr_data(mbist_active ? mbist_wdata : v2c_wr_data[63:0]),
    .wr_mask(full_mask)
  );

  ram_1r1w_64x64 u_v2c1 (
    .clk    (gclk),
    .rd_en  (mbist_active ? mbist_rd64 : v2c_rd_en),
    .rd_addr(mbist_active ? mbist_ram_addr[5:0] : v2c_rd_addr),
    .rd_data(v2c_rd_data[127:64]),
    .wr_en  (mbist_active ? mbist_wr64 : v2c_wr_en),
    .wr_addr(mbist_active ? mbist_ram_addr[5:0] : v2c_wr_addr),
    .wr_data(mbist_active ? mbist_wdata : v2c_wr_data[127:64]),
    .wr_mask(full_mask)
  );

  ram_1r1w_64x64 u_v2c2 (
    .clk    (gclk),
    .rd_en  (mbist_active ? mbist_rd64 : v2c_rd_en),
    .rd_addr(mbist_active ? mbist_ram_addr[5:0] : v2c_rd_addr),
    .rd_data(v2c_rd_data[191:128]),
    .wr_en  (mbist_active ? mbist_wr64 : v2c_wr_en),
    .wr_addr(mbist_active ? mbist_ram_addr[5:0] : v2c_wr_addr),
    .wr_data(mbist_active ? mbist_wdata : v2c_wr_data[191:128]),
    .wr_mask(full_mask)
  );

  ram_1r1w_64x64 u_v2c3 (
    .clk    (gclk),
    .rd_en  (mbist_active ? mbist_rd64 : v2c_rd_en),
    .rd_addr(mbist_active ? mbist_ram_addr[5:0] : v2c_rd_addr),
    .rd_data(v2c_rd_data[255:192]),
    .wr_en  (mbist_active ? mbist_wr64 : v2c_wr_en),
    .wr_addr(mbist_active ? mbist_ram_addr[5:0] : v2c_wr_addr),
    .wr_data(mbist_active ? mbist_wdata : v2c_wr_data[255:192]),
    .wr_mask(full_mask)
  );

  ram_1r1w_128x64 u_chk0 (
    .clk    (gclk),
    .rd_en  (mbist_active ? mbist_rd128 : chk_rd_en[0]),
    .rd_addr(mbist_active ? mbist_ram_addr[6:0] : chk_rd_addr[0]),
    .rd_data(chk_rd_data[0]),
    .wr_en  (mbist_active ? mbist_wr128 : chk_wr_en[0]),
    .wr_addr(mbist_active ? mbist_ram_addr[6:0] : chk_wr_addr[0]),
    .wr_data(mbist_active ? mbist_wdata : chk_wr_data[0]),
    .wr_mask(mbist_active ? full_mask : chk_wr_mask[0])
  );

  ram_1r1w_128x64 u_chk1 (
    .clk    (gclk),
    .rd_en  (mbist_active ? mbist_rd128 : chk_rd_en[1]),
    .rd_addr(mbist_active ? mbist_ram_addr[6:0] : chk_rd_addr[1]),
    .rd_data(chk_rd_data[1]),
    .wr_en  (mbist_active ? mbist_wr128 : chk_wr_en[1]),
    .wr_addr(mbist_active ? mbist_ram_addr[6:0] : chk_wr_addr[1]),
    .wr_data(mbist_active ? mbist_wdata : chk_wr_data[1]),
    .wr_mask(mbist_active ? full_mask : chk_wr_mask[1])
  );

  ram_1rw_256x32 u_mix (
    .clk    (gclk),
    .en     (mbist_active ? mbist_rd256 || mbist_wr256 : mix_en),
    .we     (mbist_active ? mbist_wr256 : mix_we),
    .addr   (mbist_active ? mbist_ram_addr : mix_ram_addr),
    .wr_data(mbist_active ? mbist_wdata[31:0] : mix_wdata),
    .rd_data(mix_rdata)
  );

  assign rdata64 = {v2c_rd_data, post_rd_data};
  assign rdata128 = chk_rd_data;
  assign rdata256 = mix_rdata;

`ifndef SYNTHESIS
  // Simulation checks of the memory rules

  logic [35:0] post_in_flight;
  logic        regfile_enabled;
  logic        regfile_written;
  logic [3:0]  reset_cycles = '0;
  logic        checks_on = 1'b0;

  assign regfile_enabled = post_rd_en || post_wr_en || v2c_rd_en || v2c_wr_en || chk_rd_en != 2'd0
                        || chk_wr_en != 2'd0;
  assign regfile_written = post_wr_en || v2c_wr_en || chk_wr_en != 2'd0;

  // Columns read by a layer and not yet written back by it; a cancelled iteration drops its marks
  always_ff @(posedge gclk) begin
    if (!reset_n || cancel) begin
      post_in_flight <= '0;
    end else begin
      if (layer_rd_en) begin
        post_in_flight[layer_rd_addr] <= 1'b1;
      end
      if (post_wr_en) begin
        post_in_flight[post_wr_addr] <= 1'b0;
      end
    end
  end

  // Checks start once reset_n has been low for 8 cycles. From a random start the reset
  // pipeline can hold a short run of zeros by chance, at most 7 flops long, while the
  // in-flight marks and the gated registers still hold random values.
  always_ff @(posedge clk) begin
    if (reset_n !== 1'b0) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd15) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_cycles == 4'd8) begin
      checks_on <= 1'b1;
    end
  end

  idle_keeps_rams_off: assert property (@(posedge clk) disable iff (!checks_on || reset_n !== 1'b1)
    !cfg_busy_next && !mbist_active |-> !regfile_enabled && !(mix_en && !mix_we))
    else $error("RAM enabled while the partition is idle");

  cancelled_iteration_writes_nothing: assert property (@(posedge clk) disable iff (!checks_on || reset_n !== 1'b1)
    cancel && !mbist_active |-> !regfile_written)
    else $error("RAM written by a cancelled iteration");

  posterior_read_after_write_back: assert property (@(posedge clk) disable iff (!checks_on || reset_n !== 1'b1)
    post_rd_en && !mbist_active && !cancel |-> !post_in_flight[post_rd_addr])
    else $error("posterior column %0d read before its write-back", post_rd_addr);

  one_port_per_address: assert property (@(posedge clk) disable iff (!checks_on || reset_n !== 1'b1 || mbist_active)
    !(post_rd_en && post_wr_en && post_rd_addr == post_wr_addr)
    && !(v2c_rd_en && v2c_wr_en && v2c_rd_addr == v2c_wr_addr)
    && !(chk_rd_en[0] && chk_wr_en[0] && chk_rd_addr[0] == chk_wr_addr[0])
    && !(chk_rd_en[1] && chk_wr_en[1] && chk_rd_addr[1] == chk_wr_addr[1]))
    else $error("register file read and written at one address in one cycle");
`endif

endmodule
