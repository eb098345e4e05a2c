// Host FIFO record writer
module top_fifo_writer (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rst_link_n,
  input  logic         host_up,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [63:0]  rec_data,
  input  logic         rec_last,

  input  logic         resp_valid,
  output logic         resp_ready,
  input  logic [63:0]  resp_data,

  output logic [7:0]   write_gray,
  input  logic [7:0]   read_gray_sync,

  output logic [3:0]   mem_wen,
  output logic [6:0]   mem_waddr,
  output logic [255:0] mem_wdata,

  output logic [31:0]  host_status
);

  localparam int BEATS = 128;

  function automatic logic [7:0] to_gray(input logic [7:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] from_gray(input logic [7:0] value);
    for (int i = 7; i >= 0; i--) begin
      from_gray[i] = (i == 7) ? value[i] : (from_gray[i + 1] ^ value[i]);
    end
  endfunction

  logic        link_up;
  logic        accept_rec;
  logic        resp_offer;
  logic        accept_resp;
  logic        take_word;
  logic [63:0] word;
  logic        record_open;
  logic        discarding;
  logic        record_open_next;
  logic        discard_next;
  logic        resp_waiting;
  logic        space_next;
  logic [1:0]  slot;
  logic [1:0]  slot_next;
  logic [1:0]  idle_count;
  logic        fill;
  logic [3:0]  write_enable;
  logic [63:0] write_word;
  logic        write_zero;
  logic        commit;
  logic [7:0]  write_bin;
  logic [7:0]  write_bin_next;
  logic [7:0]  read_bin_seen;
  logic [7:0]  beats_used;
  logic [1:0]  beats_pending;
  logic        beat_free;
  logic        link_seen;
  logic [15:0] host_resets;

  // Write only while both sides are out of reset
  assign link_up = rst_link_n & host_up;

  // Take one word at a time
  assign accept_rec = rec_valid & rec_ready;
  assign accept_resp = resp_valid & resp_ready;
  assign take_word = (accept_rec & !discarding) | accept_resp;
  assign word = accept_resp ? resp_data : rec_data;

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
  assign space_next = (slot_next != 2'd0) | beat_free;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rec_ready <= 1'b0;
      resp_offer <= 1'b0;
    end else begin
      rec_ready <= discard_next | (link_up & space_next & (record_open_next | !resp_waiting));
      resp_offer <= link_up & space_next & !record_open_next & resp_waiting & !discard_next;
    end
  end

  // Keep a response waiting when the FIFO enters reset, rather than lose it
  assign resp_ready = resp_offer & rst_link_n;

  // Fill a partial beat with null words after four idle cycles between records
  assign fill = (slot != 2'd0) & !record_open & (idle_count == 2'd3) & !take_word;

  always_comb begin
    if (take_word) begin
      slot_next = slot + 2'd1;
    end else if (fill) begin
      slot_next = 2'd0;
    end else begin
      slot_next = slot;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_link_n) begin
      slot <= '0;
      idle_count <= '0;
      write_enable <= '0;
      write_word <= '0;
      write_zero <= 1'b0;
      commit <= 1'b0;
    end else begin
      slot <= slot_next;
      if (take_word | fill | (slot == 2'd0) | record_open) begin
        idle_count <= '0;
      end else begin
        idle_count <= idle_count + 2'd1;
      end
      if (take_word) begin
        write_enable <= 4'b0001 << slot;
        write_word <= word;
        write_zero <= 1'b0;
        commit <= slot == 2'd3;
      end else if (fill) begin
        write_enable <= 4'b1111 << slot;
        write_zero <= 1'b1;
        commit <= 1'b1;
      end else begin
        write_enable <= '0;
        commit <= 1'b0;
      end
    end
  end

  // Drive the macros
  assign mem_wen = write_enable;
  assign mem_waddr = write_bin[6:0];
  assign mem_wdata = {4{write_word & {64{!write_zero}}}};

  // Advance the pointer as the last word of a beat is written
  assign write_bin_next = write_bin + 8'd1;

  always_ff @(posedge clk_core) begin
    if (!rst_link_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (commit) begin
      write_bin <= write_bin_next;
      write_gray <= to_gray(write_bin_next);
    end
  end

  // Open a new beat only with one to spare, since the flag is three cycles old and beats open at least four apart
  always_ff @(posedge clk_core) begin
    if (!rst_link_n) begin
      read_bin_seen <= '0;
      beats_used <= '0;
      beats_pending <= '0;
      beat_free <= 1'b0;
    end else begin
      read_bin_seen <= from_gray(read_gray_sync);
      beats_used <= write_bin - read_bin_seen;
      beats_pending <= {1'b0, commit} + {1'b0, slot != 2'd0};
      beat_free <= ({1'b0, beats_used} + {7'd0, beats_pending}) <= 9'(BEATS - 2);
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
  logic [8:0] beats_reserved;

  assign gray_step = write_gray ^ to_gray(write_bin_next);
  assign beats_reserved = {1'b0, write_bin - from_gray(read_gray_sync)} + {8'd0, commit} + {8'd0, slot != 2'd0};

  // Never open a beat over an unread one
  assert property (@(posedge clk_core) disable iff (!rst_link_n) (take_word & (slot == 2'd0)) |-> (beats_reserved < 9'(BEATS)));

  // Move the Gray pointer one bit at a time
  assert property (@(posedge clk_core) disable iff (!rst_link_n) commit |-> (gray_step & (gray_step - 8'd1)) == 8'd0);

  // Never take two words at once
  assert property (@(posedge clk_core) disable iff (!rst_core_n) !(rec_ready & resp_ready));

  // Never fill inside a record
  assert property (@(posedge clk_core) disable iff (!rst_link_n) fill |-> !record_open);
`endif

endmodule
