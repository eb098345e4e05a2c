// Lane partition
module igr_lane
  import igr_lane_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_core_n,

  // PHY words
  input  logic [39:0]          rx_data,
  input  logic                 rx_valid,

  // Register ring
  input  logic                 ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic                 ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,

  // Capture lines
  output logic                 cap_valid,
  input  logic                 cap_ready,
  output logic [255:0]         cap_data,
  output logic                 cap_first,
  output logic                 cap_last,
  output logic [TS_BITS-1:0]   cap_watermark,

  // Test
  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]           scan_out
);

  logic                   rst_n;

  // Port registers
  logic                   rx_valid_port;
  logic [39:0]            rx_data_port;
  logic                   ring_in_valid_port;
  logic [RING_BITS-1:0]   ring_in_data_port;

  // Lock to decoder
  logic                   fec_in_valid;
  logic [39:0]            fec_in_data;
  logic                   fec_in_first;
  logic                   fec_in_side;
  logic                   locked;
  logic [7:0]             slips;

  // Decoder
  logic                   fec_out_valid;
  logic [39:0]            fec_out_data;
  logic                   fec_out_first;
  logic                   fec_out_mark;
  logic                   fec_out_side;
  logic                   stat_valid;
  logic [4:0]             stat_corrected;
  logic                   stat_marked;
  logic                   stat_root_miss;
  logic                   syndrome_pulse;
  logic                   fail_pulse;
  logic [7:0]             latency_last;
  logic [7:0]             latency_max;

  // Transcoder to framer
  logic                   block_valid;
  logic [1:0]             block_sync;
  logic [63:0]            block_payload;
  logic [47:0]            block_ts;
  logic [3:0]             block_codeword;
  logic                   block_lol;

  // Framer
  logic                   sof_valid;
  logic [47:0]            sof_ts;
  logic [7:0]             sof_code;
  logic [3:0]             sof_codeword;
  logic                   word_valid;
  logic [63:0]            word_data;
  logic                   end_valid;
  logic [11:0]            end_length;
  logic                   end_crc_ok;
  logic                   end_abort;
  logic [1:0]             end_reason;
  logic [7:0]             end_eof_code;
  logic [3:0]             end_codeword;
  logic                   header_valid;
  logic [7:0]             header_present;
  logic [255:0]           header;
  logic                   ordered_set;
  logic                   frame_aborted;
  logic                   crc_error;

  // Match bank
  logic                   term_write;
  logic [7:0]             term_write_index;
  logic [31:0]            term_write_data;
  logic [7:0]             term_read_index;
  logic [31:0]            term_read_data;
  logic [MATCH_TERMS-1:0] hits;

  // Capture
  logic [TS_BITS-1:0]     ts_now;
  logic                   capture_enable;
  logic [MATCH_TERMS-1:0] filter_select;
  logic                   filter_all;
  logic                   filter_aborted;
  logic                   frame_good;
  logic                   frame_dropped;
  logic [3:0]             ram_ce;
  logic [3:0]             ram_we;
  logic [7:0]             ram_addr;
  logic [63:0]            ram_wdata [4];
  logic [63:0]            ram_rdata [4];

  // The reset arrives synchronous from the top's pipeline register
  assign rst_n = rst_core_n;

  // Scan chains are stitched by the flow
  assign scan_out = 8'h00;

  // Register the inputs at the port
  // cap_ready is used in its own cycle, because the top takes a line at the edge at which it
  // sees cap_valid and cap_ready together.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      rx_valid_port <= 1'b0;
      ring_in_valid_port <= 1'b0;
    end else begin
      rx_valid_port <= rx_valid;
      ring_in_valid_port <= ring_in_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    rx_data_port <= rx_data;
    ring_in_data_port <= ring_in_data;
  end

  // Codeword lock
  lane_lock u_lock (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .rx_valid       (rx_valid_port),
    .rx_data        (rx_data_port),
    .fec_valid      (fec_in_valid),
    .fec_data       (fec_in_data),
    .fec_first      (fec_in_first),
    .fec_side       (fec_in_side),
    .syndrome_pulse (syndrome_pulse),
    .fail_pulse     (fail_pulse),
    .stat_valid     (stat_valid),
    .stat_root_miss (stat_root_miss),
    .locked         (locked),
    .slips          (slips)
  );

  // RS(544,514) decoder
  fec_decoder u_fec (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .in_valid        (fec_in_valid),
    .in_data         (fec_in_data),
    .in_first        (fec_in_first),
    .in_side         (fec_in_side),
    .out_valid       (fec_out_valid),
    .out_data        (fec_out_data),
    .out_first       (fec_out_first),
    .out_mark        (fec_out_mark),
    .out_side        (fec_out_side),
    .stat_valid      (stat_valid),
    .stat_corrected  (stat_corrected),
    .stat_marked     (stat_marked),
    .stat_root_miss  (stat_root_miss),
    .syndrome_pulse  (syndrome_pulse),
    .fail_pulse      (fail_pulse),
    /* verilator lint_off PINCONNECTEMPTY */
    .root_miss_pulse (),
    /* verilator lint_on PINCONNECTEMPTY */
    .lat_last        (latency_last),
    .lat_max         (latency_max)
  );

  // Transcoder
  lane_xcode u_xcode (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ts_now         (ts_now),
    .fec_valid      (fec_out_valid),
    .fec_data       (fec_out_data),
    .fec_first      (fec_out_first),
    .fec_mark       (fec_out_mark),
    .fec_lol        (fec_out_side),
    .block_valid    (block_valid),
    .block_sync     (block_sync),
    .block_payload  (block_payload),
    .block_ts       (block_ts),
    .block_codeword (block_codeword),
    .block_lol      (block_lol)
  );

  // Framer
  lane_framer u_framer (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .block_valid    (block_valid),
    .block_sync     (block_sync),
    .block_payload  (block_payload),
    .block_ts       (block_ts),
    .block_codeword (block_codeword),
    .block_lol      (block_lol),
    .sof_valid      (sof_valid),
    .sof_ts         (sof_ts),
    .sof_code       (sof_code),
    .sof_codeword   (sof_codeword),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .end_valid      (end_valid),
    .end_length     (end_length),
    .end_crc_ok     (end_crc_ok),
    .end_abort      (end_abort),
    .end_reason     (end_reason),
    .end_eof_code   (end_eof_code),
    .end_codeword   (end_codeword),
    .header_valid   (header_valid),
    .header_present (header_present),
    .header         (header),
    .ordered_set    (ordered_set),
    .frame_aborted  (frame_aborted),
    .crc_error      (crc_error)
  );

  // Match bank
  lane_match u_match (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .term_write       (term_write),
    .term_write_index (term_write_index),
    .term_write_data  (term_write_data),
    .term_read_index  (term_read_index),
    .term_read_data   (term_read_data),
    .header_valid     (header_valid),
    .header_present   (header_present),
    .header           (header),
    .hits             (hits)
  );

  // Capture window and output
  lane_capture u_capture (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ts_now         (ts_now),
    .capture_enable (capture_enable),
    .filter_select  (filter_select),
    .filter_all     (filter_all),
    .filter_aborted (filter_aborted),
    .sof_valid      (sof_valid),
    .sof_ts         (sof_ts),
    .sof_code       (sof_code),
    .sof_codeword   (sof_codeword),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .end_valid      (end_valid),
    .end_length     (end_length),
    .end_crc_ok     (end_crc_ok),
    .end_abort      (end_abort),
    .end_reason     (end_reason),
    .end_eof_code   (end_eof_code),
    .end_codeword   (end_codeword),
    .hits           (hits),
    .stat_valid     (stat_valid),
    .stat_corrected (stat_corrected),
    .stat_marked    (stat_marked),
    .stat_root_miss (stat_root_miss),
    .ram_ce         (ram_ce),
    .ram_we         (ram_we),
    .ram_addr       (ram_addr),
    .ram_wdata      (ram_wdata),
    .ram_rdata      (ram_rdata),
    .cap_ready      (cap_ready),
    .cap_valid      (cap_valid),
    .cap_data       (cap_data),
    .cap_first      (cap_first),
    .cap_last       (cap_last),
    .cap_watermark  (cap_watermark),
    .frame_good     (frame_good),
    .frame_dropped  (frame_dropped)
  );

  for (genvar m = 0; m < 4; m++) begin : g_window
    mem_sp_256x64 u_window (
      .clk   (clk_core),
      .ce    (ram_ce[m]),
      .we    (ram_we[m]),
      .addr  (ram_addr),
      .wdata (ram_wdata[m]),
      .rdata (ram_rdata[m])
    );
  end

  // Ring station and registers
  lane_regs u_regs (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .ring_in_valid    (ring_in_valid_port),
    .ring_in_data     (ring_in_data_port),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .ts_now           (ts_now),
    .term_write       (term_write),
    .term_write_index (term_write_index),
    .term_write_data  (term_write_data),
    .term_read_index  (term_read_index),
    .term_read_data   (term_read_data),
    .capture_enable   (capture_enable),
    .filter_select    (filter_select),
    .filter_all       (filter_all),
    .filter_aborted   (filter_aborted),
    .locked           (locked),
    .slips            (slips),
    .latency_last     (latency_last),
    .latency_max      (latency_max),
    .stat_valid       (stat_valid),
    .stat_corrected   (stat_corrected),
    .stat_marked      (stat_marked),
    .stat_root_miss   (stat_root_miss),
    .frame_good       (frame_good),
    .frame_dropped    (frame_dropped),
    .frame_aborted    (frame_aborted),
    .crc_error        (crc_error),
    .ordered_set      (ordered_set)
  );

endmodule
