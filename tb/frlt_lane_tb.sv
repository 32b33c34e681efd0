`timescale 1ns/1ps

// Testbench of the lane partition frlt_lane at its own ports, one run per +test=NAME
module frlt_lane_tb;

  localparam int MAX_BLOCKS = 16;
  localparam longint RECORD_CYCLES = 48;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int POWER_UP_RESET_CYCLES = 160;
  localparam real BLOCK_NS = 96.0;
  localparam real LOCK_NS = 500.0;
  localparam real WATCHDOG_NS = 40000.0;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // Clocks: rclk stays low while rclk_run is 0 and restarts on its own grid
  logic rclk = 1'b0;
  bit   rclk_run = 1'b1;
  logic core_clk = 1'b0;
  real  core_high_ns = 0.445;
  real  core_low_ns = 0.444;

  initial begin
    #0.05;
    forever begin
      #0.75;
      rclk = rclk_run ? ~rclk : 1'b0;
    end
  end

  initial begin
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  task automatic set_core_period(input real period_ns);
    core_high_ns = period_ns / 2.0;
    core_low_ns = period_ns - core_high_ns;
  endtask

  // Design under test
  logic        rclk_rst_n;
  logic [35:0] rx_data = '0;
  logic        core_rst_n;
  logic        dec_valid;
  logic [31:0] dec_data;
  logic [3:0]  dec_ctl;
  logic [3:0]  dec_err;
  logic        dec_word0;
  logic        dec_abort;
  logic        fix_valid;
  logic [3:0]  fix_tag;
  logic [1:0]  fix_count;
  logic        fix_fail;
  logic [7:0]  fix_pos0;
  logic [7:0]  fix_val0;
  logic [7:0]  fix_pos1;
  logic [7:0]  fix_val1;
  logic        cfg_enable;
  logic [4:0]  cfg_run_length = 5'd16;
  logic [3:0]  cfg_miss_limit = 4'd4;
  logic [7:0]  cfg_invalid_limit = 8'd16;
  logic [15:0] cfg_seed;
  logic        stat_code_lock;
  logic        stat_block_lock;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  frlt_lane dut (.*);

  // Run end
  longint cycle;
  string  waiting_for = "start";

  task automatic fail(input string reason);
    $display("frlt_lane_tb: stopped at %0.3f ns, core cycle %0d", $realtime, cycle);
    $display("BENCH FAIL: %s", reason);
    $fatal(1);
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail({"watchdog while waiting for ", waiting_for});
  end

  // Traffic set, lane 0
  logic [35:0]  lane_words [MAX_BLOCKS * 64];
  logic [135:0] expect_rows [MAX_BLOCKS * 62];
  logic [143:0] info_rows [7];
  int           set_blocks;

  task automatic load_set(input string name);
    $readmemh({"tests/cases/", name, "/lane0.hex"}, lane_words);
    $readmemh({"tests/cases/", name, "/expect.hex"}, expect_rows);
    $readmemh({"tests/cases/", name, "/info.hex"}, info_rows);
    set_blocks = int'(info_rows[0][31:0]);
    if (set_blocks < 2 || set_blocks > MAX_BLOCKS) begin
      fail($sformatf("traffic set %s has %0d blocks", name, set_blocks));
    end
    cfg_seed = info_rows[2][15:0];
  endtask

  // Lane words, late by bit_delay bits and driven 0.6 ns after each rclk edge
  int     bit_delay = 23;
  longint rx_tick = 1000;
  longint swap_word = NEVER;
  int     swap_set_block = -1;
  int     swap_position = -1;

  function automatic logic [35:0] line_word(input longint index);
    logic [35:0] word;
    word = lane_words[int'(index % longint'(set_blocks * 64))];
    if (index == swap_word) begin
      word[17:0] = {word[8:0], word[17:9]};
    end
    return word;
  endfunction

  function automatic longint line_index();
    return (rx_tick * 36 - longint'(bit_delay)) / 36;
  endfunction

  always @(posedge rclk) begin
    longint first_bit;
    logic [71:0] pair;
    rx_tick++;
    first_bit = rx_tick * 36 - longint'(bit_delay);
    pair = {line_word(first_bit / 36 + 1), line_word(first_bit / 36)};
    rx_data <= #0.6 pair[int'(first_bit % 36) +: 36];
  end

  // Swapping the two symbols of slot 0 in one word of a block gives two byte errors
  task automatic inject_two_errors(input longint block);
    logic [35:0] word;
    for (int position = 30; position < 62; position++) begin
      word = line_word(block * 64 + longint'(position));
      if (word[8:0] != word[17:9]) begin
        swap_word = block * 64 + longint'(position);
        swap_set_block = int'(block % longint'(set_blocks));
        swap_position = position;
        return;
      end
    end
    fail("no word with two different symbols in slot 0");
  endtask

  // Scoreboard
  typedef struct packed {
    logic [3:0]  tag;
    logic        cut;
    logic [63:0] ended;
    logic [1:0]  count;
    logic [7:0]  pos0;
    logic [7:0]  val0;
    logic [7:0]  pos1;
    logic [7:0]  val1;
  } block_t;

  block_t pending [$];
  block_t current;
  bit     block_open;
  int     entry_index;
  int     entry_kind;
  int     set_block;
  int     block_total;
  longint last_record;
  longint last_entry = 0;
  bit     quiet;
  bit     rst_seen [2] = '{1'b1, 1'b1};
  longint reset_fell;

  // Set here, since some runs start every variable at a random value
  int opened = 0;
  int complete = 0;
  int cut = 0;
  int clean_records = 0;
  int corrected_records = 0;
  int failed_records = 0;
  int waited_max = 0;
  int waited_runs = 0;

  bit   trace;
  event entry_seen;
  event record_seen;
  event errored_block_done;

  task automatic clear_scoreboard();
    pending.delete();
    block_open = 1'b0;
    block_total = 0;
    last_record = 0;
    quiet = 1'b1;
  endtask

  function automatic string kind(input bit was_cut);
    return was_cut ? "cut" : "complete";
  endfunction

  function automatic longint due_from(input block_t block);
    if (block.cut && longint'(block.ended) < last_record) begin
      return last_record;
    end
    return longint'(block.ended);
  endfunction

  task automatic close_block(input bit was_cut);
    current.cut = was_cut;
    current.ended = 64'(cycle);
    if (was_cut) begin
      current.count = 2'd3;
      {current.pos0, current.val0, current.pos1, current.val1} = '0;
      cut++;
    end else begin
      if (set_block < 0) begin
        fail($sformatf("block tag %0d matches no block of the traffic set", current.tag));
      end
      complete++;
    end
    pending.push_back(current);
    block_open = 1'b0;
  endtask

  task automatic take_entry();
    logic [31:0] expected;
    logic [7:0] byte_value;
    if (quiet) begin
      fail("decoded entry while the lane is reset or disabled");
    end
    last_entry = cycle;
    if (trace && (dec_word0 || dec_abort)) begin
      $display("%0d: %s tag %0d after %0d entries", cycle, dec_word0 ? "word 0" : "abort",
               dec_word0 ? block_total % 16 : int'(current.tag), entry_index);
    end
    if (dec_word0 && dec_abort) begin
      fail("entry with both dec_word0 and dec_abort");
    end

    if (dec_word0) begin
      if (block_open) begin
        fail($sformatf("dec_word0 after %0d data entries of block tag %0d", entry_index, current.tag));
      end
      if (dec_ctl != 4'b0001 || dec_err != 4'b0000) begin
        fail($sformatf("word 0 flags ctl %b err %b, expected the marker alone", dec_ctl, dec_err));
      end
      current = '0;
      current.tag = 4'(block_total);
      block_total++;
      opened++;
      block_open = 1'b1;
      entry_index = 0;
      set_block = -1;
    end else if (dec_abort) begin
      if (!block_open) begin
        fail("dec_abort with no block open");
      end
      close_block(1'b1);
    end else begin
      if (!block_open) begin
        fail("data entry with no block open");
      end
      entry_index++;
      if (dec_ctl != 4'b0000 || dec_err != 4'b0000) begin
        fail($sformatf("word %0d flags ctl %b err %b on clean traffic", entry_index, dec_ctl, dec_err));
      end
      if (entry_index == 1) begin
        for (int block = 0; block < set_blocks && set_block < 0; block++) begin
          if (expect_rows[block * 62][31:0] == dec_data) begin
            set_block = block;
          end
        end
      end

      // Payload against the traffic set
      if (entry_index <= 62 && set_block >= 0) begin
        expected = expect_rows[set_block * 62 + entry_index - 1][31:0];
        for (int k = 0; k < 4; k++) begin
          byte_value = dec_data[8 * k +: 8] ^ expected[8 * k +: 8];
          if (byte_value != 8'h00) begin
            if (set_block != swap_set_block || entry_index != swap_position || current.count == 2'd2) begin
              fail($sformatf("byte %0d of block tag %0d differs from the traffic set", 4 * entry_index + k, current.tag));
            end
            if (current.count == 2'd0) begin
              current.pos0 = 8'(4 * entry_index + k);
              current.val0 = byte_value;
            end else begin
              current.pos1 = 8'(4 * entry_index + k);
              current.val1 = byte_value;
            end
            current.count++;
          end
        end
      end
      if (entry_index == 63) begin
        close_block(1'b0);
        if (current.count != 2'd0) begin
          -> errored_block_done;
        end
      end
    end
    entry_kind = dec_abort ? -1 : dec_word0 ? 0 : entry_index;
    -> entry_seen;
  endtask

  task automatic take_record();
    block_t head;
    bit match;
    int waited;
    if (pending.size() == 0) begin
      fail($sformatf("record with tag %0d and no ended block waiting for one", fix_tag));
    end
    head = pending.pop_front();
    if (cycle - due_from(head) > RECORD_CYCLES) begin
      fail($sformatf("record of block tag %0d came %0d cycles late", head.tag, cycle - due_from(head) - RECORD_CYCLES));
    end
    if (fix_tag != head.tag) begin
      fail($sformatf("record with tag %0d, expected %0d (%0d blocks owed a record, the first %s)", fix_tag, head.tag,
                     pending.size() + 1, kind(head.cut)));
    end
    if (head.cut) begin
      if (!fix_fail || fix_count != 2'd3 || {fix_pos0, fix_val0, fix_pos1, fix_val1} != '0) begin
        fail($sformatf("cut block tag %0d got record fail %b count %0d pos %0d/%0d val %h/%h", head.tag,
                       fix_fail, fix_count, fix_pos0, fix_pos1, fix_val0, fix_val1));
      end
      failed_records++;
    end else begin
      match = fix_count == head.count && !fix_fail;
      case (head.count)
        2'd0: match &= {fix_pos0, fix_val0, fix_pos1, fix_val1} == '0;
        2'd1: match &= {fix_pos0, fix_val0, fix_pos1, fix_val1} == {head.pos0, head.val0, 16'h0};
        default: match &= {fix_pos0, fix_val0, fix_pos1, fix_val1} == {head.pos0, head.val0, head.pos1, head.val1} ||
                           {fix_pos0, fix_val0, fix_pos1, fix_val1} == {head.pos1, head.val1, head.pos0, head.val0};
      endcase
      if (!match) begin
        fail($sformatf("block tag %0d got record fail %b count %0d pos %0d/%0d val %h/%h, expected count %0d pos %0d/%0d val %h/%h",
                       head.tag, fix_fail, fix_count, fix_pos0, fix_pos1, fix_val0, fix_val1,
                       head.count, head.pos0, head.pos1, head.val0, head.val1));
      end
      if (head.count == 2'd0) begin
        clean_records++;
      end else begin
        corrected_records++;
      end

      // Cut blocks that ended while this record was in progress
      waited = 0;
      while (waited < pending.size() && pending[waited].cut) begin
        waited++;
      end
      if (waited > waited_max) begin
        waited_max = waited;
      end
      if (waited >= 2) begin
        waited_runs++;
      end
    end
    if (trace) begin
      $display("%0d: record tag %0d fail %b count %0d pos %0d/%0d", cycle, fix_tag, fix_fail, fix_count, fix_pos0, fix_pos1);
    end
    last_record = cycle;
    -> record_seen;
  endtask

  // core_rst_n seen low at edge k is taken by the partition's edge register at k and by its
  // core flops at k + 1, so the outputs seen at edge k + 2 and later are those of a core in reset.
  always @(posedge core_clk) begin
    bit held;
    cycle++;
    if (!core_rst_n && rst_seen[0]) begin
      reset_fell = cycle;
    end
    held = !rst_seen[1];
    rst_seen[1] = rst_seen[0];
    rst_seen[0] = core_rst_n;
    // At edges 1 and 2 of the power-up reset the outputs still hold their initial values, which
    // are random in the runs that ask for it.
    if (cycle < 3) begin
      clear_scoreboard();
    end else if (held) begin
      if (dec_valid || fix_valid) begin
        fail($sformatf("dec_valid %b fix_valid %b seen at edge %0d of a core reset, low from edge 3 (edge 1 takes core_rst_n low)",
                       dec_valid, fix_valid, cycle - reset_fell + 1));
      end
      clear_scoreboard();
    end else begin
      if (quiet && (dec_valid || dec_word0 || dec_abort || fix_valid)) begin
        fail($sformatf("dec_valid %b dec_word0 %b dec_abort %b fix_valid %b while the lane is reset or disabled",
                       dec_valid, dec_word0, dec_abort, fix_valid));
      end
      if (fix_valid) begin
        take_record();
      end
      if (dec_valid) begin
        take_entry();
      end
      if (pending.size() > 0 && cycle - due_from(pending[0]) > RECORD_CYCLES) begin
        fail($sformatf("no record for block tag %0d (cut %b) within %0d cycles", pending[0].tag, pending[0].cut,
                       RECORD_CYCLES));
      end
    end
  end

  // Sequences

  task automatic power_on();
    rclk_rst_n = 1'b0;
    core_rst_n = 1'b0;
    cfg_enable = 1'b0;
    repeat (80) @(posedge core_clk);
    @(posedge rclk);
    rclk_rst_n <= #0.2 1'b1;
    repeat (4) @(posedge core_clk);
    core_rst_n <= #0.2 1'b1;
    repeat (10) @(posedge core_clk);
  endtask

  task automatic enable_lane(input string what);
    real started;
    if (stat_block_lock) begin
      fail({what, ": stat_block_lock high while the lane is disabled"});
    end
    waiting_for = {what, ": block lock"};
    @(posedge core_clk);
    cfg_enable <= #0.2 1'b1;
    quiet = 1'b0;
    started = $realtime;
    while (!stat_block_lock) begin
      @(posedge core_clk);
      if ($realtime - started > LOCK_NS) begin
        fail($sformatf("%s: no block lock %0.0f ns after enable", what, LOCK_NS));
      end
    end
    $display("frlt_lane_tb: %s: block lock %0.1f ns after enable", what, $realtime - started);
  endtask

  task automatic wait_records(input int count, input string what);
    int target;
    target = clean_records + corrected_records + count;
    waiting_for = what;
    while (clean_records + corrected_records < target) begin
      @(record_seen);
    end
  endtask

  task automatic wait_entry(input int index);
    waiting_for = $sformatf("entry %0d of a block", index);
    do begin
      @(entry_seen);
    end while (entry_kind != index);
  endtask

  // A disabled lane closes its open block with one abort, and every block has its record
  task automatic close_run();
    @(posedge core_clk);
    cfg_enable <= #0.2 1'b0;
    repeat (200) @(posedge core_clk);
    if (block_open) begin
      fail($sformatf("block tag %0d still open 200 cycles after the lane was disabled", current.tag));
    end
    if (pending.size() != 0) begin
      fail($sformatf("%0d blocks without a record at the end, first tag %0d", pending.size(), pending[0].tag));
    end
    if (cycle - last_entry < 100) begin
      fail("decoded entries still coming 100 cycles after the lane was disabled");
    end
  endtask

  // Records
  // Block n carries two byte errors, so its record takes the solver's full time. The core clock
  // then slows to 20 ns, below the lane rate, and the full elastic buffer cuts the next blocks
  // while that record is still in progress. The slow clock lasts until the second block start on
  // the line, to keep the cuts within the three that can wait.
  task automatic run_records();
    longint block;
    int cuts_before;
    int opened_before;
    load_set("clean");
    power_on();
    enable_lane("bring-up");
    wait_records(6, "clean records after bring-up");

    inject_two_errors(line_index() / 64 + 2);
    wait_records(4, "the two-error record");
    if (corrected_records != 1) begin
      fail($sformatf("%0d corrected records, expected 1", corrected_records));
    end
    wait_records(2, "clean records before the overrun");

    block = line_index() / 64 + 2;
    inject_two_errors(block);
    waiting_for = "word 63 of block n";
    @(errored_block_done);
    repeat (2) @(posedge core_clk);
    cuts_before = cut;
    opened_before = opened;
    set_core_period(20.0);
    block = line_index() / 64;
    waiting_for = "the overrun";
    while (line_index() < (block + 2) * 64 + 20) begin
      @(posedge rclk);
    end
    set_core_period(0.8889);
    wait_records(6, "clean records after the overrun");
    $display("frlt_lane_tb: overrun: %0d blocks opened, %0d cut, at most %0d failed records waited behind one record",
             opened - opened_before, cut - cuts_before, waited_max);
    if (cut - cuts_before < 2 || waited_runs == 0) begin
      fail($sformatf("overrun cut %0d blocks and %0d waited behind one record, expected 2 or more",
                     cut - cuts_before, waited_max));
    end
    close_run();
  endtask

  // Core reset
  // Each reset is held for the minimum length, at its own point of a block or of a record in
  // progress. A core reset also clears the top's configuration, which disables the lane, so the
  // bench drops cfg_enable with it and enables the lane again afterwards.
  task automatic core_reset_at(input int entry, input int delay, input bit two_errors);
    string what;
    if (two_errors) begin
      inject_two_errors(line_index() / 64 + 2);
      waiting_for = "word 63 of a block with two errors";
      @(errored_block_done);
      what = $sformatf("%0d cycles after word 63 of a block with two errors", delay);
    end else begin
      wait_entry(entry);
      what = $sformatf("%0d cycles after word %0d", delay, entry);
    end
    repeat (delay) @(posedge core_clk);
    core_rst_n <= #0.2 1'b0;
    cfg_enable <= #0.2 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= #0.2 1'b1;
    repeat (20) @(posedge core_clk);
    $display("frlt_lane_tb: core reset %s", what);
    enable_lane({"after the core reset ", what});
    wait_records(3, {"clean records after the core reset ", what});
  endtask

  task automatic run_core_reset();
    load_set("clean");
    power_on();
    enable_lane("bring-up");
    wait_records(3, "clean records after bring-up");
    core_reset_at(0, 0, 1'b0);
    core_reset_at(17, 0, 1'b0);
    core_reset_at(40, 0, 1'b0);
    core_reset_at(62, 0, 1'b0);
    core_reset_at(63, 3, 1'b0);
    core_reset_at(63, 12, 1'b1);
    core_reset_at(63, 30, 1'b1);
    core_reset_at(63, 38, 1'b1);
    close_run();
  endtask

  // Stopped clock at power-up
  // With rclk stopped and rclk_rst_n high through the core reset, every rclk register still holds
  // its power-up value when the clock starts: the synchronizer stages, the buffer's write side and
  // the pipeline ahead of it. The lane reset falls only after lead edges, so those values have
  // some cycles to reach the read side.
  task automatic power_on_stopped();
    rclk_run = 1'b0;
    rclk_rst_n = 1'b1;
    core_rst_n = 1'b0;
    cfg_enable = 1'b0;
    repeat (POWER_UP_RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= #0.2 1'b1;
  endtask

  task automatic start_clock(input int lead, input int cycles);
    rclk_run = 1'b1;
    if (lead == 0) begin
      rclk_rst_n = 1'b0;
    end else begin
      repeat (lead) @(posedge rclk);
      rclk_rst_n <= #0.2 1'b0;
    end
    repeat (cycles) @(posedge rclk);
    rclk_rst_n <= #0.2 1'b1;
  endtask

  // Stopped power-up
  // The lane is never enabled, so no output may rise from the end of the core reset to the end of
  // the run, through the clock start and the lane reset of 40 cycles two cycles later.
  task automatic run_stopped_power_up();
    cfg_seed = '0;
    power_on_stopped();
    waiting_for = "the lane clock start";
    #300.0;
    start_clock(2, 40);
    waiting_for = "the end of the run";
    #500.0;
  endtask

  // Late clock
  // The clock starts 2 to 10 blocks after the core reset, and the lane reset falls within three of
  // its cycles and lasts 32 to 52. The lane, then enabled, must lock and deliver its blocks and
  // records as in the records run. The choices follow the simulator's seed.
  task automatic run_late_clock();
    int blocks;
    int lead;
    int cycles;
    blocks = $urandom_range(10, 2);
    lead = $urandom_range(3, 0);
    cycles = $urandom_range(52, 32);
    $display("frlt_lane_tb: clock starts %0d blocks after the core reset, lane reset after %0d edges for %0d",
             blocks, lead, cycles);
    load_set("clean");
    power_on_stopped();
    waiting_for = "the lane clock start";
    #(BLOCK_NS * blocks);
    start_clock(lead, cycles);
    repeat (10) @(posedge core_clk);
    enable_lane("after the late clock");
    wait_records(6, "clean records after the late clock");
    close_run();
  endtask

  // Main
  initial begin
    string test;
    cycle = 0;
    clear_scoreboard();
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test)) begin
      test = "records";
    end
    $display("frlt_lane_tb: run %s", test);
    case (test)
      "records": run_records();
      "core_reset": run_core_reset();
      "stopped_power_up": run_stopped_power_up();
      "late_clock": run_late_clock();
      default: fail({"unknown test ", test});
    endcase
    $display("frlt_lane_tb: %0d blocks opened, %0d complete, %0d cut; records %0d clean, %0d corrected, %0d failed",
             opened, complete, cut, clean_records, corrected_records, failed_records);
    $display("frlt_lane_tb: at most %0d failed records waited behind one record", waited_max);
    $display("BENCH PASS");
    $finish;
  end

endmodule
