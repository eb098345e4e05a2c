// Frame delineation and CRC check
module lane_framer
  import igr_lane_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // 66b blocks
  input  logic         block_valid,
  input  logic [1:0]   block_sync,
  input  logic [63:0]  block_payload,
  input  logic [47:0]  block_ts,
  input  logic [3:0]   block_codeword,
  input  logic         block_lol,

  // Frame start
  output logic         sof_valid,
  output logic [47:0]  sof_ts,
  output logic [7:0]   sof_code,
  output logic [3:0]   sof_codeword,

  // Frame bytes, eight a word (the last four of a T4 in the low half)
  output logic         word_valid,
  output logic [63:0]  word_data,

  // Frame end
  output logic         end_valid,
  output logic [11:0]  end_length,
  output logic         end_crc_ok,
  output logic         end_abort,
  output logic [1:0]   end_reason,
  output logic [7:0]   end_eof_code,
  output logic [3:0]   end_codeword,

  // First 32 bytes, four bytes a present bit
  output logic         header_valid,
  output logic [7:0]   header_present,
  output logic [255:0] header,

  // Counter events
  output logic         ordered_set,
  output logic         frame_aborted,
  output logic         crc_error
);

  localparam logic [1:0] SYNC_DATA = 2'b01;
  localparam logic [1:0] SYNC_CONTROL = 2'b10;

  localparam logic [31:0] CRC_POLY = 32'hEDB88320;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  typedef logic [31:0][31:0] state_matrix_t;
  typedef logic [31:0][63:0] data_matrix_t;

  // CRC step as XOR matrices, so that each bit is one balanced tree
  localparam state_matrix_t STATE_EIGHT = state_matrix(64);
  localparam state_matrix_t STATE_FOUR = state_matrix(32);
  localparam data_matrix_t DATA_EIGHT = data_matrix(64);
  localparam data_matrix_t DATA_FOUR = data_matrix(32);

  localparam logic [1:0] REASON_NONE = 2'd0;
  localparam logic [1:0] REASON_LENGTH = 2'd1;
  localparam logic [1:0] REASON_LINE = 2'd2;
  localparam logic [1:0] REASON_LOCK = 2'd3;

  typedef enum logic [2:0] {
    KIND_OTHER,
    KIND_DATA,
    KIND_SOF,
    KIND_EOF_T0,
    KIND_EOF_T4,
    KIND_TERMINATE,
    KIND_ORDERED_SET
  } kind_t;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_OPEN,
    STATE_DISCARD
  } state_t;

  // Decoded block
  kind_t        decode_kind;
  logic         dec_valid;
  kind_t        dec_kind;
  logic         dec_lol;
  logic [7:0]   dec_code;
  logic [63:0]  dec_word;
  logic [31:0]  dec_crc_part;
  logic [47:0]  dec_ts;
  logic [3:0]   dec_codeword;

  // Frame state
  state_t       state;
  logic [11:0]  count;
  logic [31:0]  crc;
  logic [7:0]   present;
  logic         header_sent;
  logic [3:0]   last_codeword;

  // Next state
  state_t       next_state;
  logic [11:0]  next_count;
  logic [31:0]  next_crc;
  logic [7:0]   next_present;
  logic         start;
  logic         finish;
  logic         finish_abort;
  logic [1:0]   finish_reason;
  logic         finish_terminated;
  logic [7:0]   finish_eof_code;
  logic [3:0]   finish_codeword;
  logic         emit_word;
  logic         write_slot;
  logic [31:0]  crc_eight;
  logic [31:0]  crc_four;
  logic         crc_ok;
  logic         taken_by_frame;

  // Classify the block
  always_comb begin
    decode_kind = KIND_OTHER;
    if (block_sync == SYNC_DATA) begin
      decode_kind = KIND_DATA;
    end else if (block_sync == SYNC_CONTROL) begin
      case (block_payload[7:0])
        8'h78: decode_kind = KIND_SOF;
        8'h87: decode_kind = KIND_EOF_T0;
        8'hCC: decode_kind = KIND_EOF_T4;
        8'h99, 8'hAA, 8'hB4, 8'hD2, 8'hE1, 8'hFF: decode_kind = KIND_TERMINATE;
        8'h4B: decode_kind = KIND_ORDERED_SET;
        default: decode_kind = KIND_OTHER;
      endcase
    end
  end

  // Register the decoded block and its CRC contribution
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_lol <= 1'b0;
    end else begin
      dec_valid <= block_valid;
      dec_lol <= block_lol;
    end
  end

  always_ff @(posedge clk) begin
    dec_kind <= decode_kind;
    dec_ts <= block_ts;
    dec_codeword <= block_codeword;
    if (decode_kind == KIND_EOF_T4) begin
      dec_code <= block_payload[47:40];
      dec_word <= {32'h0, block_payload[39:8]};
      for (int i = 0; i < 32; i++) begin
        dec_crc_part[i] <= ^(block_payload[39:8] & DATA_FOUR[i][31:0]);
      end
    end else begin
      dec_code <= block_payload[15:8];
      dec_word <= block_payload;
      for (int i = 0; i < 32; i++) begin
        dec_crc_part[i] <= ^(block_payload & DATA_EIGHT[i]);
      end
    end
  end

  // Advance the CRC register over eight or four bytes
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      crc_eight[i] = ^(crc & STATE_EIGHT[i]) ^ dec_crc_part[i];
      crc_four[i] = ^(crc & STATE_FOUR[i]) ^ dec_crc_part[i];
    end
  end

  // Run the frame state
  always_comb begin
    state_t from;

    next_state = state;
    next_count = count;
    next_crc = crc;
    next_present = present;
    start = 1'b0;
    finish = 1'b0;
    finish_abort = 1'b0;
    finish_reason = REASON_NONE;
    finish_terminated = 1'b0;
    finish_eof_code = 8'h00;
    finish_codeword = dec_codeword;
    emit_word = 1'b0;
    write_slot = 1'b0;

    // End the open frame on loss of lock, ahead of the block
    from = state;
    if (dec_lol) begin
      if (state == STATE_OPEN) begin
        finish = 1'b1;
        finish_abort = 1'b1;
        finish_reason = REASON_LOCK;
        finish_codeword = last_codeword;
      end
      from = STATE_IDLE;
      next_state = STATE_IDLE;
    end

    if (dec_valid) begin
      case (from)
        STATE_OPEN: begin
          case (dec_kind)
            KIND_DATA: begin
              emit_word = 1'b1;
              write_slot = count < 12'd32;
              next_count = count + 12'd8;
              next_crc = crc_eight;
              if (count < 12'd32) begin
                next_present = present | (8'b11 << count[4:2]);
              end
              if (next_count == 12'(MAX_FRAME_BYTES)) begin
                finish = 1'b1;
                finish_abort = 1'b1;
                finish_reason = REASON_LENGTH;
                next_state = STATE_DISCARD;
              end
            end
            KIND_EOF_T0: begin
              finish = 1'b1;
              finish_terminated = 1'b1;
              finish_eof_code = dec_code;
              next_state = STATE_IDLE;
            end
            KIND_EOF_T4: begin
              emit_word = 1'b1;
              write_slot = count < 12'd32;
              next_count = count + 12'd4;
              next_crc = crc_four;
              if (count < 12'd32) begin
                next_present = present | (8'b1 << count[4:2]);
              end
              finish = 1'b1;
              finish_terminated = 1'b1;
              finish_eof_code = dec_code;
              next_state = STATE_IDLE;
            end
            KIND_TERMINATE: begin
              finish = 1'b1;
              finish_abort = 1'b1;
              finish_reason = REASON_LINE;
              finish_terminated = 1'b1;
              next_state = STATE_IDLE;
            end
            KIND_SOF: begin
              finish = 1'b1;
              finish_abort = 1'b1;
              finish_reason = REASON_LINE;
              start = 1'b1;
            end
            default: begin
              finish = 1'b1;
              finish_abort = 1'b1;
              finish_reason = REASON_LINE;
              next_state = STATE_IDLE;
            end
          endcase
        end
        STATE_DISCARD: begin
          if (dec_kind == KIND_SOF) begin
            start = 1'b1;
          end else if ((dec_kind == KIND_EOF_T0) || (dec_kind == KIND_EOF_T4) || (dec_kind == KIND_TERMINATE)) begin
            next_state = STATE_IDLE;
          end
        end
        default: begin
          if (dec_kind == KIND_SOF) begin
            start = 1'b1;
          end
        end
      endcase
    end

    if (start) begin
      next_state = STATE_OPEN;
    end
  end

  // Check the frame over the bytes kept, the last four being the CRC
  assign crc_ok = (next_crc == CRC_RESIDUE) && (next_count >= 12'd4);

  // Note the codeword of every block that belongs to a frame
  assign taken_by_frame = dec_valid && (start || ((state == STATE_OPEN) && !dec_lol));

  // Hold the frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      count <= 12'd0;
      crc <= 32'hFFFFFFFF;
      present <= 8'h00;
      header_sent <= 1'b0;
      last_codeword <= 4'd0;
    end else begin
      state <= next_state;
      if (start) begin
        count <= 12'd0;
        crc <= 32'hFFFFFFFF;
        present <= 8'h00;
        header_sent <= 1'b0;
      end else begin
        count <= next_count;
        crc <= next_crc;
        present <= next_present;
        header_sent <= header_sent || (finish || (next_count >= 12'd32));
      end
      if (taken_by_frame) begin
        last_codeword <= dec_codeword;
      end
    end
  end

  // Keep the first 32 bytes, four bytes on each gated clock
  for (genvar h = 0; h < 8; h++) begin : g_header
    logic        half_clock;
    logic [31:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_slot && (count[4:3] == 2'(h / 2)) && (((h % 2) == 0) || (dec_kind == KIND_DATA))),
      .test_enable (scan_en),
      .gated_clk   (half_clock)
    );

    always_ff @(posedge half_clock) begin
      stored <= dec_word[32 * (h % 2) +: 32];
    end

    assign header[32 * h +: 32] = stored;
  end

  // Register the events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sof_valid <= 1'b0;
      word_valid <= 1'b0;
      end_valid <= 1'b0;
      header_valid <= 1'b0;
      ordered_set <= 1'b0;
      frame_aborted <= 1'b0;
      crc_error <= 1'b0;
    end else begin
      sof_valid <= start;
      word_valid <= emit_word;
      end_valid <= finish;
      header_valid <= (finish && !header_sent) || (emit_word && (count == 12'd24) && (dec_kind == KIND_DATA));
      ordered_set <= dec_valid && (dec_kind == KIND_ORDERED_SET);
      frame_aborted <= finish && finish_abort;
      crc_error <= finish && finish_terminated && !crc_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      sof_ts <= dec_ts;
      sof_code <= dec_code;
      sof_codeword <= dec_codeword;
    end
    if (emit_word) begin
      word_data <= dec_word;
    end
    if (finish) begin
      end_length <= next_count;
      end_crc_ok <= crc_ok;
      end_abort <= finish_abort;
      end_reason <= finish_reason;
      end_eof_code <= finish_abort ? 8'h00 : finish_eof_code;
      end_codeword <= finish_codeword;
    end
    if (finish || emit_word) begin
      header_present <= next_present;
    end
  end

  // Rows of the state part of a CRC step over so many bits
  function automatic state_matrix_t state_matrix(input int bits);
    logic [31:0] image;
    state_matrix_t rows;
    rows = '0;
    for (int j = 0; j < 32; j++) begin
      image = crc_update(32'h1 << j, 64'h0, bits);
      for (int i = 0; i < 32; i++) begin
        rows[i][j] = image[i];
      end
    end
    return rows;
  endfunction

  // Rows of the data part of a CRC step over so many bits
  function automatic data_matrix_t data_matrix(input int bits);
    logic [31:0] image;
    data_matrix_t rows;
    rows = '0;
    for (int j = 0; j < 64; j++) begin
      image = crc_update(32'h0, 64'h1 << j, bits);
      for (int i = 0; i < 32; i++) begin
        rows[i][j] = image[i];
      end
    end
    return rows;
  endfunction

  // CRC-32 (reflected, zlib), over the low bits of data, first bit first
  function automatic logic [31:0] crc_update(input logic [31:0] state_in, input logic [63:0] data, input int bits);
    logic [31:0] value;
    value = state_in;
    for (int i = 0; i < bits; i++) begin
      if (value[0] ^ data[i]) begin
        value = (value >> 1) ^ CRC_POLY;
      end else begin
        value = value >> 1;
      end
    end
    crc_update = value;
  endfunction

endmodule
