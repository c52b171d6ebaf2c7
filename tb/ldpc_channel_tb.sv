// Self-checking testbench of the channel partition, driven and checked at its ports
module ldpc_channel_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEATS = 36;
  localparam int WORDS = 32;
  localparam int MAX_READS = 128;
  localparam int MAX_SETTINGS = 1024;

  localparam int DELIVERED = 0;
  localparam int NOTICE = 1;
  localparam int UNCORRECTABLE = 2;

  // Minimum rst_n length, and the cycles after its rise until the ports accept requests
  localparam int RESET_CYCLES = 16;
  localparam int READY_CYCLES = 4;
  // Rising edges after an asynchronous reset assertion before the outputs must read 0
  localparam int RESET_GRACE = 3;
  // Latest cycle, after the operation's port register, for an MBIST compare to show
  localparam int MBIST_LATENCY = 4;
  // cfg_ack comes 1 to 8 cycles after cfg_req at the pins
  localparam int CFG_ACK_CYCLES = 8;
  localparam int CFG_TIMEOUT = 200;

  localparam logic [9:0] ADDR_OFFSET = 10'h000;
  localparam logic [9:0] ADDR_ITER_LIMIT = 10'h001;
  localparam logic [9:0] ADDR_RETRY_LIMIT = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_REF = 10'h008;
  localparam logic [9:0] ADDR_MIX = 10'h100;

  // Clock

  real period_ns = 1.0;
  logic clk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // The bench drives and samples a quarter period after each rising edge (cycle = that edge's number),
  // because Verilator runs a nonblocking assignment in an initial process as a blocking one.
  task automatic step();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // Ports

  logic        rst_n;
  logic        sns_valid;
  wire         sns_ready;
  logic [47:0] sns_cells;
  logic [5:0]  sns_bin;
  logic [7:0]  sns_tag;
  logic [1:0]  sns_attempt;
  wire         dec_valid;
  logic        dec_ready;
  wire  [31:0] dec_data;
  wire  [7:0]  dec_tag;
  wire         dec_status;
  wire         dec_last;
  wire         fail_valid;
  logic        fail_ready;
  wire  [7:0]  fail_tag;
  wire  [5:0]  fail_bin;
  wire  [1:0]  fail_attempt;
  logic        cfg_req;
  logic        cfg_we;
  logic [9:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        cfg_enable;
  wire         cfg_busy;
  logic        mbist_en;
  logic        mbist_op;
  logic [7:0]  mbist_addr;
  logic        mbist_pat;
  wire         mbist_fail;
  logic        scan_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  wire  [3:0]  scan_out;

  ldpc_channel dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .sns_valid    (sns_valid),
    .sns_ready    (sns_ready),
    .sns_cells    (sns_cells),
    .sns_bin      (sns_bin),
    .sns_tag      (sns_tag),
    .sns_attempt  (sns_attempt),
    .dec_valid    (dec_valid),
    .dec_ready    (dec_ready),
    .dec_data     (dec_data),
    .dec_tag      (dec_tag),
    .dec_status   (dec_status),
    .dec_last     (dec_last),
    .fail_valid   (fail_valid),
    .fail_ready   (fail_ready),
    .fail_tag     (fail_tag),
    .fail_bin     (fail_bin),
    .fail_attempt (fail_attempt),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .cfg_enable   (cfg_enable),
    .cfg_busy     (cfg_busy),
    .mbist_en     (mbist_en),
    .mbist_op     (mbist_op),
    .mbist_addr   (mbist_addr),
    .mbist_pat    (mbist_pat),
    .mbist_fail   (mbist_fail),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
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

  // Scoreboard: every codeword whose first beat was taken, in order

  typedef struct {
    int     read;
    longint first_cycle;
    longint last_cycle;
    longint done_cycle;
    bit     done;
  } send_t;

  send_t sends[$];
  int    pending[$];
  int    media_queue[$];
  bit    media_abort = 1'b0;
  bit    media_busy = 1'b0;
  int    sns_gap_pct = 0;
  int    dec_stall_pct = 0;
  int    fail_stall_pct = 0;
  bit    garbage = 1'b0;
  bit    dec_hold = 1'b0;
  bit    fail_hold = 1'b0;
  bit    checks_on = 1'b0;
  bit    answer_notices = 1'b1;
  bit    in_reset = 1'b1;
  bit    reset_watch = 1'b0;
  int    beats_taken = 0;

  // Decisions and notices leave in the order of their codewords
  function automatic int take_pending(bit notice);
    int s;
    if (pending.size() == 0) return -1;
    s = pending.pop_front();
    if ((expected_outcome(sends[s].read) == NOTICE) != notice) begin
      fail($sformatf("%s for tag %02h attempt %0d, expected %s", notice ? "failure notice" : "decisions",
                     read_tag(sends[s].read), read_attempt(sends[s].read),
                     notice ? "decisions" : "a failure notice"));
    end
    return s;
  endfunction

  // Media: sends the reads queued in media_queue

  task automatic drive_idle();
    sns_valid = 1'b0;
    if (garbage) begin
      sns_cells = {random32(), random32()};
      sns_bin = random32();
      sns_tag = random32();
      sns_attempt = random32();
    end
  endtask

  task automatic send_codeword(int r);
    int s;
    s = -1;
    for (int b = 0; b < BEATS; b++) begin
      while (sns_gap_pct != 0 && chance(sns_gap_pct)) begin
        drive_idle();
        step();
        if (media_abort) return;
      end
      sns_valid = 1'b1;
      sns_cells = beats_mem[read_first(r) + b];
      if (b == 0 || !garbage) begin
        sns_bin = read_bin(r);
        sns_tag = read_tag(r);
        sns_attempt = read_attempt(r);
      end else begin
        sns_bin = random32();
        sns_tag = random32();
        sns_attempt = random32();
      end
      while (!sns_ready || in_reset) begin
        step();
        if (media_abort) begin
          sns_valid = 1'b0;
          return;
        end
      end
      step();
      if (media_abort) begin
        sns_valid = 1'b0;
        return;
      end
      beats_taken++;
      if (b == 0) begin
        send_t entry;
        entry.read = r;
        entry.first_cycle = cycle;
        entry.last_cycle = 0;
        entry.done_cycle = 0;
        entry.done = 1'b0;
        sends.push_back(entry);
        s = sends.size() - 1;
        pending.push_back(s);
      end
      if (b == BEATS - 1) sends[s].last_cycle = cycle;
    end
    drive_idle();
  endtask

  initial begin : media
    sns_valid = 1'b0;
    sns_cells = '0;
    sns_bin = '0;
    sns_tag = '0;
    sns_attempt = '0;
    step();
    forever begin
      if (media_abort) begin
        media_queue.delete();
        drive_idle();
        step();
      end else if (media_queue.size() != 0) begin
        media_busy = 1'b1;
        send_codeword(media_queue.pop_front());
        media_busy = 1'b0;
      end else begin
        drive_idle();
        step();
      end
    end
  end

  // Decision words

  int          word_count = 0;
  logic [7:0]  word_tag;
  logic        word_status;
  logic [31:0] words [WORDS];
  int          delivered_count = 0;
  int          notice_count = 0;
  int          last_done_read = -1;

  task automatic check_delivery();
    int s;
    int r;
    int wrong;
    s = take_pending(1'b0);
    if (s < 0) begin
      fail($sformatf("codeword tag %02h delivered, none expected", word_tag));
      return;
    end
    r = sends[s].read;
    sends[s].done = 1'b1;
    sends[s].done_cycle = cycle + 1;
    last_done_read = r;
    delivered_count++;
    if (word_tag != read_tag(r)) begin
      fail($sformatf("delivered tag %02h, expected %02h (read %0d of set %s)", word_tag, read_tag(r), r,
                     case_set));
    end
    if (word_status != (expected_outcome(r) == UNCORRECTABLE)) begin
      fail($sformatf("tag %02h attempt %0d: status %0d, expected %0d", read_tag(r), read_attempt(r),
                     word_status, expected_outcome(r) == UNCORRECTABLE));
    end
    wrong = 0;
    // the set holds no decisions for a read that it expects to end in a notice
    if (read_outcome(r) != NOTICE) for (int w = 0; w < WORDS; w++) begin
      if (words[w] !== decisions_mem[WORDS * r + w]) begin
        if (wrong < 4) begin
          fail($sformatf("tag %02h attempt %0d word %0d: %08h, expected %08h", read_tag(r),
                         read_attempt(r), w, words[w], decisions_mem[WORDS * r + w]));
        end
        wrong++;
      end
    end
    if (wrong > 4) fail($sformatf("tag %02h: %0d decision words wrong in all", read_tag(r), wrong));
  endtask

  // Decision port: ready, handshake rules and the words moving at the next edge
  logic        dec_waiting = 1'b0;
  logic [41:0] dec_payload;

  always begin
    step();
    if (checks_on && !in_reset && dec_waiting
        && (!dec_valid || {dec_data, dec_tag, dec_status, dec_last} !== dec_payload)) begin
      fail("dec_ word dropped or changed before dec_ready");
    end
    if (checks_on && !in_reset && word_count != 0 && !dec_valid && dec_stall_pct == 0 && !dec_hold) begin
      fail($sformatf("gap after decision word %0d with dec_ready held at 1", word_count - 1));
    end
    dec_ready = !dec_hold && !(dec_stall_pct != 0 && chance(dec_stall_pct));
    dec_waiting = checks_on && !in_reset && dec_valid && !dec_ready;
    dec_payload = {dec_data, dec_tag, dec_status, dec_last};
    if (checks_on && !in_reset && dec_valid && dec_ready) begin
      if (word_count == 0) begin
        word_tag = dec_tag;
        word_status = dec_status;
      end else if (dec_tag !== word_tag || dec_status !== word_status) begin
        fail($sformatf("dec_tag or dec_status changed inside a codeword at word %0d", word_count));
      end
      words[word_count] = dec_data;
      word_count++;
      if (dec_last !== (word_count == WORDS)) begin
        fail($sformatf("dec_last is %0d at word %0d", dec_last, word_count - 1));
      end
      if (dec_last || word_count == WORDS) begin
        if (word_count == WORDS) check_delivery();
        word_count = 0;
      end
    end
  end

  // Failure notices, answered by a re-read with the next attempt
  logic        fail_waiting = 1'b0;
  logic [15:0] fail_payload;

  always begin
    step();
    if (checks_on && !in_reset && fail_waiting
        && (!fail_valid || {fail_tag, fail_bin, fail_attempt} !== fail_payload)) begin
      fail("failure notice dropped or changed before fail_ready");
    end
    fail_ready = !fail_hold && !(fail_stall_pct != 0 && chance(fail_stall_pct));
    fail_waiting = checks_on && !in_reset && fail_valid && !fail_ready;
    fail_payload = {fail_tag, fail_bin, fail_attempt};
    if (checks_on && !in_reset && fail_valid && fail_ready) begin
      int s;
      int r;
      int next;
      s = take_pending(1'b1);
      if (s < 0) begin
        fail($sformatf("failure notice tag %02h attempt %0d, none expected", fail_tag, fail_attempt));
      end else begin
        r = sends[s].read;
        sends[s].done = 1'b1;
        sends[s].done_cycle = cycle + 1;
        last_done_read = r;
        notice_count++;
        if (fail_tag != read_tag(r) || fail_attempt != read_attempt(r) || fail_bin != read_bin(r)) begin
          fail($sformatf("notice tag %02h attempt %0d bin %0d, expected tag %02h attempt %0d bin %0d",
                         fail_tag, fail_attempt, fail_bin, read_tag(r), read_attempt(r), read_bin(r)));
        end
      end
      next = find_read(fail_tag, fail_attempt + 2'd1);
      if (!answer_notices) begin
        next = -1;
      end else if (fail_attempt == 2'd3 || next < 0) begin
        fail($sformatf("no re-read of tag %02h after attempt %0d", fail_tag, fail_attempt));
      end else begin
        media_queue.push_back(next);
      end
    end
  end

  // No sense beat while a notice waits or MBIST runs, and nothing moves in reset

  always begin
    step();
    if (checks_on && !in_reset) begin
      if (fail_valid && sns_ready) fail("sns_ready high while a failure notice waits");
      if (mbist_en && sns_ready) fail("sns_ready high during MBIST");
    end
    if (reset_watch) begin
      if (sns_ready !== 1'b0) fail("sns_ready is not 0 in reset");
      if (cfg_ack !== 1'b0) fail("cfg_ack is not 0 in reset");
      if (cfg_busy !== 1'b0) fail("cfg_busy is not 0 in reset");
      if (mbist_fail !== 1'b0) fail("mbist_fail is not 0 in reset");
      if (dec_valid !== 1'b0) fail("dec_valid is not 0 in reset");
      if (fail_valid !== 1'b0) fail("fail_valid is not 0 in reset");
    end
  end

  // cfg_busy: up within 2 cycles of a first beat, down within 2 cycles of the last word or notice
  longint quiet_since = 0;

  always begin
    step();
    if (sns_valid || pending.size() != 0 || in_reset || mbist_en || !checks_on) quiet_since = cycle;
    if (checks_on && !in_reset) begin
      if (pending.size() != 0 && cycle >= sends[pending[0]].first_cycle + 2 && cfg_busy !== 1'b1) begin
        fail("cfg_busy low with a codeword in the partition");
      end
      if (cycle >= quiet_since + 4 && cfg_busy !== 1'b0) fail("cfg_busy high with the partition idle");
    end
  end

  // Macro enables and root clock gate while the partition is idle

  // A wake-up input presented after edge n opens the root gate for edge n + 3. After the edge that
  // ends the work, the gate passes at most 2 more edges, and the macro enables are 0 by the last
  // (specification, section Clock gating). In the bench's histories, sampled late in each cycle,
  // that makes 3 and 4 samples.
  localparam int GATE_OPEN_CYCLES = 3;
  localparam int GATE_CLOSE_CYCLES = 4;

  // Bit i of a history is set when its activity was seen i samples ago
  longint unsigned work_history = 0;
  longint unsigned access_history = 0;
  longint unsigned mix_write_history = 0;
  longint unsigned reset_history = '1;
  bit              reset_fell = 1'b0;
  bit              watch_ready = 1'b0;
  int unsigned     edges_seen [macro_watch_pkg::MACROS];
  // Each fault is reported once, so that a gate left open does not end the run at once
  bit              clock_reported = 1'b0;
  bit [macro_watch_pkg::MACROS-1:0] enable_reported = '0;

  string macro_names [macro_watch_pkg::MACROS] = '{"u_post0", "u_post1", "u_post2", "u_post3", "u_v2c0",
    "u_v2c1", "u_v2c2", "u_v2c3", "u_chk0", "u_chk1", "u_mix"};

  function automatic bit seen_within(longint unsigned history, int from, int to);
    for (int i = from; i <= to; i++) begin
      if (history[i]) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(negedge rst_n) reset_fell = 1'b1;

  // Every macro model must report its pins, or the checks below would see nothing
  task automatic check_macro_watch();
    for (int m = 0; m < macro_watch_pkg::MACROS; m++) begin
      if (macro_watch_pkg::models[0][m] != 1) begin
        fail($sformatf("%0d macro models report as %s", macro_watch_pkg::models[0][m], macro_names[m]));
      end
    end
    if (macro_watch_pkg::unplaced != 0) begin
      fail($sformatf("%0d macro models report under no known instance", macro_watch_pkg::unplaced));
    end
  endtask

  always begin : idle_watch
    bit work;
    bit access;
    bit reset;
    bit clocked;
    bit enabled;
    @(posedge clk);
    #(period_ns * 0.4);

    work = sns_valid || media_busy || pending.size() != 0 || word_count != 0 || mbist_en;
    access = cfg_req || cfg_outstanding;
    work_history = {work_history[62:0], work};
    access_history = {access_history[62:0], access};
    mix_write_history = {mix_write_history[62:0], access && cfg_we && cfg_addr[9:8] == 2'b01};
    reset_history = {reset_history[62:0], reset_fell || rst_n !== 1'b1 || in_reset || !checks_on};
    reset_fell = 1'b0;

    reset = seen_within(reset_history, 0, GATE_CLOSE_CYCLES);
    clocked = reset || seen_within(work_history | access_history, GATE_OPEN_CYCLES, GATE_CLOSE_CYCLES);
    enabled = reset || seen_within(work_history, 0, GATE_CLOSE_CYCLES - 1);
    if (checks_on && !watch_ready) check_macro_watch();

    for (int m = 0; m < macro_watch_pkg::MACROS; m++) begin
      int unsigned edges;
      bit read_on;
      bit write_on;
      edges = macro_watch_pkg::clock_edges[0][m] - edges_seen[m];
      edges_seen[m] = macro_watch_pkg::clock_edges[0][m];
      read_on = macro_watch_pkg::read_enable[0][m] !== 1'b0;
      // a MIX write is the one enable that an idle partition may show
      write_on = macro_watch_pkg::write_enable[0][m] !== 1'b0
                 && !(m == macro_watch_pkg::MIX && seen_within(mix_write_history, 0, GATE_CLOSE_CYCLES - 1));
      if (!watch_ready) continue;
      if (edges != 0 && !clocked && !clock_reported) begin
        fail($sformatf("%s clocked while the partition is idle: root clock gate open", macro_names[m]));
        clock_reported = 1'b1;
      end
      if (!enabled && (read_on || write_on) && !enable_reported[m]) begin
        fail($sformatf("%s enabled while the partition is idle: read enable %b, write enable %b", macro_names[m],
                       macro_watch_pkg::read_enable[0][m], macro_watch_pkg::write_enable[0][m]));
        enable_reported[m] = 1'b1;
      end
    end
    if (checks_on) watch_ready = 1'b1;
  end

  // Settings bus

  bit   cfg_owned = 1'b0;
  bit   cfg_outstanding = 1'b0;
  bit   cfg_abort = 1'b0;
  logic cfg_ack_seen = 1'b0;

  always begin
    step();
    if (checks_on && !in_reset) begin
      if (cfg_ack && cfg_ack_seen) fail("cfg_ack longer than one cycle");
      else if (cfg_ack && !cfg_outstanding) fail("cfg_ack without a request");
    end
    if (cfg_ack) cfg_outstanding = 1'b0;
    cfg_ack_seen = cfg_ack;
  end

  // One process runs every access, so that the handshake code exists once
  bit          cfg_call = 1'b0;
  bit          cfg_call_write;
  logic [9:0]  cfg_call_address;
  logic [31:0] cfg_call_wdata;
  logic [31:0] cfg_call_rdata;

  always begin : cfg_server
    int waited;
    step();
    if (cfg_call) begin
      cfg_req = 1'b1;
      cfg_we = cfg_call_write;
      cfg_addr = cfg_call_address;
      cfg_wdata = cfg_call_wdata;
      cfg_outstanding = 1'b1;
      step();
      cfg_req = 1'b0;
      waited = 1;
      while ((!cfg_ack || cfg_abort) && waited <= CFG_TIMEOUT) begin
        step();
        waited++;
        if (cfg_abort) break;
      end
      if (!cfg_abort && waited > CFG_ACK_CYCLES) begin
        fail($sformatf("cfg_ack %0d cycles after the request to %03h", waited, cfg_call_address));
      end
      if (cfg_abort) begin
        cfg_outstanding = 1'b0;
        cfg_call_rdata = '0;
      end else if (waited > CFG_TIMEOUT) begin
        fail($sformatf("no cfg_ack for the access to %03h", cfg_call_address));
        finish_run();
      end else begin
        cfg_call_rdata = cfg_rdata;
        // the next request goes out a cycle after the acknowledge
        step();
      end
      if (garbage) begin
        cfg_we = random32();
        cfg_addr = random32();
        cfg_wdata = random32();
      end
      cfg_call = 1'b0;
    end
  end

  task automatic cfg_access(input bit write, input logic [9:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    while (cfg_owned) step();
    cfg_owned = 1'b1;
    cfg_call_write = write;
    cfg_call_address = address;
    cfg_call_wdata = wdata;
    cfg_call = 1'b1;
    while (cfg_call) step();
    rdata = cfg_call_rdata;
    cfg_owned = 1'b0;
  endtask

  task automatic cfg_write(logic [9:0] address, logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic cfg_read(input logic [9:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, '0, data);
  endtask

  task automatic cfg_expect(logic [9:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    cfg_read(address, data);
    if (data !== expected) fail($sformatf("%s: settings word %03h reads %08h, expected %08h", what, address,
                                          data, expected));
  endtask

  task automatic load_settings();
    for (int i = 0; i < settings_count; i++) begin
      cfg_write(settings_mem[i][41:32], settings_mem[i][31:0]);
    end
  endtask

  task automatic status_read(output logic [31:0] status);
    cfg_read(ADDR_STATUS, status);
  endtask

  // Reset

  // Asserted at a random point of a cycle, released exactly 'cycles' periods later; returns a quarter
  // period after the edge before the first one at which the ports must accept requests
  task automatic apply_reset(int cycles, bit random_inputs);
    real offset;
    realtime release_time;
    // at power-up the reset falls before the first rising edge
    if ($realtime == 0) offset = period_ns * (0.05 + 0.4 * real'(random_below(1000)) / 1000.0);
    else offset = period_ns * (0.05 + 0.9 * real'(random_below(1000)) / 1000.0);
    #(offset);
    rst_n = 1'b0;
    in_reset = 1'b1;
    media_abort = 1'b1;
    cfg_abort = 1'b1;
    release_time = $realtime + cycles * period_ns;
    fork
      begin
        repeat (RESET_GRACE) @(posedge clk);
        #(period_ns / 4.0);
        if (!rst_n) reset_watch = 1'b1;
      end
    join_none
    while (random_inputs && $realtime + 1.5 * period_ns < release_time) begin
      step();
      cfg_req = chance(30);
      cfg_we = random32();
      cfg_addr = random32();
      cfg_wdata = random32();
    end
    #(release_time - $realtime);
    word_count = 0;
    pending.delete();
    media_queue.delete();
    rst_n = 1'b1;
    cfg_req = 1'b0;
    cfg_outstanding = 1'b0;
    media_abort = 1'b0;
    cfg_abort = 1'b0;
    repeat (READY_CYCLES - 1) @(posedge clk);
    #(period_ns / 4.0);
    in_reset = 1'b0;
    fork
      begin
        step();
        reset_watch = 1'b0;
      end
    join_none
  endtask

  // Waits

  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while (media_queue.size() != 0 || media_busy || pending.size() != 0 || word_count != 0) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d codewords still outstanding after %0d cycles", what,
                       pending.size() + media_queue.size(), limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_not_busy(int limit, string what);
    int waited;
    waited = 0;
    while (cfg_busy !== 1'b0) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: cfg_busy still high after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_taken(int count, int limit, string what);
    int waited;
    waited = 0;
    while (sends.size() < count) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: first beat not taken after %0d cycles", what, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_table_built(int limit, string what);
    logic [31:0] status;
    int waited;
    waited = 0;
    do begin
      status_read(status);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: STATUS never shows a built table", what));
        return;
      end
    end while (!status[1]);
  endtask

  task automatic check_last_status(int r, string what, bit busy = 1'b0);
    logic [31:0] status;
    status_read(status);
    if (status[0] !== busy) fail($sformatf("%s: STATUS busy bit %b, expected %b", what, status[0], busy));
    if (status[7:4] != 4'(read_iterations(r)) || status[8] != (expected_outcome(r) != DELIVERED)) begin
      fail($sformatf("%s: STATUS %08h after tag %02h, expected %0d iterations, failed %0d", what, status,
                     read_tag(r), read_iterations(r), expected_outcome(r) != DELIVERED));
    end
  endtask

  task automatic send_one(int r, string what);
    media_queue.push_back(r);
    wait_idle(30000, what);
  endtask

  // Tests

  task automatic test_workload();
    int first;
    int count;
    longint full_start;
    longint full_end;
    realtime start_ns;
    realtime end_ns;
    load_set("worst");
    load_settings();
    cfg_enable = 1'b1;
    count = (read_count < 6) ? read_count : 6;
    first = sends.size();
    for (int r = 0; r < count; r++) media_queue.push_back(r);

    while (sends.size() <= first || sends[first].last_cycle == 0) step();
    start_ns = $realtime;
    full_start = cycle;
    while (delivered_count < count - 1 || word_count == 0) step();
    end_ns = $realtime;
    full_end = cycle;
    wait_idle(30000, "workload");
    for (int r = 0; r < count; r++) begin
      if (read_outcome(r) != UNCORRECTABLE || read_iterations(r) != 10) begin
        fail($sformatf("worst set read %0d is not a ten-iteration failure", r));
      end
    end
    $display("FIGURE full_start_ns %0d", $rtoi(start_ns));
    $display("FIGURE full_end_ns %0d", $rtoi(end_ns));
    $display("FIGURE codeword_cycles %0d", (sends[first + count - 1].first_cycle - sends[first].first_cycle)
                                            / (count - 1));
    check_last_status(count - 1, "workload");

    repeat (20) step();
    wait_not_busy(4, "workload");
    $display("FIGURE idle_start_ns %0d", $rtoi($realtime));
    repeat (2000) begin
      step();
      if (cfg_busy || dec_valid || fail_valid) fail("partition active while idle");
    end
    $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
  endtask

  longint latency_low [4];
  longint latency_high [4];

  task automatic test_converge();
    string names[3] = '{"conv1", "conv2", "conv3"};
    int worst_step;
    worst_step = 0;
    for (int k = 0; k < 4; k++) begin
      latency_low[k] = 1 << 30;
      latency_high[k] = 0;
    end
    for (int n = 0; n < 3; n++) begin
      load_set(names[n]);
      load_settings();
      cfg_enable = 1'b1;
      for (int r = 0; r < read_count; r++) begin
        int s;
        longint latency;
        s = sends.size();
        send_one(r, names[n]);
        if (read_outcome(r) != DELIVERED || read_iterations(r) != n + 1) begin
          fail($sformatf("set %s read %0d does not converge in %0d iterations", names[n], r, n + 1));
        end
        latency = sends[s].done_cycle - sends[s].last_cycle;
        if (latency < latency_low[n + 1]) latency_low[n + 1] = latency;
        if (latency > latency_high[n + 1]) latency_high[n + 1] = latency;
        $display("tag %02h: %0d iterations, %0d cycles from the last beat to the last word", read_tag(r),
                 read_iterations(r), sends[s].done_cycle - sends[s].last_cycle);
        wait_not_busy(4, names[n]);
        check_last_status(r, names[n]);
      end
    end

    // iteration length from the latency steps
    for (int k = 1; k < 3; k++) begin
      if (latency_high[k + 1] - latency_low[k] != 176 || latency_low[k + 1] - latency_high[k] != 176) begin
        fail($sformatf("latency steps from %0d to %0d iterations span %0d to %0d cycles, expected 176", k,
                       k + 1, latency_low[k + 1] - latency_high[k], latency_high[k + 1] - latency_low[k]));
      end
      if (latency_high[k + 1] - latency_low[k] > worst_step) worst_step = int'(latency_high[k + 1] - latency_low[k]);
    end
    $display("FIGURE iteration_cycles %0d", worst_step);
    $display("FIGURE latency_cycles %0d", latency_high[3]);

    // the same codewords back to back
    load_set("conv2");
    load_settings();
    for (int r = 0; r < read_count; r++) media_queue.push_back(r);
    wait_idle(30000, "conv2 back to back");

    // strong channel: check magnitudes above 63 and saturated posteriors
    load_set("strong");
    load_settings();
    for (int r = 0; r < read_count; r++) begin
      send_one(r, "strong");
      wait_not_busy(4, "strong");
      check_last_status(r, "strong");
    end
    for (int r = 0; r < read_count; r++) media_queue.push_back(r);
    wait_idle(30000, "strong back to back");

    // mixed set with sense gaps inside the first layer, each codeword's iterations from STATUS
    load_set("mixed");
    load_settings();
    sns_gap_pct = 30;
    for (int r = 0; r < read_count; r++) begin
      int final_read;
      if (read_attempt(r) != 2'd0) continue;
      send_one(r, "mixed with gaps");
      final_read = r;
      for (int a = r + 1; a < read_count; a++) begin
        if (read_tag(a) == read_tag(r) && read_attempt(a) > read_attempt(final_read)) final_read = a;
      end
      wait_not_busy(4, "mixed with gaps");
      check_last_status(final_read, "mixed with gaps");
    end
    load_set("rotations");
    load_settings();
    for (int r = 0; r < read_count; r++) begin
      send_one(r, "rotations with gaps");
      wait_not_busy(4, "rotations with gaps");
      check_last_status(r, "rotations with gaps");
    end
    sns_gap_pct = 0;

    // a check input of exactly -128
    load_set("corner");
    load_settings();
    send_one(0, "corner");
    wait_not_busy(4, "corner");
    check_last_status(0, "corner");
  endtask

  task automatic run_retry_set(string name, logic [1:0] limit);
    load_set(name);
    load_settings();
    cfg_expect(ADDR_RETRY_LIMIT, 32'(limit), name);
    cfg_enable = 1'b1;
    for (int r = 0; r < read_count; r++) begin
      if (read_attempt(r) == 2'd0) media_queue.push_back(r);
    end
    wait_idle(60000, name);
    for (int r = 0; r < read_count; r++) begin
      int seen;
      seen = 0;
      foreach (sends[s]) if (sends[s].read == r && sends[s].done) seen++;
      if (seen != 1) fail($sformatf("set %s: read tag %02h attempt %0d finished %0d times", name, read_tag(r),
                                    read_attempt(r), seen));
    end
    wait_not_busy(4, name);
    check_last_status(last_done_read, name);
  endtask

  task automatic test_retry();
    int first;
    int second;
    fail_stall_pct = 60;
    run_retry_set("retry", 2'd3);

    // a failure at or above RETRY_LIMIT is delivered with status 1, whatever the attempt
    first = find_read(8'h40, 2'd0);
    cfg_write(ADDR_RETRY_LIMIT, 32'd1);
    outcome_override[find_read(8'h40, 2'd1)] = UNCORRECTABLE;
    send_one(first, "RETRY_LIMIT 1");
    check_last_status(find_read(8'h40, 2'd1), "RETRY_LIMIT 1");
    cfg_write(ADDR_RETRY_LIMIT, 32'd2);
    second = find_read(8'h40, 2'd2);
    outcome_override[second] = UNCORRECTABLE;
    send_one(second, "RETRY_LIMIT 2, attempt 2");
    send_one(find_read(8'h40, 2'd3), "RETRY_LIMIT 2, attempt 3");
    wait_not_busy(4, "retry limits");

    sends.delete();
    run_retry_set("retry0", 2'd0);
  endtask

  // Holds dec_ready low once 31 words of a codeword have gone, so that the next codeword
  // loads and finishes decoding while the last word still waits
  task automatic hold_last_word(int cycles);
    while (word_count != WORDS - 1) step();
    dec_hold = 1'b1;
    repeat (cycles) step();
    dec_hold = 1'b0;
  endtask

  task automatic test_backpressure();
    int delivered_reads[$];
    int notice_reads[$];
    load_set("mixed");
    load_settings();
    cfg_enable = 1'b1;

    // a codeword that ends in decisions, then one that ends in a notice, behind a waiting last word
    for (int r = 0; r < read_count; r++) begin
      if (read_attempt(r) == 2'd0 && read_outcome(r) == DELIVERED) delivered_reads.push_back(r);
      if (read_attempt(r) == 2'd0 && read_outcome(r) == NOTICE) notice_reads.push_back(r);
    end
    media_queue.push_back(delivered_reads[0]);
    media_queue.push_back(delivered_reads[1]);
    hold_last_word(2400);
    wait_idle(20000, "decisions behind a waiting word");
    media_queue.push_back(delivered_reads[2]);
    media_queue.push_back(notice_reads[0]);
    hold_last_word(2400);
    wait_idle(40000, "notice behind a waiting word");

    // random stalls everywhere
    sns_gap_pct = 30;
    dec_stall_pct = 40;
    fail_stall_pct = 50;
    garbage = 1'b1;
    fork
      begin
        for (int r = 0; r < read_count; r++) begin
          if (read_attempt(r) == 2'd0) media_queue.push_back(r);
        end
        wait_idle(200000, "backpressure");
      end
      begin
        // long stalls of the decision port while the next codeword waits
        while (media_queue.size() != 0 || media_busy || pending.size() != 0) begin
          repeat (200 + random_below(600)) step();
          dec_hold = 1'b1;
          repeat (100 + random_below(300)) step();
          dec_hold = 1'b0;
        end
      end
      begin
        // settings reads alongside traffic
        while (media_queue.size() != 0 || media_busy || pending.size() != 0) begin
          logic [31:0] data;
          repeat (random_below(40)) step();
          cfg_expect(ADDR_OFFSET, setting_value(ADDR_OFFSET), "offset during traffic");
          cfg_read(ADDR_STATUS, data);
        end
      end
    join
    dec_hold = 1'b0;
    wait_not_busy(100, "backpressure");
  endtask

  task automatic write_mix(logic [5:0] bin, bit zero);
    for (int state = 0; state < 4; state++) begin
      int line;
      line = mix_word_line(bin, state);
      if (line < 0) begin
        fail($sformatf("no mixture word for bin %0d state %0d", bin, state));
      end else begin
        cfg_write(ADDR_MIX + 10'(4 * bin + state), zero ? 32'h0000_0200 : settings_mem[line][31:0]);
      end
    end
  endtask

  task automatic write_refs(int attempt, bit wrong);
    for (int j = 0; j < 7; j++) begin
      logic [9:0] address;
      address = ADDR_REF + 10'(8 * attempt + j);
      cfg_write(address, wrong ? 32'd1023 : setting_value(address));
    end
  endtask

  task automatic test_tables();
    logic [31:0] status;
    int taken_before;
    load_set("conv3");
    load_settings();

    // a first beat waits while the channel is disabled
    cfg_enable = 1'b0;
    media_queue.push_back(0);
    repeat (60) step();
    if (sends.size() != 0) fail("first beat taken while the channel is disabled");
    if (cfg_busy) fail("table builder runs while the channel is disabled");
    status_read(status);
    if (status[1]) fail("table built while the channel is disabled");
    cfg_enable = 1'b1;
    wait_taken(1, 200, "enable");

    // built table discarded on disable, rebuilt on enable
    media_queue.push_back(1);
    wait_table_built(100, "table for read 1");
    cfg_enable = 1'b0;
    repeat (4) step();
    status_read(status);
    if (status[1]) fail("built table kept after the channel was disabled");
    repeat (20) step();
    cfg_enable = 1'b1;
    wait_idle(5000, "disable with a beat waiting");

    // built table discarded by reference writes: wrong references, then the right ones
    media_queue.push_back(0);
    wait_taken(sends.size() + 1, 500, "read 0");
    taken_before = sends.size();
    write_refs(0, 1'b1);
    media_queue.push_back(2);
    wait_table_built(100, "table from wrong references");
    if (sends.size() != taken_before) fail("bench: read 2 taken before the references were restored");
    write_refs(0, 1'b0);
    wait_idle(5000, "reference writes");

    // built table discarded by mixture writes: a flat mixture, then the right one
    media_queue.push_back(0);
    wait_taken(sends.size() + 1, 500, "read 0");
    taken_before = sends.size();
    write_mix(read_bin(3), 1'b1);
    media_queue.push_back(3);
    wait_table_built(100, "table from a flat mixture");
    if (sends.size() != taken_before) fail("bench: read 3 taken before the mixture was restored");
    write_mix(read_bin(3), 1'b0);
    wait_idle(5000, "mixture writes");

    // the table in use is kept while its codeword loads
    sns_gap_pct = 60;
    media_queue.push_back(2);
    wait_taken(sends.size() + 1, 500, "read 2");
    write_mix(read_bin(2), 1'b1);
    write_refs(0, 1'b1);
    wait_idle(5000, "writes while loading");
    sns_gap_pct = 0;
    write_mix(read_bin(2), 1'b0);
    write_refs(0, 1'b0);

    // mixture and reference writes around the builder's start
    for (int delay = 0; delay < 24; delay++) begin
      int r;
      r = delay % read_count;
      fork
        media_queue.push_back(r);
        begin
          repeat (delay / 2) step();
          if (delay % 2 == 0) begin
            int line;
            line = mix_word_line(read_bin(r), delay % 4);
            cfg_write(settings_mem[line][41:32], settings_mem[line][31:0]);
          end else begin
            cfg_write(ADDR_REF + 10'(delay % 7), setting_value(ADDR_REF + 10'(delay % 7)));
          end
        end
      join
      wait_idle(5000, $sformatf("write at %0d cycles", delay / 2));
    end

    // OFFSET, ITER_LIMIT and RETRY_LIMIT written during a codeword apply from the next one
    media_queue.push_back(0);
    wait_taken(sends.size() + 1, 500, "read 0");
    cfg_write(ADDR_ITER_LIMIT, 32'd1);
    cfg_write(ADDR_OFFSET, 32'd3);
    cfg_write(ADDR_RETRY_LIMIT, 32'd0);
    wait_idle(5000, "settings written during a codeword");
    cfg_write(ADDR_OFFSET, setting_value(ADDR_OFFSET));
    cfg_write(ADDR_RETRY_LIMIT, setting_value(ADDR_RETRY_LIMIT));
    answer_notices = 1'b0;
    outcome_override[1] = NOTICE;
    send_one(1, "ITER_LIMIT 1 on the next codeword");
    begin
      logic [31:0] status;
      status_read(status);
      if (status[8:4] != 5'h11) fail($sformatf("STATUS %08h after a codeword at ITER_LIMIT 1", status));
    end
    outcome_override[1] = -1;
    answer_notices = 1'b1;
    cfg_write(ADDR_ITER_LIMIT, setting_value(ADDR_ITER_LIMIT));

    // a channel disabled while a codeword loads still completes it
    sns_gap_pct = 50;
    media_queue.push_back(1);
    wait_taken(sends.size() + 1, 500, "read 1");
    cfg_enable = 1'b0;
    wait_idle(5000, "disable while loading");
    sns_gap_pct = 0;
    begin
      int taken;
      taken = sends.size();
      media_queue.push_back(2);
      repeat (100) step();
      if (sends.size() != taken) fail("codeword taken while disabled");
    end
    cfg_enable = 1'b1;
    wait_idle(5000, "enable again");
    wait_not_busy(4, "tables");
  endtask

  task automatic test_iterlimit();
    logic [3:0] written [8] = '{4'd0, 4'd1, 4'd2, 4'd9, 4'd10, 4'd11, 4'd12, 4'd15};
    logic [3:0] clamped [8] = '{4'd1, 4'd1, 4'd2, 4'd9, 4'd10, 4'd10, 4'd10, 4'd10};
    string names[3] = '{"iterlimit0", "iterlimit2", "iterlimit15"};
    logic [31:0] limits[3] = '{32'd1, 32'd2, 32'd10};
    logic [9:0] unmapped[5] = '{10'h004, 10'h007, 10'h028, 10'h0FF, 10'h3FF};

    // reset values
    cfg_expect(ADDR_OFFSET, 32'd1, "reset value");
    cfg_expect(ADDR_ITER_LIMIT, 32'd10, "reset value");
    cfg_expect(ADDR_RETRY_LIMIT, 32'd3, "reset value");
    cfg_expect(ADDR_STATUS, 32'd0, "reset value");
    for (int a = 0; a < 4; a++) begin
      for (int j = 0; j < 7; j++) begin
        cfg_expect(ADDR_REF + 10'(8 * a + j), 32'(128 * (j + 1) + 16 * a), "reset value");
      end
    end

    // widths, clamping, unmapped words and the write-only mixture
    for (int i = 0; i < 8; i++) begin
      cfg_write(ADDR_ITER_LIMIT, 32'(written[i]));
      cfg_expect(ADDR_ITER_LIMIT, 32'(clamped[i]), $sformatf("ITER_LIMIT written %0d", written[i]));
    end
    cfg_write(ADDR_OFFSET, 32'hFFFF_FFFF);
    cfg_expect(ADDR_OFFSET, 32'd3, "OFFSET width");
    cfg_write(ADDR_RETRY_LIMIT, 32'hFFFF_FFFC);
    cfg_expect(ADDR_RETRY_LIMIT, 32'd0, "RETRY_LIMIT width");
    cfg_write(ADDR_ITER_LIMIT, 32'hFFFF_FFF3);
    cfg_expect(ADDR_ITER_LIMIT, 32'd3, "ITER_LIMIT width");
    cfg_write(ADDR_ITER_LIMIT, 32'h0000_0010);
    cfg_expect(ADDR_ITER_LIMIT, 32'd1, "ITER_LIMIT written 0x10");
    cfg_write(ADDR_REF + 10'd9, 32'hFFFF_F555);
    cfg_expect(ADDR_REF + 10'd9, 32'h0000_0155, "REF width");
    for (int a = 0; a < 4; a++) begin
      cfg_write(ADDR_REF + 10'(8 * a + 7), 32'hFFFF_FFFF);
      cfg_expect(ADDR_REF + 10'(8 * a + 7), 32'd0, "word after the references of an attempt");
    end
    cfg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    cfg_expect(ADDR_STATUS, 32'd0, "STATUS is read-only");
    for (int i = 0; i < 5; i++) cfg_write(unmapped[i], 32'hFFFF_FFFF);
    for (int i = 0; i < 5; i++) cfg_expect(unmapped[i], 32'd0, "unmapped word");
    cfg_write(ADDR_MIX + 10'd5, 32'h00AB_CDEF);
    cfg_expect(ADDR_MIX + 10'd5, 32'd0, "MIX read");

    // codewords decoded at ITER_LIMIT writes of 0, 2 and 15
    for (int n = 0; n < 3; n++) begin
      load_set(names[n]);
      load_settings();
      cfg_expect(ADDR_ITER_LIMIT, limits[n], names[n]);
      cfg_enable = 1'b1;
      for (int r = 0; r < read_count; r++) begin
        if (r == 0) begin
          send_one(r, names[n]);
        end else begin
          // STATUS keeps the previous codeword's result until the last word is taken
          media_queue.push_back(r);
          while (word_count != WORDS - 1) step();
          dec_hold = 1'b1;
          repeat (4) step();
          check_last_status(r - 1, {names[n], ", before the last word"}, 1'b1);
          dec_hold = 1'b0;
          wait_idle(30000, names[n]);
        end
        wait_not_busy(4, names[n]);
        check_last_status(r, names[n]);
      end
    end
  endtask

  task automatic test_resets();
    load_set("conv2");
    for (int round = 0; round < 5; round++) begin
      int start;
      load_settings();
      cfg_write(ADDR_ITER_LIMIT, 32'd9);
      cfg_write(ADDR_RETRY_LIMIT, 32'd2);
      cfg_enable = 1'b1;
      dec_stall_pct = 20 * (round % 2);
      sns_gap_pct = 10 * (round % 3);
      for (int r = 0; r < read_count; r++) media_queue.push_back(r);
      start = (round == 0) ? 5 : int'(random_below(1600));
      repeat (start) step();
      $display("round %0d: reset after %0d cycles, %0d codewords taken, %0d delivered", round, start,
               sends.size(), delivered_count);
      apply_reset_presenting(round % read_count);
      dec_stall_pct = 0;
      sns_gap_pct = 0;
      cfg_expect(ADDR_ITER_LIMIT, 32'd10, "first access after reset");
      cfg_expect(ADDR_RETRY_LIMIT, 32'd3, "after reset");
      wait_idle(10000, $sformatf("codeword presented at reset round %0d", round));
      for (int r = 0; r < read_count; r++) media_queue.push_back(r);
      wait_idle(20000, $sformatf("traffic after reset round %0d", round));
      wait_not_busy(4, "resets");
    end
  endtask

  // Reset of minimum length with a beat presented in its first cycle after the release
  task automatic apply_reset_presenting(int r);
    fork
      apply_reset(RESET_CYCLES, 1'b1);
      begin
        repeat (RESET_GRACE + 2) step();
        media_queue.delete();
        while (media_abort) step();
        media_queue.push_back(r);
      end
    join
  endtask

  task automatic mbist_op_cycle(bit write, int address, bit pattern);
    mbist_en = 1'b1;
    mbist_op = write;
    mbist_addr = 8'(address);
    mbist_pat = pattern;
    step();
  endtask

  task automatic mbist_pass(bit write, int from, int to, bit pattern);
    if (from <= to) begin
      for (int a = from; a <= to; a++) mbist_op_cycle(write, a, pattern);
    end else begin
      for (int a = from; a >= to; a--) mbist_op_cycle(write, a, pattern);
    end
  endtask

  bit mbist_expect_clean = 1'b0;

  always begin
    step();
    if (checks_on && mbist_expect_clean && mbist_fail) fail("mbist_fail set by a passing sequence");
  end

  // One read expecting the complement of the stored pattern, then correct reads with mbist_en held
  task automatic mbist_wrong_read(int address, bit stored, string what);
    int seen;
    mbist_expect_clean = 1'b0;
    mbist_op_cycle(1'b0, address, stored);
    mbist_op_cycle(1'b0, address, stored);
    if (mbist_fail) fail($sformatf("%s: mbist_fail set before the wrong read", what));
    // the wrong read enters the port register at the next edge
    mbist_op_cycle(1'b0, address, !stored);
    seen = 0;
    for (int i = 0; i <= MBIST_LATENCY; i++) begin
      if (mbist_fail && seen == 0) seen = i + 1;
      mbist_op_cycle(1'b0, address, stored);
    end
    if (seen == 0) fail($sformatf("%s: mbist_fail not set by a wrong read at %0d", what, address));
    repeat (4) begin
      mbist_op_cycle(1'b0, address, stored);
      if (seen != 0 && !mbist_fail) fail($sformatf("%s: mbist_fail did not stay set", what));
    end
    mbist_en = 1'b0;
    repeat (MBIST_LATENCY + 1) step();
    if (mbist_fail) fail($sformatf("%s: mbist_fail not cleared with mbist_en low", what));
  endtask

  task automatic test_mbist();
    load_set("conv1");
    cfg_enable = 1'b0;
    repeat (4) step();

    // March C- on every address
    mbist_expect_clean = 1'b1;
    mbist_pass(1'b1, 0, 255, 1'b0);
    mbist_pass(1'b0, 0, 255, 1'b0);
    for (int a = 0; a <= 255; a++) begin
      mbist_op_cycle(1'b0, a, 1'b0);
      mbist_op_cycle(1'b1, a, 1'b1);
    end
    for (int a = 0; a <= 255; a++) begin
      mbist_op_cycle(1'b0, a, 1'b1);
      mbist_op_cycle(1'b1, a, 1'b0);
    end
    for (int a = 255; a >= 0; a--) begin
      mbist_op_cycle(1'b0, a, 1'b0);
      mbist_op_cycle(1'b1, a, 1'b1);
    end
    for (int a = 255; a >= 0; a--) begin
      mbist_op_cycle(1'b0, a, 1'b1);
      mbist_op_cycle(1'b1, a, 1'b0);
    end
    mbist_pass(1'b0, 255, 0, 1'b0);

    // addresses beyond a macro's depth must not alias into it
    mbist_pass(1'b1, 128, 255, 1'b1);
    mbist_pass(1'b0, 0, 127, 1'b0);
    mbist_pass(1'b1, 64, 127, 1'b1);
    mbist_pass(1'b0, 0, 63, 1'b0);
    mbist_pass(1'b0, 64, 255, 1'b1);
    mbist_en = 1'b0;
    repeat (MBIST_LATENCY + 2) step();
    mbist_expect_clean = 1'b0;

    // a wrong expectation in each depth range is flagged
    mbist_en = 1'b1;
    mbist_wrong_read(3, 1'b0, "all macros");
    mbist_wrong_read(100, 1'b1, "128-word macros and the mixture RAM");
    mbist_wrong_read(200, 1'b1, "mixture RAM");

    // a wrong read followed at once by mbist_en low leaves nothing behind
    mbist_op_cycle(1'b0, 7, 1'b1);
    mbist_en = 1'b0;
    repeat (MBIST_LATENCY + 1) step();
    repeat (12) begin
      if (mbist_fail) fail("mbist_fail set after mbist_en fell");
      step();
    end

    // decoding after the test, with the tables reloaded
    mbist_en = 1'b0;
    repeat (4) step();
    load_settings();
    cfg_enable = 1'b1;
    for (int r = 0; r < read_count; r++) media_queue.push_back(r);
    wait_idle(20000, "decoding after MBIST");
  endtask

  // Every parity check failing alone, each read uncorrectable after ITER_LIMIT 2
  task automatic test_onecheck();
    load_set("onecheck");
    load_settings();
    cfg_enable = 1'b1;
    for (int r = 0; r < read_count; r++) media_queue.push_back(r);
    wait_idle(100000, "onecheck");
    wait_not_busy(4, "onecheck");
    check_last_status(read_count - 1, "onecheck");
  endtask

  // Watchdog

  int watchdog_cycles = 400000;

  initial begin : watchdog
    #1;
    repeat (watchdog_cycles) @(posedge clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

  // Each test runs in a process of its own, which keeps the compiled bench small

  bit test_started = 1'b0;
  bit test_finished = 1'b0;

  initial begin
    wait (test_started);
    if (!(test_name inside {"workload", "converge", "retry", "backpressure", "tables", "iterlimit", "resets", "mbist", "onecheck"})) begin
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
    if (test_name == "retry") begin
      test_retry();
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
    if (test_name == "tables") begin
      test_tables();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "iterlimit") begin
      test_iterlimit();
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
    if (test_name == "onecheck") begin
      test_onecheck();
      test_finished = 1'b1;
    end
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

    // the power-up reset falls a fraction of a cycle in, so that its fall is an edge at the pin
    rst_n = 1'b1;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    cfg_enable = 1'b0;
    mbist_en = 1'b0;
    mbist_op = 1'b0;
    mbist_addr = '0;
    mbist_pat = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    dec_ready = 1'b0;
    fail_ready = 1'b0;

    // power-up reset, at its minimum length for the reset test
    if (test_name == "resets") begin
      garbage = 1'b1;
      apply_reset(RESET_CYCLES, 1'b1);
      garbage = 1'b0;
    end else begin
      apply_reset(RESET_CYCLES + 8, 1'b0);
    end
    checks_on = 1'b1;

    test_started = 1'b1;
    while (!test_finished) step();

    if (pending.size() != 0 || media_queue.size() != 0) fail("codewords left over at the end");
    $display("%0d codewords delivered, %0d failure notices, %0d cycles", delivered_count, notice_count, cycle);
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
