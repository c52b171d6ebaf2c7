// Self-checking testbench of the top, driven and checked at its ports
module sardoal_ldpc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHANNELS = 8;
  localparam int BEATS = 36;
  localparam int WORDS = 32;
  localparam int MAX_READS = 128;
  localparam int MAX_SETTINGS = 1024;

  localparam int DELIVERED = 0;
  localparam int NOTICE = 1;
  localparam int UNCORRECTABLE = 2;

  // Minimum reset lengths, and the port windows around a core reset
  localparam int RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 16;
  localparam int CORE_RESET_EDGES = 8;
  localparam int AXI_SEES_CORE_RESET = 8;
  localparam real TCK_PERIOD = 10.013;
  localparam int AXI_TIMEOUT = 64;
  // A start request has set MBIST_CTRL's running bit by this many cycles after its Update-DR or
  // write response (synchronizer, wait for a channel access, 8-cycle check)
  localparam int MBIST_START_CYCLES = 32;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CHAN_ENABLE = 16'h0004;
  localparam logic [15:0] REG_CHAN_BUSY = 16'h0008;
  localparam logic [15:0] REG_TABLES_VALID = 16'h000C;
  localparam logic [15:0] REG_MBIST_CTRL = 16'h0010;
  localparam logic [15:0] REG_MBIST_FAIL = 16'h0014;
  localparam logic [15:0] REG_RETRY_SHIFT = 16'h0018;
  localparam logic [15:0] REG_CHAN_COUNT = 16'h0020;
  localparam logic [15:0] REG_RETRY_COUNT = 16'h0040;
  localparam logic [31:0] ID_VALUE = 32'h5344_4C01;
  localparam logic [31:0] IDCODE_VALUE = 32'h0DA7_0001;

  localparam logic [9:0] ADDR_OFFSET = 10'h000;
  localparam logic [9:0] ADDR_ITER_LIMIT = 10'h001;
  localparam logic [9:0] ADDR_RETRY_LIMIT = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_REF = 10'h008;
  localparam logic [9:0] ADDR_MIX = 10'h100;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Clocks

  real period_ns = 1.0;
  logic clk = 1'b0;
  logic tck = 1'b0;
  bit tck_parked = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // tck runs slightly off 10 ns so that its phase against clk drifts
  initial begin
    #2.9;
    forever begin
      #(TCK_PERIOD / 2.0);
      tck = tck_parked ? 1'b0 : ~tck;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // The bench drives and samples a quarter period after each rising edge (cycle = that edge's number),
  // because Verilator runs a nonblocking assignment in an initial process as a blocking one.
  task automatic step();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  wire axi_phase;

  task automatic axi_step();
    @(posedge axi_phase);
    #(period_ns / 4.0);
  endtask

  // Ports

  logic         rst_n;
  logic         rst_axi_n;
  logic         sns_valid [CHANNELS];
  wire          sns_ready [CHANNELS];
  logic [47:0]  sns_cells [CHANNELS];
  logic [5:0]   sns_bin [CHANNELS];
  logic [7:0]   sns_tag [CHANNELS];
  logic [1:0]   sns_attempt [CHANNELS];
  wire          host_valid;
  logic         host_ready;
  wire  [255:0] host_data;
  wire  [2:0]   host_chan;
  wire  [7:0]   host_tag;
  wire          host_status;
  wire          host_last;
  logic         axi_awvalid;
  wire          axi_awready;
  logic [15:0]  axi_awaddr;
  logic         axi_wvalid;
  wire          axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  wire          axi_bvalid;
  logic         axi_bready;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid;
  wire          axi_arready;
  logic [15:0]  axi_araddr;
  wire          axi_rvalid;
  logic         axi_rready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          rty_valid;
  logic         rty_ready;
  wire  [2:0]   rty_chan;
  wire  [7:0]   rty_tag;
  wire  [1:0]   rty_attempt;
  wire          rty_shift;
  logic         tms;
  logic         tdi;
  wire          tdo;
  logic         trst_n;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  sardoal_ldpc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_axi_n     (rst_axi_n),
    .sns0_valid    (sns_valid[0]),
    .sns0_ready    (sns_ready[0]),
    .sns0_cells    (sns_cells[0]),
    .sns0_bin      (sns_bin[0]),
    .sns0_tag      (sns_tag[0]),
    .sns0_attempt  (sns_attempt[0]),
    .sns1_valid    (sns_valid[1]),
    .sns1_ready    (sns_ready[1]),
    .sns1_cells    (sns_cells[1]),
    .sns1_bin      (sns_bin[1]),
    .sns1_tag      (sns_tag[1]),
    .sns1_attempt  (sns_attempt[1]),
    .sns2_valid    (sns_valid[2]),
    .sns2_ready    (sns_ready[2]),
    .sns2_cells    (sns_cells[2]),
    .sns2_bin      (sns_bin[2]),
    .sns2_tag      (sns_tag[2]),
    .sns2_attempt  (sns_attempt[2]),
    .sns3_valid    (sns_valid[3]),
    .sns3_ready    (sns_ready[3]),
    .sns3_cells    (sns_cells[3]),
    .sns3_bin      (sns_bin[3]),
    .sns3_tag      (sns_tag[3]),
    .sns3_attempt  (sns_attempt[3]),
    .sns4_valid    (sns_valid[4]),
    .sns4_ready    (sns_ready[4]),
    .sns4_cells    (sns_cells[4]),
    .sns4_bin      (sns_bin[4]),
    .sns4_tag      (sns_tag[4]),
    .sns4_attempt  (sns_attempt[4]),
    .sns5_valid    (sns_valid[5]),
    .sns5_ready    (sns_ready[5]),
    .sns5_cells    (sns_cells[5]),
    .sns5_bin      (sns_bin[5]),
    .sns5_tag      (sns_tag[5]),
    .sns5_attempt  (sns_attempt[5]),
    .sns6_valid    (sns_valid[6]),
    .sns6_ready    (sns_ready[6]),
    .sns6_cells    (sns_cells[6]),
    .sns6_bin      (sns_bin[6]),
    .sns6_tag      (sns_tag[6]),
    .sns6_attempt  (sns_attempt[6]),
    .sns7_valid    (sns_valid[7]),
    .sns7_ready    (sns_ready[7]),
    .sns7_cells    (sns_cells[7]),
    .sns7_bin      (sns_bin[7]),
    .sns7_tag      (sns_tag[7]),
    .sns7_attempt  (sns_attempt[7]),
    .host_valid    (host_valid),
    .host_ready    (host_ready),
    .host_data     (host_data),
    .host_chan     (host_chan),
    .host_tag      (host_tag),
    .host_status   (host_status),
    .host_last     (host_last),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_phase     (axi_phase),
    .rty_valid     (rty_valid),
    .rty_ready     (rty_ready),
    .rty_chan      (rty_chan),
    .rty_tag       (rty_tag),
    .rty_attempt   (rty_attempt),
    .rty_shift     (rty_shift),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Errors and the verdict

  string test_name = "";
  int error_count = 0;

  bit finished = 1'b0;

  // $finish lets the calling process run on to its next wait, so it is parked here
  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
        // a failing run also ends with a non-zero exit status, which Verilator gives at once here
        $error("test %s failed", test_name);
      end
      $finish;
    end
    forever @(posedge clk);
  endtask

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  always @(posedge clk) begin
    if (error_count >= 20) finish_run();
  end

  // Random numbers (xorshift, seeded from +seed so that runs repeat in every simulator)

  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return (limit == 0) ? 0 : random32() % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // Case vectors (one set at a time)

  string       case_set = "";
  int          settings_count = 0;
  int          read_count = 0;
  logic [43:0] settings_mem [MAX_SETTINGS];
  logic [63:0] reads_mem [MAX_READS];
  logic [47:0] beats_mem [MAX_READS * BEATS];
  logic [31:0] decisions_mem [MAX_READS * WORDS];
  logic [15:0] count_mem [1];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic require_file(string path);
    if (!file_exists(path)) begin
      fail($sformatf("missing vector file %s", path));
      finish_run();
    end
  endtask

  task automatic load_set(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    require_file({folder, "settings.hex"});
    require_file({folder, "reads.hex"});
    require_file({folder, "beats.hex"});
    require_file({folder, "decisions.hex"});
    require_file({folder, "count.hex"});

    for (int i = 0; i < MAX_SETTINGS; i++) settings_mem[i] = '1;
    for (int i = 0; i < MAX_READS; i++) reads_mem[i] = '1;
    for (int i = 0; i < MAX_READS * BEATS; i++) beats_mem[i] = '1;
    for (int i = 0; i < MAX_READS * WORDS; i++) decisions_mem[i] = '0;
    count_mem[0] = '0;

    $readmemh({folder, "settings.hex"}, settings_mem);
    $readmemh({folder, "reads.hex"}, reads_mem);
    $readmemh({folder, "beats.hex"}, beats_mem);
    $readmemh({folder, "decisions.hex"}, decisions_mem);
    $readmemh({folder, "count.hex"}, count_mem);

    read_count = int'(count_mem[0]);
    settings_count = 0;
    while (settings_count < MAX_SETTINGS && settings_mem[settings_count] != '1) settings_count++;
    if (read_count < 1 || read_count > MAX_READS) begin
      fail($sformatf("set %s: %0d reads", name, read_count));
      finish_run();
    end
    for (int r = 0; r < read_count; r++) begin
      if (reads_mem[r] === '1 || read_first(r) + BEATS > MAX_READS * BEATS
          || beats_mem[read_first(r) + BEATS - 1] === '1 || read_outcome(r) > UNCORRECTABLE) begin
        fail($sformatf("set %s: read %0d is malformed", name, r));
        finish_run();
      end
    end
    for (int r = 0; r < MAX_READS; r++) outcome_override[r] = -1;
    case_set = name;
    $display("set %s: %0d reads, %0d settings writes", name, read_count, settings_count);
  endtask

  function automatic logic [7:0] read_tag(int r);
    return reads_mem[r][63:56];
  endfunction

  function automatic logic [1:0] read_attempt(int r);
    return reads_mem[r][55:54];
  endfunction

  function automatic logic [5:0] read_bin(int r);
    return reads_mem[r][53:48];
  endfunction

  function automatic int read_iterations(int r);
    return int'(reads_mem[r][47:44]);
  endfunction

  function automatic int read_outcome(int r);
    return int'(reads_mem[r][43:42]);
  endfunction

  function automatic int read_first(int r);
    return int'(reads_mem[r][39:24]);
  endfunction

  // Outcome of a read where a test's settings differ from the set's (-1: the set's own)
  int outcome_override [MAX_READS];

  function automatic int expected_outcome(int r);
    return (outcome_override[r] >= 0) ? outcome_override[r] : read_outcome(r);
  endfunction

  function automatic int find_read(logic [7:0] tag, logic [1:0] attempt);
    for (int r = 0; r < read_count; r++) begin
      if (read_tag(r) == tag && read_attempt(r) == attempt) return r;
    end
    return -1;
  endfunction

  function automatic int mix_word_line(logic [5:0] bin, int state);
    for (int i = 0; i < settings_count; i++) begin
      if (settings_mem[i][41:32] == ADDR_MIX + 10'(4 * bin + state)) return i;
    end
    return -1;
  endfunction

  function automatic logic [31:0] setting_value(logic [9:0] address);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < settings_count; i++) begin
      if (settings_mem[i][41:32] == address) value = settings_mem[i][31:0];
    end
    return value;
  endfunction

  bit used_bins [64];

  function automatic void mark_used_bins();
    for (int b = 0; b < 64; b++) used_bins[b] = 1'b0;
    for (int r = 0; r < read_count; r++) used_bins[read_bin(r)] = 1'b1;
  endfunction

  // Attempt-0 reads of the set, one per codeword
  int firsts[$];

  function automatic void list_firsts();
    firsts.delete();
    for (int r = 0; r < read_count; r++) begin
      if (read_attempt(r) == 2'd0) firsts.push_back(r);
    end
  endfunction

  // Scoreboard: every codeword whose first beat was taken, per channel

  typedef struct {
    int     read;
    int     channel;
    longint first_cycle;
    longint last_cycle;
    longint host_first_cycle;
    longint done_cycle;
    bit     done;
  } send_t;

  send_t sends[$];
  int    pending [CHANNELS][$];
  int    media_queue [CHANNELS][$];
  bit    media_busy [CHANNELS];
  int    taken [CHANNELS];
  int    host_started [CHANNELS];
  int    delivered [CHANNELS];
  int    count_status0 [CHANNELS];
  int    count_status1 [CHANNELS];
  bit    media_abort = 1'b0;
  int    sns_gap_pct = 0;
  int    host_stall_pct = 0;
  int    rty_stall_pct = 0;
  bit    garbage = 1'b0;
  bit    host_hold = 1'b0;
  bit    rty_hold = 1'b0;
  bit    checks_on = 1'b0;
  bit    answer_retries = 1'b1;
  bit    core_in_reset = 1'b1;
  bit    core_watch = 1'b0;
  // An MBIST run may be in progress from a start request until MBIST_CTRL reads not running
  bit    mbist_requested = 1'b0;
  longint mbist_request_cycle = 0;
  bit    axi_watch = 1'b0;
  int    delivered_count = 0;
  int    notice_count = 0;
  int    retry_transfers = 0;
  int    rty_order[$];
  int    host_order[$];
  logic [7:0] retry_shift_value = 8'h00;

  // Host codewords leave in delivery order and notices in notice order, each per channel
  function automatic int take_pending(int channel, bit notice);
    for (int i = 0; i < pending[channel].size(); i++) begin
      if ((expected_outcome(sends[pending[channel][i]].read) == NOTICE) == notice) begin
        int s;
        s = pending[channel][i];
        pending[channel].delete(i);
        return s;
      end
    end
    return -1;
  endfunction

  function automatic bit outstanding();
    for (int c = 0; c < CHANNELS; c++) begin
      if (pending[c].size() != 0 || media_queue[c].size() != 0 || media_busy[c]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void clear_channels();
    for (int c = 0; c < CHANNELS; c++) begin
      pending[c].delete();
      media_queue[c].delete();
    end
  endfunction

  // Media: one process per channel sends the reads queued for it

  task automatic drive_idle(int c);
    sns_valid[c] = 1'b0;
    if (garbage) begin
      sns_cells[c] = {random32(), random32()};
      sns_bin[c] = random32();
      sns_tag[c] = random32();
      sns_attempt[c] = random32();
    end
  endtask

  task automatic send_codeword(int c, int r);
    int s;
    s = -1;
    for (int b = 0; b < BEATS; b++) begin
      while (sns_gap_pct != 0 && chance(sns_gap_pct)) begin
        drive_idle(c);
        step();
        if (media_abort) return;
      end
      sns_valid[c] = 1'b1;
      sns_cells[c] = beats_mem[read_first(r) + b];
      if (b == 0 || !garbage) begin
        sns_bin[c] = read_bin(r);
        sns_tag[c] = read_tag(r);
        sns_attempt[c] = read_attempt(r);
      end else begin
        sns_bin[c] = random32();
        sns_tag[c] = random32();
        sns_attempt[c] = random32();
      end
      while (!sns_ready[c] || core_in_reset) begin
        step();
        if (media_abort) begin
          sns_valid[c] = 1'b0;
          return;
        end
      end
      step();
      if (media_abort) begin
        sns_valid[c] = 1'b0;
        return;
      end
      if (b == 0) begin
        send_t entry;
        entry.read = r;
        entry.channel = c;
        entry.first_cycle = cycle;
        entry.last_cycle = 0;
        entry.host_first_cycle = 0;
        entry.done_cycle = 0;
        entry.done = 1'b0;
        sends.push_back(entry);
        s = sends.size() - 1;
        pending[c].push_back(s);
        taken[c]++;
      end
      if (b == BEATS - 1) sends[s].last_cycle = cycle;
    end
    drive_idle(c);
  endtask

  task automatic media_process(int c);
    sns_valid[c] = 1'b0;
    sns_cells[c] = '0;
    sns_bin[c] = '0;
    sns_tag[c] = '0;
    sns_attempt[c] = '0;
    media_busy[c] = 1'b0;
    step();
    forever begin
      if (media_abort) begin
        media_queue[c].delete();
        drive_idle(c);
        step();
      end else if (media_queue[c].size() != 0) begin
        media_busy[c] = 1'b1;
        send_codeword(c, media_queue[c].pop_front());
        media_busy[c] = 1'b0;
      end else begin
        drive_idle(c);
        step();
      end
    end
  endtask

  initial begin
    for (int k = 0; k < CHANNELS; k++) begin
      fork
        automatic int c = k;
        media_process(c);
      join_none
    end
  end

  // Host bus: ready, handshake rules, whole codewords per channel

  int          host_beat = 0;
  logic [2:0]  host_cur_chan;
  logic [7:0]  host_cur_tag;
  logic        host_cur_status;
  logic [31:0] host_words [WORDS];
  logic        host_waiting = 1'b0;
  logic [268:0] host_payload;

  task automatic check_host_codeword();
    int s;
    int r;
    int c;
    int wrong;
    c = int'(host_cur_chan);
    s = take_pending(c, 1'b0);
    host_order.push_back(c);
    if (s < 0) begin
      fail($sformatf("channel %0d: codeword tag %02h on the host bus, none expected", c, host_cur_tag));
      return;
    end
    r = sends[s].read;
    sends[s].done = 1'b1;
    sends[s].done_cycle = cycle + 1;
    delivered[c]++;
    delivered_count++;
    if (host_cur_status) count_status1[c]++;
    else count_status0[c]++;
    if (host_cur_tag != read_tag(r)) begin
      fail($sformatf("channel %0d: host tag %02h, expected %02h (read %0d of set %s)", c, host_cur_tag,
                     read_tag(r), r, case_set));
    end
    if (host_cur_status != (expected_outcome(r) == UNCORRECTABLE)) begin
      fail($sformatf("channel %0d tag %02h attempt %0d: status %0d, expected %0d", c, read_tag(r),
                     read_attempt(r), host_cur_status, expected_outcome(r) == UNCORRECTABLE));
    end
    wrong = 0;
    // the set holds no decisions for a read that it expects to end in a notice
    if (read_outcome(r) != NOTICE) for (int w = 0; w < WORDS; w++) begin
      if (host_words[w] !== decisions_mem[WORDS * r + w]) begin
        if (wrong < 4) begin
          fail($sformatf("channel %0d tag %02h attempt %0d word %0d: %08h, expected %08h", c, read_tag(r),
                         read_attempt(r), w, host_words[w], decisions_mem[WORDS * r + w]));
        end
        wrong++;
      end
    end
    if (wrong > 4) fail($sformatf("channel %0d tag %02h: %0d decision words wrong in all", c, read_tag(r), wrong));
  endtask

  always begin : host_port
    step();
    if (checks_on && !core_in_reset && host_waiting
        && (!host_valid || {host_data, host_chan, host_tag, host_status, host_last} !== host_payload)) begin
      fail("host beat dropped or changed before host_ready");
    end
    host_ready = !host_hold && !(host_stall_pct != 0 && chance(host_stall_pct));
    host_waiting = checks_on && !core_in_reset && host_valid && !host_ready;
    host_payload = {host_data, host_chan, host_tag, host_status, host_last};
    if (core_in_reset) begin
      host_beat = 0;
    end else if (checks_on && host_valid && host_ready) begin
      if (host_beat == 0) begin
        host_cur_chan = host_chan;
        host_cur_tag = host_tag;
        host_cur_status = host_status;
        for (int i = 0; i < pending[host_chan].size(); i++) begin
          if (expected_outcome(sends[pending[host_chan][i]].read) != NOTICE) begin
            if (sends[pending[host_chan][i]].host_first_cycle == 0) begin
              sends[pending[host_chan][i]].host_first_cycle = cycle + 1;
            end
            break;
          end
        end
        host_started[host_chan]++;
      end else if (host_chan !== host_cur_chan || host_tag !== host_cur_tag || host_status !== host_cur_status) begin
        fail($sformatf("host beat %0d of channel %0d tag %02h comes with channel %0d tag %02h", host_beat,
                       host_cur_chan, host_cur_tag, host_chan, host_tag));
      end
      for (int i = 0; i < 8; i++) host_words[8 * host_beat + i] = host_data[32 * i +: 32];
      host_beat++;
      if (host_last !== (host_beat == 4)) fail($sformatf("host_last is %0d on beat %0d", host_last, host_beat - 1));
      if (host_beat == 4) begin
        check_host_codeword();
        host_beat = 0;
      end
    end
  end

  // Retry requests, answered by a re-read with the requested attempt

  logic        rty_waiting = 1'b0;
  logic [14:0] rty_payload;

  always begin : retry_port
    step();
    if (checks_on && !core_in_reset && rty_waiting
        && (!rty_valid || {rty_chan, rty_tag, rty_attempt, rty_shift} !== rty_payload)) begin
      fail("retry request dropped or changed before rty_ready");
    end
    rty_ready = !rty_hold && !(rty_stall_pct != 0 && chance(rty_stall_pct));
    rty_waiting = checks_on && !core_in_reset && rty_valid && !rty_ready;
    rty_payload = {rty_chan, rty_tag, rty_attempt, rty_shift};
    if (checks_on && !core_in_reset && rty_valid && rty_ready) begin
      int c;
      int s;
      int r;
      int next;
      c = int'(rty_chan);
      retry_transfers++;
      rty_order.push_back(c);
      s = take_pending(c, 1'b1);
      if (s < 0) begin
        fail($sformatf("retry request channel %0d tag %02h attempt %0d, none expected", c, rty_tag, rty_attempt));
      end else begin
        r = sends[s].read;
        sends[s].done = 1'b1;
        sends[s].done_cycle = cycle + 1;
        notice_count++;
        if (rty_tag != read_tag(r) || rty_attempt != read_attempt(r) + 2'd1) begin
          fail($sformatf("retry request channel %0d tag %02h attempt %0d, expected tag %02h attempt %0d", c,
                         rty_tag, rty_attempt, read_tag(r), read_attempt(r) + 2'd1));
        end
      end
      if (rty_shift !== retry_shift_value[c]) begin
        fail($sformatf("rty_shift %0d for channel %0d, RETRY_SHIFT is %02h", rty_shift, c, retry_shift_value));
      end
      next = find_read(rty_tag, rty_attempt);
      if (!answer_retries) begin
        next = -1;
      end else if (rty_attempt == 2'd0 || next < 0) begin
        fail($sformatf("no read of tag %02h attempt %0d to answer the request", rty_tag, rty_attempt));
      end else begin
        media_queue[c].push_back(next);
      end
    end
  end

  // Ports held in reset

  always begin : reset_ports
    step();
    if (core_watch) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (sns_ready[c] !== 1'b0) fail($sformatf("sns%0d_ready is not 0 in the core reset", c));
      end
      if (host_valid !== 1'b0) fail("host_valid is not 0 in the core reset");
      if (rty_valid !== 1'b0) fail("rty_valid is not 0 in the core reset");
    end
    if (axi_watch) begin
      if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0) begin
        fail("AXI ready or valid is not 0 in the AXI reset");
      end
    end
  end

  // AXI4-Lite master: one process runs every access, on the rising edges of axi_phase

  bit          axi_call = 1'b0;
  bit          axi_owned = 1'b0;
  int          axi_generation = 0;
  bit          axi_call_write;
  bit          axi_call_read;
  logic [15:0] axi_call_waddr;
  logic [31:0] axi_call_wdata;
  logic [3:0]  axi_call_wstrb;
  logic [15:0] axi_call_raddr;
  logic [1:0]  axi_call_bresp;
  logic [1:0]  axi_call_rresp;
  logic [31:0] axi_call_rdata;
  bit          axi_call_lost;
  bit          axi_call_started = 1'b0;
  int          axi_call_cycles;
  int          axi_stall_pct = 0;
  bit          axi_split = 1'b0;

  task automatic axi_idle_inputs();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    if (garbage) begin
      axi_awaddr = random32();
      axi_wdata = random32();
      axi_wstrb = random32();
      axi_araddr = random32();
    end
  endtask

  always begin : axi_master
    axi_step();
    if (axi_call) begin
      int  generation;
      int  aw_wait;
      int  w_wait;
      int  waited;
      bit  aw_todo;
      bit  w_todo;
      bit  ar_todo;
      bit  b_todo;
      bit  r_todo;
      bit  b_hold;
      bit  r_hold;
      logic [1:0]  b_seen;
      logic [33:0] r_seen;
      generation = axi_generation;
      aw_todo = axi_call_write;
      w_todo = axi_call_write;
      b_todo = axi_call_write;
      ar_todo = axi_call_read;
      r_todo = axi_call_read;
      aw_wait = axi_split ? int'(random_below(3)) : 0;
      w_wait = axi_split ? int'(random_below(3)) : 0;
      b_hold = 1'b0;
      r_hold = 1'b0;
      waited = 0;
      axi_call_bresp = 2'bxx;
      axi_call_rresp = 2'bxx;
      axi_call_rdata = 'x;
      axi_awaddr = axi_call_waddr;
      axi_wdata = axi_call_wdata;
      axi_wstrb = axi_call_wstrb;
      axi_araddr = axi_call_raddr;
      axi_call_started = 1'b1;
      while ((aw_todo || w_todo || ar_todo || b_todo || r_todo) && generation == axi_generation
             && waited <= AXI_TIMEOUT) begin
        bit aw_fire;
        bit w_fire;
        bit ar_fire;
        bit b_fire;
        bit r_fire;
        if (aw_todo && aw_wait == 0) axi_awvalid = 1'b1;
        if (aw_wait != 0) aw_wait--;
        if (w_todo && w_wait == 0) axi_wvalid = 1'b1;
        if (w_wait != 0) w_wait--;
        axi_arvalid = ar_todo;
        if (b_hold && (!axi_bvalid || axi_bresp !== b_seen)) fail("axi_bvalid dropped or bresp changed before bready");
        if (r_hold && (!axi_rvalid || {axi_rresp, axi_rdata} !== r_seen)) begin
          fail("axi_rvalid dropped or rdata changed before rready");
        end
        if (axi_bvalid && (aw_todo || w_todo || !b_todo)) fail("write response out of turn");
        if (axi_rvalid && (ar_todo || !r_todo)) fail("read response out of turn");
        axi_bready = b_todo && !(axi_stall_pct != 0 && chance(axi_stall_pct));
        axi_rready = r_todo && !(axi_stall_pct != 0 && chance(axi_stall_pct));
        aw_fire = axi_awvalid && axi_awready;
        w_fire = axi_wvalid && axi_wready;
        ar_fire = axi_arvalid && axi_arready;
        b_fire = axi_bvalid && axi_bready;
        r_fire = axi_rvalid && axi_rready;
        if (b_fire) axi_call_bresp = axi_bresp;
        if (r_fire) begin
          axi_call_rresp = axi_rresp;
          axi_call_rdata = axi_rdata;
        end
        b_hold = axi_bvalid && !axi_bready;
        b_seen = axi_bresp;
        r_hold = axi_rvalid && !axi_rready;
        r_seen = {axi_rresp, axi_rdata};
        axi_step();
        waited++;
        if (aw_fire) begin
          aw_todo = 1'b0;
          axi_awvalid = 1'b0;
        end
        if (w_fire) begin
          w_todo = 1'b0;
          axi_wvalid = 1'b0;
        end
        if (ar_fire) begin
          ar_todo = 1'b0;
          axi_arvalid = 1'b0;
        end
        if (b_fire) b_todo = 1'b0;
        if (r_fire) r_todo = 1'b0;
      end
      axi_call_lost = generation != axi_generation;
      axi_call_cycles = waited;
      if (!axi_call_lost && waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI access to %04h / %04h unanswered after %0d cycles", axi_call_waddr, axi_call_raddr,
                       AXI_TIMEOUT));
        finish_run();
      end
      axi_idle_inputs();
      axi_call_started = 1'b0;
      axi_call = 1'b0;
    end else if (checks_on && rst_axi_n && !axi_watch && (axi_bvalid || axi_rvalid)) begin
      fail("AXI response with no access outstanding");
    end
  end

  task automatic axi_access(bit write, logic [15:0] waddr, logic [31:0] wdata, logic [3:0] wstrb, bit read,
                            logic [15:0] raddr, output logic [1:0] bresp, output logic [1:0] rresp,
                            output logic [31:0] rdata, output bit lost);
    while (axi_owned) step();
    axi_owned = 1'b1;
    if (write && waddr == REG_MBIST_CTRL && wdata[0]) mbist_requested = 1'b1;
    axi_call_write = write;
    axi_call_waddr = waddr;
    axi_call_wdata = wdata;
    axi_call_wstrb = wstrb;
    axi_call_read = read;
    axi_call_raddr = raddr;
    axi_call = 1'b1;
    while (axi_call) step();
    bresp = axi_call_bresp;
    rresp = axi_call_rresp;
    rdata = axi_call_rdata;
    lost = axi_call_lost;
    if (write && waddr == REG_MBIST_CTRL && wdata[0]) mbist_request_cycle = cycle;
    if (read && raddr == REG_MBIST_CTRL && !lost && rresp === OKAY && rdata[0] === 1'b0
        && cycle >= mbist_request_cycle + MBIST_START_CYCLES) begin
      mbist_requested = 1'b0;
    end
    axi_owned = 1'b0;
  endtask

  task automatic axi_write_resp(logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                                output logic [1:0] resp);
    logic [1:0] unused_resp;
    logic [31:0] unused_data;
    bit lost;
    axi_access(1'b1, address, data, strobe, 1'b0, '0, resp, unused_resp, unused_data, lost);
    if (lost) resp = 2'bxx;
  endtask

  task automatic axi_read_resp(input logic [15:0] address, output logic [31:0] data, output logic [1:0] resp);
    logic [1:0] unused_resp;
    bit lost;
    axi_access(1'b0, '0, '0, '0, 1'b1, address, unused_resp, resp, data, lost);
    if (lost) resp = 2'bxx;
    if (!lost && resp == SLVERR && data !== '0) fail($sformatf("read of %04h answered SLVERR with data %08h",
                                                               address, data));
  endtask

  task automatic axi_write(logic [15:0] address, logic [31:0] data);
    logic [1:0] resp;
    axi_write_resp(address, data, 4'hF, resp);
    if (resp !== OKAY) fail($sformatf("write of %08h to %04h answered %02b", data, address, resp));
  endtask

  task automatic axi_write_expect(logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                                  logic [1:0] expected, string what);
    logic [1:0] resp;
    axi_write_resp(address, data, strobe, resp);
    if (resp !== expected) fail($sformatf("%s: write of %08h to %04h answered %02b, expected %02b", what, data,
                                          address, resp, expected));
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] resp;
    axi_read_resp(address, data, resp);
    if (resp !== OKAY) fail($sformatf("read of %04h answered %02b", address, resp));
  endtask

  task automatic axi_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) fail($sformatf("%s: %04h reads %08h, expected %08h", what, address, data, expected));
  endtask

  function automatic logic [15:0] chan_address(int c, logic [9:0] word);
    return 16'h8000 | 16'(c << 12) | 16'(word << 2);
  endfunction

  task automatic chan_write(int c, logic [9:0] word, logic [31:0] data);
    axi_write(chan_address(c, word), data);
  endtask

  task automatic chan_expect(int c, logic [9:0] word, logic [31:0] expected, string what);
    axi_expect(chan_address(c, word), expected, $sformatf("%s, channel %0d", what, c));
  endtask

  // Channel settings, tables and enables

  logic [7:0] tables_valid_value = 8'h00;
  logic [7:0] chan_enable_value = 8'h00;

  task automatic load_channel(int c);
    for (int i = 0; i < settings_count; i++) begin
      logic [9:0] address;
      address = settings_mem[i][41:32];
      if (address < ADDR_MIX || address >= ADDR_MIX + 10'd256 || used_bins[(address - ADDR_MIX) >> 2]) begin
        chan_write(c, address, settings_mem[i][31:0]);
      end
    end
  endtask

  task automatic enable_channels(logic [7:0] mask);
    tables_valid_value |= mask;
    axi_write(REG_TABLES_VALID, 32'(tables_valid_value));
    chan_enable_value |= mask;
    axi_write(REG_CHAN_ENABLE, 32'(chan_enable_value));
  endtask

  task automatic configure(logic [7:0] mask);
    for (int c = 0; c < CHANNELS; c++) begin
      if (mask[c]) load_channel(c);
    end
    enable_channels(mask);
  endtask

  task automatic disable_channels();
    chan_enable_value = 8'h00;
    axi_write(REG_CHAN_ENABLE, 32'h0);
  endtask

  task automatic use_set(string name);
    load_set(name);
    mark_used_bins();
    list_firsts();
  endtask

  // Waits

  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while (outstanding() || host_beat != 0) begin
      step();
      waited++;
      if (waited > limit) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (pending[c].size() + media_queue[c].size() != 0) begin
            fail($sformatf("%s: channel %0d has %0d codewords outstanding after %0d cycles", what, c,
                           pending[c].size() + media_queue[c].size(), limit));
          end
        end
        finish_run();
      end
    end
  endtask

  task automatic wait_channels_idle(int limit, string what);
    logic [31:0] busy;
    int tries;
    tries = 0;
    do begin
      axi_read(REG_CHAN_BUSY, busy);
      tries++;
      if (tries > limit) begin
        fail($sformatf("%s: CHAN_BUSY still %02h", what, busy));
        return;
      end
    end while (busy[7:0] != 8'h00);
  endtask

  task automatic check_counters(string what);
    for (int c = 0; c < CHANNELS; c++) begin
      axi_expect(REG_CHAN_COUNT + 16'(4 * c), {16'(count_status1[c]), 16'(count_status0[c])},
                 $sformatf("%s: CHAN_COUNT %0d", what, c));
    end
    axi_expect(REG_RETRY_COUNT, 32'(retry_transfers & 16'hFFFF), {what, ": RETRY_COUNT"});
  endtask

  // Test access port

  localparam int TLR = 0;
  localparam int RTI = 1;
  localparam int SHIFT_DR = 4;
  localparam int SHIFT_IR = 11;

  int tap_state = TLR;

  function automatic int tap_next(int state, bit mode);
    case (state)
      0: return mode ? 0 : 1;
      1: return mode ? 2 : 1;
      2: return mode ? 9 : 3;
      3: return mode ? 5 : 4;
      4: return mode ? 5 : 4;
      5: return mode ? 8 : 6;
      6: return mode ? 7 : 6;
      7: return mode ? 8 : 4;
      8: return mode ? 2 : 1;
      9: return mode ? 0 : 10;
      10: return mode ? 12 : 11;
      11: return mode ? 12 : 11;
      12: return mode ? 15 : 13;
      13: return mode ? 14 : 13;
      14: return mode ? 15 : 11;
      15: return mode ? 2 : 1;
      default: return 0;
    endcase
  endfunction

  // TMS and TDI change on the falling edge of tck, TDO is sampled on the rising edge
  task automatic tap_cycle(input bit mode, input bit data, output bit out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
    if (checks_on && trst_n && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0) begin
      fail($sformatf("tdo is %b in TAP state %0d", tdo, tap_state));
    end
    tap_state = tap_next(tap_state, mode);
  endtask

  task automatic tap_idle(int cycles);
    bit out;
    repeat (cycles) tap_cycle(1'b0, 1'b0, out);
  endtask

  task automatic tap_logic_reset();
    bit out;
    repeat (5) tap_cycle(1'b1, 1'b0, out);
    tap_idle(1);
  endtask

  // From Run-Test/Idle through a shift of the given register back to Run-Test/Idle, with a pause
  // through Exit1, Pause and Exit2 after bit 'pause_after' (none when it is negative)
  task automatic tap_shift_paused(input bit instruction, input int bits, input logic [31:0] data_in,
                                  input int pause_after, output logic [31:0] data_out);
    bit out;
    data_out = '0;
    tap_cycle(1'b1, 1'b0, out);
    if (instruction) tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    for (int i = 0; i < bits; i++) begin
      tap_cycle(i == bits - 1 || i == pause_after, data_in[i], out);
      data_out[i] = out;
      if (i == pause_after) begin
        tap_cycle(1'b0, 1'b0, out);
        tap_cycle(1'b0, 1'b0, out);
        tap_cycle(1'b1, 1'b0, out);
        tap_cycle(i == bits - 1, 1'b0, out);
      end
    end
    if (pause_after != bits - 1) tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
  endtask

  task automatic tap_shift(input bit instruction, input int bits, input logic [31:0] data_in,
                           output logic [31:0] data_out);
    tap_shift_paused(instruction, bits, data_in, -1, data_out);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [31:0] captured;
    tap_shift(1'b1, 4, 32'(code), captured);
    if (captured[3:0] !== 4'b0001) fail($sformatf("instruction register captured %04b", captured[3:0]));
  endtask

  task automatic tap_expect_idcode(string what);
    logic [31:0] value;
    tap_shift(1'b0, 32, 32'h0, value);
    if (value !== IDCODE_VALUE) fail($sformatf("%s: IDCODE %08h, expected %08h", what, value, IDCODE_VALUE));
  endtask

  task automatic tap_mbist_status(output logic [11:0] status);
    logic [31:0] value;
    tap_instruction(4'b0011);
    tap_shift(1'b0, 12, 32'h0, value);
    status = value[11:0];
  endtask

  task automatic tap_mbist_start();
    logic [31:0] value;
    mbist_requested = 1'b1;
    tap_instruction(4'b0010);
    tap_shift(1'b0, 1, 32'h1, value);
    mbist_request_cycle = cycle;
    if (value[0] !== 1'b0) fail("MBIST_START register did not capture 0");
  endtask

  // Macro enables and root clock gates while a partition is idle

  // A wake-up input presented after edge n opens a partition's root gate for edge n + 3. After the
  // edge that ends the work, the gate passes at most 2 more edges, and the macro enables are 0 by
  // the last (specification, section Clock gating). In the bench's histories, sampled late in each
  // cycle, that makes 3 and 4 samples. The top's ports see the end of the work later than the
  // partition's own (host beats and retry requests leave through the spine, settings answers come
  // back through it), so the same counts hold here with room to spare.
  localparam int GATE_OPEN_CYCLES = 3;
  localparam int GATE_CLOSE_CYCLES = 4;
  // A partition leaves a core reset at most 8 cycles after the rise at the top's pin
  localparam int RESET_GATE_CYCLES = CORE_RESET_EDGES + GATE_CLOSE_CYCLES;

  // Bit i of a history is set when its activity was seen i samples ago
  longint unsigned work_history [CHANNELS] = '{default: 0};
  longint unsigned access_history [CHANNELS] = '{default: 0};
  longint unsigned mix_write_history [CHANNELS] = '{default: 0};
  longint unsigned reset_history = '1;
  bit              reset_fell = 1'b0;
  bit              watch_ready = 1'b0;
  int unsigned     edges_seen [CHANNELS][macro_watch_pkg::MACROS];
  // Each fault is reported once, so that a gate left open does not end the run at once
  bit              clock_reported [CHANNELS] = '{default: 0};
  bit [macro_watch_pkg::MACROS-1:0] enable_reported [CHANNELS] = '{default: 0};

  string macro_names [macro_watch_pkg::MACROS] = '{"u_post0", "u_post1", "u_post2", "u_post3", "u_v2c0",
    "u_v2c1", "u_v2c2", "u_v2c3", "u_chk0", "u_chk1", "u_mix"};

  function automatic bit seen_within(longint unsigned history, int from, int to);
    for (int i = from; i <= to; i++) begin
      if (history[i]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit settings_of(logic [15:0] address, int c);
    return address[15] && int'(address[14:12]) == c;
  endfunction

  always @(negedge rst_n or negedge rst_axi_n) reset_fell = 1'b1;

  // Every macro model must report its pins, or the checks below would see nothing
  task automatic check_macro_watch();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int m = 0; m < macro_watch_pkg::MACROS; m++) begin
        if (macro_watch_pkg::models[c][m] != 1) begin
          fail($sformatf("%0d macro models report as u_chan%0d.%s", macro_watch_pkg::models[c][m], c,
                         macro_names[m]));
        end
      end
    end
    if (macro_watch_pkg::unplaced != 0) begin
      fail($sformatf("%0d macro models report under no known instance", macro_watch_pkg::unplaced));
    end
  endtask

  always begin : idle_watch
    bit reset;
    @(posedge clk);
    #(period_ns * 0.4);

    reset_history = {reset_history[62:0], reset_fell || rst_n !== 1'b1 || rst_axi_n !== 1'b1 || core_in_reset
                                          || !checks_on};
    reset_fell = 1'b0;
    reset = seen_within(reset_history, 0, RESET_GATE_CYCLES);
    if (checks_on && !watch_ready) check_macro_watch();

    for (int c = 0; c < CHANNELS; c++) begin
      bit work;
      bit access;
      bit clocked;
      bit enabled;
      work = sns_valid[c] || media_busy[c] || pending[c].size() != 0 || mbist_requested
             || (host_beat != 0 && host_cur_chan == c);
      access = axi_call && ((axi_call_write && settings_of(axi_call_waddr, c))
                            || (axi_call_read && settings_of(axi_call_raddr, c)));
      work_history[c] = {work_history[c][62:0], work};
      access_history[c] = {access_history[c][62:0], access};
      mix_write_history[c] = {mix_write_history[c][62:0], access && axi_call_write && axi_call_waddr[11:10] == 2'b01};
      clocked = reset || seen_within(work_history[c] | access_history[c], GATE_OPEN_CYCLES, GATE_CLOSE_CYCLES);
      enabled = reset || seen_within(work_history[c], 0, GATE_CLOSE_CYCLES - 1);

      for (int m = 0; m < macro_watch_pkg::MACROS; m++) begin
        int unsigned edges;
        bit read_on;
        bit write_on;
        edges = macro_watch_pkg::clock_edges[c][m] - edges_seen[c][m];
        edges_seen[c][m] = macro_watch_pkg::clock_edges[c][m];
        read_on = macro_watch_pkg::read_enable[c][m] !== 1'b0;
        // a MIX write is the one enable that an idle partition may show
        write_on = macro_watch_pkg::write_enable[c][m] !== 1'b0
                   && !(m == macro_watch_pkg::MIX && seen_within(mix_write_history[c], 0, GATE_CLOSE_CYCLES - 1));
        if (!watch_ready) continue;
        if (edges != 0 && !clocked && !clock_reported[c]) begin
          fail($sformatf("u_chan%0d.%s clocked while the partition is idle: root clock gate open", c,
                         macro_names[m]));
          clock_reported[c] = 1'b1;
        end
        if (!enabled && (read_on || write_on) && !enable_reported[c][m]) begin
          fail($sformatf("u_chan%0d.%s enabled while the partition is idle: read enable %b, write enable %b", c,
                         macro_names[m], macro_watch_pkg::read_enable[c][m], macro_watch_pkg::write_enable[c][m]));
          enable_reported[c][m] = 1'b1;
        end
      end
    end
    if (checks_on) watch_ready = 1'b1;
  end

  // Resets, each asserted at a random point of a cycle and released exactly its length later

  task automatic core_reset(int cycles);
    real offset;
    offset = period_ns * (0.05 + 0.9 * real'(random_below(1000)) / 1000.0);
    #(offset);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    media_abort = 1'b1;
    fork
      begin
        repeat (CORE_RESET_EDGES) @(posedge clk);
        #(period_ns / 4.0);
        if (!rst_n) core_watch = 1'b1;
      end
    join_none
    #(cycles * period_ns);
    rst_n = 1'b1;
    core_watch = 1'b0;
    core_reset_effects();
    media_abort = 1'b0;
    core_in_reset = 1'b0;
  endtask

  // What a core reset clears, as seen by the bench
  function automatic void core_reset_effects();
    clear_channels();
    for (int c = 0; c < CHANNELS; c++) begin
      count_status0[c] = 0;
      count_status1[c] = 0;
    end
    retry_transfers = 0;
    tables_valid_value = 8'h00;
    chan_enable_value = 8'h00;
  endfunction

  task automatic axi_reset(int cycles);
    real offset;
    offset = period_ns * (0.05 + 0.9 * real'(random_below(1000)) / 1000.0);
    #(offset);
    rst_axi_n = 1'b0;
    axi_generation++;
    axi_idle_inputs();
    fork
      begin
        step();
        if (!rst_axi_n) axi_watch = 1'b1;
      end
    join_none
    #(cycles * period_ns);
    rst_axi_n = 1'b1;
    axi_watch = 1'b0;
    retry_shift_value = 8'h00;
    tables_valid_value = 8'h00;
    chan_enable_value = 8'h00;
    axi_step();
    if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0) begin
      fail("AXI ready or valid is not 0 after the first axi_clk edge of the AXI reset's release");
    end
  endtask

  task automatic tap_reset();
    trst_n = 1'b0;
    tap_state = TLR;
    #(2.0 * TCK_PERIOD);
    trst_n = 1'b1;
  endtask

  task automatic all_resets();
    real offset;
    offset = period_ns * (0.05 + 0.9 * real'(random_below(1000)) / 1000.0);
    #(offset);
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    trst_n = 1'b0;
    tap_state = TLR;
    core_in_reset = 1'b1;
    media_abort = 1'b1;
    axi_generation++;
    axi_idle_inputs();
    fork
      begin
        step();
        if (!rst_axi_n) axi_watch = 1'b1;
      end
      begin
        repeat (CORE_RESET_EDGES) @(posedge clk);
        #(period_ns / 4.0);
        if (!rst_n) core_watch = 1'b1;
      end
    join_none
    fork
      begin
        #(2.0 * TCK_PERIOD);
        trst_n = 1'b1;
      end
      begin
        #(RESET_CYCLES * period_ns);
        rst_n = 1'b1;
        rst_axi_n = 1'b1;
        core_watch = 1'b0;
        axi_watch = 1'b0;
      end
    join
    core_reset_effects();
    retry_shift_value = 8'h00;
    media_abort = 1'b0;
    core_in_reset = 1'b0;
  endtask

  // Tests

  task automatic push_read(int c, int r);
    media_queue[c].push_back(r);
  endtask

  task automatic test_workload();
    longint full_start_ns;
    longint full_end_ns;
    longint two_start_ns;
    longint two_end_ns;
    longint idle_start_ns;
    longint idle_end_ns;
    int count;
    int base;
    use_set("worst");
    configure(8'hFF);
    count = 3;

    // full load: all eight channels back to back
    base = sends.size();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < count; i++) push_read(c, firsts[(c + CHANNELS * i) % firsts.size()]);
    end
    while (1) begin
      int loaded;
      loaded = 0;
      for (int s = base; s < sends.size(); s++) if (sends[s].last_cycle != 0) loaded++;
      if (loaded >= CHANNELS) break;
      step();
    end
    full_start_ns = $rtoi($realtime);
    while (1) begin
      bit ended;
      ended = 1'b0;
      for (int c = 0; c < CHANNELS; c++) if (host_started[c] >= count) ended = 1'b1;
      if (ended) break;
      step();
    end
    full_end_ns = $rtoi($realtime);
    wait_idle(40000, "full load");
    for (int s = base; s < sends.size(); s++) begin
      if (sends[s].channel == 0 && sends[s].read == firsts[(CHANNELS * (count - 1)) % firsts.size()]) begin
        $display("FIGURE codeword_cycles %0d", (sends[s].first_cycle - sends[base].first_cycle) / (count - 1));
        break;
      end
    end

    // idle, channels enabled
    repeat (50) step();
    wait_channels_idle(10, "idle");
    idle_start_ns = $rtoi($realtime);
    repeat (1500) begin
      step();
      if (host_valid || rty_valid) fail("host or retry request while idle");
    end
    idle_end_ns = $rtoi($realtime);
    wait_channels_idle(1, "idle");

    // two channels, one in each row
    for (int c = 0; c < CHANNELS; c++) host_started[c] = 0;
    base = sends.size();
    for (int i = 0; i < count; i++) begin
      push_read(1, firsts[(1 + i) % firsts.size()]);
      push_read(6, firsts[(6 + i) % firsts.size()]);
    end
    while (sends.size() < base + 2 || sends[base].last_cycle == 0 || sends[base + 1].last_cycle == 0) step();
    two_start_ns = $rtoi($realtime);
    while (host_started[1] < count && host_started[6] < count) step();
    two_end_ns = $rtoi($realtime);
    wait_idle(40000, "two channels");

    $display("FIGURE full_start_ns %0d", full_start_ns);
    $display("FIGURE full_end_ns %0d", full_end_ns);
    $display("FIGURE idle_start_ns %0d", idle_start_ns);
    $display("FIGURE idle_end_ns %0d", idle_end_ns);
    $display("FIGURE two_start_ns %0d", two_start_ns);
    $display("FIGURE two_end_ns %0d", two_end_ns);
    check_counters("workload");
  endtask

  longint latency_low [4];
  longint latency_high [4];

  task automatic test_converge();
    string names[3] = '{"conv1", "conv2", "conv3"};
    int worst_step;
    int channels[2] = '{0, 7};
    for (int k = 0; k < 4; k++) begin
      latency_low[k] = 1 << 30;
      latency_high[k] = 0;
    end
    for (int n = 0; n < 3; n++) begin
      use_set(names[n]);
      configure(8'h81);
      foreach (channels[i]) begin
        for (int f = 0; f < firsts.size(); f++) begin
          int s;
          longint latency;
          s = sends.size();
          push_read(channels[i], firsts[f]);
          wait_idle(5000, names[n]);
          latency = sends[s].done_cycle - sends[s].last_cycle;
          if (read_iterations(sends[s].read) != n + 1) begin
            fail($sformatf("set %s read %0d does not converge in %0d iterations", names[n], sends[s].read, n + 1));
          end
          $display("channel %0d tag %02h: %0d iterations, %0d cycles from the last sense beat to the last host beat",
                   channels[i], read_tag(sends[s].read), n + 1, latency);
          if (latency < latency_low[n + 1]) latency_low[n + 1] = latency;
          if (latency > latency_high[n + 1]) latency_high[n + 1] = latency;
          repeat (20) step();
        end
      end
    end
    worst_step = 0;
    for (int k = 1; k < 3; k++) begin
      if (latency_high[k + 1] - latency_low[k] > worst_step) worst_step = int'(latency_high[k + 1] - latency_low[k]);
    end
    $display("FIGURE iteration_cycles %0d", worst_step);
    $display("FIGURE latency_cycles %0d", latency_high[3]);
    if (latency_high[3] > 600) fail($sformatf("latency %0d cycles, above 600", latency_high[3]));
    wait_channels_idle(4, "converge");
    check_counters("converge");

    // strong channel on every channel: check magnitudes above 63 and saturated posteriors
    use_set("strong");
    configure(8'hFF);
    for (int i = 0; i < firsts.size(); i++) begin
      for (int c = 0; c < CHANNELS; c++) push_read(c, firsts[(c + i) % firsts.size()]);
      wait_idle(10000, "strong");
      wait_channels_idle(4, "strong");
      for (int c = 0; c < CHANNELS; c++) begin
        int r;
        logic [31:0] status;
        r = firsts[(c + i) % firsts.size()];
        axi_read(chan_address(c, ADDR_STATUS), status);
        if (status[7:4] != 4'(read_iterations(r))) begin
          fail($sformatf("strong: channel %0d STATUS %08h after tag %02h, expected %0d iterations", c, status,
                         read_tag(r), read_iterations(r)));
        end
      end
    end
    check_counters("strong");

    // a check input of exactly -128 on every channel
    use_set("corner");
    configure(8'hFF);
    for (int c = 0; c < CHANNELS; c++) push_read(c, firsts[0]);
    wait_idle(10000, "corner");
    wait_channels_idle(4, "corner");
    for (int c = 0; c < CHANNELS; c++) begin
      logic [31:0] status;
      axi_read(chan_address(c, ADDR_STATUS), status);
      if (status[7:4] != 4'(read_iterations(firsts[0])) || status[8] !== 1'b0) begin
        fail($sformatf("corner: channel %0d STATUS %08h, expected %0d iterations and no failure", c, status,
                       read_iterations(firsts[0])));
      end
    end
    check_counters("corner");
  endtask

  // Two codewords of the set per channel, every codeword of the set on some channel
  task automatic spread_firsts();
    for (int c = 0; c < CHANNELS; c++) begin
      push_read(c, firsts[c % firsts.size()]);
      push_read(c, firsts[(c + CHANNELS) % firsts.size()]);
    end
  endtask

  task automatic test_backtoback();
    use_set("mixed");
    configure(8'hFF);
    spread_firsts();
    wait_idle(60000, "back to back");
    wait_channels_idle(4, "back to back");
    check_counters("back to back");
  endtask

  // The first n entries of an order must be n different channels in round-robin order
  task automatic check_round_robin(int order[$], int n, string what);
    if (order.size() < n) begin
      fail($sformatf("%s: %0d of %0d codewords or requests", what, order.size(), n));
      return;
    end
    for (int i = 1; i < n; i++) begin
      if (order[i] != (order[i - 1] + 1) % CHANNELS) begin
        fail($sformatf("%s: channel %0d follows channel %0d", what, order[i], order[i - 1]));
      end
    end
  endtask

  task automatic test_backpressure();
    use_set("conv1");
    configure(8'hFF);

    // every channel ready at once with the host bus held: round-robin
    host_hold = 1'b1;
    for (int c = 0; c < CHANNELS; c++) push_read(c, firsts[0]);
    repeat (900) step();
    host_order.delete();
    host_hold = 1'b0;
    wait_idle(5000, "held host bus");
    check_round_robin(host_order, CHANNELS, "host bus after a hold");

    // a lone codeword at every distance from the channel served last
    begin
      int c;
      c = host_order[host_order.size() - 1];
      for (int distance = 1; distance <= CHANNELS; distance++) begin
        c = (c + distance) % CHANNELS;
        push_read(c, firsts[1]);
        wait_idle(5000, $sformatf("lone host codeword at distance %0d", distance));
      end
    end

    // random stalls everywhere
    use_set("mixed");
    configure(8'hFF);
    sns_gap_pct = 30;
    host_stall_pct = 40;
    rty_stall_pct = 50;
    axi_stall_pct = 30;
    axi_split = 1'b1;
    garbage = 1'b1;
    spread_firsts();
    fork
      wait_idle(150000, "backpressure");
      while (outstanding()) begin
        repeat (300 + random_below(900)) step();
        host_hold = 1'b1;
        repeat (100 + random_below(400)) step();
        host_hold = 1'b0;
      end
      while (outstanding()) begin
        logic [31:0] busy;
        repeat (random_below(200)) step();
        axi_read(REG_CHAN_BUSY, busy);
      end
    join
    host_hold = 1'b0;
    wait_channels_idle(4, "backpressure");
    check_counters("backpressure");
  endtask

  task automatic test_retry();
    use_set("retry");
    configure(8'hFF);
    retry_shift_value = 8'(random32());
    axi_write(REG_RETRY_SHIFT, 32'(retry_shift_value));
    axi_expect(REG_RETRY_SHIFT, 32'(retry_shift_value), "RETRY_SHIFT");

    // every channel fails at once with the retry port held: round-robin
    rty_hold = 1'b1;
    for (int c = 0; c < CHANNELS; c++) push_read(c, firsts[0]);
    repeat (2600) step();
    rty_order.delete();
    rty_hold = 1'b0;
    rty_stall_pct = 30;
    repeat (200) step();
    check_round_robin(rty_order, CHANNELS, "retry requests after a hold");
    wait_idle(60000, "retry set, first codeword");

    for (int c = 0; c < CHANNELS; c++) push_read(c, firsts[1 + c % 2]);
    wait_idle(60000, "retry set");

    // one channel alone, its notices following each other
    rty_stall_pct = 0;
    push_read(3, firsts[0]);
    wait_idle(20000, "retry set on one channel");

    // a lone request at every distance from the channel served last, from codewords that
    // fail at ITER_LIMIT 1 and are not read again
    use_set("conv2");
    configure(8'hFF);
    for (int c = 0; c < CHANNELS; c++) chan_write(c, ADDR_ITER_LIMIT, 32'd1);
    outcome_override[firsts[0]] = NOTICE;
    answer_retries = 1'b0;
    begin
      int c;
      c = rty_order[rty_order.size() - 1];
      for (int distance = 1; distance <= CHANNELS; distance++) begin
        c = (c + distance) % CHANNELS;
        push_read(c, firsts[0]);
        wait_idle(5000, $sformatf("lone retry request at distance %0d", distance));
        if (rty_order[rty_order.size() - 1] != c) fail($sformatf("retry request of channel %0d not seen", c));
      end
    end
    answer_retries = 1'b1;
    outcome_override[firsts[0]] = -1;
    wait_channels_idle(4, "retry");
    check_counters("retry");

    // RETRY_LIMIT 0: status 1 at the first attempt, no requests
    use_set("retry0");
    configure(8'hFF);
    for (int c = 0; c < CHANNELS; c++) push_read(c, firsts[c % firsts.size()]);
    wait_idle(30000, "retry0 set");
    check_counters("retry0");
  endtask

  task automatic test_tables();
    logic [31:0] data;
    logic [1:0] bresp;
    logic [1:0] rresp;
    bit lost;
    bit busy_seen;
    logic [15:0] unmapped[4] = '{16'h001C, 16'h0044, 16'h0100, 16'h7FFC};
    logic [3:0] strobes[4] = '{4'b0000, 4'b0111, 4'b1000, 4'b1110};

    // reset values
    axi_expect(REG_ID, ID_VALUE, "ID");
    axi_expect(REG_ID | 16'h0003, ID_VALUE, "ID with address bits [1:0] set");
    axi_expect(REG_CHAN_ENABLE, 0, "reset value");
    axi_expect(REG_CHAN_BUSY, 0, "reset value");
    axi_expect(REG_TABLES_VALID, 0, "reset value");
    axi_expect(REG_MBIST_CTRL, 0, "reset value");
    axi_expect(REG_MBIST_FAIL, 0, "reset value");
    axi_expect(REG_RETRY_SHIFT, 0, "reset value");
    check_counters("reset value");

    // read-only registers, widths, strobes and unmapped addresses
    axi_write(REG_ID, 32'h1234_5678);
    axi_write(REG_CHAN_BUSY, 32'hFF);
    axi_write(REG_MBIST_FAIL, 32'hFF);
    axi_write(REG_CHAN_COUNT + 16'd12, 32'hFFFF_FFFF);
    axi_write(REG_RETRY_COUNT, 32'hFFFF);
    axi_expect(REG_ID, ID_VALUE, "ID after a write");
    check_counters("after writes to read-only registers");
    axi_write(REG_RETRY_SHIFT, 32'hFFFF_FFFF);
    axi_expect(REG_RETRY_SHIFT, 32'hFF, "RETRY_SHIFT width");
    axi_write(REG_RETRY_SHIFT, 32'h5A);
    foreach (strobes[i]) begin
      axi_write_expect(REG_RETRY_SHIFT, 32'h33, strobes[i], SLVERR, "partial strobe");
      axi_write_expect(chan_address(2, ADDR_ITER_LIMIT), 32'h4, strobes[i], SLVERR, "partial strobe");
      axi_write_expect(unmapped[i], 32'h4, strobes[i], SLVERR, "partial strobe");
    end
    axi_expect(REG_RETRY_SHIFT, 32'h5A, "after partial strobes");
    chan_expect(2, ADDR_ITER_LIMIT, 32'd10, "after partial strobes");
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hFFFF_FFFF);
      axi_expect(unmapped[i], 32'h0, "unmapped address");
    end

    // enables against TABLES_VALID
    axi_write_expect(REG_CHAN_ENABLE, 32'h01, 4'hF, SLVERR, "enable without tables");
    axi_expect(REG_CHAN_ENABLE, 0, "after a refused enable");
    axi_write(REG_TABLES_VALID, 32'h0F);
    axi_expect(REG_TABLES_VALID, 32'h0F, "TABLES_VALID");
    axi_write_expect(REG_CHAN_ENABLE, 32'h1F, 4'hF, SLVERR, "enable beyond the valid tables");
    axi_expect(REG_CHAN_ENABLE, 0, "after a refused enable");
    axi_write(REG_CHAN_ENABLE, 32'h05);
    axi_write(REG_TABLES_VALID, 32'h01);
    axi_expect(REG_CHAN_ENABLE, 32'h05, "after clearing a TABLES_VALID bit");
    axi_write(REG_CHAN_ENABLE, 32'h01);
    axi_expect(REG_CHAN_ENABLE, 32'h01, "after clearing an enable");
    axi_write(REG_CHAN_ENABLE, 32'h00);
    axi_write(REG_TABLES_VALID, 32'h00);

    // every channel's settings words, apart from its neighbours
    for (int c = 0; c < CHANNELS; c++) begin
      chan_write(c, ADDR_ITER_LIMIT, 32'(c + 2));
      chan_write(c, ADDR_OFFSET, 32'(c % 4));
      chan_write(c, ADDR_REF + 10'd29, 32'(100 + c));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      chan_expect(c, ADDR_ITER_LIMIT, 32'(c + 2), "ITER_LIMIT");
      chan_expect(c, ADDR_OFFSET, 32'(c % 4), "OFFSET");
      chan_expect(c, ADDR_REF + 10'd29, 32'(100 + c), "REF 3 5");
      chan_expect(c, ADDR_STATUS, 32'h0, "STATUS");
      chan_expect(c, ADDR_MIX + 10'd7, 32'h0, "MIX read");
      chan_expect(c, 10'h200, 32'h0, "unmapped settings word");
    end
    chan_write(3, ADDR_ITER_LIMIT, 32'h0);
    chan_expect(3, ADDR_ITER_LIMIT, 32'd1, "ITER_LIMIT written 0");
    chan_write(3, ADDR_ITER_LIMIT, 32'd13);
    chan_expect(3, ADDR_ITER_LIMIT, 32'd10, "ITER_LIMIT written 13");

    // a write and a read presented together: the write first
    axi_access(1'b1, REG_RETRY_SHIFT, 32'hC3, 4'hF, 1'b1, REG_RETRY_SHIFT, bresp, rresp, data, lost);
    if (bresp !== OKAY || rresp !== OKAY || data !== 32'hC3) begin
      fail($sformatf("RETRY_SHIFT write and read together: %02b %02b %08h", bresp, rresp, data));
    end
    axi_access(1'b1, chan_address(5, ADDR_OFFSET), 32'd3, 4'hF, 1'b1, chan_address(5, ADDR_OFFSET), bresp, rresp,
               data, lost);
    if (bresp !== OKAY || rresp !== OKAY || data !== 32'd3) begin
      fail($sformatf("OFFSET write and read together: %02b %02b %08h", bresp, rresp, data));
    end
    axi_write(REG_RETRY_SHIFT, 32'h0);

    // tables loaded with stalls and rewritten while every channel decodes
    axi_stall_pct = 40;
    axi_split = 1'b1;
    use_set("conv2");
    configure(8'hFF);
    for (int c = 0; c < CHANNELS; c++) begin
      foreach (firsts[f]) push_read(c, firsts[(f + c) % firsts.size()]);
    end
    busy_seen = 1'b0;
    while (outstanding()) begin
      int c;
      int line;
      c = int'(random_below(CHANNELS));
      line = int'(random_below(settings_count));
      if (settings_mem[line][41:32] < ADDR_MIX || used_bins[(settings_mem[line][41:32] - ADDR_MIX) >> 2]) begin
        chan_write(c, settings_mem[line][41:32], settings_mem[line][31:0]);
      end
      axi_read(REG_CHAN_BUSY, data);
      if (data[7:0] != 0) busy_seen = 1'b1;
    end
    wait_idle(30000, "tables during traffic");
    if (!busy_seen) fail("CHAN_BUSY never showed a busy channel");
    wait_channels_idle(4, "tables");
    check_counters("tables");
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [1:0] resp;
    logic [1:0] read_resp;
    bit lost;
    bit written;
    use_set("conv2");
    configure(8'hFF);

    // core reset alone in mid-traffic
    for (int round = 0; round < 2; round++) begin
      for (int c = 0; c < CHANNELS; c++) foreach (firsts[f]) push_read(c, firsts[f]);
      repeat (200 + random_below(800)) step();
      fork
        core_reset(round == 0 ? RESET_CYCLES : 160);
        begin
          // accesses while the AXI side sees the core reset
          repeat (CORE_RESET_EDGES + 2) step();
          if (round == 1) begin
            repeat (AXI_SEES_CORE_RESET) axi_step();
            axi_read_resp(chan_address(1, ADDR_ITER_LIMIT), data, resp);
            if (resp !== SLVERR) fail($sformatf("settings read in the core reset answered %02b", resp));
            axi_expect(REG_CHAN_ENABLE, 0, "in the core reset");
            axi_write_expect(REG_TABLES_VALID, 32'hFF, 4'hF, SLVERR, "in the core reset");
            axi_expect(REG_ID, ID_VALUE, "in the core reset");
            axi_write(REG_MBIST_CTRL, 32'h1);
            if (rst_n) fail("bench: the core reset ended before the accesses made in it");
          end
        end
      join
      // first access after the rise, then served within the window
      for (int c = 0; c < CHANNELS; c++) push_read(c, firsts[(round + c) % firsts.size()]);
      axi_read_resp(chan_address(0, ADDR_ITER_LIMIT), data, resp);
      if (resp === SLVERR) begin
        repeat (AXI_SEES_CORE_RESET + 2) axi_step();
        axi_read_resp(chan_address(0, ADDR_ITER_LIMIT), data, resp);
      end
      if (resp !== OKAY || data !== 32'd10) fail($sformatf("settings read after the core reset: %02b %08h", resp,
                                                            data));
      axi_expect(REG_CHAN_ENABLE, 0, "after the core reset");
      axi_expect(REG_TABLES_VALID, 0, "after the core reset");
      axi_expect(REG_MBIST_CTRL, 0, "MBIST start in the core reset");
      enable_channels(8'hFF);
      wait_idle(20000, "after the core reset");
    end

    // AXI reset alone in mid-traffic and mid-access
    retry_shift_value = 8'h96;
    axi_write(REG_RETRY_SHIFT, 32'h96);
    for (int c = 0; c < CHANNELS; c++) foreach (firsts[f]) push_read(c, firsts[f]);
    repeat (300 + random_below(600)) step();
    fork
      begin
        axi_access(1'b1, chan_address(4, ADDR_OFFSET), 32'd1, 4'hF, 1'b1, REG_ID, resp, read_resp, data, lost);
      end
      begin
        repeat (1 + random_below(6)) step();
        axi_reset(AXI_RESET_CYCLES);
      end
    join
    axi_expect(REG_CHAN_ENABLE, 0, "first access after the AXI reset");
    axi_expect(REG_TABLES_VALID, 0, "after the AXI reset");
    axi_expect(REG_RETRY_SHIFT, 0, "after the AXI reset");
    enable_channels(8'hFF);
    wait_idle(30000, "after the AXI reset");

    // TAP reset alone during a shift, then an IDCODE read at once
    for (int c = 0; c < CHANNELS; c++) push_read(c, firsts[c % firsts.size()]);
    tap_logic_reset();
    fork
      begin
        logic [31:0] value;
        tap_shift(1'b0, 32, 32'h0, value);
      end
      begin
        #(TCK_PERIOD * (5 + random_below(20)));
        tap_reset();
      end
    join_any
    disable fork;
    while (!trst_n) #1;
    tap_state = TLR;
    tap_idle(3);
    tap_expect_idcode("first access after the TAP reset");
    wait_idle(20000, "after the TAP reset");

    // all resets together in mid-traffic
    for (int c = 0; c < CHANNELS; c++) foreach (firsts[f]) push_read(c, firsts[f]);
    repeat (200 + random_below(800)) step();
    all_resets();
    for (int c = 0; c < CHANNELS; c++) push_read(c, firsts[c % firsts.size()]);
    axi_read_resp(chan_address(6, ADDR_RETRY_LIMIT), data, resp);
    if (resp === SLVERR) begin
      repeat (AXI_SEES_CORE_RESET + 2) axi_step();
      axi_read_resp(chan_address(6, ADDR_RETRY_LIMIT), data, resp);
    end
    if (resp !== OKAY || data !== 32'd3) fail($sformatf("settings read after all resets: %02b %08h", resp, data));
    tap_idle(3);
    tap_expect_idcode("after all resets");
    enable_channels(8'hFF);
    wait_idle(20000, "after all resets");

    // each reset in each cycle of a settings write
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay < 24; delay++) begin
        fork
          begin
            axi_access(1'b1, chan_address(2, ADDR_ITER_LIMIT), 32'd5, 4'hF, 1'b0, '0, resp, read_resp, data, lost);
            if (kind != 0 && !lost && resp !== OKAY) begin
              fail($sformatf("reset kind %0d %0d cycles into a write: response %02b", kind, delay, resp));
            end
            if (kind == 0 && resp !== OKAY && resp !== SLVERR) begin
              fail($sformatf("core reset %0d cycles into a write: response %02b", delay, resp));
            end
            written = !lost && resp === OKAY;
          end
          begin
            // the reset falls 'delay' cycles after the write address and data are presented
            while (!axi_call_started) #(period_ns / 8.0);
            repeat (delay) step();
            case (kind)
              0: core_reset(RESET_CYCLES);
              1: axi_reset(AXI_RESET_CYCLES);
              default: all_resets();
            endcase
          end
        join
        axi_read_resp(chan_address(2, ADDR_ITER_LIMIT), data, resp);
        if (resp === SLVERR) begin
          repeat (AXI_SEES_CORE_RESET + 2) axi_step();
          axi_read_resp(chan_address(2, ADDR_ITER_LIMIT), data, resp);
        end
        if (resp !== OKAY || (kind != 1 && data !== 32'd10) || (kind == 1 && data !== 32'd5 && (written || data !== 32'd10))) begin
          fail($sformatf("reset kind %0d %0d cycles into a write: ITER_LIMIT %02b %08h", kind, delay, resp, data));
        end
        chan_write(2, ADDR_ITER_LIMIT, 32'd10);
      end
    end

    // the core reset and the AXI reset in each cycle of a settings read
    for (int kind = 0; kind < 2; kind++) begin
      for (int delay = 0; delay < 20; delay++) begin
        fork
          begin
            axi_access(1'b0, '0, '0, '0, 1'b1, chan_address(2, ADDR_ITER_LIMIT), resp, read_resp, data, lost);
            if (!lost && !(read_resp === OKAY && data === 32'd10) && !(kind == 0 && read_resp === SLVERR && data === 0)) begin
              fail($sformatf("reset kind %0d %0d cycles into a read: %02b %08h", kind, delay, read_resp, data));
            end
          end
          begin
            while (!axi_call_started) #(period_ns / 8.0);
            repeat (delay) step();
            if (kind == 0) core_reset(RESET_CYCLES);
            else axi_reset(AXI_RESET_CYCLES);
          end
        join
        axi_read_resp(chan_address(2, ADDR_ITER_LIMIT), data, resp);
        if (resp === SLVERR) begin
          repeat (AXI_SEES_CORE_RESET + 2) axi_step();
          axi_read_resp(chan_address(2, ADDR_ITER_LIMIT), data, resp);
        end
        if (resp !== OKAY || data !== 32'd10) begin
          fail($sformatf("reset kind %0d %0d cycles into a read, then ITER_LIMIT %02b %08h", kind, delay, resp, data));
        end
      end
    end

    // decoding after it all
    configure(8'hFF);
    for (int c = 0; c < CHANNELS; c++) foreach (firsts[f]) push_read(c, firsts[f]);
    wait_idle(20000, "after the reset sweeps");
    check_counters("resets");
  endtask

  task automatic mbist_wait_done(int limit, output logic [31:0] control, output int cycles);
    cycles = 0;
    do begin
      repeat (50) step();
      cycles += 50;
      axi_read(REG_MBIST_CTRL, control);
      if (cycles > limit) begin
        fail($sformatf("MBIST still running after %0d cycles", limit));
        return;
      end
    end while (control[0]);
  endtask

  task automatic test_mbist();
    logic [31:0] control;
    logic [11:0] status;
    int length;
    use_set("conv1");
    configure(8'hFF);
    tap_logic_reset();

    // a TAP reset between the MBIST_START shift and its Update-DR makes no request
    tap_instruction(4'b0010);
    begin
      bit out;
      tap_cycle(1'b1, 1'b0, out);
      tap_cycle(1'b0, 1'b0, out);
      tap_cycle(1'b0, 1'b0, out);
      tap_cycle(1'b1, 1'b1, out);
    end
    tap_reset();
    tap_idle(3);
    repeat (100) step();
    axi_expect(REG_MBIST_CTRL, 32'h0, "TAP reset before Update-DR of MBIST_START");

    // refused while channels are enabled and busy, decoding undisturbed
    for (int c = 0; c < CHANNELS; c++) foreach (firsts[f]) push_read(c, firsts[f]);
    repeat (100) step();
    axi_write(REG_MBIST_CTRL, 32'h1);
    repeat (20) step();
    axi_expect(REG_MBIST_CTRL, 32'h4, "start with channels enabled");
    tap_mbist_status(status);
    if (status !== 12'h004) fail($sformatf("TAP MBIST_STATUS %03h after a refused start", status));
    wait_idle(20000, "decoding past a refused start");
    axi_expect(REG_TABLES_VALID, 32'hFF, "after a refused start");

    // started from the TAP and from AXI together: one run
    disable_channels();
    wait_channels_idle(20, "before MBIST");
    fork
      tap_mbist_start();
      begin
        repeat (30 + random_below(40)) step();
        axi_write(REG_MBIST_CTRL, 32'h1);
      end
    join
    axi_expect(REG_MBIST_CTRL, 32'h1, "while running");
    axi_expect(REG_TABLES_VALID, 32'h0, "while running");
    axi_write_expect(REG_CHAN_ENABLE, 32'h01, 4'hF, SLVERR, "while running");
    axi_write_expect(REG_TABLES_VALID, 32'h01, 4'hF, SLVERR, "while running");
    axi_write_expect(chan_address(3, ADDR_MIX + 10'd4), 32'h0, 4'hF, SLVERR, "MIX write while running");
    chan_write(3, ADDR_OFFSET, 32'd2);
    chan_expect(3, ADDR_OFFSET, 32'd2, "while running");
    tap_mbist_status(status);
    if (status[0] !== 1'b1) fail($sformatf("TAP MBIST_STATUS %03h while running", status));
    mbist_wait_done(4000, control, length);
    if (control[3:0] !== 4'b1010) fail($sformatf("MBIST_CTRL %01h after a run", control[3:0]));
    axi_expect(REG_MBIST_FAIL, 32'h0, "after a run");
    axi_expect(REG_TABLES_VALID, 32'h0, "after a run");
    tap_mbist_status(status);
    if (status !== 12'h00A) fail($sformatf("TAP MBIST_STATUS %03h after a run", status));
    repeat (200) step();
    axi_expect(REG_MBIST_CTRL, 32'hA, "no second run");
    axi_write_expect(REG_CHAN_ENABLE, 32'h01, 4'hF, SLVERR, "enable after a run");

    // a core reset aborts a run
    axi_write(REG_MBIST_CTRL, 32'h1);
    repeat (300 + random_below(1000)) step();
    axi_expect(REG_MBIST_CTRL, 32'h1, "running");
    core_reset(RESET_CYCLES);
    repeat (2 * AXI_SEES_CORE_RESET + 4) step();
    axi_expect(REG_MBIST_CTRL, 32'h0, "after a core reset in a run");

    // reloaded tables decode again
    configure(8'hFF);
    for (int c = 0; c < CHANNELS; c++) foreach (firsts[f]) push_read(c, firsts[f]);
    wait_idle(20000, "decoding after MBIST");
    check_counters("mbist");
  endtask

  task automatic test_tap_parked();
    logic [31:0] control;
    use_set("conv1");
    configure(8'hFF);
    for (int c = 0; c < CHANNELS; c++) foreach (firsts[f]) push_read(c, firsts[f]);
    while (outstanding()) begin
      repeat (100) step();
      axi_read(REG_MBIST_CTRL, control);
      if (control != 0) fail($sformatf("MBIST_CTRL %08h with the TAP parked in reset", control));
    end
    wait_idle(20000, "TAP parked");
    axi_expect(REG_TABLES_VALID, 32'hFF, "TAP parked");
    check_counters("TAP parked");
  endtask

  task automatic test_tap();
    logic [31:0] value;
    logic [3:0] others[5] = '{4'b0000, 4'b0100, 4'b0101, 4'b1010, 4'b1110};
    tap_idle(3);
    tap_expect_idcode("after trst_n");

    // BYPASS and every unused code: one bit, capturing 0
    tap_instruction(4'b1111);
    tap_shift(1'b0, 9, 32'h0B5, value);
    if (value[8:0] !== {8'hB5, 1'b0}) fail($sformatf("BYPASS shifted out %03h", value[8:0]));
    foreach (others[i]) begin
      tap_instruction(others[i]);
      tap_shift(1'b0, 5, 32'h13, value);
      if (value[4:0] !== 5'b00110) fail($sformatf("code %04b shifted out %02h", others[i], value[4:0]));
    end

    // IDCODE by instruction and after a TMS reset, and shifts with pauses
    tap_instruction(4'b0001);
    tap_expect_idcode("IDCODE instruction");
    tap_shift_paused(1'b0, 32, 32'h0, 12, value);
    if (value !== IDCODE_VALUE) fail($sformatf("IDCODE with a pause %08h", value));
    tap_shift_paused(1'b0, 32, 32'h0, 31, value);
    if (value !== IDCODE_VALUE) fail($sformatf("IDCODE with a pause at the end %08h", value));
    tap_shift_paused(1'b1, 4, 32'hF, 1, value);
    if (value[3:0] !== 4'b0001) fail($sformatf("instruction register captured %04b with a pause", value[3:0]));
    tap_shift(1'b0, 3, 32'h6, value);
    if (value[2:0] !== 3'b100) fail($sformatf("BYPASS after a paused instruction shift %01h", value[2:0]));
    begin
      bit out;
      // Select-IR with TMS high leads to Test-Logic-Reset, which selects IDCODE
      tap_cycle(1'b1, 1'b0, out);
      tap_cycle(1'b1, 1'b0, out);
      tap_cycle(1'b1, 1'b0, out);
      tap_idle(1);
      tap_expect_idcode("after Select-IR to Test-Logic-Reset");
    end
    tap_instruction(4'b1111);
    tap_logic_reset();
    tap_expect_idcode("after a TMS reset");

    // MBIST registers: status at reset, and a start with channels enabled is refused
    tap_instruction(4'b0011);
    tap_shift(1'b0, 12, 32'h0, value);
    if (value[11:0] !== 12'h000) fail($sformatf("MBIST_STATUS %03h after reset", value[11:0]));
    use_set("conv1");
    configure(8'h01);
    tap_instruction(4'b0010);
    tap_shift(1'b0, 1, 32'h0, value);
    repeat (100) step();
    axi_expect(REG_MBIST_CTRL, 32'h0, "MBIST_START written 0");
    tap_mbist_start();
    repeat (100) step();
    axi_expect(REG_MBIST_CTRL, 32'h4, "TAP start with a channel enabled");
    push_read(0, firsts[0]);
    wait_idle(5000, "tap");
  endtask

  // Each test runs in a process of its own, which keeps the compiled bench small

  bit test_started = 1'b0;
  bit test_finished = 1'b0;

  initial begin
    wait (test_started);
    if (!(test_name inside {"workload", "converge", "backtoback", "backpressure", "retry", "tables", "resets",
                            "mbist", "tap_parked", "tap"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "converge") begin
      test_converge();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "backtoback") begin
      test_backtoback();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "retry") begin
      test_retry();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "tables") begin
      test_tables();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "resets") begin
      test_resets();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "mbist") begin
      test_mbist();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "tap_parked") begin
      test_tap_parked();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "tap") begin
      test_tap();
      test_finished = 1'b1;
    end
  end

  // Watchdog

  int watchdog_cycles = 600000;

  initial begin : watchdog
    #1;
    repeat (watchdog_cycles) @(posedge clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

  // Main

  initial begin : main
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    random_state = 64'h2545_F491_4F6C_DD1D ^ (longint'(seed) * 64'h9E37_79B9_7F4A_7C15);
    void'(random32());
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    host_ready = 1'b0;
    rty_ready = 1'b0;
    axi_awaddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_araddr = '0;
    axi_idle_inputs();
    tck_parked = test_name == "tap_parked";
    if (tck_parked) begin
      tms = random32();
      tdi = random32();
    end

    // power-up: all resets at their minimum lengths, the TAP's held for the parked test
    fork
      begin
        #(period_ns * (RESET_CYCLES + (test_name == "resets" ? 0 : 8)));
        rst_n = 1'b1;
        rst_axi_n = 1'b1;
      end
      begin
        if (!tck_parked) begin
          #(2.0 * TCK_PERIOD);
          trst_n = 1'b1;
        end
      end
    join
    core_in_reset = 1'b0;
    repeat (CORE_RESET_EDGES) step();
    checks_on = 1'b1;

    test_started = 1'b1;
    while (!test_finished) step();

    if (outstanding()) fail("codewords left over at the end");
    $display("%0d codewords delivered, %0d retry requests, %0d cycles", delivered_count, notice_count, cycle);
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
