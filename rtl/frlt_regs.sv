// Register file in the core clock domain. Requests come from the AHB-Lite slave
// by a toggle handshake: the address and data are held stable in hclk flops
// while the request toggle crosses, then the access runs in three core cycles
// (capture, decode, perform) and the acknowledge toggle returns with the
// response. Writes take effect at the end of the perform cycle.
module frlt_regs #(
  parameter int NUM_MATCHERS = 8
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           hresetn,

  // Request and response
  input  logic                           req_toggle,
  input  logic [11:2]                    req_address,
  input  logic                           req_write,
  input  logic [31:0]                    req_wdata,
  output logic                           ack_toggle,
  output logic [31:0]                    resp_rdata,
  output logic                           resp_error,
  output logic                           core_reset,

  // Lane configuration
  output logic [3:0]                     lane_enable,
  output logic [4:0]                     run_length,
  output logic [3:0]                     miss_limit,
  output logic [7:0]                     invalid_limit,
  output logic [3:0][15:0]               lane_seed,

  // Matchers and sequencer
  output logic [NUM_MATCHERS-1:0][127:0] match_value,
  output logic [NUM_MATCHERS-1:0][127:0] match_mask,
  output logic [7:0][31:0]               level_config,
  output logic                           arm_write,
  output logic                           arm_value,

  // Status and events
  input  logic [3:0]                     code_lock,
  input  logic [3:0]                     block_lock,
  input  logic [2:0]                     seq_level,
  input  logic                           seq_armed,
  input  logic                           seq_triggered,
  input  logic [3:0]                     overflow,
  input  logic                           mismatch,
  input  logic [3:0]                     abort_seen,
  input  logic [3:0]                     record_corrected,
  input  logic [3:0]                     record_failed,
  input  logic                           delivered,
  input  logic                           dropped,
  input  logic [2:0]                     drop_count
);

  // Register words, one-hot decoded
  localparam int ID            = 0;
  localparam int CTRL          = 1;
  localparam int LOCK_CFG      = 2;
  localparam int SEED01        = 3;
  localparam int SEED23        = 4;
  localparam int STATUS        = 5;
  localparam int ERRORS        = 6;
  localparam int CNT_DELIVERED = 7;
  localparam int CNT_DROPPED   = 8;
  localparam int CNT_CORRECTED = 9;
  localparam int CNT_FAILED    = 10;
  localparam int SEQ_CTRL      = 11;
  localparam int SEQ_STATUS    = 12;
  localparam int SEQ_LEVEL     = 13;
  localparam int MATCH         = 21;
  localparam int NUM_WORDS     = MATCH + 8 * NUM_MATCHERS;

  // Matcher m has value words 0 to 3 then mask words 0 to 3
  function automatic logic [11:0] word_address(int index);
    int m;
    int j;
    if (index <= ERRORS) begin
      return 12'(4 * index);
    end else if (index <= CNT_FAILED) begin
      return 12'(32 + 4 * (index - CNT_DELIVERED));
    end else if (index == SEQ_CTRL) begin
      return 12'h300;
    end else if (index == SEQ_STATUS) begin
      return 12'h304;
    end else if (index < MATCH) begin
      return 12'(832 + 4 * (index - SEQ_LEVEL));
    end
    m = (index - MATCH) / 8;
    j = (index - MATCH) % 8;
    return 12'(256 + 32 * m + 16 * (j / 4) + 4 * (j % 4));
  endfunction

  function automatic bit is_config(int index);
    return (index >= CTRL && index <= SEED23) || index >= SEQ_LEVEL;
  endfunction

  function automatic logic [31:0] field_mask(int index);
    if (index == CTRL) begin
      return 32'h0000000F;
    end else if (index == LOCK_CFG) begin
      return 32'h00FF0F1F;
    end
    return 32'hFFFFFFFF;
  endfunction

  function automatic logic [31:0] reset_value(int index);
    if (index == LOCK_CFG) begin
      return 32'h00100410;
    end else if (index == SEED01) begin
      return 32'hFFFEFFFF;
    end else if (index == SEED23) begin
      return 32'hFFFCFFFD;
    end
    return 32'h00000000;
  endfunction

  // Handshake
  logic hresetn_core;
  logic req_seen;
  logic link_reset;

  // core_reset leads the acknowledge clear by a cycle, and the functional SDC
  // bounds its path into hclk to 400 ps, so the slave always sees the core
  // enter reset before it can see the toggle change
  always_ff @(posedge clk) begin
    core_reset <= ~rst_n;
  end

  frlt_sync u_hresetn_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (hresetn),
    .q   (hresetn_core)
  );

  frlt_sync u_req_sync (
    .clk (clk),
    .rst (core_reset),
    .d   (req_toggle),
    .q   (req_seen)
  );

  assign link_reset = core_reset | ~hresetn_core;

  // Access stages: capture, decode, perform
  logic        capture;
  logic        decode;
  logic        perform;
  logic [11:2] cmd_address;
  logic        cmd_write;
  logic [31:0] cmd_wdata;

  assign capture = (req_seen != ack_toggle) & ~decode & ~perform & ~link_reset;

  always_ff @(posedge clk) begin
    if (!rst_n || link_reset) begin
      decode  <= 1'b0;
      perform <= 1'b0;
    end else begin
      decode  <= capture;
      perform <= decode;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      cmd_address <= req_address;
      cmd_write   <= req_write;
      cmd_wdata   <= req_wdata;
    end
  end

  logic [NUM_WORDS-1:0] select;

  always_ff @(posedge clk) begin
    if (decode) begin
      for (int i = 0; i < NUM_WORDS; i++) begin
        select[i] <= {cmd_address, 2'b00} == word_address(i);
      end
    end
  end

  logic [NUM_WORDS-1:0] write_strobe;

  assign write_strobe = (perform & cmd_write) ? select : '0;

  // Configuration registers, one clock gate each
  logic [NUM_WORDS-1:0][31:0] word_value;

  for (genvar i = 0; i < NUM_WORDS; i++) begin : g_config
    if (is_config(i)) begin : g_stored
      logic        word_clk;
      logic [31:0] stored;

      frlt_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (write_strobe[i] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (!rst_n) begin
          stored <= reset_value(i);
        end else begin
          stored <= cmd_wdata & field_mask(i);
        end
      end

      assign word_value[i] = stored;
    end
  end

  assign lane_enable   = word_value[CTRL][3:0];
  assign run_length    = word_value[LOCK_CFG][4:0];
  assign miss_limit    = word_value[LOCK_CFG][11:8];
  assign invalid_limit = word_value[LOCK_CFG][23:16];
  assign lane_seed[0]  = word_value[SEED01][15:0];
  assign lane_seed[1]  = word_value[SEED01][31:16];
  assign lane_seed[2]  = word_value[SEED23][15:0];
  assign lane_seed[3]  = word_value[SEED23][31:16];

  for (genvar l = 0; l < 8; l++) begin : g_level
    assign level_config[l] = word_value[SEQ_LEVEL + l];
  end

  for (genvar m = 0; m < NUM_MATCHERS; m++) begin : g_match
    for (genvar j = 0; j < 4; j++) begin : g_word
      assign match_value[m][32*j +: 32] = word_value[MATCH + 8*m + j];
      assign match_mask[m][32*j +: 32]  = word_value[MATCH + 8*m + 4 + j];
    end
  end

  assign arm_write = write_strobe[SEQ_CTRL];
  assign arm_value = cmd_wdata[0];

  // Sticky errors, write 1 to clear. An event in the clearing cycle wins.
  logic [4:0] errors;
  logic [4:0] error_event;

  assign error_event = {dropped, |record_failed, |abort_seen, mismatch, |overflow};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= '0;
    end else if (write_strobe[ERRORS]) begin
      errors <= (errors & ~cmd_wdata[4:0]) | error_event;
    end else begin
      errors <= errors | error_event;
    end
  end

  // Deskew aligned: a super-block delivered and none dropped since
  logic aligned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
    end else if (delivered) begin
      aligned <= 1'b1;
    end else if (dropped) begin
      aligned <= 1'b0;
    end
  end

  // Counters. Events are registered first, and the adder is built from a
  // 3-bit add and a prefix incrementer because a ripple carry over 32 bits
  // does not fit in a core cycle.
  function automatic logic [31:0] add_small(logic [31:0] value, logic [2:0] amount);
    logic [3:0]  low;
    logic [28:0] high;
    low  = {1'b0, value[2:0]} + {1'b0, amount};
    high = value[31:3];
    for (int i = 0; i < 29; i++) begin
      high[i] = value[i + 3] ^ (low[3] & (&(value[31:3] | ~29'((29'd1 << i) - 29'd1))));
    end
    return {high, low[2:0]};
  endfunction

  logic        delivered_q;
  logic [2:0]  drop_count_q;
  logic [2:0]  corrected_q;
  logic [2:0]  failed_q;
  logic [31:0] count_delivered;
  logic [31:0] count_dropped;
  logic [31:0] count_corrected;
  logic [31:0] count_failed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivered_q  <= 1'b0;
      drop_count_q <= '0;
      corrected_q  <= '0;
      failed_q     <= '0;
    end else begin
      delivered_q  <= delivered;
      drop_count_q <= drop_count;
      corrected_q  <= 3'($countones(record_corrected));
      failed_q     <= 3'($countones(record_failed));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_delivered <= '0;
      count_dropped   <= '0;
      count_corrected <= '0;
      count_failed    <= '0;
    end else begin
      count_delivered <= add_small(count_delivered, {2'd0, delivered_q});
      count_dropped   <= add_small(count_dropped, drop_count_q);
      count_corrected <= add_small(count_corrected, corrected_q);
      count_failed    <= add_small(count_failed, failed_q);
    end
  end

  // Read-only words
  localparam logic [3:0] MATCHER_COUNT = 4'(NUM_MATCHERS);

  assign word_value[ID]            = 32'h46524C54;
  assign word_value[STATUS]        = {12'd0, MATCHER_COUNT, 7'd0, aligned, block_lock, code_lock};
  assign word_value[ERRORS]        = {27'd0, errors};
  assign word_value[CNT_DELIVERED] = count_delivered;
  assign word_value[CNT_DROPPED]   = count_dropped;
  assign word_value[CNT_CORRECTED] = count_corrected;
  assign word_value[CNT_FAILED]    = count_failed;
  assign word_value[SEQ_CTRL]      = {31'd0, seq_armed};
  assign word_value[SEQ_STATUS]    = {22'd0, seq_triggered, seq_armed, 5'd0, seq_level};

  // Read data and response
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    for (int i = 0; i < NUM_WORDS; i++) begin
      read_value = read_value | (select[i] ? word_value[i] : 32'd0);
    end
  end

  // The response changes with the acknowledge toggle. The slave takes it two
  // hclk edges after the toggle has passed its synchronizer, so it is settled.
  always_ff @(posedge clk) begin
    if (perform) begin
      resp_rdata <= read_value;
      resp_error <= ~|select;
    end
  end

  always_ff @(posedge clk) begin
    if (link_reset) begin
      ack_toggle <= 1'b0;
    end else if (perform) begin
      ack_toggle <= ~ack_toggle;
    end
  end

endmodule
