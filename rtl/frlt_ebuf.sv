// Elastic buffer from the lane clock into the core clock.
// Eight entries of flops are written in rclk and read in core_clk under 4-bit Gray pointers, and only the
// pointers pass through synchronizers. The buffer is reset as one unit, with each side's reset synchronized
// into the other domain and both pointers held at zero while either is active. A block that a lane reset
// cuts short, or that finds no room, is closed with one abort entry. After a core reset the write side is
// held in reset, and nothing is read, until rclk has run long enough to replace the power-up or stale
// values of every rclk register that the read side relies on.
module frlt_ebuf (
  input  logic        rclk,
  input  logic        rclk_rst_n,
  input  logic        lane_reset,
  input  logic        wr_write,
  input  logic        wr_first,
  input  logic        wr_abort,
  input  logic [31:0] wr_bytes,
  input  logic [3:0]  wr_ctl,
  input  logic [3:0]  wr_err,
  input  logic        core_clk,
  input  logic        core_reset,
  output logic        dec_valid,
  output logic [31:0] dec_data,
  output logic [3:0]  dec_ctl,
  output logic [3:0]  dec_err,
  output logic        dec_word0,
  output logic        dec_abort,
  input  logic        test_mode,
  input  logic        scan_en
);

  localparam int DEPTH = 8;
  localparam int ENTRY_BITS = 42;

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // Resets across the boundary

  localparam int HOLD_TRIPS = 8;

  logic write_hold;
  logic write_hold_rclk;
  logic lane_rst_n_core;
  logic wr_reset;
  logic rd_reset;

  frlt_sync #(.WIDTH(1)) u_write_hold_sync (
    .clk (rclk),
    .rst (1'b0),
    .d   (write_hold),
    .q   (write_hold_rclk)
  );

  // Taken from the pin rather than from the rclk synchronizer, so that the read side is already held
  // before the write pointer returns to zero.
  frlt_reset_sync u_lane_reset_sync (
    .clk         (core_clk),
    .rst_n_async (rclk_rst_n),
    .test_mode   (test_mode),
    .rst_n       (lane_rst_n_core)
  );

  assign wr_reset = lane_reset | write_hold_rclk;
  assign rd_reset = core_reset | ~lane_rst_n_core;

  // rclk may be stopped through a core reset, so afterwards every rclk register can still hold its
  // power-up or stale value: the synchronizer stages, the write pointer and entries, and the lane's
  // pipeline ahead of the buffer. The core side therefore holds the write side in reset from the core
  // reset on, and keeps the read side closed, until rclk has been seen to run. A probe bit makes round
  // trips through a two-flop synchronizer into rclk and one back; the core side inverts it at each
  // return. Stale stages can return at most the first trip, and each later trip needs an rclk edge that
  // moves the probe into the last rclk stage, after one that moved it into the first. HOLD_TRIPS trips
  // thus take at least 2 * HOLD_TRIPS - 3 rclk edges, the first within two core cycles before the reset
  // ended. By the second the hold is through its synchronizer, by the third the write side is reset,
  // and the rest replace the stages of a disabled lane's pipeline while the write pointer, at zero,
  // passes its synchronizer. This holds at any ratio of the two clocks.
  logic probe;
  logic probe_rclk;
  logic probe_echo;
  logic [3:0] hold_trips;
  logic write_ready;

  frlt_sync #(.WIDTH(1)) u_probe_sync (
    .clk (rclk),
    .rst (1'b0),
    .d   (probe),
    .q   (probe_rclk)
  );

  // Not cleared by the core reset, so that a stale echo holds an rclk value, which matches the probe
  // at most once.
  frlt_sync #(.WIDTH(1)) u_echo_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (probe_rclk),
    .q   (probe_echo)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      probe <= 1'b0;
      hold_trips <= '0;
      write_hold <= 1'b1;
    end else if (write_hold && probe_echo == probe) begin
      probe <= ~probe;
      hold_trips <= hold_trips + 4'd1;
      if (hold_trips == 4'(HOLD_TRIPS - 1)) begin
        write_hold <= 1'b0;
      end
    end
  end

  assign write_ready = !write_hold;

  // Write side

  logic [3:0] wr_bin;
  logic [3:0] wr_gray;
  logic [3:0] rd_gray;
  logic [3:0] rd_gray_rclk;
  logic full;
  logic write_open;
  logic abort_owed;
  logic incoming_word;
  logic incoming_abort;
  logic store;
  logic [ENTRY_BITS-1:0] entry_in;
  logic [DEPTH-1:0] entry_enable;
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;

  frlt_sync #(.WIDTH(4)) u_rd_gray_sync (
    .clk (rclk),
    .rst (wr_reset),
    .d   (rd_gray),
    .q   (rd_gray_rclk)
  );

  assign full = (wr_gray == {~rd_gray_rclk[3:2], rd_gray_rclk[1:0]});

  // A block is stored from its word 0 on, so a write side leaving reset in mid-block waits for the next one.
  assign incoming_word = wr_write && !wr_abort && (wr_first || write_open);
  assign incoming_abort = wr_abort && write_open;
  assign store = !full && (abort_owed || incoming_word || incoming_abort);

  always_comb begin
    if (abort_owed || incoming_abort) begin
      entry_in = {1'b1, 1'b0, 40'd0};
    end else begin
      entry_in = {1'b0, wr_first, wr_err, wr_ctl, wr_bytes};
    end
  end

  always_ff @(posedge rclk) begin
    if (wr_reset) begin
      wr_bin <= '0;
      wr_gray <= '0;
      write_open <= 1'b0;
      abort_owed <= 1'b0;
    end else begin
      if (store) begin
        wr_bin <= wr_bin + 4'd1;
        wr_gray <= to_gray(wr_bin + 4'd1);
      end
      if (abort_owed) begin
        abort_owed <= full;
        write_open <= 1'b0;
      end else if (incoming_abort) begin
        abort_owed <= full;
        write_open <= 1'b0;
      end else if (incoming_word && full) begin
        // No room, so the rest of the block is dropped and closed as soon as an entry frees up. A word 0
        // that finds no room only loses its own block, because the one before it is already complete.
        abort_owed <= write_open && !wr_first;
        write_open <= 1'b0;
      end else if (incoming_word && wr_first) begin
        write_open <= 1'b1;
      end
    end
  end

  // Entry registers

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_enable[i] = store && (wr_bin[2:0] == 3'(i));

    frlt_clock_gate u_entry_gate (
      .clk         (rclk),
      .enable      (entry_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [ENTRY_BITS-1:0] entry_reg;

    always_ff @(posedge entry_clk[i]) begin
      entry_reg <= entry_in;
    end

    assign entry[i] = entry_reg;
  end

  // Read side

  logic [3:0] rd_bin;
  logic [3:0] wr_gray_core;
  logic not_empty;
  logic read;
  logic block_open;
  logic abort_pending;
  logic [5:0] words_out;
  logic [ENTRY_BITS-1:0] entry_out;
  logic load_output;
  logic send_abort;

  frlt_sync #(.WIDTH(4)) u_wr_gray_sync (
    .clk (core_clk),
    .rst (rd_reset),
    .d   (wr_gray),
    .q   (wr_gray_core)
  );

  assign not_empty = (rd_gray != wr_gray_core);
  assign send_abort = !rd_reset && abort_pending;
  assign read = !rd_reset && write_ready && !abort_pending && not_empty;
  assign load_output = read || send_abort;
  assign entry_out = send_abort ? {1'b1, 1'b0, 40'd0} : entry[rd_bin[2:0]];

  always_ff @(posedge core_clk) begin
    if (rd_reset) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (read) begin
      rd_bin <= rd_bin + 4'd1;
      rd_gray <= to_gray(rd_bin + 4'd1);
    end
  end

  // A lane reset drops the entries of an open block; the core side closes that block with an abort
  // once both resets have ended, so every word 0 is followed by 63 words or by one abort.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      block_open <= 1'b0;
      abort_pending <= 1'b0;
      words_out <= '0;
    end else if (rd_reset) begin
      if (block_open) begin
        abort_pending <= 1'b1;
      end
      block_open <= 1'b0;
    end else if (load_output) begin
      if (send_abort) begin
        abort_pending <= 1'b0;
      end
      if (entry_out[41]) begin
        block_open <= 1'b0;
      end else if (entry_out[40]) begin
        block_open <= 1'b1;
        words_out <= 6'd1;
      end else begin
        words_out <= words_out + 6'd1;
        if (words_out == 6'd63) begin
          block_open <= 1'b0;
        end
      end
    end
  end

  // Output registers

  logic output_clk;

  frlt_clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (load_output),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    dec_data <= entry_out[31:0];
    dec_ctl <= entry_out[35:32];
    dec_err <= entry_out[39:36];
  end

  always_ff @(posedge core_clk) begin
    if (rd_reset) begin
      dec_valid <= 1'b0;
      dec_word0 <= 1'b0;
      dec_abort <= 1'b0;
    end else begin
      dec_valid <= load_output;
      dec_word0 <= load_output && entry_out[40];
      dec_abort <= load_output && entry_out[41];
    end
  end

endmodule
