// Lane partition: lock, decode and descramble in rclk, elastic buffer, RS(255,251) decoding in core_clk
module frlt_lane (
  input  logic        rclk,
  input  logic        rclk_rst_n,
  input  logic [35:0] rx_data,

  input  logic        core_clk,
  input  logic        core_rst_n,

  output logic        dec_valid,
  output logic [31:0] dec_data,
  output logic [3:0]  dec_ctl,
  output logic [3:0]  dec_err,
  output logic        dec_word0,
  output logic        dec_abort,

  output logic        fix_valid,
  output logic [3:0]  fix_tag,
  output logic [1:0]  fix_count,
  output logic        fix_fail,
  output logic [7:0]  fix_pos0,
  output logic [7:0]  fix_val0,
  output logic [7:0]  fix_pos1,
  output logic [7:0]  fix_val1,

  input  logic        cfg_enable,
  input  logic [4:0]  cfg_run_length,
  input  logic [3:0]  cfg_miss_limit,
  input  logic [7:0]  cfg_invalid_limit,
  input  logic [15:0] cfg_seed,

  output logic        stat_code_lock,
  output logic        stat_block_lock,

  input  logic        test_mode,
  input  logic        scan_en,
  // Chains are stitched by the flow after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  assign scan_out = 4'b0;

  // Core-side edge registers

  logic core_rst_q;
  logic core_reset;
  logic cfg_enable_q;
  logic [4:0] cfg_run_length_q;
  logic [3:0] cfg_miss_limit_q;
  logic [7:0] cfg_invalid_limit_q;
  logic [15:0] cfg_seed_q;

  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst_n;
  end

  assign core_reset = ~core_rst_q;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cfg_enable_q <= 1'b0;
    end else begin
      cfg_enable_q <= cfg_enable;
    end
  end

  // The lane reads these in rclk without synchronizers; they change only while the lane is disabled.
  always_ff @(posedge core_clk) begin
    cfg_run_length_q <= cfg_run_length;
    cfg_miss_limit_q <= cfg_miss_limit;
    cfg_invalid_limit_q <= cfg_invalid_limit;
    cfg_seed_q <= cfg_seed;
  end

  // Lane clock reset and enable

  logic lane_rst_n;
  logic lane_reset;
  logic lane_enable;

  frlt_reset_sync u_rclk_reset (
    .clk         (rclk),
    .rst_n_async (rclk_rst_n),
    .test_mode   (test_mode),
    .rst_n       (lane_rst_n)
  );

  assign lane_reset = ~lane_rst_n;

  frlt_sync #(.WIDTH(1)) u_enable_sync (
    .clk (rclk),
    .rst (lane_reset),
    .d   (cfg_enable_q),
    .q   (lane_enable)
  );

  // Alignment and lock

  logic        aligned_valid;
  logic        aligned_first;
  logic        aligned_abort;
  logic [35:0] aligned_word;
  logic        code_lock;
  logic        block_lock;

  frlt_align u_align (
    .clk           (rclk),
    .rst           (lane_reset),
    .enable        (lane_enable),
    .rx_data       (rx_data),
    .run_length    (cfg_run_length_q),
    .miss_limit    (cfg_miss_limit_q),
    .invalid_limit (cfg_invalid_limit_q),
    .word_valid    (aligned_valid),
    .word_first    (aligned_first),
    .word_abort    (aligned_abort),
    .word_data     (aligned_word),
    .code_lock     (code_lock),
    .block_lock    (block_lock)
  );

  // A disabled lane shows no lock, whatever its rclk domain holds
  frlt_sync #(.WIDTH(2)) u_lock_sync (
    .clk (core_clk),
    .rst (core_reset | ~cfg_enable_q),
    .d   ({block_lock, code_lock}),
    .q   ({stat_block_lock, stat_code_lock})
  );

  // Decode and descramble

  logic        decoded_valid;
  logic        decoded_first;
  logic        decoded_abort;
  logic [31:0] decoded_bytes;
  logic [3:0]  decoded_ctl;
  logic [3:0]  decoded_err;

  frlt_decode u_decode (
    .clk       (rclk),
    .rst       (lane_reset),
    .in_valid  (aligned_valid),
    .in_first  (aligned_first),
    .in_abort  (aligned_abort),
    .in_word   (aligned_word),
    .out_valid (decoded_valid),
    .out_first (decoded_first),
    .out_abort (decoded_abort),
    .out_bytes (decoded_bytes),
    .out_ctl   (decoded_ctl),
    .out_err   (decoded_err)
  );

  logic        write;
  logic        write_first;
  logic        write_abort;
  logic [31:0] write_bytes;
  logic [3:0]  write_ctl;
  logic [3:0]  write_err;

  frlt_descramble u_descramble (
    .clk       (rclk),
    .rst       (lane_reset),
    .seed      (cfg_seed_q),
    .in_valid  (decoded_valid),
    .in_first  (decoded_first),
    .in_abort  (decoded_abort),
    .in_bytes  (decoded_bytes),
    .in_ctl    (decoded_ctl),
    .in_err    (decoded_err),
    .out_write (write),
    .out_first (write_first),
    .out_abort (write_abort),
    .out_bytes (write_bytes),
    .out_ctl   (write_ctl),
    .out_err   (write_err)
  );

  // Clock crossing

  frlt_ebuf u_ebuf (
    .rclk       (rclk),
    .rclk_rst_n (rclk_rst_n),
    .lane_reset (lane_reset),
    .wr_write   (write),
    .wr_first   (write_first),
    .wr_abort   (write_abort),
    .wr_bytes   (write_bytes),
    .wr_ctl     (write_ctl),
    .wr_err     (write_err),
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .dec_valid  (dec_valid),
    .dec_data   (dec_data),
    .dec_ctl    (dec_ctl),
    .dec_err    (dec_err),
    .dec_word0  (dec_word0),
    .dec_abort  (dec_abort),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  // Reed-Solomon decoder

  logic            syn_valid;
  logic [3:0][7:0] syn;
  logic [3:0]      syn_tag;
  logic            syn_uncorrectable;
  logic            cut_valid;
  logic [3:0]      cut_tag;

  frlt_rs_syndrome u_rs_syndrome (
    .clk               (core_clk),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .in_valid          (dec_valid),
    .in_word0          (dec_word0),
    .in_abort          (dec_abort),
    .in_data           (dec_data),
    .in_flagged        (dec_ctl | dec_err),
    .syn_valid         (syn_valid),
    .syn               (syn),
    .syn_tag           (syn_tag),
    .syn_uncorrectable (syn_uncorrectable),
    .cut_valid         (cut_valid),
    .cut_tag           (cut_tag)
  );

  logic            solve_start;
  logic [1:0]      solve_mode;
  logic [2:0][7:0] solve_locator;
  logic [7:0]      solve_s0;
  logic [7:0]      solve_s1;
  logic [3:0]      solve_tag;
  logic [7:0]      solve_scale;

  frlt_rs_solve u_rs_solve (
    .clk         (core_clk),
    .rst         (core_reset),
    .scan_en     (scan_en),
    .syn_valid   (syn_valid),
    .syn         (syn),
    .syn_tag     (syn_tag),
    .start       (solve_start),
    .mode        (solve_mode),
    .locator     (solve_locator),
    .s0          (solve_s0),
    .s1          (solve_s1),
    .tag         (solve_tag),
    .value_scale (solve_scale)
  );

  frlt_rs_search u_rs_search (
    .clk                 (core_clk),
    .rst                 (core_reset),
    .scan_en             (scan_en),
    .block_done          (syn_valid),
    .start               (solve_start),
    .mode                (solve_mode),
    .locator             (solve_locator),
    .s0                  (solve_s0),
    .s1                  (solve_s1),
    .tag                 (solve_tag),
    .value_scale         (solve_scale),
    .known_uncorrectable (syn_uncorrectable),
    .cut_valid           (cut_valid),
    .cut_tag             (cut_tag),
    .fix_valid           (fix_valid),
    .fix_tag             (fix_tag),
    .fix_count           (fix_count),
    .fix_fail            (fix_fail),
    .fix_pos0            (fix_pos0),
    .fix_val0            (fix_val0),
    .fix_pos1            (fix_pos1),
    .fix_val1            (fix_val1)
  );

endmodule
