// 257b to 64b/66b transcoder
module lane_xcode
  import igr_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [47:0] ts_now,

  // Decoder output
  input  logic        fec_valid,
  input  logic [39:0] fec_data,
  input  logic        fec_first,
  input  logic        fec_mark,
  input  logic        fec_lol,

  // 66b blocks, at most one a cycle
  output logic        block_valid,
  output logic [1:0]  block_sync,
  output logic [63:0] block_payload,
  output logic [47:0] block_ts,
  output logic [3:0]  block_codeword,
  output logic        block_lol
);

  localparam logic [1:0] SYNC_DATA = 2'b01;
  localparam logic [1:0] SYNC_CONTROL = 2'b10;
  localparam logic [1:0] SYNC_INVALID = 2'b00;

  localparam int BLOCK_BITS = 257;
  localparam int MESSAGE_WORDS = MESSAGE_BITS / 40;

  // Age of the word now leaving the decoder: port register, lock register, then the decoder's delay from its sampling edge
  localparam logic [47:0] WORD_AGE = 48'(FEC_DELAY + 3);

  // Codeword position
  logic [7:0]  next_index;
  logic        in_codeword;
  logic        next_in_message;
  logic        message_word;
  logic        last_message_word;
  logic [3:0]  codeword_id;
  logic [47:0] word_ts;

  // Block assembly
  logic [256:0] assembly;
  logic [38:0]  overflow;
  logic         overflow_pending;
  logic [2:0]   slot;
  logic [5:0]   rot;
  logic [2:0]   slot_now;
  logic [5:0]   rot_now;
  logic [39:0]  rotated;
  logic         block_done;
  logic [5:0]   rot_after;
  logic [39:0]  rot_at_least;

  // Timestamps of the block under assembly
  logic [47:0]  acc_base_ts;
  logic [3:0]   acc_cycles;
  logic [2:0]   acc_word;
  logic [3:0]   acc_delta [6];
  logic [5:0]   acc_f0;
  logic         acc_mark;
  logic         block_start;
  logic [5:0]   start_f0;
  logic         lol_pending;
  logic         lol_now;
  logic         lol_alone;

  // Completed block
  logic         done_valid;
  logic         done_lol_only;
  logic [47:0]  done_base_ts;
  logic [3:0]   done_delta [6];
  logic [5:0]   done_f0;
  logic         done_mark;
  logic         done_lol;
  logic [3:0]   done_codeword;

  // Descramble and transcode
  logic [57:0]  history;
  logic [313:0] chain;
  logic [256:0] plain;
  logic [260:0] plain_padded;
  logic [3:0]   data_mask;
  logic [2:0]   first_control;
  logic [63:0]  trans_payload [4];
  logic [1:0]   trans_sync [4];
  logic [3:0]   trans_delta [4];

  // Emission buffer
  logic         emit_clock;
  logic [63:0]  emit_payload [4];
  logic [1:0]   emit_sync [4];
  logic [3:0]   emit_delta [4];
  logic [47:0]  emit_base_ts;
  logic [3:0]   emit_codeword;
  logic         emit_lol;
  logic         emit_lol_only;
  logic [2:0]   emit_left;
  logic [1:0]   emit_index;

  // Follow the codeword structure
  assign message_word = fec_valid && (fec_first || next_in_message);
  assign last_message_word = !fec_first && (next_index == 8'(MESSAGE_WORDS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_index <= 8'd0;
      in_codeword <= 1'b0;
      next_in_message <= 1'b0;
      codeword_id <= 4'hF;
    end else if (fec_valid) begin
      if (fec_first) begin
        next_index <= 8'd1;
        in_codeword <= 1'b1;
        next_in_message <= 1'b1;
        codeword_id <= codeword_id + 4'd1;
      end else if (in_codeword) begin
        next_index <= next_index + 8'd1;
        next_in_message <= next_index < 8'(MESSAGE_WORDS);
        if (next_index == 8'(CW_WORDS - 1)) begin
          in_codeword <= 1'b0;
        end
      end
    end
  end

  // Count the input cycle of the word in step with the lane's count
  always_ff @(posedge clk) begin
    word_ts <= ts_now - (WORD_AGE - 48'd1);
  end

  // Place each word at the fill position of the block
  assign slot_now = fec_first ? 3'd0 : slot;
  assign rot_now = fec_first ? 6'd0 : rot;
  assign rotated = (fec_data << rot_now) | (fec_data >> (6'd40 - rot_now));

  assign block_done = message_word && (last_message_word || (slot_now == 3'd6)
                   || ((slot_now == 3'd5) && (rot_now >= 6'd17)));

  always_comb begin
    if (last_message_word) begin
      rot_after = 6'd0;
    end else if (slot_now == 3'd6) begin
      rot_after = rot_now + 6'd23;
    end else begin
      rot_after = rot_now - 6'd17;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 3'd0;
      rot <= 6'd0;
    end else if (message_word) begin
      if (block_done) begin
        slot <= 3'd0;
        rot <= rot_after;
      end else begin
        slot <= slot_now + 3'd1;
        rot <= rot_now;
      end
    end
  end

  for (genvar m = 0; m < 40; m++) begin : g_rot_at_least
    assign rot_at_least[m] = rot_now <= 6'(m);
  end

  // Write the word's window, and the previous word's overflow into the first slot
  for (genvar j = 0; j < BLOCK_BITS; j++) begin : g_assembly
    localparam int J_SLOT = j / 40;
    localparam int J_BIT = j % 40;
    logic word_write;
    logic overflow_write;
    if (J_SLOT == 0) begin : g_first
      assign word_write = message_word && (slot_now == 3'd0) && rot_at_least[J_BIT];
      assign overflow_write = overflow_pending && !rot_at_least[J_BIT] && (J_BIT < 39);
    end else begin : g_later
      assign word_write = message_word && (
          ((slot_now == 3'(J_SLOT)) && rot_at_least[J_BIT])
        || ((slot_now == 3'(J_SLOT - 1)) && !rot_at_least[J_BIT]));
      assign overflow_write = 1'b0;
    end
    always_ff @(posedge clk) begin
      if (word_write) begin
        assembly[j] <= rotated[J_BIT];
      end else if (overflow_write) begin
        assembly[j] <= overflow[J_BIT % 39];
      end
    end
  end

  // Keep the bits of the completing word that belong to the next block
  always_ff @(posedge clk) begin
    if (block_done) begin
      for (int k = 0; k < 39; k++) begin
        overflow[k] <= rotated[(k + 17) % 40];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_pending <= 1'b0;
    end else begin
      overflow_pending <= block_done;
    end
  end

  // Record the arrival cycle of every word of the block
  assign block_start = message_word && (((slot_now == 3'd0) && (rot_now == 6'd0))
                    || (block_done && (rot_after != 6'd0)));
  assign start_f0 = block_done ? (6'd40 - rot_after) : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_cycles <= 4'd0;
      acc_word <= 3'd0;
      acc_mark <= 1'b0;
    end else if (block_start) begin
      acc_cycles <= 4'd1;
      acc_word <= 3'd1;
      acc_mark <= fec_mark;
    end else begin
      if (acc_cycles != 4'hF) begin
        acc_cycles <= acc_cycles + 4'd1;
      end
      if (message_word) begin
        acc_mark <= acc_mark || fec_mark;
        if (acc_word != 3'd7) begin
          acc_word <= acc_word + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      acc_base_ts <= word_ts;
      acc_f0 <= start_f0;
      acc_delta[0] <= 4'd0;
    end else if (message_word) begin
      for (int k = 1; k < 6; k++) begin
        if (acc_word == 3'(k)) begin
          acc_delta[k] <= acc_cycles;
        end
      end
    end
  end

  // Hold a loss of lock until the next completed block, or send it alone when the emitter is idle
  assign lol_now = lol_pending || fec_lol;
  assign lol_alone = lol_now && !block_done && !done_valid && (emit_left == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lol_pending <= 1'b0;
    end else begin
      lol_pending <= lol_now && !block_done && !lol_alone;
    end
  end

  // Hand the completed block to the descrambler
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_lol_only <= 1'b0;
      done_lol <= 1'b0;
    end else begin
      done_valid <= block_done || lol_alone;
      done_lol_only <= lol_alone;
      done_lol <= lol_now;
    end
  end

  always_ff @(posedge clk) begin
    if (block_done) begin
      done_base_ts <= acc_base_ts;
      done_delta <= acc_delta;
      done_f0 <= acc_f0;
      done_mark <= acc_mark || fec_mark;
      done_codeword <= codeword_id;
    end
  end

  // Descramble x^58 + x^39 + 1 across blocks
  assign chain = {assembly[256:1], history};
  assign plain[0] = assembly[0];
  for (genvar i = 0; i < 256; i++) begin : g_descramble
    assign plain[1 + i] = chain[58 + i] ^ chain[19 + i] ^ chain[i];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '0;
    end else if (done_valid && !done_lol_only) begin
      history <= assembly[256:199];
    end
  end

  // Transcode into four 66b blocks
  assign data_mask = plain[4:1];
  assign plain_padded = {4'b0000, plain};

  always_comb begin
    first_control = 3'd4;
    for (int k = 3; k >= 0; k--) begin
      if (!data_mask[k]) begin
        first_control = 3'(k);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic shifted;
      logic [7:0] offset;
      logic [7:0] first_bit;
      shifted = !plain[0] && (3'(k) <= first_control);
      for (int i = 0; i < 64; i++) begin
        if (!plain[0] && ((3'(k) < first_control) || ((3'(k) == first_control) && (i < 4)))) begin
          trans_payload[k][i] = plain_padded[5 + 64 * k + i];
        end else begin
          trans_payload[k][i] = plain[1 + 64 * k + i];
        end
      end
      if (!plain[0] && (3'(k) == first_control)) begin
        trans_payload[k][7:4] = restore_type_nibble(plain[5 + 64 * k +: 4]);
      end

      if (done_mark || (!plain[0] && (data_mask == 4'hF))) begin
        trans_sync[k] = SYNC_INVALID;
      end else if (plain[0] || data_mask[k]) begin
        trans_sync[k] = SYNC_DATA;
      end else begin
        trans_sync[k] = SYNC_CONTROL;
      end

      // Take the arrival cycle of the word that carries the block's first bit
      offset = shifted ? 8'(5 + 64 * k) : 8'(1 + 64 * k);
      first_bit = offset + 8'(done_f0);
      trans_delta[k] = done_delta[word_of_bit(first_bit)];
    end
  end

  // Buffer the four blocks and send one a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_left <= 3'd0;
      emit_index <= 2'd0;
      emit_lol <= 1'b0;
      emit_lol_only <= 1'b0;
    end else if (done_valid) begin
      emit_left <= done_lol_only ? 3'd1 : 3'd4;
      emit_index <= 2'd0;
      emit_lol <= done_lol;
      emit_lol_only <= done_lol_only;
    end else if (emit_left != 3'd0) begin
      emit_left <= emit_left - 3'd1;
      emit_index <= emit_index + 2'd1;
    end
  end

  clock_gate u_emit_gate (
    .clk         (clk),
    .enable      (done_valid && !done_lol_only),
    .test_enable (scan_en),
    .gated_clk   (emit_clock)
  );

  always_ff @(posedge emit_clock) begin
    emit_payload <= trans_payload;
    emit_sync <= trans_sync;
    emit_delta <= trans_delta;
    emit_base_ts <= done_base_ts;
    emit_codeword <= done_codeword;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
      block_lol <= 1'b0;
    end else begin
      block_valid <= (emit_left != 3'd0) && !emit_lol_only;
      block_lol <= (emit_left != 3'd0) && emit_lol && (emit_index == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (emit_left != 3'd0) begin
      block_sync <= emit_sync[emit_index];
      block_payload <= emit_payload[emit_index];
      block_ts <= emit_base_ts + 48'(emit_delta[emit_index]);
      block_codeword <= emit_codeword;
    end
  end

  // Upper nibble of a control type from its lower nibble
  function automatic logic [3:0] restore_type_nibble(input logic [3:0] low);
    case (low)
      4'h1: restore_type_nibble = 4'hE;
      4'h2: restore_type_nibble = 4'hD;
      4'h3: restore_type_nibble = 4'h3;
      4'h4: restore_type_nibble = 4'hB;
      4'h5: restore_type_nibble = 4'h5;
      4'h6: restore_type_nibble = 4'h6;
      4'h7: restore_type_nibble = 4'h8;
      4'h8: restore_type_nibble = 4'h7;
      4'h9: restore_type_nibble = 4'h9;
      4'hA: restore_type_nibble = 4'hA;
      4'hB: restore_type_nibble = 4'h4;
      4'hC: restore_type_nibble = 4'hC;
      4'hD: restore_type_nibble = 4'h2;
      4'hE: restore_type_nibble = 4'h1;
      4'hF: restore_type_nibble = 4'hF;
      default: restore_type_nibble = 4'h0;
    endcase
  endfunction

  // Word of the block that holds a bit position
  function automatic int word_of_bit(input logic [7:0] position);
    word_of_bit = 0;
    for (int w = 1; w < 6; w++) begin
      if (position >= 8'(40 * w)) begin
        word_of_bit = w;
      end
    end
  endfunction

  // Invariants
  // Hold them off until the first reset, since the state before it is arbitrary.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) done_valid |-> (emit_left <= 3'd1));
  // Allow a done stage that holds the loss-of-lock flag alone, since it leaves in one cycle
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) block_done |-> !(done_valid && !done_lol_only));
`endif

endmodule
