// Lane deskew. A super-block is read when the head half of every lane holds a
// complete block with its record and the corrected sequence numbers agree. The
// four halves are then read together, word 0 to 63, one word a cycle. A head
// that is older than another lane's, or that was cut short, is discarded. A lane
// with an uncorrectable record does not vote because its byte 1 may be wrong.
// Its head takes the number after the lane's previous block instead, when that
// number is known and the lane has kept block lock since, and is discarded
// otherwise. Its super-block goes out with cap_err.
module frlt_deskew (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      head_full,
  input  logic [3:0]      head_aborted,
  input  logic [3:0]      head_ready,
  input  logic [3:0]      head_fail,
  input  logic [3:0]      head_half,
  input  logic [3:0][7:0] head_seq,
  input  logic [3:0]      overflow,
  input  logic [3:0][7:0] overflow_seq,
  input  logic [3:0]      block_start,
  input  logic [3:0]      block_start_half,
  input  logic [3:0]      block_lock,

  output logic [3:0]      consume,

  output logic            sram_read_enable,
  output logic [3:0][6:0] sram_read_address,
  output logic            read_valid_s,
  output logic            read_first_s,
  output logic [5:0]      read_word_s,
  output logic [3:0]      read_half_s,

  output logic            delivered,
  output logic            dropped,
  output logic [2:0]      drop_count,
  output logic            mismatch
);

  // The vote runs on a two-stage registered copy of the heads. A head that
  // moved in either of the last two cycles makes the copy stale, so no
  // decision is taken until it has passed through again.
  logic [3:0]      present;
  logic [3:0]      present_q;
  logic [3:0][7:0] seq_q;
  logic [3:0]      head_moved;
  logic [1:0]      moved_recently;

  assign present = head_full & head_ready;

  // Continuity of each lane. A half follows on when its block started with the
  // lane's block lock held since the block before it. expected_seq is the number
  // after the lane's last consumed head, and is valid while that number is known.
  logic [3:0]      unbroken;
  logic [3:0][1:0] half_follows;
  logic [3:0][7:0] expected_seq;
  logic [3:0]      expected_valid;
  logic [3:0]      tied;
  logic [3:0][7:0] head_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unbroken     <= '0;
      half_follows <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (block_start[k]) begin
          half_follows[k][block_start_half[k]] <= unbroken[k];
        end
        unbroken[k] <= block_lock[k] & (unbroken[k] | block_start[k]);
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_number
    assign tied[k]        = expected_valid[k] & half_follows[k][head_half[k]];
    assign head_number[k] = (head_fail[k] & tied[k]) ? expected_seq[k] : head_seq[k];
  end

  // A failed head that can't be tied to its lane's previous block is discarded
  logic [3:0] numbered_q;
  logic [3:0] untied_q;

  always_ff @(posedge clk) begin
    present_q  <= present;
    numbered_q <= present & (~head_fail | tied);
    untied_q   <= present & head_fail & ~tied;
    seq_q      <= head_number;
  end

  // Vote: lane k is behind when a numbered lane is 1 to 127 blocks ahead
  logic [3:0] behind;
  logic       numbers_agree;

  always_comb begin
    behind        = '0;
    numbers_agree = 1'b1;
    for (int k = 0; k < 4; k++) begin
      for (int m = 0; m < 4; m++) begin
        logic [7:0] distance;
        distance = seq_q[m] - seq_q[k];
        if (numbered_q[k] && numbered_q[m] && distance != 8'd0) begin
          numbers_agree = 1'b0;
          if (!distance[7]) begin
            behind[k] = 1'b1;
          end
        end
      end
    end
  end

  logic       all_present_v;
  logic       agree_v;
  logic       numbers_agree_v;
  logic [3:0] behind_v;
  logic [3:0] untied_v;
  logic [7:0] start_seq_v;

  always_ff @(posedge clk) begin
    all_present_v   <= &present_q;
    agree_v         <= numbers_agree & ~|untied_q;
    numbers_agree_v <= numbers_agree;
    behind_v        <= behind;
    untied_v        <= untied_q;
  end

  always_ff @(posedge clk) begin
    start_seq_v <= seq_q[0];
    for (int k = 3; k >= 0; k--) begin
      if (numbered_q[k]) begin
        start_seq_v <= seq_q[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moved_recently <= 2'b11;
    end else begin
      moved_recently <= {moved_recently[0], |head_moved};
    end
  end

  // Read control (E0)
  logic       reading;
  logic [5:0] read_word;
  logic [3:0] read_half;
  logic       decide;
  logic       start;
  logic [3:0] discard;

  // The writer flags an overflow in the cycle after its head moved
  assign decide = (~reading | (read_word == 6'd63)) & all_present_v & ~|moved_recently & ~|overflow;
  // A lane writing word 0 into its head half in this cycle would meet the
  // read on one SRAM address, so that case is left to the writer as overflow
  logic head_written;

  assign head_written = |(block_start & ~(block_start_half ^ head_half));
  assign start        = decide & agree_v & ~head_written;

  // Numbers 128 apart leave nobody behind, so every lane is discarded
  always_comb begin
    discard = head_aborted;
    if (decide && !agree_v) begin
      discard = discard | untied_v | ((|behind_v || numbers_agree_v) ? behind_v : 4'b1111);
    end
  end

  // Expected numbers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_valid <= '0;
      expected_seq   <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (overflow[k]) begin
          expected_valid[k] <= 1'b0;
        end else if (start) begin
          expected_valid[k] <= 1'b1;
          expected_seq[k]   <= start_seq_v + 8'd1;
        end else if (discard[k]) begin
          expected_valid[k] <= ~head_aborted[k] & (~head_fail[k] | tied[k]);
          expected_seq[k]   <= head_number[k] + 8'd1;
        end
      end
    end
  end

  assign consume    = start ? 4'b1111 : discard;
  assign head_moved = consume | overflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading   <= 1'b0;
      read_word <= '0;
      read_half <= '0;
    end else if (start) begin
      reading   <= 1'b1;
      read_word <= '0;
      read_half <= head_half;
    end else if (reading) begin
      reading   <= read_word != 6'd63;
      read_word <= read_word + 6'd1;
    end
  end

  assign sram_read_enable = reading;

  for (genvar k = 0; k < 4; k++) begin : g_address
    assign sram_read_address[k] = {read_half[k], read_word};
  end

  // Control beside the SRAM output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_s <= 1'b0;
      read_first_s <= 1'b0;
    end else begin
      read_valid_s <= reading;
      read_first_s <= reading & (read_word == 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    read_word_s <= read_word;
    read_half_s <= read_half;
  end

  // Drop count, one cycle behind the events: a super-block is counted once
  // however many lanes lose it, by remembering the last sequence number seen.
  // dropped sets the error bit, and drop_count gives the counter's step.
  logic [3:0]      drop_event;
  logic [3:0][7:0] drop_seq;
  logic            start_q;
  logic [7:0]      start_seq_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_event <= '0;
      start_q    <= 1'b0;
    end else begin
      drop_event <= overflow | (discard & ~{4{start}});
      start_q    <= start;
    end
  end

  always_ff @(posedge clk) begin
    start_seq_q <= start_seq_v;
    for (int k = 0; k < 4; k++) begin
      drop_seq[k] <= overflow[k] ? overflow_seq[k] : head_number[k];
    end
  end

  logic [7:0] drop_first_seq;
  logic [7:0] last_seq;
  logic       last_seq_valid;
  logic       drop_new;

  always_comb begin
    drop_first_seq = drop_seq[0];
    for (int k = 3; k >= 0; k--) begin
      if (drop_event[k]) begin
        drop_first_seq = drop_seq[k];
      end
    end
  end

  assign drop_new = (|drop_event) & (~last_seq_valid | (drop_first_seq != last_seq));

  // Distinct lost sequence numbers of one cycle. A lane's number counts
  // unless a lower-numbered lane lost the same number in this cycle, or it
  // equals the last number counted or delivered.
  logic [3:0] drop_distinct;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      drop_distinct[k] = drop_event[k] & (~last_seq_valid | (drop_seq[k] != last_seq));
      for (int j = 0; j < k; j++) begin
        if (drop_event[j] && drop_seq[j] == drop_seq[k]) begin
          drop_distinct[k] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_seq_valid <= 1'b0;
      last_seq       <= '0;
      delivered      <= 1'b0;
      dropped        <= 1'b0;
      drop_count     <= '0;
      mismatch       <= 1'b0;
    end else begin
      delivered  <= start_q;
      dropped    <= drop_new;
      drop_count <= 3'($countones(drop_distinct));
      mismatch   <= decide & ~numbers_agree_v;
      if (start_q) begin
        last_seq_valid <= 1'b1;
        last_seq       <= start_seq_q;
      end else if (drop_new) begin
        last_seq_valid <= 1'b1;
        last_seq       <= drop_first_seq;
      end
    end
  end

endmodule
