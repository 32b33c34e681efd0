// Hula-FRLT top: four lane partitions, the lane buffers and the capture and
// trigger pipeline. Each lane's blocks are written into alternate halves of its
// SRAM, read back together once all four halves hold a block with the same
// sequence number, corrected, merged into 128-bit super-block words and parsed.
// The matchers and sequencer watch the same payload words as the capture port.
module frlt_top #(
  parameter int NUM_MATCHERS = 10
) (
  // Lanes
  input  logic         rclk0,
  input  logic         rclk1,
  input  logic         rclk2,
  input  logic         rclk3,
  input  logic         lane0_rst_n,
  input  logic         lane1_rst_n,
  input  logic         lane2_rst_n,
  input  logic         lane3_rst_n,
  input  logic [35:0]  lane0_data,
  input  logic [35:0]  lane1_data,
  input  logic [35:0]  lane2_data,
  input  logic [35:0]  lane3_data,

  // Core
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Capture stream
  output logic         cap_valid,
  output logic         cap_sop,
  output logic         cap_eop,
  output logic         cap_err,
  output logic [127:0] cap_data,

  // Trigger
  output logic         trig_pulse,
  output logic [7:0]   trig_code,

  // AHB-Lite
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  // Scan
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // Clock roots and core reset
  logic       clk;
  logic       ahb_clk;
  logic       rst_n;
  logic [3:0] lane_clk;

  frlt_clock_mux u_core_mux (
    .clk_func (core_clk),
    .clk_test (test_clk),
    .select   (test_mode),
    .clk_out  (clk)
  );

  frlt_clock_mux u_hclk_mux (
    .clk_func (hclk),
    .clk_test (test_clk),
    .select   (test_mode),
    .clk_out  (ahb_clk)
  );

  frlt_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_n)
  );

  // Lane streams and records
  logic [3:0]        dec_valid;
  logic [3:0][31:0]  dec_data;
  logic [3:0][3:0]   dec_ctl;
  logic [3:0][3:0]   dec_err;
  logic [3:0]        dec_word0;
  logic [3:0]        dec_abort;
  logic [3:0]        fix_valid;
  logic [3:0][3:0]   fix_tag;
  logic [3:0][1:0]   fix_count;
  logic [3:0]        fix_fail;
  logic [3:0][7:0]   fix_pos0;
  logic [3:0][7:0]   fix_pos1;
  logic [3:0][7:0]   fix_val0;
  logic [3:0][7:0]   fix_val1;
  logic [3:0]        code_lock;
  logic [3:0]        block_lock;

  // Scan chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][3:0]   lane_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Configuration
  logic [3:0]        lane_enable;
  logic [4:0]        run_length;
  logic [3:0]        miss_limit;
  logic [7:0]        invalid_limit;
  logic [3:0][15:0]  lane_seed;

  // Buffer write side
  logic [3:0]           sram_write_enable;
  logic [3:0][6:0]      sram_write_address;
  logic [3:0][63:0]     sram_write_data;
  logic [3:0]           consume;
  logic [3:0]           head_half;
  logic [3:0]           head_full;
  logic [3:0]           head_aborted;
  logic [3:0][1:0][3:0] half_tag;
  logic [3:0][1:0][7:0] half_seq;
  logic [3:0]           block_start;
  logic [3:0]           block_start_half;
  logic [3:0]           overflow;
  logic [3:0][7:0]      overflow_seq;
  logic [3:0]           abort_seen;
  logic [3:0]           head_ready;
  logic [3:0]           head_fail;
  logic [3:0][7:0]      head_seq;
  logic [3:0][1:0][32:0] half_record;
  logic [3:0]           record_corrected;
  logic [3:0]           record_failed;

  // Read side
  logic                 sram_read_enable;
  logic [3:0][6:0]      sram_read_address;
  // Flag bits [39:32] are stored with the data but nothing downstream uses them
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][63:0]     sram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 read_valid_s;
  logic                 read_first_s;
  logic [5:0]           read_word_s;
  logic [3:0]           read_half_s;
  logic [3:0][31:0]     lane_data_e2;
  logic [3:0]           lane_fail_e2;
  logic                 delivered;
  logic                 dropped;
  logic [2:0]           drop_count;
  logic                 mismatch;

  // Merge, parse, match
  logic                 valid_e3;
  logic [5:0]           word_e3;
  logic [127:0]         data_e3;
  logic                 err_e3;
  logic                 payload_e4;
  logic [NUM_MATCHERS-1:0]        hit_e5;
  logic [NUM_MATCHERS-1:0][127:0] match_value;
  logic [NUM_MATCHERS-1:0][127:0] match_mask;

  // Sequencer
  logic [7:0][31:0]     level_config;
  logic                 arm_write;
  logic                 arm_value;
  logic [2:0]           seq_level;
  logic                 seq_armed;
  logic                 seq_triggered;

  // Register access
  logic                 req_toggle;
  logic [11:2]          req_address;
  logic                 req_write;
  logic [31:0]          req_wdata;
  logic                 ack_toggle;
  logic [31:0]          resp_rdata;
  logic                 resp_error;
  logic                 core_reset;

  assign scan_out = '0;

  // Lane 0
  frlt_clock_mux u_rclk_mux0 (
    .clk_func (rclk0),
    .clk_test (test_clk),
    .select   (test_mode),
    .clk_out  (lane_clk[0])
  );

  frlt_lane u_lane0 (
    .rclk              (lane_clk[0]),
    .rclk_rst_n        (lane0_rst_n),
    .rx_data           (lane0_data),
    .core_clk          (clk),
    .core_rst_n        (rst_n),
    .dec_valid         (dec_valid[0]),
    .dec_data          (dec_data[0]),
    .dec_ctl           (dec_ctl[0]),
    .dec_err           (dec_err[0]),
    .dec_word0         (dec_word0[0]),
    .dec_abort         (dec_abort[0]),
    .fix_valid         (fix_valid[0]),
    .fix_tag           (fix_tag[0]),
    .fix_count         (fix_count[0]),
    .fix_fail          (fix_fail[0]),
    .fix_pos0          (fix_pos0[0]),
    .fix_pos1          (fix_pos1[0]),
    .fix_val0          (fix_val0[0]),
    .fix_val1          (fix_val1[0]),
    .cfg_enable        (lane_enable[0]),
    .cfg_run_length    (run_length),
    .cfg_miss_limit    (miss_limit),
    .cfg_invalid_limit (invalid_limit),
    .cfg_seed          (lane_seed[0]),
    .stat_code_lock    (code_lock[0]),
    .stat_block_lock   (block_lock[0]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (lane_scan_out[0])
  );

  frlt_buffer_write u_write0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .dec_valid          (dec_valid[0]),
    .dec_data           (dec_data[0]),
    .dec_ctl            (dec_ctl[0]),
    .dec_err            (dec_err[0]),
    .dec_word0          (dec_word0[0]),
    .dec_abort          (dec_abort[0]),
    .sram_write_enable  (sram_write_enable[0]),
    .sram_write_address (sram_write_address[0]),
    .sram_write_data    (sram_write_data[0]),
    .consume            (consume[0]),
    .head_half          (head_half[0]),
    .head_full          (head_full[0]),
    .head_aborted       (head_aborted[0]),
    .half_tag           (half_tag[0]),
    .half_seq           (half_seq[0]),
    .block_start        (block_start[0]),
    .block_start_half   (block_start_half[0]),
    .overflow           (overflow[0]),
    .overflow_seq       (overflow_seq[0]),
    .abort_seen         (abort_seen[0])
  );

  frlt_fix_queue u_fixq0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .fix_valid        (fix_valid[0]),
    .fix_tag          (fix_tag[0]),
    .fix_count        (fix_count[0]),
    .fix_fail         (fix_fail[0]),
    .fix_pos0         (fix_pos0[0]),
    .fix_pos1         (fix_pos1[0]),
    .fix_val0         (fix_val0[0]),
    .fix_val1         (fix_val1[0]),
    .half_tag         (half_tag[0]),
    .half_seq         (half_seq[0]),
    .block_start      (block_start[0]),
    .block_start_half (block_start_half[0]),
    .head_half        (head_half[0]),
    .head_ready       (head_ready[0]),
    .head_fail        (head_fail[0]),
    .head_seq         (head_seq[0]),
    .half_record      (half_record[0]),
    .record_corrected (record_corrected[0]),
    .record_failed    (record_failed[0])
  );

  frlt_sram u_sram0 (
    .clk           (clk),
    .write_enable  (sram_write_enable[0]),
    .write_address (sram_write_address[0]),
    .write_data    (sram_write_data[0]),
    .read_enable   (sram_read_enable),
    .read_address  (sram_read_address[0]),
    .read_data     (sram_read_data[0])
  );

  frlt_correct u_correct0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_first_s (read_first_s),
    .read_word_s  (read_word_s),
    .read_half_s  (read_half_s[0]),
    .read_data    (sram_read_data[0][39:0]),
    .half_record  (half_record[0]),
    .data_e2      (lane_data_e2[0]),
    .fail_e2      (lane_fail_e2[0])
  );

  // Lane 1
  frlt_clock_mux u_rclk_mux1 (
    .clk_func (rclk1),
    .clk_test (test_clk),
    .select   (test_mode),
    .clk_out  (lane_clk[1])
  );

  frlt_lane u_lane1 (
    .rclk              (lane_clk[1]),
    .rclk_rst_n        (lane1_rst_n),
    .rx_data           (lane1_data),
    .core_clk          (clk),
    .core_rst_n        (rst_n),
    .dec_valid         (dec_valid[1]),
    .dec_data          (dec_data[1]),
    .dec_ctl           (dec_ctl[1]),
    .dec_err           (dec_err[1]),
    .dec_word0         (dec_word0[1]),
    .dec_abort         (dec_abort[1]),
    .fix_valid         (fix_valid[1]),
    .fix_tag           (fix_tag[1]),
    .fix_count         (fix_count[1]),
    .fix_fail          (fix_fail[1]),
    .fix_pos0          (fix_pos0[1]),
    .fix_pos1          (fix_pos1[1]),
    .fix_val0          (fix_val0[1]),
    .fix_val1          (fix_val1[1]),
    .cfg_enable        (lane_enable[1]),
    .cfg_run_length    (run_length),
    .cfg_miss_limit    (miss_limit),
    .cfg_invalid_limit (invalid_limit),
    .cfg_seed          (lane_seed[1]),
    .stat_code_lock    (code_lock[1]),
    .stat_block_lock   (block_lock[1]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (lane_scan_out[1])
  );

  frlt_buffer_write u_write1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .dec_valid          (dec_valid[1]),
    .dec_data           (dec_data[1]),
    .dec_ctl            (dec_ctl[1]),
    .dec_err            (dec_err[1]),
    .dec_word0          (dec_word0[1]),
    .dec_abort          (dec_abort[1]),
    .sram_write_enable  (sram_write_enable[1]),
    .sram_write_address (sram_write_address[1]),
    .sram_write_data    (sram_write_data[1]),
    .consume            (consume[1]),
    .head_half          (head_half[1]),
    .head_full          (head_full[1]),
    .head_aborted       (head_aborted[1]),
    .half_tag           (half_tag[1]),
    .half_seq           (half_seq[1]),
    .block_start        (block_start[1]),
    .block_start_half   (block_start_half[1]),
    .overflow           (overflow[1]),
    .overflow_seq       (overflow_seq[1]),
    .abort_seen         (abort_seen[1])
  );

  frlt_fix_queue u_fixq1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .fix_valid        (fix_valid[1]),
    .fix_tag          (fix_tag[1]),
    .fix_count        (fix_count[1]),
    .fix_fail         (fix_fail[1]),
    .fix_pos0         (fix_pos0[1]),
    .fix_pos1         (fix_pos1[1]),
    .fix_val0         (fix_val0[1]),
    .fix_val1         (fix_val1[1]),
    .half_tag         (half_tag[1]),
    .half_seq         (half_seq[1]),
    .block_start      (block_start[1]),
    .block_start_half (block_start_half[1]),
    .head_half        (head_half[1]),
    .head_ready       (head_ready[1]),
    .head_fail        (head_fail[1]),
    .head_seq         (head_seq[1]),
    .half_record      (half_record[1]),
    .record_corrected (record_corrected[1]),
    .record_failed    (record_failed[1])
  );

  frlt_sram u_sram1 (
    .clk           (clk),
    .write_enable  (sram_write_enable[1]),
    .write_address (sram_write_address[1]),
    .write_data    (sram_write_data[1]),
    .read_enable   (sram_read_enable),
    .read_address  (sram_read_address[1]),
    .read_data     (sram_read_data[1])
  );

  frlt_correct u_correct1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_first_s (read_first_s),
    .read_word_s  (read_word_s),
    .read_half_s  (read_half_s[1]),
    .read_data    (sram_read_data[1][39:0]),
    .half_record  (half_record[1]),
    .data_e2      (lane_data_e2[1]),
    .fail_e2      (lane_fail_e2[1])
  );

  // Lane 2
  frlt_clock_mux u_rclk_mux2 (
    .clk_func (rclk2),
    .clk_test (test_clk),
    .select   (test_mode),
    .clk_out  (lane_clk[2])
  );

  frlt_lane u_lane2 (
    .rclk              (lane_clk[2]),
    .rclk_rst_n        (lane2_rst_n),
    .rx_data           (lane2_data),
    .core_clk          (clk),
    .core_rst_n        (rst_n),
    .dec_valid         (dec_valid[2]),
    .dec_data          (dec_data[2]),
    .dec_ctl           (dec_ctl[2]),
    .dec_err           (dec_err[2]),
    .dec_word0         (dec_word0[2]),
    .dec_abort         (dec_abort[2]),
    .fix_valid         (fix_valid[2]),
    .fix_tag           (fix_tag[2]),
    .fix_count         (fix_count[2]),
    .fix_fail          (fix_fail[2]),
    .fix_pos0          (fix_pos0[2]),
    .fix_pos1          (fix_pos1[2]),
    .fix_val0          (fix_val0[2]),
    .fix_val1          (fix_val1[2]),
    .cfg_enable        (lane_enable[2]),
    .cfg_run_length    (run_length),
    .cfg_miss_limit    (miss_limit),
    .cfg_invalid_limit (invalid_limit),
    .cfg_seed          (lane_seed[2]),
    .stat_code_lock    (code_lock[2]),
    .stat_block_lock   (block_lock[2]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (lane_scan_out[2])
  );

  frlt_buffer_write u_write2 (
    .clk                (clk),
    .rst_n              (rst_n),
    .dec_valid          (dec_valid[2]),
    .dec_data           (dec_data[2]),
    .dec_ctl            (dec_ctl[2]),
    .dec_err            (dec_err[2]),
    .dec_word0          (dec_word0[2]),
    .dec_abort          (dec_abort[2]),
    .sram_write_enable  (sram_write_enable[2]),
    .sram_write_address (sram_write_address[2]),
    .sram_write_data    (sram_write_data[2]),
    .consume            (consume[2]),
    .head_half          (head_half[2]),
    .head_full          (head_full[2]),
    .head_aborted       (head_aborted[2]),
    .half_tag           (half_tag[2]),
    .half_seq           (half_seq[2]),
    .block_start        (block_start[2]),
    .block_start_half   (block_start_half[2]),
    .overflow           (overflow[2]),
    .overflow_seq       (overflow_seq[2]),
    .abort_seen         (abort_seen[2])
  );

  frlt_fix_queue u_fixq2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .fix_valid        (fix_valid[2]),
    .fix_tag          (fix_tag[2]),
    .fix_count        (fix_count[2]),
    .fix_fail         (fix_fail[2]),
    .fix_pos0         (fix_pos0[2]),
    .fix_pos1         (fix_pos1[2]),
    .fix_val0         (fix_val0[2]),
    .fix_val1         (fix_val1[2]),
    .half_tag         (half_tag[2]),
    .half_seq         (half_seq[2]),
    .block_start      (block_start[2]),
    .block_start_half (block_start_half[2]),
    .head_half        (head_half[2]),
    .head_ready       (head_ready[2]),
    .head_fail        (head_fail[2]),
    .head_seq         (head_seq[2]),
    .half_record      (half_record[2]),
    .record_corrected (record_corrected[2]),
    .record_failed    (record_failed[2])
  );

  frlt_sram u_sram2 (
    .clk           (clk),
    .write_enable  (sram_write_enable[2]),
    .write_address (sram_write_address[2]),
    .write_data    (sram_write_data[2]),
    .read_enable   (sram_read_enable),
    .read_address  (sram_read_address[2]),
    .read_data     (sram_read_data[2])
  );

  frlt_correct u_correct2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_first_s (read_first_s),
    .read_word_s  (read_word_s),
    .read_half_s  (read_half_s[2]),
    .read_data    (sram_read_data[2][39:0]),
    .half_record  (half_record[2]),
    .data_e2      (lane_data_e2[2]),
    .fail_e2      (lane_fail_e2[2])
  );

  // Lane 3
  frlt_clock_mux u_rclk_mux3 (
    .clk_func (rclk3),
    .clk_test (test_clk),
    .select   (test_mode),
    .clk_out  (lane_clk[3])
  );

  frlt_lane u_lane3 (
    .rclk              (lane_clk[3]),
    .rclk_rst_n        (lane3_rst_n),
    .rx_data           (lane3_data),
    .core_clk          (clk),
    .core_rst_n        (rst_n),
    .dec_valid         (dec_valid[3]),
    .dec_data          (dec_data[3]),
    .dec_ctl           (dec_ctl[3]),
    .dec_err           (dec_err[3]),
    .dec_word0         (dec_word0[3]),
    .dec_abort         (dec_abort[3]),
    .fix_valid         (fix_valid[3]),
    .fix_tag           (fix_tag[3]),
    .fix_count         (fix_count[3]),
    .fix_fail          (fix_fail[3]),
    .fix_pos0          (fix_pos0[3]),
    .fix_pos1          (fix_pos1[3]),
    .fix_val0          (fix_val0[3]),
    .fix_val1          (fix_val1[3]),
    .cfg_enable        (lane_enable[3]),
    .cfg_run_length    (run_length),
    .cfg_miss_limit    (miss_limit),
    .cfg_invalid_limit (invalid_limit),
    .cfg_seed          (lane_seed[3]),
    .stat_code_lock    (code_lock[3]),
    .stat_block_lock   (block_lock[3]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (lane_scan_out[3])
  );

  frlt_buffer_write u_write3 (
    .clk                (clk),
    .rst_n              (rst_n),
    .dec_valid          (dec_valid[3]),
    .dec_data           (dec_data[3]),
    .dec_ctl            (dec_ctl[3]),
    .dec_err            (dec_err[3]),
    .dec_word0          (dec_word0[3]),
    .dec_abort          (dec_abort[3]),
    .sram_write_enable  (sram_write_enable[3]),
    .sram_write_address (sram_write_address[3]),
    .sram_write_data    (sram_write_data[3]),
    .consume            (consume[3]),
    .head_half          (head_half[3]),
    .head_full          (head_full[3]),
    .head_aborted       (head_aborted[3]),
    .half_tag           (half_tag[3]),
    .half_seq           (half_seq[3]),
    .block_start        (block_start[3]),
    .block_start_half   (block_start_half[3]),
    .overflow           (overflow[3]),
    .overflow_seq       (overflow_seq[3]),
    .abort_seen         (abort_seen[3])
  );

  frlt_fix_queue u_fixq3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .fix_valid        (fix_valid[3]),
    .fix_tag          (fix_tag[3]),
    .fix_count        (fix_count[3]),
    .fix_fail         (fix_fail[3]),
    .fix_pos0         (fix_pos0[3]),
    .fix_pos1         (fix_pos1[3]),
    .fix_val0         (fix_val0[3]),
    .fix_val1         (fix_val1[3]),
    .half_tag         (half_tag[3]),
    .half_seq         (half_seq[3]),
    .block_start      (block_start[3]),
    .block_start_half (block_start_half[3]),
    .head_half        (head_half[3]),
    .head_ready       (head_ready[3]),
    .head_fail        (head_fail[3]),
    .head_seq         (head_seq[3]),
    .half_record      (half_record[3]),
    .record_corrected (record_corrected[3]),
    .record_failed    (record_failed[3])
  );

  frlt_sram u_sram3 (
    .clk           (clk),
    .write_enable  (sram_write_enable[3]),
    .write_address (sram_write_address[3]),
    .write_data    (sram_write_data[3]),
    .read_enable   (sram_read_enable),
    .read_address  (sram_read_address[3]),
    .read_data     (sram_read_data[3])
  );

  frlt_correct u_correct3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_first_s (read_first_s),
    .read_word_s  (read_word_s),
    .read_half_s  (read_half_s[3]),
    .read_data    (sram_read_data[3][39:0]),
    .half_record  (half_record[3]),
    .data_e2      (lane_data_e2[3]),
    .fail_e2      (lane_fail_e2[3])
  );

  // Deskew and read
  frlt_deskew u_deskew (
    .clk               (clk),
    .rst_n             (rst_n),
    .head_full         (head_full),
    .head_aborted      (head_aborted),
    .head_ready        (head_ready),
    .head_fail         (head_fail),
    .head_half         (head_half),
    .head_seq          (head_seq),
    .overflow          (overflow),
    .overflow_seq      (overflow_seq),
    .block_start       (block_start),
    .block_start_half  (block_start_half),
    .block_lock        (block_lock),
    .consume           (consume),
    .sram_read_enable  (sram_read_enable),
    .sram_read_address (sram_read_address),
    .read_valid_s      (read_valid_s),
    .read_first_s      (read_first_s),
    .read_word_s       (read_word_s),
    .read_half_s       (read_half_s),
    .delivered         (delivered),
    .dropped           (dropped),
    .drop_count        (drop_count),
    .mismatch          (mismatch)
  );

  frlt_merge u_merge (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_valid_s (read_valid_s),
    .read_word_s  (read_word_s),
    .lane_data_e2 (lane_data_e2),
    .lane_fail_e2 (lane_fail_e2),
    .valid_e3     (valid_e3),
    .word_e3      (word_e3),
    .data_e3      (data_e3),
    .err_e3       (err_e3)
  );

  frlt_parse u_parse (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .valid_e3   (valid_e3),
    .word_e3    (word_e3),
    .data_e3    (data_e3),
    .err_e3     (err_e3),
    .payload_e4 (payload_e4),
    .cap_valid  (cap_valid),
    .cap_sop    (cap_sop),
    .cap_eop    (cap_eop),
    .cap_err    (cap_err),
    .cap_data   (cap_data)
  );

  // Matchers
  for (genvar m = 0; m < NUM_MATCHERS; m++) begin : g_matcher
    frlt_matcher u_matcher (
      .clk        (clk),
      .rst_n      (rst_n),
      .data_e3    (data_e3),
      .payload_e4 (payload_e4),
      .value      (match_value[m]),
      .mask       (match_mask[m]),
      .hit_e5     (hit_e5[m])
    );
  end

  frlt_sequencer #(
    .NUM_MATCHERS (NUM_MATCHERS)
  ) u_sequencer (
    .clk          (clk),
    .rst_n        (rst_n),
    .hit_e5       (hit_e5),
    .level_config (level_config),
    .arm_write    (arm_write),
    .arm_value    (arm_value),
    .trig_pulse   (trig_pulse),
    .trig_code    (trig_code),
    .level        (seq_level),
    .armed        (seq_armed),
    .triggered    (seq_triggered)
  );

  // Registers and AHB-Lite slave
  frlt_regs #(
    .NUM_MATCHERS (NUM_MATCHERS)
  ) u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .hresetn          (hresetn),
    .req_toggle       (req_toggle),
    .req_address      (req_address),
    .req_write        (req_write),
    .req_wdata        (req_wdata),
    .ack_toggle       (ack_toggle),
    .resp_rdata       (resp_rdata),
    .resp_error       (resp_error),
    .core_reset       (core_reset),
    .lane_enable      (lane_enable),
    .run_length       (run_length),
    .miss_limit       (miss_limit),
    .invalid_limit    (invalid_limit),
    .lane_seed        (lane_seed),
    .match_value      (match_value),
    .match_mask       (match_mask),
    .level_config     (level_config),
    .arm_write        (arm_write),
    .arm_value        (arm_value),
    .code_lock        (code_lock),
    .block_lock       (block_lock),
    .seq_level        (seq_level),
    .seq_armed        (seq_armed),
    .seq_triggered    (seq_triggered),
    .overflow         (overflow),
    .mismatch         (mismatch),
    .abort_seen       (abort_seen),
    .record_corrected (record_corrected),
    .record_failed    (record_failed),
    .delivered        (delivered),
    .dropped          (dropped),
    .drop_count       (drop_count)
  );

  frlt_ahb u_ahb (
    .hclk        (ahb_clk),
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
    .req_toggle  (req_toggle),
    .req_address (req_address),
    .req_write   (req_write),
    .req_wdata   (req_wdata),
    .ack_toggle  (ack_toggle),
    .resp_rdata  (resp_rdata),
    .resp_error  (resp_error),
    .core_reset  (core_reset)
  );

endmodule
