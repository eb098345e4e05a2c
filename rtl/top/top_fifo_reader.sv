// Host FIFO reader and link output
module top_fifo_reader
  import igr_top_pkg::*;
(
  input  logic         clk_host,
  input  logic         rst_host_n,
  input  logic         rst_link_n,
  input  logic         rst_port_n,

  output logic [7:0]   read_gray,
  input  logic [7:0]   write_gray_sync,

  output logic         mem_ren,
  output logic [6:0]   mem_raddr,
  input  logic [255:0] mem_rdata,

  output logic [255:0] hout_data,
  output logic         hout_valid,
  input  logic         hout_ready
);

  // Output register and two slots hold the three beats that one read takes to return
  localparam int SLOTS = 2;
  localparam int BEATS_HELD = SLOTS + 1;

  typedef enum logic [1:0] {
    READ_STREAM,
    READ_DRAIN,
    READ_COMPLETE,
    READ_HOLD
  } read_state_t;

  function automatic logic [7:0] to_gray(input logic [7:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  // Words that follow a record's first word, 1 + ceil(length / 8) for a frame
  function automatic logic [9:0] words_after(input logic [15:0] header);
    if (header[15:12] == RECORD_FRAME) begin
      words_after = 10'(({1'b0, header[11:0]} + 13'd15) >> 3);
    end else begin
      words_after = '0;
    end
  endfunction

  read_state_t  state;
  logic         offer;
  logic [255:0] slot [SLOTS];
  logic         head;
  logic         tail;
  logic [1:0]   count;
  logic [1:0]   held;
  logic         landing;
  logic         land;
  logic         pad_write;
  logic         incoming;
  logic [255:0] pad_beat;
  logic [255:0] incoming_beat;
  logic         take;
  logic         keep;
  logic         refill;
  logic         bypass;
  logic         flush;
  logic         empty;
  logic [7:0]   read_bin;
  logic [7:0]   read_bin_next;
  logic         sent;
  logic         counted;
  logic [9:0]   after_word [4];
  logic [9:0]   from_word [4];
  logic [9:0]   sent_from_word [4];
  logic [9:0]   remaining;
  logic [9:0]   pad_left;

  // Withdraw the offer as soon as the host reset is asserted
  assign hout_valid = offer & rst_port_n;
  assign take = hout_valid & hout_ready;
  assign keep = hout_valid & !hout_ready;

  // Issue a read while the register, the slots and the read in flight leave room
  assign held = {1'b0, offer} + count;
  assign empty = read_gray == write_gray_sync;
  assign mem_ren = (state == READ_STREAM) & !empty & (({1'b0, held} + {2'b00, landing}) < 3'(BEATS_HELD));
  assign mem_raddr = read_bin[6:0];
  assign read_bin_next = read_bin + 8'd1;

  always_ff @(posedge clk_host) begin
    if (!rst_link_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (mem_ren) begin
      read_bin <= read_bin_next;
      read_gray <= to_gray(read_bin_next);
    end
  end

  // Complete a record cut by a core reset with zero words and an abort record
  always_comb begin
    pad_beat = '0;
    for (int w = 0; w < 4; w++) begin
      if (pad_left == 10'(w)) begin
        pad_beat[64 * w + 60 +: 4] = RECORD_ABORT;
      end
    end
  end

  assign land = landing & (state == READ_STREAM);
  assign pad_write = (state == READ_COMPLETE) & (held != 2'(BEATS_HELD));
  assign incoming = land | pad_write;
  assign incoming_beat = land ? mem_rdata : pad_beat;

  // Refill the output register from the oldest slot, or from the incoming beat
  assign refill = !offer | take;
  assign bypass = refill & (count == 2'd0);

  // Drop all but the offered beat when the core side resets
  // The flush acts on the second or third host edge after rst_core_n falls. A beat that the core side
  // shows after the reset loads hout_data on the fourth edge at the earliest, so it is never offered.
  assign flush = (state == READ_STREAM) & !rst_link_n;

  always_ff @(posedge clk_host) begin
    if (!rst_host_n) begin
      hout_data <= '0;
    end else if (refill) begin
      if (count != 2'd0) begin
        hout_data <= slot[head];
      end else if (incoming) begin
        hout_data <= incoming_beat;
      end
    end
  end

  always_ff @(posedge clk_host) begin
    if (!rst_host_n) begin
      for (int i = 0; i < SLOTS; i++) begin
        slot[i] <= '0;
      end
    end else if (incoming & !bypass) begin
      slot[tail] <= incoming_beat;
    end
  end

  always_ff @(posedge clk_host) begin
    if (!rst_host_n) begin
      state <= READ_HOLD;
      offer <= 1'b0;
      head <= 1'b0;
      tail <= 1'b0;
      count <= '0;
      landing <= 1'b0;
      pad_left <= '0;
    end else if (flush) begin
      state <= READ_DRAIN;
      offer <= keep;
      head <= tail;
      count <= '0;
      landing <= 1'b0;
    end else begin
      if (refill) begin
        offer <= (count != 2'd0) | incoming;
      end
      if (refill & (count != 2'd0)) begin
        head <= !head;
      end
      if (incoming & !bypass) begin
        tail <= !tail;
      end
      count <= count + {1'b0, incoming & !bypass} - {1'b0, refill & (count != 2'd0)};
      landing <= mem_ren;
      case (state)
        READ_DRAIN: begin
          if ((held == 2'd0) & !sent & !counted) begin
            pad_left <= remaining;
            state <= (remaining == 10'd0) ? READ_HOLD : READ_COMPLETE;
          end
        end
        READ_COMPLETE: begin
          if (pad_write) begin
            pad_left <= pad_left - 10'd4;
            if (pad_left < 10'd4) begin
              state <= READ_HOLD;
            end
          end
        end
        READ_HOLD: begin
          if (rst_link_n) begin
            state <= READ_STREAM;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Follow record boundaries over the beats sent, two cycles behind the link
  always_ff @(posedge clk_host) begin
    if (!rst_host_n) begin
      sent <= 1'b0;
      for (int w = 0; w < 4; w++) begin
        after_word[w] <= '0;
      end
    end else begin
      sent <= take;
      for (int w = 0; w < 4; w++) begin
        after_word[w] <= words_after(hout_data[64 * w + 48 +: 16]);
      end
    end
  end

  // Find where the record stands after the beat for each word that may open a record in it
  always_comb begin
    from_word[3] = after_word[3];
    if (after_word[2] == 10'd0) begin
      from_word[2] = from_word[3];
    end else begin
      from_word[2] = after_word[2] - 10'd1;
    end
    if (after_word[1] >= 10'd2) begin
      from_word[1] = after_word[1] - 10'd2;
    end else if (after_word[1] == 10'd0) begin
      from_word[1] = from_word[2];
    end else begin
      from_word[1] = from_word[3];
    end
    if (after_word[0] >= 10'd3) begin
      from_word[0] = after_word[0] - 10'd3;
    end else if (after_word[0] == 10'd0) begin
      from_word[0] = from_word[1];
    end else if (after_word[0] == 10'd1) begin
      from_word[0] = from_word[2];
    end else begin
      from_word[0] = from_word[3];
    end
  end

  always_ff @(posedge clk_host) begin
    if (!rst_host_n) begin
      counted <= 1'b0;
      for (int w = 0; w < 4; w++) begin
        sent_from_word[w] <= '0;
      end
    end else begin
      counted <= sent;
      for (int w = 0; w < 4; w++) begin
        sent_from_word[w] <= from_word[w];
      end
    end
  end

  always_ff @(posedge clk_host) begin
    if (!rst_host_n) begin
      remaining <= '0;
    end else if (counted) begin
      if (remaining >= 10'd4) begin
        remaining <= remaining - 10'd4;
      end else begin
        remaining <= sent_from_word[remaining[1:0]];
      end
    end
  end

`ifndef SYNTHESIS
  logic [7:0] gray_step;

  assign gray_step = read_gray ^ to_gray(read_bin_next);

  // Move the Gray pointer one bit at a time
  assert property (@(posedge clk_host) disable iff (!rst_link_n) mem_ren |-> (gray_step & (gray_step - 8'd1)) == 8'd0);

  // Never overfill the slots
  assert property (@(posedge clk_host) disable iff (!rst_host_n) !(incoming & !bypass & (count == 2'(SLOTS)) & !(refill & (count != 2'd0))));

  // Keep an offered beat until it is taken
  assert property (@(posedge clk_host) disable iff (!rst_host_n) keep |=> offer);
`endif

endmodule
