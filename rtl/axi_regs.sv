// AXI4-Lite register block on axi_clk and the bridge to the partitions' cfg_ buses on clk.
// Write address, write data and read address each go into a holding register, and one
// access at a time executes from there, a complete write before a read. A channel access
// becomes one cfg_req pulse in the first clk cycle of an axi_clk cycle, and the clk side
// holds the acknowledge until the AXI side has left its wait. Ready and valid outputs are
// forced low by the AXI reset directly, because both resets together stop axi_clk.
module axi_regs #(
  parameter logic [31:0] ID_VALUE = 32'h53444C01
) (
  input  logic             axi_clk,
  input  logic             axi_rst_n,
  input  logic             core_rst_n_axi,
  input  logic             clk,
  input  logic             rst_n,
  input  logic             axi_rst_n_core,
  input  logic             axi_first,

  input  logic             axi_awvalid,
  output logic             axi_awready,
  // byte offset bits [1:0] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]      axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             axi_wvalid,
  output logic             axi_wready,
  input  logic [31:0]      axi_wdata,
  input  logic [3:0]       axi_wstrb,
  output logic             axi_bvalid,
  input  logic             axi_bready,
  output logic [1:0]       axi_bresp,
  input  logic             axi_arvalid,
  output logic             axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]      axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             axi_rvalid,
  input  logic             axi_rready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp,

  output logic [7:0]       chan_enable,
  output logic [7:0]       retry_shift,
  input  logic [7:0]       chan_busy,
  input  logic [7:0][31:0] chan_count,
  input  logic [15:0]      retry_count,
  output logic             mbist_start,
  output logic             cfg_access_busy,
  input  logic             mbist_running,
  input  logic             mbist_testing,
  input  logic             mbist_done,
  input  logic             mbist_refused,
  input  logic             mbist_pass,
  input  logic [7:0]       mbist_fail,

  output logic [7:0]       cfg_req,
  output logic             cfg_we,
  output logic [9:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [7:0]       cfg_ack,
  input  logic [7:0][31:0] cfg_rdata,

  output logic             axi_wake,
  output logic             core_wake
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [12:0] REG_ID = 13'h00;
  localparam logic [12:0] REG_CHAN_ENABLE = 13'h01;
  localparam logic [12:0] REG_CHAN_BUSY = 13'h02;
  localparam logic [12:0] REG_TABLES_VALID = 13'h03;
  localparam logic [12:0] REG_MBIST_CTRL = 13'h04;
  localparam logic [12:0] REG_MBIST_FAIL = 13'h05;
  localparam logic [12:0] REG_RETRY_SHIFT = 13'h06;
  localparam logic [12:0] REG_RETRY_COUNT = 13'h10;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    WAIT
  } exec_state_t;

  // holding registers and handshakes
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic [15:2] aw_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic [15:2] ar_addr;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;

  // execution
  exec_state_t state;
  logic        exec_write;
  logic        do_write;
  logic        do_read;
  logic        write_done;
  logic        read_done;
  logic [15:2] address;
  logic        chan_space;
  logic [12:0] local_index;
  logic        mix_word;
  logic        core_down;
  logic        write_error;
  logic        read_error;
  logic [31:0] local_rdata;
  logic        bridge_ack;

  // responses and registers
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic [7:0]  chan_enable_q;
  logic [7:0]  tables_valid_q;
  logic [7:0]  retry_shift_q;
  logic        mbist_start_q;

  // bridge
  logic        chan_req_q;
  logic [2:0]  cfg_sel_q;
  logic        cfg_we_q;
  logic [9:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic [7:0]  cfg_req_q;
  logic        ack_hold_q;
  logic [31:0] rdata_hold_q;
  logic        bridge_rst_n;

  // address, data and read address holding
  assign aw_take = axi_awvalid & awready_q;
  assign w_take = axi_wvalid & wready_q;
  assign ar_take = axi_arvalid & arready_q;
  assign aw_full_next = aw_take | (aw_full & ~write_done);
  assign w_full_next = w_take | (w_full & ~write_done);
  assign ar_full_next = ar_take | (ar_full & ~read_done);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      awready_q <= axi_awvalid & ~aw_full_next;
      wready_q <= axi_wvalid & ~w_full_next;
      arready_q <= axi_arvalid & ~ar_full_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      aw_addr <= axi_awaddr[15:2];
    end
    if (w_take) begin
      w_data <= axi_wdata;
      w_strb <= axi_wstrb;
    end
    if (ar_take) begin
      ar_addr <= axi_araddr[15:2];
    end
  end

  // decode of the access about to execute
  assign do_write = (state == IDLE) & aw_full & w_full & ~bvalid_q;
  assign do_read = (state == IDLE) & ~do_write & ar_full & ~rvalid_q;
  assign address = do_write ? aw_addr : ar_addr;
  assign chan_space = address[15];
  assign local_index = address[14:2];
  assign mix_word = (address[11:10] == 2'b01);
  assign core_down = ~core_rst_n_axi;
  assign bridge_ack = (state == WAIT) & ack_hold_q;

  always_comb begin
    write_error = 1'b0;
    if (w_strb != 4'hF) begin
      write_error = 1'b1;
    end else if (chan_space) begin
      write_error = core_down | (mix_word & mbist_running);
    end else if (local_index == REG_CHAN_ENABLE) begin
      write_error = mbist_running | core_down | ((w_data[7:0] & ~tables_valid_q) != 8'd0);
    end else if (local_index == REG_TABLES_VALID) begin
      write_error = mbist_running | core_down;
    end
  end

  assign read_error = chan_space & core_down;

  always_comb begin
    case (local_index)
      REG_ID:           local_rdata = ID_VALUE;
      REG_CHAN_ENABLE:  local_rdata = {24'd0, chan_enable_q};
      REG_CHAN_BUSY:    local_rdata = {24'd0, chan_busy};
      REG_TABLES_VALID: local_rdata = {24'd0, tables_valid_q};
      REG_MBIST_CTRL:   local_rdata = {28'd0, mbist_pass, mbist_refused, mbist_done, mbist_running};
      REG_MBIST_FAIL:   local_rdata = {24'd0, mbist_fail};
      REG_RETRY_SHIFT:  local_rdata = {24'd0, retry_shift_q};
      REG_RETRY_COUNT:  local_rdata = {16'd0, retry_count};
      default: begin
        if (local_index[12:3] == 10'h001) begin
          local_rdata = chan_count[local_index[2:0]];
        end else begin
          local_rdata = 32'd0;
        end
      end
    endcase
  end

  // an access is done at its decode unless it goes to a channel
  assign write_done = (do_write & (write_error | ~chan_space)) | (bridge_ack & exec_write) | ((state == WAIT) & ~ack_hold_q & core_down & exec_write);
  assign read_done = (do_read & (read_error | ~chan_space)) | (bridge_ack & ~exec_write) | ((state == WAIT) & ~ack_hold_q & core_down & ~exec_write);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      state <= IDLE;
      exec_write <= 1'b0;
      chan_req_q <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if ((do_write & ~write_error & chan_space) | (do_read & ~read_error & chan_space)) begin
            state <= REQUEST;
            exec_write <= do_write;
            chan_req_q <= 1'b1;
          end
        end
        REQUEST: begin
          state <= WAIT;
          chan_req_q <= 1'b0;
        end
        WAIT: begin
          if (ack_hold_q | core_down) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge axi_clk) begin
    if ((state == IDLE) & (do_write | do_read)) begin
      cfg_sel_q <= address[14:12];
      cfg_we_q <= do_write;
      cfg_addr_q <= address[11:2];
      cfg_wdata_q <= w_data;
    end
  end

  // responses
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else if (write_done) begin
      bvalid_q <= 1'b1;
      bresp_q <= (do_write & write_error) | ((state == WAIT) & ~ack_hold_q) ? RESP_SLVERR : RESP_OKAY;
    end else if (axi_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
      rdata_q <= 32'd0;
    end else if (read_done) begin
      rvalid_q <= 1'b1;
      if (do_read & read_error) begin
        rresp_q <= RESP_SLVERR;
        rdata_q <= 32'd0;
      end else if (do_read) begin
        rresp_q <= RESP_OKAY;
        rdata_q <= local_rdata;
      end else if (ack_hold_q) begin
        rresp_q <= RESP_OKAY;
        rdata_q <= rdata_hold_q;
      end else begin
        rresp_q <= RESP_SLVERR;
        rdata_q <= 32'd0;
      end
    end else if (axi_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  // registers; a core reset clears the enables and table flags, since the settings are lost
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      chan_enable_q <= 8'd0;
      tables_valid_q <= 8'd0;
      retry_shift_q <= 8'd0;
      mbist_start_q <= 1'b0;
    end else begin
      mbist_start_q <= do_write & ~write_error & ~chan_space & (local_index == REG_MBIST_CTRL) & w_data[0];
      if (core_down) begin
        chan_enable_q <= 8'd0;
        tables_valid_q <= 8'd0;
      end else if (mbist_testing) begin
        tables_valid_q <= 8'd0;
      end else if (do_write & ~write_error & ~chan_space) begin
        if (local_index == REG_CHAN_ENABLE) begin
          chan_enable_q <= w_data[7:0];
        end
        if (local_index == REG_TABLES_VALID) begin
          tables_valid_q <= w_data[7:0];
        end
      end
      if (do_write & ~write_error & ~chan_space & (local_index == REG_RETRY_SHIFT)) begin
        retry_shift_q <= w_data[7:0];
      end
    end
  end

  assign chan_enable = chan_enable_q;
  assign retry_shift = retry_shift_q;
  assign mbist_start = mbist_start_q;
  assign cfg_access_busy = (state != IDLE);

  // clk half of the bridge
  assign bridge_rst_n = rst_n & axi_rst_n_core;

  always_ff @(posedge clk) begin
    if (!bridge_rst_n) begin
      cfg_req_q <= 8'd0;
      ack_hold_q <= 1'b0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        cfg_req_q[k] <= chan_req_q & axi_first & (cfg_sel_q == 3'(k));
      end
      ack_hold_q <= (|cfg_ack) | (ack_hold_q & cfg_access_busy);
    end
  end

  always_ff @(posedge clk) begin
    if (|cfg_ack) begin
      rdata_hold_q <= cfg_rdata[cfg_sel_q];
    end
  end

  assign cfg_req = cfg_req_q;
  assign cfg_we = cfg_we_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_wdata = cfg_wdata_q;

  // outputs, forced low while the AXI reset is asserted
  assign axi_awready = awready_q & axi_rst_n;
  assign axi_wready = wready_q & axi_rst_n;
  assign axi_arready = arready_q & axi_rst_n;
  assign axi_bvalid = bvalid_q & axi_rst_n;
  assign axi_rvalid = rvalid_q & axi_rst_n;
  assign axi_bresp = bresp_q;
  assign axi_rresp = rresp_q;
  assign axi_rdata = rdata_q;

  // root gate wake-up
  assign axi_wake = axi_awvalid | axi_wvalid | axi_arvalid | aw_full | w_full | ar_full | bvalid_q | rvalid_q | (state != IDLE) | mbist_start_q | core_down | mbist_testing;
  assign core_wake = aw_full | w_full | ar_full | (state != IDLE) | mbist_start_q | (|cfg_req_q) | ack_hold_q;

endmodule
