// Character alignment, code lock and block lock of one lane.
// We check all 18 alignments of both character slots every rclk cycle and lock the code at the lowest
// alignment whose run of valid words reaches the configured length. The marker K0 then has to appear
// twice, 64 words apart, as the first symbol of a character. Seen as a second symbol it moves the
// alignment by 9 bits, and seen in slot 1 it turns on the one-character slot swap after the shifter.
module frlt_align (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic [35:0] rx_data,
  input  logic [4:0]  run_length,
  input  logic [3:0]  miss_limit,
  input  logic [7:0]  invalid_limit,
  output logic        word_valid,
  output logic        word_first,
  output logic        word_abort,
  output logic [35:0] word_data,
  output logic        code_lock,
  output logic        block_lock
);

  import frlt_code_pkg::*;

  localparam int ALIGNMENTS = 18;
  localparam int WINDOW_BITS = 53;
  localparam int SYMBOL_SITES = 45;

  typedef enum logic [1:0] {
    SEARCH  = 2'd0,
    HUNT    = 2'd1,
    CONFIRM = 2'd2,
    FRAMED  = 2'd3
  } lock_state_t;

  // Stage 1: capture and window

  logic [35:0] rx_word;
  logic [16:0] rx_last;
  logic [WINDOW_BITS-1:0] window1;

  always_ff @(posedge clk) begin
    rx_word <= rx_data;
    rx_last <= rx_word[35:19];
  end

  assign window1 = {rx_word, rx_last};

  // Stage 2: symbol and character checkers

  logic [SYMBOL_SITES-1:0] symbol_ok;
  logic [SYMBOL_SITES-1:0] symbol_marker;
  logic [WINDOW_BITS-1:0] window2;
  logic [ALIGNMENTS-1:0] slot0_ok;
  logic [ALIGNMENTS-1:0] slot1_ok;
  logic [SYMBOL_SITES-1:0] marker2;

  always_comb begin
    for (int site = 0; site < SYMBOL_SITES; site++) begin
      symbol_ok[site] = symbol_is_code(window1[site +: 9]);
      symbol_marker[site] = (window1[site +: 9] == K0_SYMBOL);
    end
  end

  always_ff @(posedge clk) begin
    window2 <= window1;
    marker2 <= symbol_marker;
    for (int a = 0; a < ALIGNMENTS; a++) begin
      slot0_ok[a] <= symbol_ok[a] & symbol_ok[a+9];
      slot1_ok[a] <= symbol_ok[a+18] & symbol_ok[a+27];
    end
  end

  // Stage 3: run counters and lock state machine

  lock_state_t state;
  lock_state_t state_next;
  logic [ALIGNMENTS-1:0][4:0] run_count;
  logic [4:0] select;
  logic [4:0] select_next;
  logic swap;
  logic swap_next;
  logic [5:0] word_count;
  logic [5:0] word_count_next;
  logic [1:0] hunt_site;
  logic [1:0] hunt_site_next;
  logic [3:0] miss_count;
  logic [3:0] miss_count_next;
  logic [8:0] invalid_count;
  logic block_open;
  logic block_open_next;
  logic valid_next;
  logic first_next;
  logic abort_next;
  logic drop;

  logic [4:0] run_target;
  logic [3:0] miss_target;
  logic [8:0] invalid_target;

  assign run_target = (run_length == 5'd0) ? 5'd1 : run_length;
  assign miss_target = (miss_limit == 4'd0) ? 4'd1 : miss_limit;
  assign invalid_target = (invalid_limit == 8'd0) ? 9'd1 : {1'b0, invalid_limit};

  // lowest alignment whose run is long enough
  logic [ALIGNMENTS-1:0] run_reached;
  logic any_reached;
  logic [4:0] lowest_reached;

  always_comb begin
    any_reached = 1'b0;
    lowest_reached = '0;
    for (int a = ALIGNMENTS - 1; a >= 0; a--) begin
      run_reached[a] = (run_count[a] >= run_target);
      if (run_reached[a]) begin
        any_reached = 1'b1;
        lowest_reached = 5'(a);
      end
    end
  end

  // markers and character checks at the current alignment
  logic [3:0] marker_at;
  logic [1:0] first_marker;
  logic slot0_valid;
  logic slot1_valid;

  logic [5:0] site0;

  assign site0 = {1'b0, select};
  assign marker_at[0] = marker2[site0];
  assign marker_at[1] = marker2[site0 + 6'd9];
  assign marker_at[2] = marker2[site0 + 6'd18];
  assign marker_at[3] = marker2[site0 + 6'd27];
  assign slot0_valid = slot0_ok[select];
  assign slot1_valid = slot1_ok[select];

  always_comb begin
    first_marker = 2'd0;
    for (int site = 3; site >= 0; site--) begin
      if (marker_at[site]) begin
        first_marker = 2'(site);
      end
    end
  end

  // Invalid characters per 64-word window. With the slot swap the block boundary falls between the
  // two characters of the marker word, so slot 0 of that word still belongs to the previous block.
  logic locked;
  logic window_start;
  logic boundary_slot0;
  logic boundary_slot1;
  logic [8:0] invalid_after_slot0;
  logic [8:0] invalid_after_slot1;
  logic too_many_invalid;

  // A marker sighting in the hunt starts a new window with the sighting word
  assign locked = (state != SEARCH);
  assign window_start = (word_count == 6'd0) || (state == HUNT && marker_at != 4'd0);
  assign boundary_slot0 = window_start && !(state == FRAMED && swap);
  assign boundary_slot1 = window_start && (state == FRAMED && swap);
  assign invalid_after_slot0 = (boundary_slot0 ? 9'd0 : invalid_count) + {8'd0, locked & ~slot0_valid};
  assign invalid_after_slot1 = (boundary_slot1 ? 9'd0 : invalid_after_slot0) + {8'd0, locked & ~slot1_valid};
  assign too_many_invalid = locked && ((invalid_after_slot0 >= invalid_target) || (invalid_after_slot1 >= invalid_target));

  // missed markers
  logic miss_event;
  logic [3:0] miss_sum;
  logic too_many_misses;
  logic marker_good;
  logic [5:0] framed_index;

  assign miss_sum = miss_count + 4'd1;
  assign marker_good = swap ? marker_at[2] : marker_at[0];
  assign framed_index = word_count - {5'd0, swap};

  always_comb begin
    state_next = state;
    select_next = select;
    swap_next = swap;
    word_count_next = word_count + 6'd1;
    hunt_site_next = hunt_site;
    miss_count_next = miss_count;
    block_open_next = block_open;
    valid_next = 1'b0;
    first_next = 1'b0;
    abort_next = 1'b0;
    miss_event = 1'b0;

    case (state)
      SEARCH: begin
        if (any_reached) begin
          state_next = HUNT;
          select_next = lowest_reached;
          word_count_next = 6'd0;
          miss_count_next = 4'd0;
        end
      end

      HUNT: begin
        if (marker_at != 4'd0) begin
          state_next = CONFIRM;
          hunt_site_next = first_marker;
          word_count_next = 6'd1;
        end else if (word_count == 6'd63) begin
          miss_event = 1'b1;
        end
      end

      CONFIRM: begin
        if (word_count == 6'd0) begin
          if (!marker_at[hunt_site]) begin
            state_next = HUNT;
            word_count_next = 6'd0;
            miss_event = 1'b1;
          end else if (hunt_site[0]) begin
            // Marker is the second symbol of a character, so move by 9 bits and confirm again.
            // The hunt restarts its 64-word window here, so the next marker falls inside it.
            state_next = HUNT;
            word_count_next = 6'd0;
            select_next = (select >= 5'd9) ? select - 5'd9 : select + 5'd9;
          end else begin
            state_next = FRAMED;
            swap_next = hunt_site[1];
            miss_count_next = 4'd0;
            if (!hunt_site[1]) begin
              valid_next = 1'b1;
              first_next = 1'b1;
              block_open_next = 1'b1;
            end
          end
        end
      end

      FRAMED: begin
        if (framed_index == 6'd0) begin
          valid_next = 1'b1;
          first_next = 1'b1;
          block_open_next = 1'b1;
        end else if (block_open) begin
          valid_next = 1'b1;
          if (framed_index == 6'd63) begin
            block_open_next = 1'b0;
          end
        end
        if (word_count == 6'd0) begin
          if (marker_good) begin
            miss_count_next = 4'd0;
          end else begin
            miss_event = 1'b1;
          end
        end
      end

      default: begin
        state_next = SEARCH;
      end
    endcase

    if (miss_event) begin
      miss_count_next = miss_sum;
    end

    too_many_misses = miss_event && (miss_sum >= miss_target);
    drop = locked && (too_many_misses || too_many_invalid || !enable);

    // A block cut short leaves one abort word in place of its remaining words.
    if (drop) begin
      state_next = SEARCH;
      swap_next = 1'b0;
      valid_next = 1'b0;
      first_next = 1'b0;
      abort_next = (state == FRAMED) && block_open;
      block_open_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      state <= SEARCH;
      select <= '0;
      swap <= 1'b0;
      word_count <= '0;
      hunt_site <= '0;
      miss_count <= '0;
      invalid_count <= '0;
      block_open <= 1'b0;
      code_lock <= 1'b0;
      block_lock <= 1'b0;
    end else begin
      state <= state_next;
      select <= select_next;
      swap <= swap_next;
      word_count <= word_count_next;
      hunt_site <= hunt_site_next;
      miss_count <= miss_count_next;
      invalid_count <= invalid_after_slot1;
      block_open <= block_open_next;
      code_lock <= (state_next != SEARCH);
      block_lock <= (state_next == FRAMED);
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < ALIGNMENTS; a++) begin
      if (rst || !enable || drop || !(slot0_ok[a] && slot1_ok[a])) begin
        run_count[a] <= '0;
      end else if (run_count[a] != 5'd31) begin
        run_count[a] <= run_count[a] + 5'd1;
      end
    end
  end

  // The abort word must still leave when enable falls, so these flags are cleared by reset only.
  logic valid3;
  logic first3;
  logic abort3;
  logic [WINDOW_BITS-1:0] window3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid3 <= 1'b0;
      first3 <= 1'b0;
      abort3 <= 1'b0;
    end else begin
      valid3 <= valid_next;
      first3 <= first_next;
      abort3 <= abort_next;
    end
  end

  always_ff @(posedge clk) begin
    window3 <= window2;
  end

  // Stage 4: barrel shifter and slot swap

  logic [35:0] shifted;
  logic [17:0] slot1_last;

  assign shifted = window3[site0 +: 36];

  always_ff @(posedge clk) begin
    slot1_last <= shifted[35:18];
    if (swap) begin
      word_data <= {shifted[17:0], slot1_last};
    end else begin
      word_data <= shifted;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_abort <= 1'b0;
    end else begin
      word_valid <= valid3;
      word_first <= first3;
      word_abort <= abort3;
    end
  end

endmodule
