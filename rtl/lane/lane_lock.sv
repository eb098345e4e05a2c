// Codeword lock
module lane_lock
  import igr_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // PHY words after the port register
  input  logic        rx_valid,
  input  logic [39:0] rx_data,

  // Decoder input
  output logic        fec_valid,
  output logic [39:0] fec_data,
  output logic        fec_first,
  output logic        fec_side,

  // Decoder feedback
  input  logic        syndrome_pulse,
  input  logic        fail_pulse,
  input  logic        stat_valid,
  input  logic        stat_root_miss,

  // Status
  output logic        locked,
  output logic [7:0]  slips
);

  localparam int GOOD_TO_LOCK = 3;
  localparam int FAILS_TO_SLIP = 3;
  localparam int INVALID_TO_LOSE = 16;
  localparam int TRACK_DEPTH = 4;

  logic [7:0]  word_count;
  logic        skip_pending;
  logic        word_first;
  logic        word_last;
  logic        word_skipped;

  logic [1:0]  good_count;
  logic [1:0]  fail_count;
  logic [4:0]  invalid_count;
  logic        invalid_timeout;

  logic [TRACK_DEPTH-1:0] track_current;
  logic [TRACK_DEPTH-1:0] track_failed;
  logic [1:0]  track_head;
  logic [1:0]  track_tail;
  logic [1:0]  track_started;
  logic [2:0]  track_count;
  logic [1:0]  track_decoding;
  logic        track_push;
  logic        track_pop;

  logic        head_current;
  logic        head_failed;
  logic        verdict_valid;
  logic        verdict_failed;
  logic        hunting_slip;
  logic        locked_slip;
  logic        slip;
  logic        lose_lock;
  logic        gain_lock;

  // Place codeword boundaries on valid words
  assign word_skipped = rx_valid && (word_count == 8'd0) && skip_pending;
  assign word_first = rx_valid && (word_count == 8'd0) && !skip_pending;
  assign word_last = rx_valid && (word_count == 8'(CW_WORDS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= 8'd0;
    end else if (rx_valid && !word_skipped) begin
      if (word_last) begin
        word_count <= 8'd0;
      end else begin
        word_count <= word_count + 8'd1;
      end
    end
  end

  // Defer a slip to the next boundary, where the skipped word falls outside any codeword
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_pending <= 1'b0;
    end else if (slip) begin
      skip_pending <= 1'b1;
    end else if (word_skipped) begin
      skip_pending <= 1'b0;
    end
  end

  // Track codewords from their first word in to their status out
  // The decoder announces a codeword's syndromes, fail pulse and status at fixed ages from its
  // first word, whatever the span of its words. Entries therefore open at the first word, and a
  // fail pulse belongs to the entry whose syndromes were announced last.
  assign track_push = word_first;
  assign track_pop = stat_valid && (track_count != 3'd0);
  assign track_decoding = track_started - 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_head <= 2'd0;
      track_tail <= 2'd0;
      track_started <= 2'd0;
      track_count <= 3'd0;
    end else begin
      if (track_push) begin
        track_tail <= track_tail + 2'd1;
      end
      if (syndrome_pulse) begin
        track_started <= track_started + 2'd1;
      end
      if (track_pop) begin
        track_head <= track_head + 2'd1;
      end
      track_count <= track_count + 3'(track_push) - 3'(track_pop);
    end
  end

  // Flag entries of the present alignment and their decode failures
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_current <= '0;
      track_failed <= '0;
    end else begin
      for (int i = 0; i < TRACK_DEPTH; i++) begin
        if (slip) begin
          track_current[i] <= 1'b0;
        end
        if (fail_pulse && (2'(i) == track_decoding)) begin
          track_failed[i] <= 1'b1;
        end
      end
      if (track_push) begin
        track_current[track_tail] <= !slip;
        track_failed[track_tail] <= 1'b0;
      end
    end
  end

  assign head_current = track_current[track_head];
  assign head_failed = track_failed[track_head];

  // Judge codewords in order at the end of their sweep
  assign verdict_valid = track_pop && head_current;
  assign verdict_failed = head_failed || stat_root_miss;

  assign hunting_slip = !locked && (
      (fail_pulse && track_current[track_decoding])
    || (verdict_valid && stat_root_miss));
  assign locked_slip = locked && verdict_valid && verdict_failed
                    && (fail_count == 2'(FAILS_TO_SLIP - 1));
  assign slip = hunting_slip || locked_slip;

  // Count invalid input cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalid_count <= 5'd0;
    end else if (rx_valid) begin
      invalid_count <= 5'd0;
    end else if (invalid_count != 5'(INVALID_TO_LOSE)) begin
      invalid_count <= invalid_count + 5'd1;
    end
  end

  assign invalid_timeout = !rx_valid && (invalid_count == 5'(INVALID_TO_LOSE - 1));

  // Hunt and lock
  // An invalid timeout raises the loss-of-lock flag also while hunting, because a frame may be open
  // on a lane that hunts, and only the flag aborts it and releases the watermark.
  assign gain_lock = !locked && verdict_valid && !verdict_failed
                  && (good_count == 2'(GOOD_TO_LOCK - 1)) && !invalid_timeout;
  assign lose_lock = locked_slip || invalid_timeout;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      good_count <= 2'd0;
      fail_count <= 2'd0;
    end else begin
      if (gain_lock) begin
        locked <= 1'b1;
      end else if (lose_lock) begin
        locked <= 1'b0;
      end

      if (invalid_timeout || slip || gain_lock) begin
        good_count <= 2'd0;
      end else if (!locked && verdict_valid) begin
        good_count <= good_count + 2'd1;
      end

      if (!locked || lose_lock) begin
        fail_count <= 2'd0;
      end else if (verdict_valid) begin
        if (verdict_failed) begin
          fail_count <= fail_count + 2'd1;
        end else begin
          fail_count <= 2'd0;
        end
      end
    end
  end

  // Count slips, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slips <= 8'd0;
    end else if (slip && (slips != 8'hFF)) begin
      slips <= slips + 8'd1;
    end
  end

  // Register the decoder input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fec_valid <= 1'b0;
      fec_first <= 1'b0;
      fec_side <= 1'b0;
    end else begin
      fec_valid <= rx_valid;
      fec_first <= word_first;
      fec_side <= lose_lock;
    end
  end

  always_ff @(posedge clk) begin
    fec_data <= rx_data;
  end

  // Invariants
  // Hold them off until the first reset, since the state before it is arbitrary.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(track_push && track_count == 3'(TRACK_DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(stat_valid && track_count == 3'd0));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(syndrome_pulse && track_started == track_tail));
`endif

endmodule
