// Host FIFO record writer
module top_fifo_writer (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rst_link_n,
  input  logic         host_up,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [255:0] rec_data,
  input  logic [2:0]   rec_words,
  input  logic         rec_last,

  input  logic         resp_valid,
  output logic         resp_ready,
  input  logic [63:0]  resp_data,

  output logic [7:0]   write_gray,
  input  logic [7:0]   read_gray_sync,

  output logic         mem_wen,
  output logic [6:0]   mem_waddr,
  output logic [255:0] mem_wdata,

  output logic [31:0]  host_status
);

  localparam int BEATS = 128;

  // Up to five beats commit between a count of beats in use and the write of the beat that an
  // accept makes, or of the null fill that follows it, so neither needs a check of its own
  localparam logic [7:0] ROOM_LIMIT = 8'(BEATS - 6);

  function automatic logic [7:0] to_gray(input logic [7:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] from_gray(input logic [7:0] value);
    for (int i = 7; i >= 0; i--) begin
      from_gray[i] = (i == 7) ? value[i] : (from_gray[i + 1] ^ value[i]);
    end
  endfunction

  logic         link_up;
  logic         accept_rec;
  logic         resp_offer;
  logic         accept_resp;
  logic         take_word;
  logic [2:0]   in_count;
  logic [255:0] in_data;
  logic         record_open;
  logic         discarding;
  logic         record_open_next;
  logic         discard_next;
  logic         resp_waiting;
  logic [63:0]  held [3];
  logic [1:0]   held_count;
  logic [2:0]   total;
  logic [1:0]   source [4];
  logic [63:0]  rotated [4];
  logic         beat_done;
  logic [1:0]   idle_count;
  logic         fill;
  logic [255:0] beat;
  logic         write_valid;
  logic [255:0] write_data;
  logic [7:0]   write_bin;
  logic [7:0]   write_bin_next;
  logic [7:0]   read_bin_seen;
  logic [7:0]   beats_used;
  logic         room;
  logic         link_seen;
  logic [15:0]  host_resets;

  // Write only while both sides are out of reset
  assign link_up = rst_link_n & host_up;

  // Take one record transfer or one response word at a time
  assign accept_rec = rec_valid & rec_ready;
  assign accept_resp = resp_valid & resp_ready;
  assign take_word = (accept_rec & !discarding) | accept_resp;
  assign in_count = accept_resp ? 3'd1 : rec_words;
  assign in_data = {rec_data[255:64], accept_resp ? resp_data : rec_data[63:0]};

  // Track the record stream and discard after a host reset
  assign record_open_next = accept_rec ? !rec_last : record_open;
  assign discard_next = record_open_next & (discarding | !link_up);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      record_open <= 1'b0;
      discarding <= 1'b0;
    end else begin
      record_open <= record_open_next;
      discarding <= discard_next;
    end
  end

  // Arbitrate only between records, responses first
  assign resp_waiting = resp_valid & !accept_resp;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rec_ready <= 1'b0;
      resp_offer <= 1'b0;
    end else begin
      rec_ready <= discard_next | (link_up & room & (record_open_next | !resp_waiting));
      resp_offer <= link_up & room & !record_open_next & resp_waiting & !discard_next;
    end
  end

  // Keep a response waiting when the FIFO enters reset, rather than lose it
  assign resp_ready = resp_offer & rst_link_n;

  // Place the incoming words behind the held ones
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      source[k] = 2'(k) - held_count;
      rotated[k] = in_data[64 * source[k] +: 64];
    end
  end

  assign total = {1'b0, held_count} + in_count;
  assign beat_done = take_word & total[2];

  // Fill a partial beat with null words after four idle cycles between records
  assign fill = (held_count != 2'd0) & !record_open & (idle_count == 2'd3) & !take_word;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      if (2'(k) < held_count) begin
        beat[64 * k +: 64] = held[k];
      end else if (fill) begin
        beat[64 * k +: 64] = '0;
      end else begin
        beat[64 * k +: 64] = rotated[k];
      end
    end
    beat[255:192] = fill ? '0 : rotated[3];
  end

  // Keep the words left over for the next beat
  always_ff @(posedge clk_core) begin
    if (!rst_link_n) begin
      held_count <= '0;
      idle_count <= '0;
    end else begin
      if (take_word) begin
        held_count <= total[1:0];
      end else if (fill) begin
        held_count <= '0;
      end
      if (take_word | fill | (held_count == 2'd0) | record_open) begin
        idle_count <= '0;
      end else begin
        idle_count <= idle_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 3; k++) begin
      if (take_word & (beat_done | (2'(k) >= held_count))) begin
        held[k] <= rotated[k];
      end
    end
  end

  // Register the beat for the macros
  always_ff @(posedge clk_core) begin
    if (!rst_link_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= beat_done | fill;
    end
  end

  always_ff @(posedge clk_core) begin
    if (beat_done | fill) begin
      write_data <= beat;
    end
  end

  // Write nothing in reset. A core reset can leave write_valid set and the address half cleared for
  // one edge, and the host side goes on reading beats already shown until it sees the reset.
  assign mem_wen = write_valid & rst_link_n;
  assign mem_waddr = write_bin[6:0];
  assign mem_wdata = write_data;

  // Advance the pointer as each beat is written
  assign write_bin_next = write_bin + 8'd1;

  always_ff @(posedge clk_core) begin
    if (!rst_link_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write_valid) begin
      write_bin <= write_bin_next;
      write_gray <= to_gray(write_bin_next);
    end
  end

  // Count beats in use from the synchronized read pointer, which can only understate the room
  always_ff @(posedge clk_core) begin
    if (!rst_link_n) begin
      read_bin_seen <= '0;
      beats_used <= '0;
      room <= 1'b0;
    end else begin
      read_bin_seen <= from_gray(read_gray_sync);
      beats_used <= write_bin - read_bin_seen;
      room <= (beats_used <= ROOM_LIMIT);
    end
  end

  // Report beats in use and host resets since the last core reset
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      link_seen <= 1'b0;
      host_resets <= '0;
    end else begin
      link_seen <= rst_link_n;
      if (link_seen & !rst_link_n & (host_resets != 16'hFFFF)) begin
        host_resets <= host_resets + 16'd1;
      end
    end
  end

  assign host_status = {host_resets, 8'd0, beats_used};

`ifndef SYNTHESIS
  logic [7:0] gray_step;
  logic [7:0] beats_unread;

  assign gray_step = write_gray ^ to_gray(write_bin_next);
  assign beats_unread = write_bin - from_gray(read_gray_sync);

  // Never write a beat over an unread one
  assert property (@(posedge clk_core) disable iff (!rst_link_n) write_valid |-> (beats_unread < 8'(BEATS)));

  // Move the Gray pointer one bit at a time
  assert property (@(posedge clk_core) disable iff (!rst_link_n) write_valid |-> (gray_step & (gray_step - 8'd1)) == 8'd0);

  // Never take a transfer and a response at once
  assert property (@(posedge clk_core) disable iff (!rst_core_n) !(rec_ready & resp_ready));

  // Take one to four words a transfer
  assert property (@(posedge clk_core) disable iff (!rst_core_n) accept_rec |-> ((rec_words != 3'd0) && (rec_words <= 3'd4)));

  // Never fill inside a record
  assert property (@(posedge clk_core) disable iff (!rst_link_n) fill |-> !record_open);
`endif

endmodule
