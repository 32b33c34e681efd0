`timescale 1ns/1ps

// Self-checking top-level testbench of frlt_top; one run per +test=NAME
module frlt_tb;

  localparam int MAX_SUPERBLOCKS = 20;
  localparam int MAX_WORDS = MAX_SUPERBLOCKS * 64;
  localparam int MAX_INFO = 512;
  localparam int MAX_FAILURES = 5;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam longint TICK_BASE = 64'd1000000;
  localparam real WATCHDOG_NS = 250000.0;
  localparam real JOIN_NS = 600.0;

  // Register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] LOCK_CFG = 12'h008;
  localparam logic [11:0] SEED01 = 12'h00C;
  localparam logic [11:0] SEED23 = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] ERRORS = 12'h018;
  localparam logic [11:0] CNT_DELIVERED = 12'h020;
  localparam logic [11:0] CNT_DROPPED = 12'h024;
  localparam logic [11:0] CNT_CORRECTED = 12'h028;
  localparam logic [11:0] CNT_FAILED = 12'h02C;
  localparam logic [11:0] SEQ_CTRL = 12'h300;
  localparam logic [11:0] SEQ_STATUS = 12'h304;
  localparam logic [31:0] ID_VALUE = 32'h4652_4C54;
  localparam logic [31:0] LOCK_CFG_RESET = 32'h0010_0410;
  localparam logic [31:0] STATUS_RESET = 32'h000A_0000;
  localparam logic [8:0]  INVALID_SYMBOL = 9'h1CB;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'b010;

  // Clocks: test_clk stays still in functional runs
  logic [3:0] rclk;
  logic       core_clk;
  logic       hclk;
  logic       test_clk;

  real core_high_ns = 0.445;
  real core_low_ns = 0.444;

  initial begin
    core_clk = 1'b0;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    forever #2.0 hclk = ~hclk;
  end

  // Lane clocks share the rate and differ in phase. A lane whose rclk_run bit is low holds its
  // clock low, while its line time goes on: each rising edge it misses still steps lane_tick, so
  // the lane comes back at the line position the other lanes have reached.
  logic [3:0] rclk_run;
  longint     lane_tick [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_rclk
    initial begin
      bit rising;
      rclk[lane] = 1'b0;
      rising = 1'b0;
      #(0.05 + 0.29 * lane);
      forever begin
        #0.75;
        rising = ~rising;
        if (!rising) begin
          rclk[lane] = 1'b0;
        end else if (rclk_run[lane]) begin
          rclk[lane] = 1'b1;
        end else begin
          lane_tick[lane] = lane_tick[lane] + 1;
        end
      end
    end
  end

  // Design under test
  logic [35:0]  lane_data [4];
  logic [3:0]   lane_rst_n;
  logic         core_rst_n;
  logic         cap_valid;
  logic         cap_sop;
  logic         cap_eop;
  logic         cap_err;
  logic [127:0] cap_data;
  logic         trig_pulse;
  logic [7:0]   trig_code;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         test_mode;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  // A second slave on the bus can hold hready low
  logic         other_slave_busy;
  assign hready = other_slave_busy ? 1'b0 : hreadyout;

  frlt_top dut (
    .rclk0       (rclk[0]),
    .rclk1       (rclk[1]),
    .rclk2       (rclk[2]),
    .rclk3       (rclk[3]),
    .lane0_rst_n (lane_rst_n[0]),
    .lane1_rst_n (lane_rst_n[1]),
    .lane2_rst_n (lane_rst_n[2]),
    .lane3_rst_n (lane_rst_n[3]),
    .lane0_data  (lane_data[0]),
    .lane1_data  (lane_data[1]),
    .lane2_data  (lane_data[2]),
    .lane3_data  (lane_data[3]),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cap_valid   (cap_valid),
    .cap_sop     (cap_sop),
    .cap_eop     (cap_eop),
    .cap_err     (cap_err),
    .cap_data    (cap_data),
    .trig_pulse  (trig_pulse),
    .trig_code   (trig_code),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .test_clk    (test_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Results
  int failures;
  int superblocks_checked;
  int words_checked;
  int error_superblocks;
  int cut_by_reset;
  int triggers_checked;
  int ahb_okay;
  int ahb_error;
  int locks_checked;
  int resets_applied;
  real worst_lock_ns;

  bit finished;

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("frlt_tb: %0d super-blocks (%0d words, %0d with cap_err) checked, %0d flagged, %0d cut by core reset",
             superblocks_checked, words_checked, error_superblocks, flagged_superblocks, cut_by_reset);
    $display("frlt_tb: %0d triggers, %0d AHB OKAY, %0d AHB ERROR, %0d locks (slowest %0.1f ns), %0d resets",
             triggers_checked, ahb_okay, ahb_error, locks_checked, worst_lock_ns, resets_applied);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks", failures);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    if (finished) begin
      return;
    end
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (failures >= MAX_FAILURES) begin
      finish_run();
    end
  endtask

  // Bench random numbers, independent of the simulator's seed
  logic [31:0] random_state;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Traffic sets from the reference model
  logic [35:0]  lane0_words [MAX_WORDS];
  logic [35:0]  lane1_words [MAX_WORDS];
  logic [35:0]  lane2_words [MAX_WORDS];
  logic [35:0]  lane3_words [MAX_WORDS];
  logic [135:0] expect_rows [MAX_SUPERBLOCKS * 62];
  logic [143:0] info_rows [MAX_INFO];
  int           case_superblocks;
  int           case_words;
  bit           must_drop [MAX_SUPERBLOCKS];
  bit           may_drop [MAX_SUPERBLOCKS];
  int           drops_per_pass;
  int           counted_per_pass;

  // The traffic sets are read beside the bench's own folder, so that a patched copy of the
  // project, built and run from the project's root, reads its own sets.
  function automatic string case_root();
    string file;
    string tail;
    file = `__FILE__;
    tail = "tb/frlt_tb.sv";
    if (file.len() > tail.len() && file.substr(file.len() - tail.len(), file.len() - 1) == tail) begin
      return {file.substr(0, file.len() - tail.len() - 1), "tests/cases/"};
    end
    return "tests/cases/";
  endfunction

  task automatic load_info(input string name);
    $readmemh({case_root(), name, "/info.hex"}, info_rows);
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {case_root(), name, "/"};
    case_words = 0;
    $readmemh({folder, "lane0.hex"}, lane0_words);
    $readmemh({folder, "lane1.hex"}, lane1_words);
    $readmemh({folder, "lane2.hex"}, lane2_words);
    $readmemh({folder, "lane3.hex"}, lane3_words);
    $readmemh({folder, "expect.hex"}, expect_rows);
    load_info(name);
    case_superblocks = int'(info_rows[0][31:0]);
    if (case_superblocks < 6 || case_superblocks > MAX_SUPERBLOCKS) begin
      fail($sformatf("traffic set %s has %0d super-blocks", name, case_superblocks));
      case_superblocks = 6;
    end
    case_words = case_superblocks * 64;
    drops_per_pass = 0;
    counted_per_pass = -1;
    for (int k = 0; k < MAX_SUPERBLOCKS; k++) begin
      must_drop[k] = 1'b0;
      may_drop[k] = 1'b0;
    end
    for (int i = 7; i < 7 + info_count(); i++) begin
      if (info_rows[i][143:136] == 8'h30) begin
        must_drop[info_rows[i][4:0]] = 1'b1;
        drops_per_pass++;
      end
      if (info_rows[i][143:136] == 8'h32) begin
        counted_per_pass = int'(info_rows[i][15:0]);
      end
      if (info_rows[i][143:136] == 8'h33) begin
        may_drop[info_rows[i][4:0]] = 1'b1;
      end
    end
    if (counted_per_pass < 0) begin
      counted_per_pass = drops_per_pass;
    end
    $display("frlt_tb: traffic set %s, %0d super-blocks", name, case_superblocks);
  endtask

  function automatic int info_count();
    return int'(info_rows[6][31:0]);
  endfunction

  // Lane streams
  // Each lane sends its aligned stream late by lane_delay bits, which sets both the
  // bit offset in the PHY word and the skew. Marker flips, invalid words and single
  // invalid or swapped symbols come on top.
  // A word changes 0.6 ns after its rclk edge, the latest arrival the specification allows.
  int     lane_delay [4];
  int     garbage_left [4];
  longint flip_first [4];
  int     flip_count [4];
  int     flip_bit [4];
  longint false_marker [4];
  bit     lock_pattern [4];
  longint invalid_word [4];
  int     invalid_symbol [4];
  longint swapped_word [4];
  longint spoil_first [4];
  int     spoil_count [4];
  bit     hunt_pattern [4];

  function automatic logic [35:0] source_word(input int lane, input longint index);
    int wrapped;
    logic [35:0] word;
    if (case_words == 0) begin
      return '0;
    end
    wrapped = int'(index % longint'(case_words));
    case (lane)
      0: word = lane0_words[wrapped];
      1: word = lane1_words[wrapped];
      2: word = lane2_words[wrapped];
      default: word = lane3_words[wrapped];
    endcase
    if (index % 64 == 0 && index / 64 >= flip_first[lane] && index / 64 < flip_first[lane] + longint'(flip_count[lane])) begin
      word[flip_bit[lane]] = ~word[flip_bit[lane]];
    end
    if (index == false_marker[lane]) begin
      word[8:0] = 9'h1B1;
    end
    if (index == invalid_word[lane]) begin
      word[9 * invalid_symbol[lane] +: 9] = 9'h000;
    end
    if (index == swapped_word[lane]) begin
      word[17:0] = {word[8:0], word[17:9]};
    end
    // Spoiled blocks carry an invalid symbol at bytes 22, 72, 145 and 159, so their records fail
    // on the flagged-byte rule while words 0 and 1 stay intact
    if (index / 64 >= spoil_first[lane] && index / 64 < spoil_first[lane] + longint'(spoil_count[lane])) begin
      case (int'(index % 64))
        5: word[26:18] = INVALID_SYMBOL;
        18: word[8:0] = INVALID_SYMBOL;
        36: word[17:9] = INVALID_SYMBOL;
        39: word[35:27] = INVALID_SYMBOL;
        default: begin
        end
      endcase
    end
    // Symbol 0 of characters 8, 24, ... 120 of every block invalid: eight invalid characters in
    // any 64 words, none of them the marker's
    if (hunt_pattern[lane] && index % 8 == 4) begin
      word[8:0] = 9'h000;
    end
    // Invalid symbols at the last symbol of every 32nd word of the receiver's framing and at the
    // first symbol of the word 17 later. The lane's own alignment then reaches a run of 16 valid
    // words once in 32, while the alignment one symbol off, in either direction, never does.
    // With the marker in slot 1 (bit delays 1 to 18 modulo 36) the receiver's words start at
    // symbol 2 of ours until the slot swap.
    if (lock_pattern[lane]) begin
      if (lane_delay[lane] % 36 >= 1 && lane_delay[lane] % 36 <= 18) begin
        if (index % 32 == 1) begin
          word[17:9] = 9'h000;
        end
        if (index % 32 == 17) begin
          word[26:18] = 9'h000;
        end
      end else begin
        if (index % 32 == 0) begin
          word[35:27] = 9'h000;
        end
        if (index % 32 == 17) begin
          word[8:0] = 9'h000;
        end
      end
    end
    return word;
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always @(posedge rclk[lane]) begin
      longint first_bit;
      longint index;
      int shift;
      logic [71:0] pair;
      lane_tick[lane] = lane_tick[lane] + 1;
      first_bit = lane_tick[lane] * 36 - longint'(lane_delay[lane]);
      index = first_bit / 36;
      shift = int'(first_bit % 36);
      pair = {source_word(lane, index + 1), source_word(lane, index)};
      if (garbage_left[lane] > 0) begin
        garbage_left[lane] = garbage_left[lane] - 1;
        lane_data[lane] <= #0.6 '0;
      end else begin
        lane_data[lane] <= #0.6 pair[shift +: 36];
      end
    end
  end

  function automatic longint lane_word_index(input int lane);
    return (lane_tick[lane] * 36 - longint'(lane_delay[lane])) / 36;
  endfunction

  function automatic longint lane_block(input int lane);
    return lane_word_index(lane) / 64;
  endfunction

  function automatic int lane_position(input int lane);
    return int'(lane_word_index(lane) % 64);
  endfunction

  function automatic longint newest_block();
    longint newest;
    newest = lane_block(0);
    for (int lane = 1; lane < 4; lane++) begin
      if (lane_block(lane) > newest) begin
        newest = lane_block(lane);
      end
    end
    return newest;
  endfunction

  function automatic longint oldest_block();
    longint oldest;
    oldest = lane_block(0);
    for (int lane = 1; lane < 4; lane++) begin
      if (lane_block(lane) < oldest) begin
        oldest = lane_block(lane);
      end
    end
    return oldest;
  endfunction

  task automatic set_skew(input int lane, input int characters, input int bits);
    lane_delay[lane] = 18 * characters + bits;
  endtask

  task automatic wait_lane_position(input int lane, input int position);
    int guard;
    guard = 0;
    while (lane_position(lane) != position && guard < 200) begin
      @(posedge rclk[lane]);
      guard++;
    end
  endtask

  // Capture scoreboard
  // A delivered super-block is identified by its first word among the set's expected
  // super-blocks and then placed on the line by the lanes' block counts. Every block
  // from free_before on must be delivered in order. While a disturbance is under way, and
  // for blocks before free_before, a super-block may also come with cap_err on every word
  // and data of no set; its data is not compared. Such a block had a failed record, since
  // a slipped or garbled lane block holds far more than two invalid symbols.
  longint last_block;
  longint free_before;
  longint core_cycle;
  longint last_valid_cycle;
  int     core_reset_grace;
  bit     in_burst;
  bit     burst_bad;
  bit     burst_flagged;
  int     flagged_superblocks;
  int     burst_word;
  int     burst_row;
  longint burst_block;
  int     idle_cycles;
  int     delivered_count;
  real    delivered_ns;
  longint done_block;
  int     done_index;
  event   superblock_done;
  longint intact_blocks [$];
  logic   valid_history [4];
  longint block_history [4];
  int     word_history [4];

  typedef struct packed {
    logic [63:0] block;
    logic [7:0]  word;
    logic [7:0]  code;
  } trigger_record_t;

  trigger_record_t expected_triggers [$];
  trigger_record_t optional_trigger;
  bit              optional_open;
  bit              optional_seen;
  int              races_fired;
  int              races_missed;

  task automatic allow_gap();
    free_before = NEVER;
  endtask

  // Each lane's columns of word 1 name the set super-block that its block came from. This holds
  // for flagged super-blocks too, since a failed record leaves the bytes as received and a block
  // spoiled by the bench keeps word 1 intact. A garbled column names none and is not judged.
  task automatic check_lane_columns();
    int owner [4];
    bit mixed;
    string numbers;
    mixed = 1'b0;
    numbers = "";
    for (int lane = 0; lane < 4; lane++) begin
      owner[lane] = -1;
      for (int k = 0; k < case_superblocks; k++) begin
        if (expect_rows[k * 62][32 * lane +: 32] == cap_data[32 * lane +: 32]) begin
          owner[lane] = owner[lane] == -1 ? k : -2;
        end
      end
      for (int other = 0; other < lane; other++) begin
        if (owner[lane] >= 0 && owner[other] >= 0 && owner[lane] != owner[other]) begin
          mixed = 1'b1;
        end
      end
    end
    if (mixed) begin
      for (int lane = 0; lane < 4; lane++) begin
        numbers = {numbers, owner[lane] < 0 ? " --" : $sformatf(" %h", 8'(info_rows[1][7:0] + 8'(owner[lane])))};
      end
      fail($sformatf("super-block after %0d mixes blocks: lanes 0 to 3 hold those of super-blocks%s, cap_err %b",
                     last_block, numbers, cap_err));
    end
  endtask

  task automatic start_burst();
    int matched;
    longint limit;
    longint block;
    check_lane_columns();
    matched = -1;
    for (int k = 0; k < case_superblocks; k++) begin
      if (expect_rows[k * 62][127:0] == cap_data) begin
        matched = k;
      end
    end
    in_burst = 1'b1;
    burst_word = 1;
    burst_bad = 1'b0;
    burst_flagged = 1'b0;
    limit = oldest_block();
    block = matched < 0 ? last_block + 1 : limit - ((limit - longint'(matched)) % longint'(case_superblocks));
    if (cap_err && (free_before == NEVER || block < free_before) && (matched < 0 || !expect_rows[matched * 62][132])) begin
      burst_flagged = 1'b1;
    end
    if (matched < 0 && burst_flagged) begin
      burst_row = 0;
      burst_block = last_block;
      return;
    end
    if (matched < 0) begin
      fail($sformatf("unexpected super-block, first word %h", cap_data));
      burst_bad = 1'b1;
      burst_row = 0;
      burst_block = last_block + 1;
      return;
    end
    burst_row = matched * 62;
    burst_block = block;
    if (block <= last_block) begin
      fail($sformatf("super-block %0d (set index %0d) delivered again or out of order after %0d",
                     block, matched, last_block));
      burst_bad = 1'b1;
      return;
    end
    if (must_drop[matched]) begin
      fail($sformatf("super-block %0d delivered although its lanes disagree on the sequence number", block));
      burst_bad = 1'b1;
    end
    for (longint missing = last_block + 1; missing < block; missing++) begin
      if (missing >= free_before && !must_drop[missing % longint'(case_superblocks)] &&
          !may_drop[missing % longint'(case_superblocks)]) begin
        fail($sformatf("super-block %0d missing", missing));
        break;
      end
    end
  endtask

  task automatic check_word();
    logic [135:0] row;
    if (burst_word > 62) begin
      fail("super-block longer than 62 words");
      burst_bad = 1'b1;
      return;
    end
    row = expect_rows[burst_row + burst_word - 1];
    words_checked++;
    if (burst_flagged) begin
      if (!cap_err || (burst_word == 1 && !cap_sop) || (burst_word == 62 && !cap_eop)) begin
        fail($sformatf("flagged super-block word %0d: sop %b eop %b err %b", burst_word, cap_sop, cap_eop, cap_err));
      end
      if (burst_word == 62) begin
        in_burst = 1'b0;
        idle_cycles = 0;
        delivered_count++;
        flagged_superblocks++;
        last_block = burst_block;
        delivered_ns = $realtime;
        done_block = burst_block;
        ->superblock_done;
      end
      return;
    end
    if (!burst_bad && (cap_data !== row[127:0] || cap_eop !== row[128] || cap_sop !== row[129] || cap_err !== row[132])) begin
      fail($sformatf("super-block %0d word %0d: got data %h sop %b eop %b err %b, expected %h sop %b eop %b err %b",
                     burst_block, burst_word, cap_data, cap_sop, cap_eop, cap_err,
                     row[127:0], row[129], row[128], row[132]));
      burst_bad = 1'b1;
    end
    if (burst_word == 62) begin
      in_burst = 1'b0;
      idle_cycles = 0;
      delivered_count++;
      if (!burst_bad) begin
        superblocks_checked++;
        intact_blocks.push_back(burst_block);
        if (row[132]) begin
          error_superblocks++;
        end
      end
      last_block = burst_block;
      delivered_ns = $realtime;
      done_block = burst_block;
      done_index = burst_row / 62;
      ->superblock_done;
    end
  endtask

  task automatic check_trigger();
    int earlier;
    trigger_record_t seen;
    earlier = int'((core_cycle - 2) % 4);
    if (!trig_pulse) begin
      if (trig_code !== 8'h00) begin
        fail($sformatf("trig_code %h without trig_pulse", trig_code));
      end
      return;
    end
    if (!valid_history[earlier]) begin
      fail("trig_pulse without a payload word two cycles before");
      return;
    end
    seen.block = block_history[earlier];
    seen.word = 8'(word_history[earlier]);
    seen.code = trig_code;
    if (optional_open && seen == optional_trigger) begin
      optional_open = 1'b0;
      optional_seen = 1'b1;
      triggers_checked++;
      return;
    end
    if (expected_triggers.size() == 0 || expected_triggers[0] != seen) begin
      fail($sformatf("unexpected trigger on super-block %0d word %0d code %h", seen.block, seen.word, seen.code));
      return;
    end
    void'(expected_triggers.pop_front());
    triggers_checked++;
  endtask

  task automatic monitor_capture();
    int slot;
    core_cycle++;
    if (!core_rst_n) begin
      core_reset_grace = 8;
    end else if (core_reset_grace > 0) begin
      core_reset_grace--;
    end
    check_trigger();
    slot = int'(core_cycle % 4);
    valid_history[slot] = 1'b0;
    if (cap_valid) begin
      last_valid_cycle = core_cycle;
      if (!in_burst) begin
        if (idle_cycles < 2 && delivered_count > 0) begin
          fail($sformatf("only %0d idle cycles between super-blocks", idle_cycles));
        end
        start_burst();
      end else begin
        burst_word++;
      end
      valid_history[slot] = 1'b1;
      block_history[slot] = burst_block;
      word_history[slot] = burst_word;
      check_word();
    end else begin
      if (in_burst) begin
        if (core_reset_grace > 0) begin
          cut_by_reset++;
        end else begin
          fail($sformatf("partial super-block %0d: %0d words", burst_block, burst_word));
        end
        in_burst = 1'b0;
      end
      idle_cycles++;
    end
  endtask

  // Outputs count only once the core reset has acted
  int core_reset_edges;

  always @(posedge core_clk) begin
    if (!core_rst_n && core_reset_edges < 8) begin
      core_reset_edges++;
    end
  end

  always @(negedge core_clk) begin
    if (core_reset_edges >= 6) begin
      monitor_capture();
    end
  end

  task automatic wait_delivered(input longint block, input string what);
    real limit;
    limit = $realtime + 300.0 + 100.0 * real'(block - last_block);
    while (last_block < block) begin
      @(negedge core_clk);
      if ($realtime >= limit) begin
        fail($sformatf("%s: super-block %0d not delivered (last %0d)", what, block, last_block));
        return;
      end
    end
  endtask

  // Waits until the gap that follows super-block block - 1
  task automatic wait_gap(input longint block);
    if (last_block == block - 1 && !in_burst) begin
      return;
    end
    if (last_block >= block) begin
      fail($sformatf("scenario timing: super-block %0d already delivered", block));
      return;
    end
    wait_delivered(block - 1, "scenario");
  endtask

  task automatic steady(input int count, input string what);
    if (free_before == NEVER) begin
      fail({what, ": steady state asked before lock"});
      return;
    end
    wait_delivered(free_before + count - 1, what);
  endtask

  // AHB-Lite master
  // Outputs of the slave are sampled at the falling edge and used at the next rising
  // edge. Inputs change 0.2 ns after the rising edge, because the design clocks its
  // flops from the clock muxes and would otherwise see them change at the edge.
  // Requests run back to back from the request arrays.
  localparam int AHB_SLOTS = 8;
  logic        request_write [AHB_SLOTS];
  logic [11:0] request_address [AHB_SLOTS];
  logic [31:0] request_data [AHB_SLOTS];
  logic [2:0]  request_size [AHB_SLOTS];
  logic [31:0] response_data [AHB_SLOTS];
  logic        response_error [AHB_SLOTS];
  int          response_waits [AHB_SLOTS];
  real         accept_time [AHB_SLOTS];
  real         complete_time [AHB_SLOTS];
  logic        sampled_bus_ready;
  logic        sampled_ready;
  logic        sampled_resp;
  logic [31:0] sampled_rdata;
  bit          data_phase;
  int          hresetn_low_edges;
  bit          hresetn_seen;
  int          core_transfers;
  int          accepted_count;
  bit          check_wait_states;
  bit          trace_ahb;
  logic [31:0] shadow [1024];

  int hclk_rises;
  int hclk_falls;

  always @(negedge hclk) begin
    hclk_falls++;
    sampled_bus_ready = hready;
    sampled_ready = hreadyout;
    sampled_resp = hresp;
    sampled_rdata = hrdata;
    if (!hresetn_seen) begin
    end else if (hresetn_low_edges > 0) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail("hreadyout low or hresp high while hresetn is low");
      end
    end else if (!data_phase && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      fail("slave not ready or answering ERROR with no transfer of its own");
    end
  end

  always @(posedge hclk) begin
    hclk_rises++;
    if (!hresetn) begin
      hresetn_low_edges++;
      hresetn_seen = 1'b1;
    end else begin
      hresetn_low_edges = 0;
    end
  end

  task automatic drive_address(input int slot);
    hsel <= #0.2 1'b1;
    htrans <= #0.2 NONSEQ;
    haddr <= #0.2 request_address[slot];
    hwrite <= #0.2 request_write[slot];
    hsize <= #0.2 request_size[slot];
  endtask

  task automatic drive_idle();
    hsel <= #0.2 1'b0;
    htrans <= #0.2 IDLE;
    haddr <= #0.2 '0;
    hwrite <= #0.2 1'b0;
    hsize <= #0.2 WORD;
  endtask

  // The engine runs in its own process so that its body is elaborated once
  int  engine_count;
  bit  engine_aligned;
  bit  engine_aborted;
  bit  engine_start;
  bit  engine_finished;

  task automatic ahb_engine();
    int count;
    bit aligned;
    int address_slot;
    int data_slot;
    int waits;
    int edges;
    bit error_first;
    count = engine_count;
    aligned = engine_aligned;
    engine_aborted = 1'b0;
    if (!aligned) begin
      @(posedge hclk);
    end
    drive_address(0);
    address_slot = 0;
    data_slot = -1;
    waits = 0;
    edges = 0;
    error_first = 1'b0;
    while (address_slot < count || data_slot >= 0) begin
      @(posedge hclk);
      edges++;
      if (!hresetn) begin
        engine_aborted = 1'b1;
        data_phase = 1'b0;
        drive_idle();
        return;
      end
      if (edges > 100 * count) begin
        fail($sformatf("AHB transfer to %h hung", request_address[data_slot >= 0 ? data_slot : address_slot]));
        data_phase = 1'b0;
        drive_idle();
        return;
      end
      if (data_slot >= 0) begin
        if (sampled_ready) begin
          response_data[data_slot] = sampled_rdata;
          response_error[data_slot] = sampled_resp;
          response_waits[data_slot] = waits;
          complete_time[data_slot] = $realtime;
          if (sampled_resp && !error_first) begin
            fail($sformatf("ERROR from %h without its first cycle", request_address[data_slot]));
          end
          if (sampled_resp) begin
            ahb_error++;
          end else begin
            ahb_okay++;
          end
          if (trace_ahb) begin
            $display("frlt_tb: %0.1f ns AHB %s %h data %h %s after %0d waits", $realtime,
                     request_write[data_slot] ? "write" : "read", request_address[data_slot],
                     request_write[data_slot] ? request_data[data_slot] : sampled_rdata,
                     sampled_resp ? "ERROR" : "OKAY", waits);
          end
          data_slot = -1;
          data_phase = 1'b0;
        end else begin
          waits++;
          if (sampled_resp) begin
            error_first = 1'b1;
          end else if (error_first) begin
            fail($sformatf("ERROR from %h not completed in the next cycle", request_address[data_slot]));
          end
        end
      end
      if (address_slot < count && sampled_bus_ready) begin
        data_slot = address_slot;
        accept_time[data_slot] = $realtime;
        accepted_count++;
        data_phase = 1'b1;
        hwdata <= #0.2 request_data[data_slot];
        waits = 0;
        error_first = 1'b0;
        address_slot++;
        if (address_slot < count) begin
          drive_address(address_slot);
        end else begin
          drive_idle();
        end
      end
    end
  endtask

  initial begin
    forever begin
      wait (engine_start);
      engine_start = 1'b0;
      ahb_engine();
      engine_finished = 1'b1;
    end
  end

  // aligned: the caller has just passed a rising edge of hclk
  task automatic ahb_run(input int count, input bit aligned, output bit aborted);
    engine_count = count;
    engine_aligned = aligned;
    engine_finished = 1'b0;
    engine_start = 1'b1;
    wait (engine_finished);
    aborted = engine_aborted;
  endtask

  task automatic ahb_single(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [2:0] size, input bit aligned,
                            output logic [31:0] read_data, output logic error, output bit aborted);
    request_write[0] = write;
    request_address[0] = address;
    request_data[0] = data;
    request_size[0] = size;
    response_error[0] = 1'b1;
    response_data[0] = '0;
    ahb_run(1, aligned, aborted);
    read_data = response_data[0];
    error = response_error[0];
    if (!aborted && !error) begin
      core_transfers++;
    end
  endtask

  task automatic check_waits(input logic [11:0] address);
    if (check_wait_states && response_waits[0] > 8) begin
      fail($sformatf("transfer to %h took %0d wait states", address, response_waits[0]));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    bit aborted;
    ahb_single(1'b1, address, data, WORD, 1'b0, ignored, error, aborted);
    if (error || aborted) begin
      fail($sformatf("write of %h to %h answered ERROR", data, address));
    end
    check_waits(address);
    shadow[address[11:2]] = data;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    bit aborted;
    ahb_single(1'b0, address, '0, WORD, 1'b0, data, error, aborted);
    if (error || aborted) begin
      fail($sformatf("read of %h answered ERROR", address));
    end
    check_waits(address);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
    end
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size,
                              input string what);
    logic [31:0] ignored;
    logic error;
    bit aborted;
    ahb_single(write, address, 32'hFFFF_FFFF, size, 1'b0, ignored, error, aborted);
    if (!error) begin
      fail($sformatf("%s: %s of %h with size %0d answered OKAY", what, write ? "write" : "read", address, size));
    end
  endtask

  // Resets
  task automatic hold_resets();
    lane_rst_n = 4'b0000;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
  endtask

  task automatic pulse_lane_reset(input int lane);
    @(posedge rclk[lane]);
    lane_rst_n[lane] <= #0.2 1'b0;
    repeat (32) @(posedge rclk[lane]);
    lane_rst_n[lane] <= #0.2 1'b1;
    resets_applied++;
  endtask

  task automatic pulse_core_reset();
    @(posedge core_clk);
    core_rst_n <= #0.2 1'b0;
    repeat (64) @(posedge core_clk);
    core_rst_n <= #0.2 1'b1;
    resets_applied++;
    for (int i = 0; i < 1024; i++) begin
      shadow[i] = '0;
    end
    core_transfers = 0;
  endtask

  // Leaves the caller just after the rising edge where hresetn rises
  task automatic pulse_hresetn();
    @(posedge hclk);
    hresetn <= #0.2 1'b0;
    repeat (16) @(posedge hclk);
    hresetn <= #0.2 1'b1;
    resets_applied++;
    core_transfers = 0;
  endtask

  task automatic power_on();
    hold_resets();
    repeat (80) @(posedge core_clk);
    for (int lane = 0; lane < 4; lane++) begin
      lane_rst_n[lane] = 1'b1;
    end
    @(posedge core_clk);
    core_rst_n <= #0.2 1'b1;
    @(posedge hclk);
    hresetn <= #0.2 1'b1;
    repeat (10) @(posedge hclk);
    for (int i = 0; i < 1024; i++) begin
      shadow[i] = '0;
    end
    check_wait_states = 1'b1;
  endtask

  // Set-up and lock
  real enable_time;

  task automatic write_seeds();
    reg_write(SEED01, info_rows[2][31:0]);
    reg_write(SEED23, info_rows[3][31:0]);
  endtask

  task automatic enable_lanes(input logic [3:0] lanes);
    reg_write(CTRL, {28'b0, lanes});
    enable_time = $realtime;
  endtask

  // Polls STATUS until the lanes show code and block lock. A read that starts later than
  // limit_ns after the enabling write and still shows no lock fails the run.
  task automatic wait_lock(input logic [3:0] lanes, input real limit_ns, input string what);
    logic [31:0] status;
    real started;
    real give_up;
    give_up = enable_time + limit_ns + 3000.0;
    forever begin
      started = $realtime;
      reg_read(STATUS, status);
      if ((status[7:4] & lanes) == lanes && (status[3:0] & lanes) == lanes) begin
        break;
      end
      if (started - enable_time > limit_ns) begin
        fail($sformatf("%s: no lock %0.1f ns after enable (STATUS %h)", what, started - enable_time, status));
        return;
      end
      if ($realtime > give_up) begin
        return;
      end
      #24.0;
    end
    locks_checked++;
    if ($realtime - enable_time > worst_lock_ns) begin
      worst_lock_ns = $realtime - enable_time;
    end
    free_before = newest_block() + 2;
  endtask

  task automatic bring_up(input logic [3:0] lanes, input real limit_ns, input string what);
    allow_gap();
    write_seeds();
    enable_lanes(lanes);
    wait_lock(lanes, limit_ns, what);
  endtask

  task automatic disable_lanes();
    allow_gap();
    reg_write(CTRL, 32'h0);
    repeat (20) @(posedge core_clk);
  endtask

  task automatic clear_errors();
    reg_write(ERRORS, 32'h1F);
  endtask

  task automatic read_counters(output logic [31:0] corrected, output logic [31:0] failed,
                               output logic [31:0] delivered, output logic [31:0] dropped);
    reg_read(CNT_CORRECTED, corrected);
    reg_read(CNT_FAILED, failed);
    reg_read(CNT_DELIVERED, delivered);
    reg_read(CNT_DROPPED, dropped);
  endtask

  // Counts one pass over the traffic set, between the gaps after its last super-block
  task automatic check_pass_counters(input string what);
    logic [31:0] corrected [2];
    logic [31:0] failed [2];
    logic [31:0] delivered [2];
    logic [31:0] dropped [2];
    longint block;
    block = last_block + 1;
    while ((block % longint'(case_superblocks)) != longint'(case_superblocks - 1)) begin
      block++;
    end
    for (int pass = 0; pass < 2; pass++) begin
      wait_delivered(block, what);
      read_counters(corrected[pass], failed[pass], delivered[pass], dropped[pass]);
      block += longint'(case_superblocks);
    end
    if (delivered[1] - delivered[0] != 32'(case_superblocks - drops_per_pass)) begin
      fail($sformatf("%s: CNT_DELIVERED rose by %0d over %0d super-blocks", what, delivered[1] - delivered[0],
                     case_superblocks));
    end
    // The model's count of distinct lost numbers. In the uncorrectable set this check, which
    // expected 1 a pass in release 1.1, expects 2, since lanes 0 and 2 lose 0x88 and 0x08 together.
    if (dropped[1] - dropped[0] != 32'(counted_per_pass)) begin
      fail($sformatf("%s: CNT_DROPPED rose by %0d, expected %0d", what, dropped[1] - dropped[0], counted_per_pass));
    end
    if (corrected[1] - corrected[0] != info_rows[4][31:0]) begin
      fail($sformatf("%s: CNT_CORRECTED rose by %0d, expected %0d", what, corrected[1] - corrected[0],
                     info_rows[4][31:0]));
    end
    if (failed[1] - failed[0] != info_rows[5][31:0]) begin
      fail($sformatf("%s: CNT_FAILED rose by %0d, expected %0d", what, failed[1] - failed[0], info_rows[5][31:0]));
    end
  endtask

  // Run: workload
  task automatic run_workload();
    longint first;
    int window;
    int intact;
    longint line_gbps;
    longint payload_gbps;
    load_case("workload");
    set_skew(0, 0, 5);
    set_skew(1, 17, 12);
    set_skew(2, 40, 29);
    set_skew(3, 33, 0);
    power_on();
    bring_up(4'hF, 500.0, "workload");
    first = free_before;
    window = 48;
    steady(2, "workload");
    clear_errors();
    check_pass_counters("workload");
    wait_delivered(first + window - 1, "workload");
    intact = 0;
    foreach (intact_blocks[i]) begin
      if (intact_blocks[i] >= first && intact_blocks[i] < first + window) begin
        intact++;
      end
    end
    // 512 line characters and 496 payload characters of 18 bits each in 64 words of 1.5 ns
    line_gbps = (longint'(intact) * 512 * 18) / (longint'(window) * 96);
    payload_gbps = (longint'(intact) * 496 * 18) / (longint'(window) * 96);
    $display("frlt_tb: %0d of %0d super-blocks delivered intact from super-block %0d", intact, window, first);
    $display("FIGURE line_gbps %0d", line_gbps);
    $display("FIGURE payload_gbps %0d", payload_gbps);
    reg_expect(ERRORS, 32'h0, 32'h1F, "workload errors");
    reg_expect(STATUS, 32'h1FF, 32'h1FF, "workload status");
    steady(window + 4, "workload tail");
  endtask

  // Run: lock
  task automatic check_lane_dropped(input int lane, input string what);
    logic [31:0] status;
    reg_read(STATUS, status);
    if (status[4 + lane]) begin
      fail($sformatf("%s: lane %0d still shows block lock (STATUS %h)", what, lane, status));
    end
  endtask

  // A one-bit slip leaves most characters valid, so lock may hold to the end of the block
  // and then falls to the missed markers, at the latest on the fourth.
  task automatic wait_lane_drop(input int lane, input real limit_ns, input string what);
    logic [31:0] status;
    real give_up;
    give_up = $realtime + limit_ns;
    forever begin
      reg_read(STATUS, status);
      if (!status[4 + lane]) begin
        return;
      end
      if ($realtime > give_up) begin
        fail($sformatf("%s: lane %0d kept block lock for %0.1f ns", what, lane, limit_ns));
        return;
      end
      #24.0;
    end
  endtask

  task automatic relock_after(input logic [4:0] expected_errors, input string what);
    logic [31:0] errors;
    enable_time = $realtime;
    wait_lock(4'hF, 2000.0, what);
    steady(2, what);
    reg_read(ERRORS, errors);
    if ((errors[4:0] & expected_errors) != expected_errors) begin
      fail($sformatf("%s: ERRORS %h, expected bits %h set", what, errors, expected_errors));
    end
    clear_errors();
  endtask

  // One marker on every lane hit so that it reads as another control symbol. Bits 1, 2 and 3
  // of K0 give K2, K4 and K7. Under a miss limit of 1 every lane must drop lock at once.
  task automatic miss_control_markers(input int round, input string what);
    int bits [3] = '{1, 2, 3};
    longint first [4];
    logic [31:0] status;
    allow_gap();
    for (int lane = 0; lane < 4; lane++) begin
      first[lane] = lane_block(lane) + 2;
      flip_first[lane] = first[lane];
      flip_count[lane] = 1;
      flip_bit[lane] = bits[(round + lane) % 3];
    end
    for (int lane = 0; lane < 4; lane++) begin
      while (lane_block(lane) < first[lane] || lane_position(lane) < 4) begin
        #10.0;
      end
    end
    #40.0;
    reg_read(STATUS, status);
    if (status[7:4] != 4'h0) begin
      fail($sformatf("%s: markers read as control symbols, block lock kept (STATUS %h)", what, status));
    end
    enable_time = $realtime;
    wait_lock(4'hF, 500.0, {what, ": relock"});
  endtask

  // Lock lost in word 1 to 5 of block n + 1 on one lane, under an invalid limit of 1, so the
  // abort follows block n's codeword by two to six entries. With a two-byte error in block n
  // its record takes the full decoder latency and the cut block's failed record must wait
  // behind it. Super-block n must arrive intact, n + 1 never, and exactly one record fails.
  task automatic cut_after_codeword(input int lane, input int word, input bit busy_decoder, input string what);
    logic [31:0] corrected [2];
    logic [31:0] failed [2];
    logic [31:0] delivered [2];
    logic [31:0] dropped [2];
    logic [31:0] errors;
    logic [35:0] source;
    longint block;
    int flagged;
    int corrections;
    bit found;

    clear_errors();
    read_counters(corrected[0], failed[0], delivered[0], dropped[0]);
    flagged = flagged_superblocks;
    block = newest_block() + 2;
    corrections = 0;
    if (busy_decoder) begin
      for (int position = 30; position < 62 && corrections == 0; position++) begin
        source = source_word(lane, block * 64 + position);
        if (source[8:0] != source[17:9]) begin
          swapped_word[lane] = block * 64 + position;
          corrections = 1;
        end
      end
      if (corrections == 0) begin
        fail({what, ": no word of block n with two different symbols in slot 0"});
      end
    end
    invalid_symbol[lane] = (lane + word) % 4;
    invalid_word[lane] = (block + 1) * 64 + longint'(word);

    // lock falls at the invalid character
    while (lane_block(lane) < block + 1 || lane_position(lane) < word + 4) begin
      #5.0;
    end
    #20.0;
    check_lane_dropped(lane, what);

    wait_delivered(block, {what, ": super-block n"});
    found = 1'b0;
    foreach (intact_blocks[i]) begin
      found |= intact_blocks[i] == block;
    end
    if (!found) begin
      fail($sformatf("%s: super-block %0d before the cut not delivered intact", what, block));
    end
    allow_gap();
    invalid_word[lane] = NEVER;
    swapped_word[lane] = NEVER;

    enable_time = $realtime;
    wait_lock(4'hF, 2000.0, {what, ": relock"});
    steady(2, {what, ": traffic after relock"});
    read_counters(corrected[1], failed[1], delivered[1], dropped[1]);
    reg_read(ERRORS, errors);

    foreach (intact_blocks[i]) begin
      if (intact_blocks[i] == block + 1) begin
        fail($sformatf("%s: super-block %0d delivered although lane %0d's block was cut", what, block + 1, lane));
      end
    end
    if (flagged_superblocks != flagged) begin
      fail($sformatf("%s: %0d super-blocks delivered with a failed record", what, flagged_superblocks - flagged));
    end
    if (failed[1] - failed[0] != 32'd1) begin
      fail($sformatf("%s: CNT_FAILED rose by %0d, expected 1 for the cut block", what, failed[1] - failed[0]));
    end
    if (corrected[1] - corrected[0] != 32'(corrections)) begin
      fail($sformatf("%s: CNT_CORRECTED rose by %0d, expected %0d", what, corrected[1] - corrected[0], corrections));
    end
    if (dropped[1] == dropped[0]) begin
      fail({what, ": CNT_DROPPED did not rise"});
    end
    if (errors[4:2] != 3'b111) begin
      fail($sformatf("%s: ERRORS %h, expected the cut, failed-record and drop bits", what, errors));
    end
    $display("frlt_tb: %s: super-block %0d intact, %0d dropped, %0d delivered by the end of the relock", what, block,
             dropped[1] - dropped[0], delivered[1] - delivered[0]);
    clear_errors();
  endtask

  // A core clock slower than the lane clock fills the elastic buffer, and the lane then cuts every
  // block it opens. Lane 0 runs alone with a two-byte error in block n. The core clock slows to 20 ns
  // just after block n has been read and returns to full speed once block n + 5 has started, about
  // 20 core cycles later and still inside the 41 cycles of block n's record. Four or more cut blocks
  // therefore wait behind that record, and three of them must get their failed records.
  task automatic overrun_behind_codeword();
    logic [31:0] corrected [2];
    logic [31:0] failed [2];
    logic [31:0] delivered [2];
    logic [31:0] dropped [2];
    logic [31:0] errors;
    logic [35:0] source;
    longint block;

    allow_gap();
    reg_write(CTRL, 32'h1);
    repeat (60) @(posedge core_clk);
    clear_errors();
    read_counters(corrected[0], failed[0], delivered[0], dropped[0]);
    block = lane_block(0) + 2;
    for (int position = 30; position < 62 && swapped_word[0] == NEVER; position++) begin
      source = source_word(0, block * 64 + position);
      if (source[8:0] != source[17:9]) begin
        swapped_word[0] = block * 64 + position;
      end
    end

    while (lane_block(0) < block + 1 || lane_position(0) < 10) begin
      @(posedge rclk[0]);
    end
    core_high_ns = 10.0;
    core_low_ns = 10.0;
    while (lane_block(0) < block + 5 || lane_position(0) < 20) begin
      @(posedge rclk[0]);
    end
    core_high_ns = 0.445;
    core_low_ns = 0.444;
    swapped_word[0] = NEVER;

    #400.0;
    read_counters(corrected[1], failed[1], delivered[1], dropped[1]);
    reg_read(ERRORS, errors);
    $display("frlt_tb: overrun: %0d failed and %0d corrected records, ERRORS %h", failed[1] - failed[0],
             corrected[1] - corrected[0], errors[4:0]);
    if (corrected[1] - corrected[0] != 32'd1) begin
      fail($sformatf("overrun: CNT_CORRECTED rose by %0d, expected 1 for block n", corrected[1] - corrected[0]));
    end
    if (failed[1] - failed[0] < 32'd3) begin
      fail($sformatf("overrun: CNT_FAILED rose by %0d, expected at least the three records that wait",
                     failed[1] - failed[0]));
    end
    if (errors[3:2] != 2'b11) begin
      fail($sformatf("overrun: ERRORS %h, expected the cut and failed-record bits", errors));
    end

    enable_lanes(4'hF);
    wait_lock(4'hF, 500.0, "relock after the overrun");
  endtask

  task automatic run_lock();
    logic [31:0] dropped;
    logic [31:0] dropped_after;
    load_case("clean");
    power_on();

    // Every bit offset on every lane, locked through the invalid-symbol pattern, then
    // markers turned into control symbols under a miss limit of 1
    for (int offset = 0; offset < 36; offset++) begin
      disable_lanes();
      if (offset == 0) begin
        reg_write(LOCK_CFG, 32'h0010_0110);
      end
      for (int lane = 0; lane < 4; lane++) begin
        set_skew(lane, lane, (offset + 9 * lane) % 36);
        lock_pattern[lane] = 1'b1;
      end
      bring_up(4'hF, 500.0, $sformatf("lock at offset %0d", offset));
      for (int lane = 0; lane < 4; lane++) begin
        lock_pattern[lane] = 1'b0;
      end
      steady(2, $sformatf("data at offset %0d", offset));
      for (int round = 0; round < 3; round++) begin
        miss_control_markers(round, $sformatf("offset %0d round %0d", offset, round));
      end
      steady(1, $sformatf("data at offset %0d", offset));
    end
    disable_lanes();
    reg_write(LOCK_CFG, LOCK_CFG_RESET);
    bring_up(4'hF, 500.0, "lock with the default limits");
    steady(2, "data with the default limits");
    clear_errors();
    reg_read(CNT_DROPPED, dropped);

    // CDR bit slips, one each way
    wait_lane_position(1, 10);
    allow_gap();
    lane_delay[1] = lane_delay[1] + 1;
    wait_lane_drop(1, 600.0, "slip");
    relock_after(5'b10000, "relock after a slip");
    wait_lane_position(3, 30);
    allow_gap();
    lane_delay[3] = lane_delay[3] - 1;
    wait_lane_drop(3, 600.0, "slip back");
    relock_after(5'b10000, "relock after a slip back");

    // Lock loss in the middle of a block
    wait_lane_position(2, 20);
    allow_gap();
    garbage_left[2] = 12;
    #60.0;
    check_lane_dropped(2, "invalid words");
    relock_after(5'b10100, "relock after lock loss");
    reg_read(CNT_DROPPED, dropped_after);
    if (dropped_after - dropped < 3) begin
      fail($sformatf("CNT_DROPPED rose by %0d over three disturbances", dropped_after - dropped));
    end

    // Cut after a codeword, rotated over the lanes, first with quiet records and then
    // with block n decoding a two-byte error
    disable_lanes();
    reg_write(LOCK_CFG, 32'h0001_0410);
    bring_up(4'hF, 500.0, "lock with an invalid limit of 1");
    steady(2, "invalid limit of 1");
    for (int round = 0; round < 8; round++) begin
      int words [4] = '{1, 2, 3, 5};
      string label;
      label = $sformatf("cut at word %0d on lane %0d", words[round % 4], (round + round / 4) % 4);
      if (round >= 4) begin
        label = {label, " behind a correction"};
      end
      cut_after_codeword((round + round / 4) % 4, words[round % 4], round >= 4, label);
    end
    disable_lanes();
    reg_write(LOCK_CFG, LOCK_CFG_RESET);
    reg_expect(LOCK_CFG, LOCK_CFG_RESET, 32'hFFFF_FFFF, "limits restored");
    bring_up(4'hF, 500.0, "lock with the limits restored");
    steady(2, "limits restored");

    // Cut blocks queued behind a record while the core clock runs slower than the lanes
    overrun_behind_codeword();
    steady(4, "lock tail");
  endtask

  // Run: errors
  // Super-blocks already in the buffers are delivered before the expected data changes
  task automatic switch_case(input string name);
    disable_lanes();
    #400.0;
    load_case(name);
  endtask

  task automatic flip_markers(input int lane, input longint first, input int count);
    flip_first[lane] = first;
    flip_count[lane] = count;
    flip_bit[lane] = int'(random32() % 9);
  endtask

  // Bit 7 of K0 turns it into the data symbol of 0xA9, so the marker is missed without an
  // invalid character
  task automatic flip_markers_to_data(input int lane, input longint first, input int count);
    flip_markers(lane, first, count);
    flip_bit[lane] = 7;
  endtask

  // The markers stay away after the four misses that drop the lock. The miss count starts again at
  // the next code lock, so the lane hunts for four 64-word windows (384 ns) before it returns to the
  // search. STATUS is read back to back for 250 ns of that time. At a run length of 31 a return to
  // the search would show as about 50 ns without code lock, longer than one read.
  task automatic hunt_after_missed_markers(input int lane, input string what);
    logic [31:0] status;
    longint block;
    real hunt_seen;
    real give_up;
    clear_errors();
    block = newest_block() + 2;
    flip_markers_to_data(lane, block, 10);
    wait_delivered(block - 1, {what, ": before the missed markers"});
    allow_gap();
    while (lane_block(lane) < block + 3 || lane_position(lane) < 4) begin
      #10.0;
    end
    #40.0;
    check_lane_dropped(lane, {what, ": four missed markers"});

    give_up = $realtime + 200.0;
    do begin
      reg_read(STATUS, status);
    end while (!status[lane] && $realtime < give_up);
    if (!status[lane]) begin
      fail($sformatf("%s: no code lock after the drop (STATUS %h)", what, status));
    end
    hunt_seen = $realtime;
    while ($realtime < hunt_seen + 250.0) begin
      reg_read(STATUS, status);
      if (!status[lane] || status[4 + lane]) begin
        fail($sformatf("%s: STATUS %h %0.1f ns into the hunt, expected code lock alone", what, status,
                       $realtime - hunt_seen));
        break;
      end
    end
    flip_count[lane] = 0;
    relock_after(5'b10000, {what, ": relock once the markers return"});
  endtask

  task automatic run_errors();
    logic [31:0] errors;
    logic [31:0] lock_status;
    longint block;

    // Near-marker symbols, hit ones reading as K0, and hit markers after lock. The lanes are
    // enabled at super-block 0 and lock on the clean part of the set.
    load_case("near_marker");
    power_on();
    allow_gap();
    write_seeds();
    while (lane_block(0) % longint'(case_superblocks) != 0) begin
      @(posedge rclk[0]);
    end
    enable_lanes(4'hF);
    wait_lock(4'hF, 500.0, "near-marker lock");
    steady(2, "near-marker");
    clear_errors();
    steady(2 * case_superblocks, "near-marker passes");
    reg_expect(ERRORS, 32'h0, 32'h1F, "near-marker errors");
    reg_expect(STATUS, 32'h1FF, 32'h1FF, "near-marker lock kept");

    // Single and triple missed markers keep lock
    switch_case("clean");
    bring_up(4'hF, 500.0, "clean lock");
    steady(2, "clean");
    clear_errors();
    block = newest_block() + 2;
    flip_markers(0, block, 1);
    flip_markers(2, block + 1, 3);
    wait_delivered(block + 5, "missed markers below the limit");
    reg_expect(ERRORS, 32'h0, 32'h1F, "missed markers below the limit");
    reg_expect(STATUS, 32'hFF, 32'hFF, "lock kept");

    // Four in a row drop lock on lane 1
    block = newest_block() + 2;
    flip_markers(1, block, 4);
    wait_delivered(block + 2, "before the fourth missed marker");
    allow_gap();
    while (lane_block(1) < block + 3 || lane_position(1) < 4) begin
      #10.0;
    end
    #40.0;
    check_lane_dropped(1, "four missed markers");
    relock_after(5'b10000, "relock after missed markers");

    // A lane that lost lock to missed markers and still sees none keeps code lock for four hunt windows
    disable_lanes();
    reg_write(LOCK_CFG, 32'h0010_041F);
    bring_up(4'hF, 1000.0, "lock with run length 31");
    steady(2, "run length 31");
    hunt_after_missed_markers(0, "lane 0 hunting after missed markers");
    hunt_after_missed_markers(2, "lane 2 hunting after missed markers");

    // A lower miss limit and invalid limit
    disable_lanes();
    reg_write(LOCK_CFG, 32'h0008_0208);
    bring_up(4'hF, 500.0, "lock with run length 8");
    steady(2, "lower limits");
    clear_errors();
    block = newest_block() + 2;
    flip_markers(3, block, 1);
    wait_delivered(block + 2, "one missed marker under a limit of 2");
    reg_expect(ERRORS, 32'h0, 32'h1F, "one missed marker");
    block = newest_block() + 2;
    flip_markers(3, block, 2);
    wait_delivered(block, "before two missed markers");
    allow_gap();
    while (lane_block(3) < block + 1 || lane_position(3) < 4) begin
      #10.0;
    end
    #40.0;
    check_lane_dropped(3, "two missed markers");
    relock_after(5'b10000, "relock after two missed markers");
    wait_lane_position(0, 20);
    allow_gap();
    garbage_left[0] = 5;
    #40.0;
    check_lane_dropped(0, "eight invalid characters");
    relock_after(5'b10100, "relock after eight invalid characters");
    // A false K0 in the data while the lanes hunt for the marker costs one confirmation
    block = newest_block() + 2;
    for (int lane = 0; lane < 4; lane++) begin
      false_marker[lane] = (block + lane % 2) * 64 + 44;
    end
    while (lane_block(0) < block || lane_position(0) < 6) begin
      @(posedge rclk[0]);
    end
    bring_up(4'hF, 1000.0, "lock past a false K0");
    steady(2, "lock past a false K0");

    // Lane 3 without markers: code lock but never block lock
    allow_gap();
    reg_write(CTRL, 32'h7);
    repeat (20) @(posedge core_clk);
    block = newest_block() + 1;
    flip_markers(3, block, 7);
    while (lane_block(3) < block) begin
      #10.0;
    end
    enable_lanes(4'hF);
    begin
      logic [31:0] status;
      bit code_seen;
      code_seen = 1'b0;
      repeat (8) begin
        #40.0;
        reg_read(STATUS, status);
        code_seen |= status[3];
        if (status[7]) begin
          fail($sformatf("block lock on lane 3 without markers (STATUS %h)", status));
        end
      end
      if (!code_seen) begin
        fail("no code lock on lane 3 without markers");
      end
    end
    while (lane_block(3) < block + 7) begin
      #10.0;
    end
    enable_time = $realtime;
    wait_lock(4'hF, 1000.0, "lock once markers return");
    steady(2, "markers back");
    disable_lanes();

    // Uncorrectable codewords: cap_err on their super-blocks, counted records
    switch_case("uncorrectable");
    bring_up(4'hF, 500.0, "uncorrectable lock");
    steady(2, "uncorrectable");
    clear_errors();
    check_pass_counters("uncorrectable");
    reg_read(ERRORS, errors);
    if (errors[4:0] !== 5'b11010) begin
      fail($sformatf("uncorrectable: ERRORS %h, expected the mismatch, failed-record and drop bits", errors));
    end
    steady(2 * case_superblocks + 4, "uncorrectable tail");

    // Miscorrected codewords: cap_err on exactly the words that hold a flagged byte the record left alone
    switch_case("miscorrected");
    bring_up(4'hF, 500.0, "miscorrected lock");
    steady(2, "miscorrected");
    clear_errors();
    check_pass_counters("miscorrected");
    reg_expect(ERRORS, 32'h08, 32'h1F, "miscorrected errors");
    steady(2 * case_superblocks + 4, "miscorrected tail");

    // Limits of 0 act as 1
    switch_case("clean");
    reg_write(LOCK_CFG, 32'h0000_0010);
    bring_up(4'hF, 500.0, "lock with limits of 0");
    steady(2, "limits of 0");
    clear_errors();
    block = newest_block() + 2;
    flip_markers_to_data(2, block, 1);
    wait_delivered(block - 1, "before one missed marker");
    allow_gap();
    while (lane_block(2) < block || lane_position(2) < 4) begin
      #10.0;
    end
    #40.0;
    check_lane_dropped(2, "one missed marker under a limit of 0");
    relock_after(5'b10000, "relock after one missed marker");
    wait_lane_position(1, 30);
    allow_gap();
    garbage_left[1] = 2;
    #40.0;
    check_lane_dropped(1, "one invalid character under a limit of 0");
    relock_after(5'b10100, "relock after one invalid character");

    // A run length of 0 acts as 1, so a stream without one valid word gives no code lock
    disable_lanes();
    reg_write(LOCK_CFG, 32'h0010_0400);
    for (int lane = 0; lane < 4; lane++) begin
      garbage_left[lane] = 500;
    end
    enable_lanes(4'hF);
    repeat (6) begin
      #40.0;
      reg_read(STATUS, lock_status);
      if (lock_status[7:0] != 8'h00) begin
        fail($sformatf("code lock on invalid words under a run length of 0 (STATUS %h)", lock_status));
      end
    end
    disable_lanes();
    for (int lane = 0; lane < 4; lane++) begin
      garbage_left[lane] = 0;
    end
    reg_write(LOCK_CFG, LOCK_CFG_RESET);
  endtask

  // Run: skew
  task automatic run_skew();
    logic [31:0] errors;
    logic [31:0] status;
    logic [31:0] dropped;
    logic [31:0] dropped_after;
    int delivered_before;
    int overflow_at;
    int characters [7] = '{62, 64, 68, 76, 88, 104, 120};

    load_case("clean");
    set_skew(0, 0, 3);
    set_skew(1, 21, 7);
    set_skew(2, 47, 0);
    set_skew(3, 60, 3);
    power_on();
    bring_up(4'hF, 500.0, "skew of 60 characters");
    steady(2, "skew of 60 characters");
    clear_errors();
    reg_read(CNT_DROPPED, dropped);
    steady(12, "skew of 60 characters");
    reg_expect(ERRORS, 32'h0, 32'h1F, "skew of 60 characters");
    reg_expect(CNT_DROPPED, dropped, 32'hFFFF_FFFF, "skew of 60 characters");

    // Lane 3 later and later until the buffers overflow
    overflow_at = 0;
    foreach (characters[i]) begin
      allow_gap();
      reg_write(CTRL, 32'h7);
      repeat (20) @(posedge core_clk);
      set_skew(3, characters[i], 3);
      enable_lanes(4'hF);
      wait_lock(4'hF, 500.0, $sformatf("lock at a skew of %0d characters", characters[i]));
      allow_gap();
      #300.0;
      clear_errors();
      reg_read(CNT_DROPPED, dropped);
      delivered_before = delivered_count;
      #700.0;
      reg_read(ERRORS, errors);
      reg_read(CNT_DROPPED, dropped_after);
      $display("frlt_tb: skew %0d characters: %0d delivered, %0d dropped, ERRORS %h", characters[i],
               delivered_count - delivered_before, dropped_after - dropped, errors[4:0]);
      if (errors[0]) begin
        overflow_at = characters[i];
        if (dropped_after == dropped) begin
          fail("skew overflow without a counted drop");
        end
        reg_read(STATUS, status);
        if (status[8]) begin
          fail("STATUS.aligned set while the skew overflows");
        end
        break;
      end else if (delivered_count - delivered_before < 5) begin
        fail($sformatf("skew of %0d characters: super-blocks lost without a skew overflow", characters[i]));
      end
    end
    if (overflow_at == 0) begin
      fail("no skew overflow up to 120 characters");
    end else begin
      $display("frlt_tb: skew overflow from %0d characters", overflow_at);
      // well beyond the threshold nothing is delivered
      allow_gap();
      reg_write(CTRL, 32'h7);
      repeat (20) @(posedge core_clk);
      set_skew(3, overflow_at + 12, 3);
      enable_lanes(4'hF);
      wait_lock(4'hF, 500.0, "lock beyond the skew threshold");
      #300.0;
      delivered_before = delivered_count;
      #800.0;
      if (delivered_count != delivered_before) begin
        fail($sformatf("%0d super-blocks delivered at a skew of %0d characters", delivered_count - delivered_before,
                       overflow_at + 12));
      end
    end

    // Back within the limit
    allow_gap();
    reg_write(CTRL, 32'h7);
    repeat (20) @(posedge core_clk);
    set_skew(3, 30, 3);
    enable_lanes(4'hF);
    wait_lock(4'hF, 500.0, "relock after skew");
    steady(2, "recovery from skew");
    reg_expect(STATUS, 32'h1FF, 32'h1FF, "recovery from skew");
    clear_errors();
    steady(6, "recovery from skew");
    reg_expect(ERRORS, 32'h0, 32'h1F, "recovery from skew");
  endtask

  // Run: resets
  localparam logic [11:0] PROBE = 12'h104;
  localparam logic [11:0] PROBE2 = 12'h348;

  task automatic even_out(input int parity);
    logic [31:0] ignored;
    if ((core_transfers % 2) != parity) begin
      reg_read(ID, ignored);
    end
  endtask

  // AHB reset while a write is open, at each cycle of its handshake, with traffic running
  task automatic hresetn_during_write(input int parity, input int offset);
    logic [31:0] old;
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] ignored;
    logic error;
    bit aborted;
    int accepted;
    old = shadow[PROBE[11:2]];
    value = 32'hA500_0000 | (parity << 8) | offset;
    even_out(parity);
    accepted = accepted_count;
    fork
      begin
        ahb_single(1'b1, PROBE, value, WORD, 1'b0, ignored, error, aborted);
      end
      begin
        while (accepted_count == accepted) begin
          @(posedge hclk);
        end
        repeat (offset) @(posedge hclk);
        pulse_hresetn();
        ahb_single(1'b0, ID, '0, WORD, 1'b1, first, error, aborted);
        if (error || first !== ID_VALUE) begin
          fail($sformatf("read in the first cycle after hresetn: %h error %b", first, error));
        end
      end
    join
    reg_read(PROBE, first);
    if (first !== old && first !== value) begin
      fail($sformatf("hresetn at offset %0d: probe reads %h, expected %h or %h", offset, first, old, value));
    end
    repeat (12) @(posedge hclk);
    reg_read(PROBE, second);
    if (second !== first) begin
      fail($sformatf("hresetn at offset %0d: probe changed from %h to %h after the reset", offset, first, second));
    end
    reg_write(PROBE, ~value);
    reg_expect(PROBE, ~value, 32'hFFFF_FFFF, "write after hresetn");
  endtask

  // Core reset from 16 core cycles before a write starts to 20 after; the write must end,
  // in ERROR wherever the slave has had 8 hclk cycles to see the reset, and never be replayed
  task automatic core_reset_around_write(input int parity, input int offset);
    logic [31:0] value;
    logic [31:0] ignored;
    logic error;
    bit aborted;
    real fall;
    real rise;
    value = 32'h5A00_0000 | (parity << 8) | offset;
    even_out(parity);
    fall = 0.0;
    rise = 0.0;
    fork
      begin
        repeat (16) @(posedge core_clk);
        ahb_single(1'b1, PROBE, value, WORD, 1'b0, ignored, error, aborted);
      end
      begin
        repeat (offset) @(posedge core_clk);
        fall = $realtime;
        pulse_core_reset();
        rise = $realtime;
      end
    join
    if (aborted) begin
      fail("write aborted without hresetn");
    end else if (!error) begin
      if (accept_time[0] < fall && complete_time[0] > fall + 32.0) begin
        fail($sformatf("write open %0.1f ns after the core reset fell ended in OKAY", complete_time[0] - fall));
      end
      if (accept_time[0] >= fall + 32.0 && accept_time[0] < rise) begin
        fail("write accepted while the core was in reset ended in OKAY");
      end
    end
    check_after_core_reset(rise, "core reset around a write");
    reg_write(PROBE2, value);
    reg_expect(PROBE2, value, 32'hFFFF_FFFF, "write after core reset");
  endtask

  // Reads the probe from the first hclk cycle after the core reset ends until the slave
  // serves it; transfers accepted 8 or more hclk cycles after the release must be OKAY
  task automatic check_after_core_reset(input real rise, input string what);
    logic [31:0] value;
    logic error;
    bit aborted;
    int tries;
    check_wait_states = 1'b0;
    tries = 0;
    @(posedge hclk);
    forever begin
      ahb_single(1'b0, PROBE, '0, WORD, 1'b1, value, error, aborted);
      tries++;
      if (!error) begin
        break;
      end
      if (accept_time[0] >= rise + 8.0 * 4.0) begin
        fail($sformatf("%s: ERROR %0.1f ns after the core reset ended", what, accept_time[0] - rise));
        break;
      end
    end
    check_wait_states = 1'b1;
    if (!error && value !== 32'h0) begin
      fail($sformatf("%s: probe reads %h after the core reset (replayed write?)", what, value));
    end
    reg_expect(CTRL, 32'h0, 32'hFFFF_FFFF, {what, ": CTRL after core reset"});
    reg_expect(LOCK_CFG, LOCK_CFG_RESET, 32'hFFFF_FFFF, {what, ": LOCK_CFG after core reset"});
  endtask

  // Counters and error bits since the last core reset, on clean traffic
  task automatic check_clean_restart(input string what);
    logic [31:0] corrected;
    logic [31:0] failed;
    logic [31:0] errors;
    reg_read(CNT_CORRECTED, corrected);
    reg_read(CNT_FAILED, failed);
    reg_read(ERRORS, errors);
    if (corrected != 32'd0 || failed != 32'd0 || errors[3:2] != 2'b00) begin
      fail($sformatf("%s: CNT_CORRECTED %0d, CNT_FAILED %0d, ERRORS %h since the core reset", what, corrected, failed,
                     errors));
    end
  endtask

  // A lane's block cut short, by a disable or by a lane reset with the lane disabled during it.
  // Either way the top must see the cut at once: ERRORS[2] and [3] and one failed record.
  task automatic cut_block(input int lane, input bit by_reset, input string what);
    logic [31:0] failed;
    logic [31:0] failed_after;
    logic [31:0] errors;
    logic [3:0] others;
    others = 4'hF & ~(4'b1 << lane);
    clear_errors();
    reg_read(CNT_FAILED, failed);
    wait_lane_position(lane, 20);
    allow_gap();
    if (by_reset) begin
      fork
        begin
          @(posedge rclk[lane]);
          lane_rst_n[lane] <= #0.2 1'b0;
          repeat (64) @(posedge rclk[lane]);
          lane_rst_n[lane] <= #0.2 1'b1;
          resets_applied++;
        end
        begin
          #4.0;
          reg_write(CTRL, {28'b0, others});
        end
      join
    end else begin
      reg_write(CTRL, {28'b0, others});
    end
    #200.0;
    reg_read(ERRORS, errors);
    reg_read(CNT_FAILED, failed_after);
    if (errors[3:2] != 2'b11) begin
      fail($sformatf("%s: ERRORS %h after lane %0d's block was cut, expected bits 2 and 3", what, errors, lane));
    end
    if (failed_after - failed != 32'd1) begin
      fail($sformatf("%s: CNT_FAILED rose by %0d after lane %0d's block was cut", what, failed_after - failed, lane));
    end
    enable_lanes(4'hF);
    wait_lock(4'hF, 500.0, {what, ": relock"});
    steady(2, {what, ": traffic"});
  endtask

  // Core and AHB resets asserted together at a point of a SEED01 write's handshake, taken
  // from the edge that accepts the write, and released together after both minimum lengths
  // plus release_ns. Whatever the write had reached, SEED01 must then read its reset value.
  localparam logic [31:0] SEED01_RESET = 32'hFFFE_FFFF;
  int first_access_errors;
  int first_access_okay;

  // Read of the address phase already on the bus, taken at the first hclk edge after rise
  task automatic first_read(input real rise, input string what, output logic [31:0] data, output logic error);
    int edge_count;
    bit error_first;
    do begin
      edge_count = hclk_rises;
      wait (hclk_rises != edge_count);
    end while ($realtime < rise);
    data_phase = 1'b1;
    drive_idle();
    error_first = 1'b0;
    data = '0;
    error = 1'b1;
    for (int cycle = 0; cycle < 20; cycle++) begin
      edge_count = hclk_falls;
      wait (hclk_falls == edge_count + 1);
      if (cycle == 0 && hreadyout === 1'b1) begin
        fail({what, ": first transfer after the resets not taken in the first cycle"});
        break;
      end
      if (hreadyout === 1'b1) begin
        if (hresp === 1'b0) begin
          data = hrdata;
          error = 1'b0;
          ahb_okay++;
        end else if (!error_first) begin
          fail({what, ": ERROR without its first cycle"});
        end else begin
          ahb_error++;
        end
        break;
      end
      if (hresp === 1'b1) begin
        error_first = 1'b1;
      end else if (error_first) begin
        fail({what, ": ERROR not completed in the next cycle"});
        break;
      end
    end
    edge_count = hclk_rises;
    wait (hclk_rises == edge_count + 1);
    data_phase = 1'b0;
  endtask

  task automatic both_resets_on_write(input int parity, input real assert_ns, input real release_ns,
                                      input bit write_open, input string what);
    logic [31:0] value;
    logic [31:0] seed;
    logic [31:0] ignored;
    logic error;
    bit aborted;
    real asserted;
    real rise;
    real accepted;

    value = 32'h5EED_0000 | 32'(resets_applied % 65536);
    even_out(parity);
    fork
      begin
        ahb_single(1'b1, SEED01, value, WORD, 1'b0, ignored, error, aborted);
      end
      begin
        // the engine drives the address after the next edge, so the write is accepted one edge later
        @(posedge hclk);
        #(4.0 + assert_ns);
        if (write_open && hreadyout !== 1'b0) begin
          fail({what, ": the write was not open when the resets were asserted"});
        end
        asserted = $realtime;
        core_rst_n = 1'b0;
        hresetn = 1'b0;
        repeat (16) @(posedge hclk);
        if ($realtime - asserted < 64.0) begin
          @(posedge hclk);
        end

        // The resets end and the first address phase goes out in the same instant. This
        // transfer is not left to the engine: in Verilator each delayed assignment of its
        // address drive holds the process, which then misses the edge after a late release.
        rise = $realtime + release_ns;
        fork
          begin
            #(release_ns);
            core_rst_n = 1'b1;
            hresetn = 1'b1;
            hsel = 1'b1;
            htrans = NONSEQ;
            haddr = SEED01;
            hwrite = 1'b0;
            hsize = WORD;
          end
          begin
            first_read(rise, what, seed, error);
          end
        join
      end
    join
    resets_applied++;
    for (int i = 0; i < 1024; i++) begin
      shadow[i] = '0;
    end
    core_transfers = 0;

    // ERROR while the slave still sees the core in reset, OKAY from 8 hclk cycles on
    check_wait_states = 1'b0;
    accepted = rise;
    if (error) begin
      first_access_errors++;
    end else begin
      first_access_okay++;
    end
    while (error) begin
      if (accepted >= rise + 8.0 * 4.0) begin
        fail($sformatf("%s: ERROR %0.1f ns after the resets ended", what, accepted - rise));
        break;
      end
      ahb_single(1'b0, SEED01, '0, WORD, 1'b1, seed, error, aborted);
      accepted = accept_time[0];
    end
    check_wait_states = 1'b1;
    if (!error && seed !== SEED01_RESET) begin
      fail($sformatf("%s: SEED01 reads %h after the resets, expected %h (write of %h)", what, seed, SEED01_RESET,
                     value));
    end

    // nothing arrives late, and the next write lands once
    repeat (12) @(posedge hclk);
    reg_expect(SEED01, SEED01_RESET, 32'hFFFF_FFFF, {what, ": SEED01 later"});
    reg_expect(CTRL, 32'h0, 32'hFFFF_FFFF, {what, ": CTRL"});
    reg_write(SEED01, ~value);
    reg_expect(SEED01, ~value, 32'hFFFF_FFFF, {what, ": write after the resets"});
  endtask

  task automatic run_resets();
    logic [31:0] status;
    logic [31:0] dropped;
    logic [31:0] now;
    int positions [6] = '{0, 1, 21, 42, 62, 63};
    load_case("clean");
    set_skew(0, 2, 0);
    set_skew(1, 9, 11);
    set_skew(2, 0, 30);
    set_skew(3, 25, 4);
    random_state = 32'h1357_9BDF;
    power_on();
    bring_up(4'hF, 500.0, "resets lock");
    steady(2, "resets");

    // Each lane reset alone, across the eight steps of the pointer crossing
    reg_read(CNT_DROPPED, dropped);
    for (int step = 0; step < 8; step++) begin
      allow_gap();
      for (int lane = 0; lane < 4; lane++) begin
        while (lane_tick[lane] % 8 != longint'(step)) begin
          @(posedge rclk[lane]);
        end
        #(0.111 * step);
        pulse_lane_reset(lane);
        reg_read(STATUS, status);
        for (int other = lane + 1; other < 4; other++) begin
          if (!status[4 + other]) begin
            fail($sformatf("lane %0d lost lock during the reset of lane %0d", other, lane));
          end
        end
      end
      enable_time = $realtime;
      wait_lock(4'hF, 2000.0, "relock after lane resets");
      steady(2, "traffic after lane resets");
    end
    reg_read(CNT_DROPPED, now);
    if (now == dropped) begin
      fail("lane resets dropped no super-block");
    end

    // A lane reset while its half is being read: the super-block is still whole
    wait_delivered(last_block + 1, "lane reset during a read");
    while (!cap_valid) begin
      @(negedge core_clk);
    end
    allow_gap();
    pulse_lane_reset(2);
    enable_time = $realtime;
    wait_lock(4'hF, 2000.0, "relock after a lane reset during a read");
    steady(2, "traffic after a lane reset during a read");

    // Blocks cut short on each lane
    for (int lane = 0; lane < 4; lane++) begin
      cut_block(lane, 1'b0, $sformatf("lane %0d disabled mid-block", lane));
      cut_block(lane, 1'b1, $sformatf("lane %0d reset mid-block", lane));
    end

    // AHB reset alone: traffic goes on without a gap
    for (int parity = 0; parity < 2; parity++) begin
      for (int offset = 0; offset < 9; offset++) begin
        hresetn_during_write(parity, offset);
      end
    end
    steady(4, "traffic after AHB resets");

    // Core reset alone in each cycle of a write's handshake, lanes left disabled
    allow_gap();
    for (int parity = 0; parity < 2; parity++) begin
      for (int offset = 0; offset < 36; offset++) begin
        core_reset_around_write(parity, offset);
      end
    end

    // Core reset alone at several block positions of each lane in turn. The elastic buffers must
    // come out of it empty, so once the lanes are enabled again no stale entry opens a block that
    // is later cut, and clean traffic gives no record with a correction or a failure.
    foreach (positions[i]) begin
      bring_up(4'hF, 500.0, "lock after core reset");
      steady(2, "traffic after core reset");
      check_clean_restart($sformatf("traffic after core reset %0d", i));
      wait_lane_position(i % 4, positions[i]);
      allow_gap();
      pulse_core_reset();
      check_after_core_reset($realtime, $sformatf("core reset at word %0d of lane %0d", positions[i], i % 4));
    end

    // All resets together at their minimum lengths, from a random point in the traffic
    bring_up(4'hF, 500.0, "lock before all resets");
    steady(2, "traffic before all resets");
    check_clean_restart("traffic after the last core reset alone");
    repeat (int'(random32() % 300)) @(posedge core_clk);
    all_resets_together(1'b0);
    bring_up(4'hF, 500.0, "lock after all resets");
    steady(2, "traffic after all resets");
    repeat (int'(random32() % 300)) @(posedge core_clk);
    all_resets_together(1'b1);
    bring_up(4'hF, 500.0, "lock after all resets ending together");
    steady(3, "traffic after all resets ending together");

    // Core and AHB resets over an open write, released together at 16 points of the hclk
    // period. The request toggle moves two hclk edges after the accept and its acknowledge
    // needs at least four core edges more, so 8.3 to 11.3 ns after the accept the write is open.
    allow_gap();
    first_access_errors = 0;
    first_access_okay = 0;
    for (int parity = 0; parity < 2; parity++) begin
      for (int step = 0; step < 16; step++) begin
        both_resets_on_write(parity, 8.3 + 0.2 * real'((5 * step + 3 * parity) % 16), 0.1 + 0.25 * real'(step), 1'b1,
                             $sformatf("both resets on an open write, parity %0d, release step %0d", parity, step));
      end
    end

    // Power-up style, from anywhere in the handshake and released at a random point
    for (int step = 0; step < 24; step++) begin
      both_resets_on_write(step % 2, -3.0 + 1.37 * real'(step), 0.05 + real'(random32() % 3900) / 1000.0, 1'b0,
                           $sformatf("both resets %0.2f ns after the accept", -3.0 + 1.37 * real'(step)));
    end
    $display("frlt_tb: core and AHB resets released together %0d times, first transfer ERROR %0d, OKAY %0d",
             first_access_errors + first_access_okay, first_access_errors, first_access_okay);
    bring_up(4'hF, 500.0, "lock after core and AHB resets");
    steady(2, "traffic after core and AHB resets");
  endtask

  // Starting together, each reset ends after its own minimum. Ending together, the
  // core and AHB resets rise at the same hclk edge and the lane resets a little before.
  task automatic all_resets_together(input bit end_together);
    logic [31:0] value;
    logic error;
    bit aborted;
    real rise;
    allow_gap();
    fork
      begin
        if (end_together) #14.0;
        pulse_lane_reset(0);
      end
      begin
        if (end_together) #14.0;
        pulse_lane_reset(1);
      end
      begin
        if (end_together) #14.0;
        pulse_lane_reset(2);
      end
      begin
        if (end_together) #14.0;
        pulse_lane_reset(3);
      end
      begin
        if (!end_together) begin
          @(posedge core_clk);
          core_rst_n <= #0.2 1'b0;
          repeat (64) @(posedge core_clk);
          core_rst_n <= #0.2 1'b1;
        end else begin
          @(posedge hclk);
          core_rst_n <= #0.2 1'b0;
          repeat (16) @(posedge hclk);
          core_rst_n <= #0.2 1'b1;
        end
        resets_applied++;
        rise = $realtime;
      end
      begin
        pulse_hresetn();
        ahb_single(1'b0, ID, '0, WORD, 1'b1, value, error, aborted);
        if (!error && value !== ID_VALUE) begin
          fail($sformatf("ID reads %h after all resets", value));
        end
      end
    join
    for (int i = 0; i < 1024; i++) begin
      shadow[i] = '0;
    end
    core_transfers = 0;
    check_after_core_reset(rise, "all resets");
  endtask

  // Run: ahb
  task automatic run_ahb();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] ignored;
    logic error;
    bit aborted;
    int matchers;
    int lines;
    logic [11:0] address;
    logic [31:0] reset_value;
    logic [31:0] implemented;
    logic [7:0] access;
    logic [11:0] unmapped [12] = '{12'h01C, 12'h030, 12'h034, 12'h0FC, 12'h308, 12'h30C, 12'h33C, 12'h360,
                                   12'h3FC, 12'h400, 12'h800, 12'hFFC};

    load_info("registers");
    random_state = 32'h2468_ACE1;
    power_on();
    lines = info_count();

    // The set's STATUS reset value carries the design's matcher count
    matchers = 0;
    for (int i = 7; i < 7 + lines; i++) begin
      if (info_rows[i][107:96] == STATUS) begin
        matchers = int'(info_rows[i][83:80]);
      end
    end
    reg_read(STATUS, status);
    if (int'(status[19:16]) != matchers) begin
      fail($sformatf("STATUS gives %0d matchers, expected %0d", status[19:16], matchers));
    end

    // Reset values, and matchers beyond NUM_MATCHERS
    for (int i = 7; i < 7 + lines; i++) begin
      address = info_rows[i][107:96];
      reset_value = info_rows[i][95:64];
      implemented = info_rows[i][63:32];
      access = info_rows[i][135:128];
      if (access == 8'd3 && int'((address - 12'h100) / 12'h20) >= matchers) begin
        expect_error(1'b0, address, WORD, "matcher beyond NUM_MATCHERS");
        expect_error(1'b1, address, WORD, "matcher beyond NUM_MATCHERS");
      end else begin
        reg_expect(address, reset_value, 32'hFFFF_FFFF, "reset value");
      end
    end

    // Read-back, read-only and write-one-to-clear behaviour
    for (int i = 7; i < 7 + lines; i++) begin
      address = info_rows[i][107:96];
      reset_value = info_rows[i][95:64];
      implemented = info_rows[i][63:32];
      access = info_rows[i][135:128];
      if (access == 8'd3 && int'((address - 12'h100) / 12'h20) >= matchers) begin
        continue;
      end
      pattern = random32();
      case (access)
        8'd0: begin
          reg_write(address, pattern);
          reg_expect(address, reset_value, 32'hFFFF_FFFF, "read-only register after a write");
        end
        8'd2: begin
          reg_write(address, 32'hFFFF_FFFF);
          reg_expect(address, 32'h0, 32'hFFFF_FFFF, "ERRORS after writing ones");
        end
        default: begin
          reg_write(address, pattern);
          reg_expect(address, pattern & implemented, 32'hFFFF_FFFF, "read-back");
          reg_write(address, ~pattern);
          reg_expect(address, ~pattern & implemented, 32'hFFFF_FFFF, "read-back of the complement");
          if (address == SEQ_CTRL) begin
            reg_write(SEQ_CTRL, 32'h0);
          end
        end
      endcase
    end
    reg_write(CTRL, 32'h0);
    reg_write(SEQ_CTRL, 32'h0);
    reg_expect(SEQ_STATUS, 32'h0, 32'hFFFF_FFFF, "sequencer after disarm");

    // Every matcher word still holds its own last write, so no two share a register
    for (int i = 7; i < 7 + lines; i++) begin
      address = info_rows[i][107:96];
      if (info_rows[i][135:128] == 8'd3 && int'((address - 12'h100) / 12'h20) < matchers) begin
        reg_expect(address, shadow[address[11:2]], 32'hFFFF_FFFF, "matcher word after all writes");
      end
    end

    // Refused transfers write nothing
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1'b1, CTRL, 3'(size), "bad size");
        expect_error(1'b0, ID, 3'(size), "bad size");
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b1, CTRL + 12'(offset), WORD, "unaligned");
      expect_error(1'b0, ID + 12'(offset), WORD, "unaligned");
    end
    foreach (unmapped[i]) begin
      expect_error(1'b1, unmapped[i], WORD, "unmapped");
      expect_error(1'b0, unmapped[i], WORD, "unmapped");
    end
    reg_expect(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after refused writes");

    // Back-to-back transfers, an ERROR among them
    request_write[0] = 1'b1; request_address[0] = 12'h100; request_data[0] = 32'hCAFE_0001; request_size[0] = WORD;
    request_write[1] = 1'b1; request_address[1] = 12'h35C; request_data[1] = 32'h1234_5678; request_size[1] = WORD;
    request_write[2] = 1'b1; request_address[2] = 12'h01C; request_data[2] = 32'hFFFF_FFFF; request_size[2] = WORD;
    request_write[3] = 1'b0; request_address[3] = 12'h100; request_data[3] = 32'h0; request_size[3] = WORD;
    request_write[4] = 1'b0; request_address[4] = 12'h35C; request_data[4] = 32'h0; request_size[4] = WORD;
    request_write[5] = 1'b0; request_address[5] = ID; request_data[5] = 32'h0; request_size[5] = 3'b000;
    request_write[6] = 1'b0; request_address[6] = ID; request_data[6] = 32'h0; request_size[6] = WORD;
    ahb_run(7, 1'b0, aborted);
    if (response_error[0] || response_error[1] || !response_error[2] || response_error[3] || response_error[4] ||
        !response_error[5] || response_error[6]) begin
      fail("back-to-back transfers: wrong responses");
    end
    if (response_data[3] !== 32'hCAFE_0001 || response_data[4] !== 32'h1234_5678 || response_data[6] !== ID_VALUE) begin
      fail($sformatf("back-to-back reads: %h %h %h", response_data[3], response_data[4], response_data[6]));
    end
    core_transfers += 5;

    // IDLE and BUSY with hsel high are not transfers
    @(posedge hclk);
    hsel <= #0.2 1'b1;
    htrans <= #0.2 IDLE;
    haddr <= #0.2 CTRL;
    hwrite <= #0.2 1'b1;
    hsize <= #0.2 WORD;
    @(posedge hclk);
    htrans <= #0.2 BUSY;
    hwdata <= #0.2 32'hF;
    repeat (3) @(posedge hclk);
    drive_idle();
    reg_expect(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after IDLE and BUSY");

    // Another slave's wait states hold off our address phase
    other_slave_transfer();

    // Core in reset: every transfer answered ERROR, nothing written
    @(posedge core_clk);
    core_rst_n <= #0.2 1'b0;
    repeat (64) @(posedge core_clk);
    repeat (9) @(posedge hclk);
    expect_error(1'b1, CTRL, WORD, "core in reset");
    expect_error(1'b0, ID, WORD, "core in reset");
    expect_error(1'b1, level_address(0), WORD, "core in reset");
    @(posedge core_clk);
    core_rst_n <= #0.2 1'b1;
    resets_applied++;
    check_after_core_reset($realtime, "core reset in the AHB run");
    reg_expect(12'h100, 32'h0, 32'hFFFF_FFFF, "matcher after core reset");
    reg_expect(level_address(7), 32'h0, 32'hFFFF_FFFF, "sequencer level after core reset");

    // hresetn alone, then a write in the first cycle after it
    reg_write(level_address(3), 32'h0000_1111);
    pulse_hresetn();
    ahb_single(1'b1, level_address(3), 32'h0000_2222, WORD, 1'b1, ignored, error, aborted);
    if (error) begin
      fail("write in the first cycle after hresetn answered ERROR");
    end
    reg_expect(level_address(3), 32'h0000_2222, 32'hFFFF_FFFF, "write in the first cycle after hresetn");
    reg_expect(ID, ID_VALUE, 32'hFFFF_FFFF, "ID after hresetn");
  endtask

  function automatic logic [11:0] level_address(input int level);
    return 12'h340 + 12'(4 * level);
  endfunction

  task automatic other_slave_transfer();
    logic [31:0] value;
    @(posedge hclk);
    hsel <= #0.2 1'b0;
    htrans <= #0.2 NONSEQ;
    haddr <= #0.2 12'h123;
    hwrite <= #0.2 1'b0;
    hsize <= #0.2 WORD;
    @(posedge hclk);
    // the other slave now holds its data phase for three cycles, our read waits on the bus
    other_slave_busy <= #0.2 1'b1;
    hsel <= #0.2 1'b1;
    htrans <= #0.2 NONSEQ;
    haddr <= #0.2 ID;
    hwrite <= #0.2 1'b0;
    repeat (3) @(posedge hclk);
    other_slave_busy <= #0.2 1'b0;
    request_write[0] = 1'b0;
    request_address[0] = ID;
    request_size[0] = WORD;
    request_data[0] = '0;
    begin
      bit aborted;
      // the address phase is already on the bus, so the engine starts aligned
      ahb_run(1, 1'b1, aborted);
    end
    if (response_error[0] || response_data[0] !== ID_VALUE) begin
      fail($sformatf("read after another slave's wait states: %h error %b", response_data[0], response_error[0]));
    end
  endtask

  // Run: trigger
  task automatic arm_write(input logic [31:0] value, input string what);
    longint started;
    started = core_cycle;
    reg_write(SEQ_CTRL, value);
    if (last_valid_cycle > started) begin
      fail({what, ": the SEQ_CTRL write overlapped a super-block"});
    end
  endtask

  // Matcher value, matcher mask or level line of the trigger set; unchanged words are skipped
  task automatic apply_setting(input int line);
    logic [7:0] operation;
    logic [7:0] index;
    logic [127:0] data;
    logic [11:0] register;
    operation = info_rows[line][143:136];
    index = info_rows[line][135:128];
    data = info_rows[line][127:0];
    if (operation == 8'h04) begin
      register = level_address(int'(index));
      if (shadow[register[11:2]] !== data[31:0]) begin
        reg_write(register, data[31:0]);
      end
      return;
    end
    for (int word = 0; word < 4; word++) begin
      register = 12'h100 + 12'(32 * index) + (operation == 8'h03 ? 12'h10 : 12'h0) + 12'(4 * word);
      if (shadow[register[11:2]] !== data[32 * word +: 32]) begin
        reg_write(register, data[32 * word +: 32]);
      end
    end
  endtask

  // SEQ_CTRL written while the completing word goes by, the write started a little later
  // each time. The outcome may differ by a cycle, but SEQ_STATUS must agree with it.
  task automatic race_trigger(input int step, input logic [31:0] value);
    int first_line;
    int trigger_line;
    longint first_block;
    logic [31:0] status;
    first_line = 7;
    trigger_line = 0;
    for (int i = first_line + 1; i < 7 + info_count() && info_rows[i][143:136] != 8'h01; i++) begin
      if (info_rows[i][143:136] inside {8'h02, 8'h03, 8'h04}) begin
        apply_setting(i);
      end
      if (info_rows[i][143:136] == 8'h13 && trigger_line == 0) begin
        trigger_line = i;
      end
    end
    if (trigger_line == 0) begin
      fail("the first trigger scenario has no trigger");
      return;
    end
    first_block = last_block + 2;
    while (first_block % longint'(case_superblocks) != longint'(info_rows[first_line][15:0])) begin
      first_block++;
    end
    optional_trigger.block = 64'(first_block + longint'(info_rows[trigger_line][15:0]));
    optional_trigger.word = info_rows[trigger_line][23:16];
    optional_trigger.code = info_rows[trigger_line][31:24];
    optional_open = 1'b1;
    optional_seen = 1'b0;
    wait_gap(first_block);
    reg_write(SEQ_CTRL, 32'h1);
    while (!(in_burst && burst_block == longint'(optional_trigger.block) &&
             burst_word >= int'(optional_trigger.word) - 30 + step)) begin
      @(negedge core_clk);
    end
    reg_write(SEQ_CTRL, value);
    wait_gap(longint'(optional_trigger.block) + 1);
    repeat (4) @(negedge core_clk);
    optional_open = 1'b0;
    if (optional_seen) begin
      races_fired++;
    end else begin
      races_missed++;
    end
    reg_read(SEQ_STATUS, status);
    if (value[0] && status !== 32'h100) begin
      fail($sformatf("re-arm near the trigger: SEQ_STATUS %h, expected 100", status));
    end
    if (!value[0] && status !== {22'b0, optional_seen, 9'b0}) begin
      fail($sformatf("disarm near the trigger: SEQ_STATUS %h with the trigger %s", status,
                     optional_seen ? "fired" : "not fired"));
    end
    reg_write(SEQ_CTRL, 32'h0);
  endtask

  task automatic run_trigger();
    int lines;
    longint first_block;
    int first_index;
    bit started;
    logic [7:0] operation;
    logic [7:0] parameter_value;
    logic [127:0] data;
    longint offset;
    int scenario;
    logic [31:0] status;
    longint read_started;
    trigger_record_t expected;

    load_case("trigger");
    set_skew(0, 5, 2);
    set_skew(1, 0, 17);
    set_skew(2, 13, 8);
    set_skew(3, 22, 33);
    power_on();
    bring_up(4'hF, 500.0, "trigger lock");
    steady(2, "trigger");
    lines = info_count();
    scenario = 0;
    started = 1'b0;
    first_index = 0;
    first_block = 0;
    for (int i = 7; i < 7 + lines; i++) begin
      operation = info_rows[i][143:136];
      parameter_value = info_rows[i][135:128];
      data = info_rows[i][127:0];
      offset = longint'(data[15:0]);
      case (operation)
        8'h01: begin
          scenario++;
          started = 1'b0;
          first_index = int'(data[15:0]);
          reg_write(SEQ_CTRL, 32'h0);
        end
        8'h02, 8'h03, 8'h04: begin
          apply_setting(i);
        end
        default: begin
          if (!started) begin
            // the scenario starts with the next delivery of its first super-block
            started = 1'b1;
            first_block = last_block + 1;
            while (first_block % longint'(case_superblocks) != longint'(first_index) || first_block <= last_block + 1) begin
              first_block++;
            end
            for (int j = i; j < 7 + lines && info_rows[j][143:136] != 8'h01; j++) begin
              if (info_rows[j][143:136] == 8'h13) begin
                expected.block = 64'(first_block + longint'(info_rows[j][15:0]));
                expected.word = info_rows[j][23:16];
                expected.code = info_rows[j][31:24];
                expected_triggers.push_back(expected);
              end
            end
          end
          case (operation)
            8'h10: begin
              wait_gap(first_block + offset);
              arm_write(32'h1, $sformatf("scenario %0d arm", scenario));
            end
            8'h11: begin
              wait_gap(first_block + offset);
              arm_write(32'h0, $sformatf("scenario %0d disarm", scenario));
            end
            8'h12: begin
              wait_gap(first_block + offset);
              read_started = core_cycle;
              reg_read(SEQ_STATUS, status);
              if (last_valid_cycle > read_started) begin
                fail($sformatf("scenario %0d: the SEQ_STATUS read overlapped a super-block", scenario));
              end
              if (status !== data[63:32]) begin
                fail($sformatf("scenario %0d: SEQ_STATUS %h before super-block offset %0d, expected %h", scenario,
                               status, offset, data[63:32]));
              end
              if (status[8] == 1'b0) begin
                reg_expect(SEQ_CTRL, 32'h0, 32'hFFFF_FFFF, "SEQ_CTRL after the trigger or disarm");
              end
            end
            8'h14: begin
              wait_gap(first_block + offset);
              repeat (4) @(negedge core_clk);
              if (expected_triggers.size() != 0) begin
                fail($sformatf("scenario %0d: trigger on super-block %0d word %0d missing", scenario,
                               expected_triggers[0].block, expected_triggers[0].word));
                expected_triggers.delete();
              end
            end
            default: begin
            end
          endcase
        end
      endcase
    end
    reg_write(SEQ_CTRL, 32'h0);
    for (int step = 0; step < 24; step++) begin
      race_trigger(step, 32'h0);
    end
    for (int step = 4; step < 20; step += 2) begin
      race_trigger(step, 32'h1);
    end
    $display("frlt_tb: SEQ_CTRL written near the trigger %0d times, trigger fired in %0d", races_fired + races_missed,
             races_fired);
    walking_ones();
    if (scenario < 10) begin
      fail($sformatf("only %0d trigger scenarios in the set", scenario));
    end
  endtask

  // Walking ones over the matchers: each mask bit alone, with the trigger on the fourth payload
  // word that has the matcher's value in that bit. A mask bit that compares nothing would fire on
  // word 4 instead, so a super-block whose words 1 to 4 all have that value is passed over. The
  // next mask is written once the trigger has fired, and the sequencer is armed again in the gap
  // before the next super-block that suits it.
  localparam int WALK_HITS = 4;
  int walks_checked;

  task automatic walk_bit(input int matcher, input int bit_index, input logic level, input logic [7:0] code);
    logic [11:0] mask_address;
    longint block;
    int row;
    int hit;
    int seen;
    int after;
    trigger_record_t expected;
    mask_address = 12'h110 + 12'(32 * matcher) + 12'(4 * (bit_index / 32));
    if (bit_index % 32 == 0) begin
      if (bit_index > 0) begin
        reg_write(mask_address - 12'd4, 32'h0);
      end
      reg_write(mask_address, 32'h1);
    end else begin
      reg_write(mask_address, 32'b1 << (bit_index % 32));
    end

    block = in_burst ? burst_block + 1 : last_block + 2;
    hit = 0;
    while (hit == 0) begin
      row = int'(block % longint'(case_superblocks)) * 62;
      seen = 0;
      for (int word = 1; word <= 62 && hit == 0; word++) begin
        if (expect_rows[row + word - 1][bit_index] == level) begin
          seen++;
          if (seen == WALK_HITS) begin
            hit = word;
          end
        end
      end
      if (hit <= WALK_HITS) begin
        hit = 0;
        block++;
      end
    end
    expected.block = 64'(block);
    expected.word = 8'(hit);
    expected.code = code;
    expected_triggers.push_back(expected);
    wait_gap(block);
    arm_write(32'h1, $sformatf("matcher %0d bit %0d arm", matcher, bit_index));
    after = 0;
    while (expected_triggers.size() != 0 && after < 4) begin
      @(negedge core_clk);
      if (last_block >= block) begin
        after++;
      end
    end
    if (expected_triggers.size() != 0) begin
      fail($sformatf("matcher %0d mask bit %0d: no trigger on super-block %0d word %0d", matcher, bit_index,
                     block, hit));
      expected_triggers.delete();
      reg_write(SEQ_CTRL, 32'h0);
    end
    walks_checked++;
  endtask

  task automatic walking_ones();
    logic [127:0] value;
    logic [7:0] code;
    logic [31:0] status;
    reg_write(SEQ_CTRL, 32'h0);
    reg_read(STATUS, status);
    walks_checked = 0;
    for (int matcher = 0; matcher < int'(status[19:16]); matcher++) begin
      value = (matcher % 2 == 1) ? '1 : '0;
      code = 8'h60 + 8'(matcher);
      for (int word = 0; word < 4; word++) begin
        reg_write(12'h100 + 12'(32 * matcher) + 12'(4 * word), value[32 * word +: 32]);
        reg_write(12'h110 + 12'(32 * matcher) + 12'(4 * word), 32'h0);
      end
      reg_write(level_address(0), {16'(WALK_HITS), code, 3'd0, 1'b1, 4'(matcher)});
      for (int bit_index = 0; bit_index < 128; bit_index++) begin
        walk_bit(matcher, bit_index, value[bit_index], code);
      end
      reg_write(12'h11C + 12'(32 * matcher), 32'h0);
    end
    $display("frlt_tb: %0d mask bits walked over %0d matchers", walks_checked, status[19:16]);
  endtask

  // Run: drops
  // Windows of the drops set, each read in the gap after its opening super-block and again in
  // the gap after its closing one. The first loss comes where the dropped super-block's read
  // would have started, and the next loss or read about a block (108 cycles) later, less the
  // record latency and the skew. ERRORS is polled from the delivery before the first loss until
  // the mismatch bit shows, and STATUS is read next, both before that next event.
  // The drop bit may follow the mismatch bit by a cycle, so it is judged there only when it
  // must stay clear. The lanes that lead a vote keep their blocks for one block more and may
  // overwrite them before the next vote, which loses the same number as an overflow, so
  // ERRORS[0] is not judged.
  function automatic longint set_block(input longint from, input logic [7:0] index);
    longint block;
    block = from;
    while (block % longint'(case_superblocks) != longint'(index)) begin
      block++;
    end
    return block;
  endfunction

  task automatic run_drops();
    logic [31:0] dropped;
    logic [31:0] dropped_after;
    logic [31:0] errors;
    logic [31:0] status;
    logic [143:0] line;
    longint opened;
    longint probe;
    longint closed;
    longint read_at;
    string label;
    int windows;
    int total;

    load_case("drops");
    set_skew(0, 2, 7);
    set_skew(1, 0, 22);
    set_skew(2, 9, 3);
    set_skew(3, 5, 30);
    power_on();
    bring_up(4'hF, 500.0, "drops lock");
    steady(2, "drops");

    read_at = -1;
    closed = last_block + 1;
    windows = 0;
    total = 0;
    for (int i = 7; i < 7 + info_count(); i++) begin
      line = info_rows[i];
      if (line[143:136] != 8'h31) begin
        continue;
      end
      opened = set_block(closed, line[7:0]);
      probe = set_block(opened, line[15:8]);
      closed = set_block(probe, line[23:16]);
      label = $sformatf("drops after super-block %0d", probe);

      if (opened != read_at) begin
        wait_delivered(opened, label);
        if (last_block != opened) begin
          fail($sformatf("%s: scenario timing, super-block %0d already delivered", label, last_block));
        end
        clear_errors();
        reg_read(CNT_DROPPED, dropped);
      end

      wait_delivered(probe, label);
      if (last_block != probe) begin
        fail($sformatf("%s: scenario timing, super-block %0d already delivered", label, last_block));
      end
      do begin
        reg_read(ERRORS, errors);
      end while (!errors[1] && $realtime < delivered_ns + 400.0);
      if (errors[3:1] != line[35:33] || (!line[36] && errors[4])) begin
        fail($sformatf("%s: ERRORS %h at the first loss, expected %h in bits 4 to 1", label, errors[4:0],
                       line[36:32]));
      end
      reg_expect(STATUS, {23'b0, line[40], 8'hFF}, 32'h1FF, {label, ": STATUS after the first loss"});

      wait_delivered(closed, label);
      reg_read(ERRORS, errors);
      reg_read(CNT_DROPPED, dropped_after);
      if (dropped_after - dropped != 32'(line[135:128])) begin
        fail($sformatf("%s: CNT_DROPPED rose by %0d, expected %0d", label, dropped_after - dropped, line[135:128]));
      end
      if (errors[4:1] != line[28:25]) begin
        fail($sformatf("%s: ERRORS %h, expected %h in bits 4 to 1", label, errors[4:0], line[28:24]));
      end
      $display("frlt_tb: %s: CNT_DROPPED +%0d, ERRORS %h", label, dropped_after - dropped, errors[4:0]);
      clear_errors();
      dropped = dropped_after;
      read_at = closed;
      windows++;
      total += int'(line[135:128]);
    end
    if (windows == 0 || total != counted_per_pass) begin
      fail($sformatf("drops set: %0d windows counting %0d, the pass counts %0d", windows, total, counted_per_pass));
    end

    check_pass_counters("drops");
    steady(2 * case_superblocks, "drops tail");
  endtask

  // Run: failed_heads
  // Two passes of the failed_heads set, read in the gaps after the set's last super-block. Lane 0's
  // failed block of 0xD1 must never go out, neither with 0xD1, whose lanes disagree, nor with a
  // later super-block, while lane 3's failed block of 0xD4 goes out with its own super-block.
  task automatic failed_head_passes(input string what);
    logic [31:0] corrected [2];
    logic [31:0] failed [2];
    logic [31:0] delivered [2];
    logic [31:0] dropped [2];
    logic [31:0] errors;
    longint block;
    longint first;
    bit seen;

    block = last_block + 1;
    while ((block % longint'(case_superblocks)) != longint'(case_superblocks - 1)) begin
      block++;
    end
    wait_delivered(block, what);
    clear_errors();
    read_counters(corrected[0], failed[0], delivered[0], dropped[0]);
    first = block + 1;
    block += 2 * longint'(case_superblocks);
    wait_delivered(block, what);
    read_counters(corrected[1], failed[1], delivered[1], dropped[1]);
    reg_read(ERRORS, errors);

    if (corrected[1] - corrected[0] != 2 * info_rows[4][31:0]) begin
      fail($sformatf("%s: CNT_CORRECTED rose by %0d over two passes, expected %0d", what, corrected[1] - corrected[0],
                     2 * info_rows[4][31:0]));
    end
    if (failed[1] - failed[0] != 2 * info_rows[5][31:0]) begin
      fail($sformatf("%s: CNT_FAILED rose by %0d over two passes, expected %0d", what, failed[1] - failed[0],
                     2 * info_rows[5][31:0]));
    end
    if (delivered[1] - delivered[0] < 32'(2 * case_superblocks - 4) ||
        delivered[1] - delivered[0] > 32'(2 * case_superblocks - 2)) begin
      fail($sformatf("%s: CNT_DELIVERED rose by %0d over two passes", what, delivered[1] - delivered[0]));
    end
    if (dropped[1] - dropped[0] < 32'd2) begin
      fail($sformatf("%s: CNT_DROPPED rose by %0d over two passes", what, dropped[1] - dropped[0]));
    end
    $display("frlt_tb: %s: CNT_DELIVERED +%0d, CNT_DROPPED +%0d, ERRORS %h over two passes", what,
             delivered[1] - delivered[0], dropped[1] - dropped[0], errors[4:0]);
    if (errors[4:1] != 4'b1101) begin
      fail($sformatf("%s: ERRORS %h, expected the mismatch, failed-record and drop bits alone in bits 4 to 1", what,
                     errors[4:0]));
    end

    // super-blocks with a failed lane that the set expects delivered
    for (int k = 0; k < case_superblocks; k++) begin
      if (!expect_rows[k * 62][132] || must_drop[k] || may_drop[k]) begin
        continue;
      end
      for (longint pass = first; pass < block; pass += longint'(case_superblocks)) begin
        seen = 1'b0;
        foreach (intact_blocks[i]) begin
          seen |= intact_blocks[i] == pass + longint'(k);
        end
        if (!seen) begin
          fail($sformatf("%s: super-block %0d, with a failed lane, not delivered intact with cap_err", what,
                         pass + longint'(k)));
        end
      end
    end
  endtask

  // Lane 0 30 characters late, its block n spoiled. Lane 1 is reset in the middle of its block n,
  // so n is cut, and lane 0 is reset once its block n is complete at the top, for 34 cycles and
  // extra_cycles more. Lane 0's failed block must not be read with whatever the others agree on.
  task automatic failed_head_behind_resets(input int extra_cycles, input string what);
    longint block;
    block = newest_block() + 2;
    spoil_first[0] = block;
    spoil_count[0] = 1;
    while (lane_block(1) < block || lane_position(1) < 20) begin
      @(posedge rclk[1]);
    end
    allow_gap();
    lane_rst_n[1] <= #0.2 1'b0;
    repeat (34) @(posedge rclk[1]);
    lane_rst_n[1] <= #0.2 1'b1;
    while (lane_block(0) < block + 1 || lane_position(0) < 50) begin
      @(posedge rclk[0]);
    end
    lane_rst_n[0] <= #0.2 1'b0;
    repeat (34 + extra_cycles) @(posedge rclk[0]);
    lane_rst_n[0] <= #0.2 1'b1;
    resets_applied += 2;
    enable_time = $realtime;
    wait_lock(4'hF, 2000.0, {what, ": relock"});
    steady(3, {what, ": traffic after the resets"});
    spoil_count[0] = 0;
  endtask

  // Lane 0 ahead of the others, cut in the middle of a block by a reset or a disable, and its
  // next twelve blocks spoiled. Once it has relocked, each of those failed blocks must go out
  // with its own super-block or not at all, never with the super-block before it.
  task automatic failed_heads_after_cut(input int lead, input bit by_reset, input string what);
    longint block;
    disable_lanes();
    set_skew(0, 0, 4);
    set_skew(1, lead, 9);
    set_skew(2, lead, 1);
    set_skew(3, lead, 15);
    bring_up(4'hF, 500.0, {what, ": lock"});
    steady(2, what);
    block = lane_block(0) + 1;
    while (lane_block(0) < block || lane_position(0) < 20) begin
      @(posedge rclk[0]);
    end
    spoil_first[0] = block + 1;
    spoil_count[0] = 12;
    allow_gap();
    if (by_reset) begin
      pulse_lane_reset(0);
    end else begin
      reg_write(CTRL, 32'hE);
      repeat (20) @(posedge core_clk);
      reg_write(CTRL, 32'hF);
    end
    while (lane_block(0) < block + 13) begin
      #10.0;
    end
    enable_time = $realtime;
    wait_lock(4'hF, 500.0, {what, ": lock once the failed blocks have passed"});
    steady(3, {what, ": traffic after the failed blocks"});
    spoil_count[0] = 0;
  endtask

  task automatic run_failed_heads();
    int lags [3] = '{58, 35, 12};
    int extra [4] = '{2, 90, 180, 266};

    // Mismatch next to a failed block, lane 0 late by each lag in turn
    load_case("failed_heads");
    set_skew(0, lags[0], 5);
    set_skew(1, 0, 7);
    set_skew(2, 0, 13);
    set_skew(3, 0, 2);
    power_on();
    foreach (lags[i]) begin
      if (i == 0) begin
        bring_up(4'hF, 500.0, "failed heads lock");
      end else begin
        allow_gap();
        reg_write(CTRL, 32'hE);
        repeat (20) @(posedge core_clk);
        set_skew(0, lags[i], 5);
        enable_lanes(4'hF);
        wait_lock(4'hF, 500.0, $sformatf("lock with lane 0 %0d characters late", lags[i]));
      end
      steady(2, "failed heads");
      failed_head_passes($sformatf("lane 0 %0d characters late", lags[i]));
    end

    // Failed block held across lane resets
    switch_case("clean");
    set_skew(0, 30, 5);
    set_skew(1, 0, 7);
    set_skew(2, 0, 13);
    set_skew(3, 0, 2);
    bring_up(4'hF, 500.0, "lock with lane 0 30 characters late");
    steady(2, "lane 0 30 characters late");
    foreach (extra[i]) begin
      failed_head_behind_resets(extra[i], $sformatf("failed block behind lane resets, lane 0 held %0d cycles more",
                                                    extra[i]));
    end

    // Failed blocks after a cut on a leading lane
    failed_heads_after_cut(58, 1'b1, "lane 0 58 characters ahead, reset");
    failed_heads_after_cut(54, 1'b0, "lane 0 54 characters ahead, disabled");
  endtask

  // Run: hunt
  // Symbol 0 of characters 8, 24, ... 120 invalid: eight invalid characters in any 64 words and none
  // in the marker's, under a run length of 7 and invalid limits of 9 to 16. The hunt counts invalid
  // characters over windows that restart at each marker sighting, so no window reaches the limit
  // and the first marker pair gives block lock, from a new bit offset each time.
  task automatic run_hunt();
    logic [31:0] status;
    int locks;
    load_case("clean");
    for (int lane = 0; lane < 4; lane++) begin
      hunt_pattern[lane] = 1'b1;
    end
    power_on();
    write_seeds();
    for (int limit = 9; limit <= 16; limit++) begin
      disable_lanes();
      for (int lane = 0; lane < 4; lane++) begin
        set_skew(lane, 3 * lane, (5 * limit + 9 * lane) % 36);
      end
      reg_write(LOCK_CFG, {8'h00, 8'(limit), 8'h04, 8'h07});
      enable_lanes(4'hF);
      locks = locks_checked;
      wait_lock(4'hF, 500.0, $sformatf("hunt under an invalid limit of %0d", limit));
      // Every block fails on the flagged-byte rule, so nothing need be delivered
      allow_gap();
      repeat (locks_checked > locks ? 6 : 0) begin
        #50.0;
        reg_read(STATUS, status);
        if (status[7:0] != 8'hFF) begin
          fail($sformatf("lock lost at eight invalid characters a block under a limit of %0d (STATUS %h)", limit,
                         status));
          break;
        end
      end
    end
    disable_lanes();
    for (int lane = 0; lane < 4; lane++) begin
      hunt_pattern[lane] = 1'b0;
    end
  endtask

  // Stopped lane clocks
  // A lane whose rclk was stopped through a core reset is reset itself once its clock runs. Until
  // then, and after it, the core must show the reset values: no lock on a disabled lane, and no
  // record, cut or drop from entries its elastic buffer held before the clock stopped.
  task automatic power_on_stopped(input int core_cycles = 64);
    rclk_run = 4'h0;
    lane_rst_n = 4'hF;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (core_cycles) @(posedge core_clk);
    core_rst_n <= #0.2 1'b1;
    pulse_hresetn();
    repeat (10) @(posedge hclk);
    for (int i = 0; i < 1024; i++) begin
      shadow[i] = '0;
    end
    check_wait_states = 1'b1;
  endtask

  // Lanes whose clocks are stopped get them back with their resets low, held for cycles edges
  task automatic release_lane_reset(input int lane, input int cycles);
    repeat (cycles) @(posedge rclk[lane]);
    lane_rst_n[lane] <= #0.2 1'b1;
  endtask

  task automatic restart_lanes(input logic [3:0] lanes, input int cycles);
    lane_rst_n = lane_rst_n & ~lanes;
    rclk_run = rclk_run | lanes;
    fork
      if (lanes[0]) release_lane_reset(0, cycles);
      if (lanes[1]) release_lane_reset(1, cycles);
      if (lanes[2]) release_lane_reset(2, cycles);
      if (lanes[3]) release_lane_reset(3, cycles);
    join
    resets_applied += $countones(lanes);
  endtask

  task automatic core_reset_cycles(input int cycles);
    @(posedge core_clk);
    core_rst_n <= #0.2 1'b0;
    repeat (cycles) @(posedge core_clk);
    core_rst_n <= #0.2 1'b1;
    resets_applied++;
    for (int i = 0; i < 1024; i++) begin
      shadow[i] = '0;
    end
    core_transfers = 0;
  endtask

  task automatic expect_quiet_counters(input string what);
    logic [31:0] errors;
    logic [31:0] corrected;
    logic [31:0] failed;
    logic [31:0] delivered;
    logic [31:0] dropped;
    reg_read(ERRORS, errors);
    read_counters(corrected, failed, delivered, dropped);
    if (errors != 32'h0 || corrected != 32'h0 || failed != 32'h0 || delivered != 32'h0 || dropped != 32'h0) begin
      fail($sformatf("%s: ERRORS %h, CNT_DELIVERED %0d, CNT_DROPPED %0d, CNT_CORRECTED %0d, CNT_FAILED %0d, %s",
                     what, errors, delivered, dropped, corrected, failed, "expected all 0"));
    end
  endtask

  // Run: stopped_status
  // STATUS, ERRORS and the counters after power-up with no lane clock running, and STATUS after
  // core resets taken with the clocks of locked lanes stopped. The run's plusargs ask the simulator
  // for random initial values, so a lane whose rclk side was never reset holds random lock levels.
  // The core reset disables every lane, and a disabled lane shows no lock.
  task automatic run_stopped_status();
    logic [3:0] stopped [4] = '{4'hF, 4'h2, 4'h9, 4'h4};
    power_on_stopped();
    reg_expect(STATUS, STATUS_RESET, 32'hFFFF_FFFF, "STATUS after power-up with the lane clocks stopped");
    #300.0;
    expect_quiet_counters("power-up with the lane clocks stopped");
    restart_lanes(4'hF, 40);
    reg_expect(STATUS, STATUS_RESET, 32'hFFFF_FFFF, "STATUS once the lane clocks run");
    #500.0;
    expect_quiet_counters("power-up once each lane has been reset");

    // Locked lanes, from a full reset with every clock running
    power_on();
    load_case("clean");
    set_skew(0, 4, 3);
    set_skew(1, 0, 21);
    set_skew(2, 11, 0);
    set_skew(3, 6, 30);
    foreach (stopped[i]) begin
      bring_up(4'hF, 500.0, "lock before the lane clocks stop");
      steady(1, "traffic before the lane clocks stop");
      allow_gap();
      wait_lane_position(i, 10 + 17 * i);
      rclk_run = ~stopped[i];
      #(100.0 + 100.0 * i);
      core_reset_cycles(64 + 20 * i);
      check_after_core_reset($realtime, $sformatf("core reset with lanes %b stopped", stopped[i]));
      reg_expect(STATUS, STATUS_RESET, 32'hFFFF_FFFF, $sformatf("STATUS after a core reset with lanes %b stopped",
                                                                stopped[i]));
      restart_lanes(stopped[i], 34);
      #200.0;
      reg_expect(STATUS, STATUS_RESET, 32'hFFFF_FFFF, $sformatf("STATUS once lanes %b run again", stopped[i]));
    end
    bring_up(4'hF, 500.0, "lock after the stopped clocks");
    steady(2, "traffic after the stopped clocks");
  endtask

  // A lane whose clock has just started is reset after lead of its edges, for cycles edges
  task automatic late_lane_reset(input int lane, input int lead, input int cycles);
    if (lead == 0) begin
      lane_rst_n[lane] = 1'b0;
    end else begin
      repeat (lead) @(posedge rclk[lane]);
      lane_rst_n[lane] <= #0.2 1'b0;
    end
    repeat (cycles) @(posedge rclk[lane]);
    lane_rst_n[lane] <= #0.2 1'b1;
    resets_applied++;
  endtask

  // Power-up with no lane clock running and no CTRL write, after which the clocks of lanes 0, 1
  // and 3 start two cycles before their resets fall, with the core reset long over. Those edges
  // are the first since power-up, so every rclk register of these lanes still holds its random
  // initial value, and nothing of it may reach the core: ERRORS, the counters and the capture
  // port stay at 0. Lane 2's clock stays stopped and its reset high, for the next phase.
  task automatic power_up_late_resets();
    power_on_stopped(158);
    #300.0;
    expect_quiet_counters("power-up with the lane clocks stopped");
    rclk_run = 4'b1011;
    fork
      late_lane_reset(0, 2, 40);
      late_lane_reset(1, 2, 40);
      late_lane_reset(3, 2, 40);
    join
    #500.0;
    reg_expect(STATUS, STATUS_RESET, 32'hFFFF_FFFF, "STATUS once lanes 0, 1 and 3 have been reset");
    expect_quiet_counters("power-up once lanes 0, 1 and 3 have been reset");
    if (last_valid_cycle != 0) begin
      fail($sformatf("cap_valid at core cycle %0d with every lane disabled", last_valid_cycle));
    end
  endtask

  // Lanes 0, 1 and 3 are reset together with the core while lane 2's clock, which has never run,
  // stays absent with its reset high, and the three lanes are enabled. After 2 to 10 super-blocks
  // lane 2's clock starts, and within three of its cycles its reset falls for 32 to 52 cycles.
  // Then all four lanes are enabled, and lane 2 must lock and align with the others, with every
  // super-block delivered. The choices follow the simulator's seed.
  task automatic late_lane_clock();
    int superblocks;
    int lead;
    int cycles;
    longint block;
    real lock_ns;
    logic [31:0] status;
    logic [31:0] corrected;
    logic [31:0] failed;
    logic [31:0] delivered;
    logic [31:0] dropped;
    superblocks = $urandom_range(10, 2);
    lead = $urandom_range(3, 0);
    cycles = $urandom_range(52, 32);
    $display("frlt_tb: lane 2's clock starts after %0d super-blocks, its reset after %0d edges for %0d",
             superblocks, lead, cycles);
    load_case("clean");
    set_skew(0, 2, 0);
    set_skew(1, 9, 11);
    set_skew(2, 0, 30);
    set_skew(3, 25, 4);

    rclk_run = 4'b1011;
    lane_rst_n = 4'b0100;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (80) @(posedge core_clk);
    lane_rst_n = 4'hF;
    @(posedge core_clk);
    core_rst_n <= #0.2 1'b1;
    @(posedge hclk);
    hresetn <= #0.2 1'b1;
    repeat (10) @(posedge hclk);
    for (int i = 0; i < 1024; i++) begin
      shadow[i] = '0;
    end

    // Three lanes
    bring_up(4'b1011, 500.0, "lanes 0, 1 and 3 with lane 2's clock absent");
    allow_gap();
    block = lane_block(0) + longint'(superblocks);
    while (lane_block(0) < block) begin
      @(posedge rclk[0]);
    end

    // Lane 2 joins
    rclk_run[2] = 1'b1;
    late_lane_reset(2, lead, cycles);
    enable_lanes(4'hF);
    wait_lock(4'hF, 500.0, "lane 2 after its clock started");

    // We bound the first delivery here rather than in steady, whose limit for a first super-block
    // lies past the watchdog.
    lock_ns = $realtime;
    while (last_block < free_before + 1 && $realtime - lock_ns < JOIN_NS) begin
      @(negedge core_clk);
    end
    if (last_block < free_before + 1) begin
      reg_read(STATUS, status);
      read_counters(corrected, failed, delivered, dropped);
      fail($sformatf("%s %0d not delivered %0.0f ns after lock: STATUS %h, CNT_DELIVERED %0d, CNT_DROPPED %0d",
                     "lane 2 after its clock started: super-block", free_before + 1, JOIN_NS, status, delivered,
                     dropped));
      return;
    end
    $display("frlt_tb: super-block %0d delivered %0.1f ns after lock", last_block, $realtime - lock_ns);
    reg_expect(STATUS, 32'h1FF, 32'h1FF, "STATUS after lane 2 joined");
    clear_errors();
    check_pass_counters("after lane 2 joined");
    reg_expect(ERRORS, 32'h0, 32'h1F, "ERRORS after lane 2 joined");
  endtask

  // Run: stopped_counters
  // Random initial values, as for stopped_status. First the power-up with lanes 0, 1 and 3 reset
  // after their first clock edges, then lane 2 joining late with its clock never run before. The
  // run's plusargs fix the simulator's seed, and with it the initial values and lane 2's timing;
  // we chose a seed at which release 1.2's elastic buffer fails both phases.
  // Then, in traffic, one lane's clock stops with its reset released, 100 to 400 ns before a core
  // reset of 64 to 128 cycles, and once the clock runs again the lane is reset for 34 cycles. The
  // stop points fall a few words after a block's word 0 on each lane, so that in some rounds the
  // stopped elastic buffer still holds that word 0. No lane sends a block meanwhile, so ERRORS and
  // every counter must read 0 throughout.
  task automatic run_stopped_counters();
    int positions [12] = '{9, 12, 15, 10, 13, 16, 11, 14, 9, 12, 15, 10};
    int lane;
    power_up_late_resets();
    late_lane_clock();

    // Lane clock stopped through a core reset
    power_on();
    load_case("clean");
    set_skew(0, 2, 0);
    set_skew(1, 9, 11);
    set_skew(2, 0, 30);
    set_skew(3, 25, 4);
    foreach (positions[i]) begin
      lane = i % 4;
      bring_up(4'hF, 500.0, "lock before the lane clock stops");
      steady(1, "traffic before the lane clock stops");
      wait_lane_position(lane, positions[i]);
      allow_gap();
      rclk_run[lane] = 1'b0;
      #(100.0 + 300.0 * real'(i) / 11.0);
      core_reset_cycles(64 + (64 * i) / 11);
      check_after_core_reset($realtime, $sformatf("core reset with lane %0d's clock stopped", lane));
      expect_quiet_counters($sformatf("core reset with lane %0d's clock stopped at word %0d", lane, positions[i]));
      restart_lanes(4'b1 << lane, 34);
      #300.0;
      expect_quiet_counters($sformatf("lane %0d reset after its clock stopped at word %0d", lane, positions[i]));
    end
    bring_up(4'hF, 500.0, "lock after the stopped clocks");
    steady(2, "traffic after the stopped clocks");
  endtask

  // Main
  initial begin
    string test;
    real period;
    failures = 0;
    finished = 1'b0;
    superblocks_checked = 0;
    words_checked = 0;
    error_superblocks = 0;
    cut_by_reset = 0;
    triggers_checked = 0;
    ahb_okay = 0;
    ahb_error = 0;
    locks_checked = 0;
    resets_applied = 0;
    worst_lock_ns = 0.0;
    random_state = 32'h9E37_79B9;
    rclk_run = 4'hF;
    case_superblocks = 6;
    case_words = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_tick[lane] = TICK_BASE;
      lane_delay[lane] = 0;
      garbage_left[lane] = 0;
      flip_first[lane] = NEVER;
      flip_count[lane] = 0;
      flip_bit[lane] = 0;
      false_marker[lane] = NEVER;
      lock_pattern[lane] = 1'b0;
      invalid_word[lane] = NEVER;
      invalid_symbol[lane] = 0;
      swapped_word[lane] = NEVER;
      spoil_first[lane] = NEVER;
      spoil_count[lane] = 0;
      hunt_pattern[lane] = 1'b0;
      lane_data[lane] = '0;
    end
    last_block = -1;
    free_before = NEVER;
    core_cycle = 0;
    last_valid_cycle = 0;
    core_reset_grace = 0;
    in_burst = 1'b0;
    burst_bad = 1'b0;
    burst_flagged = 1'b0;
    flagged_superblocks = 0;
    optional_open = 1'b0;
    optional_seen = 1'b0;
    optional_trigger = '0;
    races_fired = 0;
    races_missed = 0;
    burst_word = 0;
    burst_row = 0;
    burst_block = 0;
    idle_cycles = 0;
    delivered_count = 0;
    delivered_ns = 0.0;
    done_block = -1;
    done_index = 0;
    for (int i = 0; i < 4; i++) begin
      valid_history[i] = 1'b0;
      block_history[i] = 0;
      word_history[i] = 0;
    end
    data_phase = 1'b0;
    engine_start = 1'b0;
    engine_finished = 1'b0;
    engine_count = 0;
    engine_aligned = 1'b0;
    engine_aborted = 1'b0;
    hclk_rises = 0;
    hclk_falls = 0;
    hresetn_low_edges = 0;
    hresetn_seen = 1'b0;
    core_reset_edges = 0;
    core_transfers = 0;
    accepted_count = 0;
    check_wait_states = 1'b1;
    other_slave_busy = 1'b0;
    enable_time = 0.0;
    hold_resets();
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = WORD;
    hwdata = '0;
    test_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    trace_ahb = $test$plusargs("trace_ahb");
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if ($value$plusargs("period_ns=%f", period)) begin
      $display("frlt_tb: run %s (first clock %0.4f ns)", test, period);
    end else begin
      $display("frlt_tb: run %s", test);
    end
    case (test)
      "workload": run_workload();
      "lock": run_lock();
      "errors": run_errors();
      "skew": run_skew();
      "resets": run_resets();
      "ahb": run_ahb();
      "trigger": run_trigger();
      "drops": run_drops();
      "failed_heads": run_failed_heads();
      "hunt": run_hunt();
      "stopped_status": run_stopped_status();
      "stopped_counters": run_stopped_counters();
      default: fail({"unknown test ", test});
    endcase
    if (free_before != NEVER && oldest_block() - 4 > last_block) begin
      fail($sformatf("deliveries stopped after super-block %0d", last_block));
    end
    finish_run();
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
    finish_run();
  end

endmodule
