// Entresol-IGR top level
module igr_top (
  input  logic [159:0] rx_data,
  input  logic [3:0]   rx_valid,

  input  logic [63:0]  hin_data,
  input  logic         hin_valid,
  output logic         hin_ready,

  output logic [255:0] hout_data,
  output logic         hout_valid,
  input  logic         hout_ready,

  input  logic         trig_in,
  output logic         trig_out,

  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_host,
  input  logic         rst_host_n,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  localparam int LANES = 4;

  logic              rst_core_sync_n;
  logic              rst_host_sync_n;
  logic              rst_host_port_n;
  logic              rst_link_port_n;
  logic              rst_host_core_n;
  logic              rst_core_host_n;
  logic              rst_core_port_n;
  logic              rst_link_core_n;
  logic              rst_link_host_n;
  logic [LANES-1:0]  lane_rst_n;

  logic [LANES:0]    ring_valid;
  logic [47:0]       ring_data [LANES + 1];
  logic [7:0]        lane_scan [LANES + 1];

  logic [LANES-1:0]  cap_valid;
  logic [LANES-1:0]  cap_ready;
  logic [1023:0]     cap_data;
  logic [LANES-1:0]  cap_first;
  logic [LANES-1:0]  cap_last;
  logic [191:0]      cap_watermark;

  logic [47:0]       ts_now;
  logic              cfg_xtag_enable;
  logic              cfg_merge_enable;
  logic [17:0]       cfg_age_limit;
  logic [15:0]       cfg_scrub_interval;
  logic              cfg_trig_arm;
  logic              cfg_trig_mode;
  logic              cfg_trig_stop;
  logic [15:0]       cfg_post_count;
  logic [20:0]       cfg_trig_stage0;
  logic [20:0]       cfg_trig_stage1;
  logic [20:0]       cfg_trig_stage2;
  logic [1:0]        trig_state;
  logic              trig_fired;
  logic              trig_stopped;
  logic              ev_exch_alloc;
  logic              ev_exch_close;
  logic              ev_exch_replaced;
  logic              ev_exch_aged;
  logic              ev_record_sent;
  logic              ev_frame_not_captured;

  logic              rec_valid;
  logic              rec_ready;
  logic [255:0]      rec_data;
  logic [2:0]        rec_words;
  logic              rec_last;
  logic              resp_valid;
  logic              resp_ready;
  logic [63:0]       resp_data;
  logic [31:0]       host_status;

  // Synchronize each reset in its own domain
  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  reset_sync u_rst_host (
    .clk       (clk_host),
    .rst_in_n  (rst_host_n),
    .test_mode (test_mode),
    .rst_out_n (rst_host_sync_n)
  );

  // Hold both sides of each crossing in reset while either reset is asserted.
  // Each domain sees the other's reset only through flops of its own clock, so that it asserts and
  // releases at a clock edge. Each synchronizer takes its reset pin directly, so no gate sits in
  // front of an asynchronous clear.
  reset_sync_clocked u_rst_host_core (
    .clk       (clk_core),
    .rst_in_n  (rst_host_n),
    .test_mode (test_mode),
    .rst_out_n (rst_host_core_n)
  );

  reset_sync_clocked u_rst_core_host (
    .clk       (clk_host),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_host_n)
  );

  assign rst_link_core_n = rst_core_sync_n & rst_host_core_n;
  assign rst_link_host_n = rst_host_sync_n & rst_core_host_n;

  // Withdraw the host link handshakes at once, from synchronizers of their own, which keeps the reset
  // tree off the port paths. Only hin_ready reads the core reset's one.
  reset_sync u_rst_host_port (
    .clk       (clk_host),
    .rst_in_n  (rst_host_n),
    .test_mode (test_mode),
    .rst_out_n (rst_host_port_n)
  );

  reset_sync u_rst_core_port (
    .clk       (clk_host),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_port_n)
  );

  assign rst_link_port_n = rst_host_port_n & rst_core_port_n;

  // Release all lanes one cycle after the top's core logic.
  // The four registers are equal by design and are kept apart, one at each partition's reset port.
  always_ff @(posedge clk_core) begin
    for (int k = 0; k < LANES; k++) begin
      if (!rst_core_sync_n) begin
        lane_rst_n[k] <= 1'b0;
      end else begin
        lane_rst_n[k] <= 1'b1;
      end
    end
  end

  // Chain the lanes on the ring after the top station
  assign lane_scan[0] = scan_in[7:0];

  igr_lane u_lane0 (
    .clk_core       (clk_core),
    .rst_core_n     (lane_rst_n[0]),
    .rx_data        (rx_data[39:0]),
    .rx_valid       (rx_valid[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .cap_valid      (cap_valid[0]),
    .cap_ready      (cap_ready[0]),
    .cap_data       (cap_data[255:0]),
    .cap_first      (cap_first[0]),
    .cap_last       (cap_last[0]),
    .cap_watermark  (cap_watermark[47:0]),
    .scan_en        (scan_en),
    .scan_in        (lane_scan[0]),
    .scan_out       (lane_scan[1])
  );

  igr_lane u_lane1 (
    .clk_core       (clk_core),
    .rst_core_n     (lane_rst_n[1]),
    .rx_data        (rx_data[79:40]),
    .rx_valid       (rx_valid[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .cap_valid      (cap_valid[1]),
    .cap_ready      (cap_ready[1]),
    .cap_data       (cap_data[511:256]),
    .cap_first      (cap_first[1]),
    .cap_last       (cap_last[1]),
    .cap_watermark  (cap_watermark[95:48]),
    .scan_en        (scan_en),
    .scan_in        (lane_scan[1]),
    .scan_out       (lane_scan[2])
  );

  igr_lane u_lane2 (
    .clk_core       (clk_core),
    .rst_core_n     (lane_rst_n[2]),
    .rx_data        (rx_data[119:80]),
    .rx_valid       (rx_valid[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .cap_valid      (cap_valid[2]),
    .cap_ready      (cap_ready[2]),
    .cap_data       (cap_data[767:512]),
    .cap_first      (cap_first[2]),
    .cap_last       (cap_last[2]),
    .cap_watermark  (cap_watermark[143:96]),
    .scan_en        (scan_en),
    .scan_in        (lane_scan[2]),
    .scan_out       (lane_scan[3])
  );

  igr_lane u_lane3 (
    .clk_core       (clk_core),
    .rst_core_n     (lane_rst_n[3]),
    .rx_data        (rx_data[159:120]),
    .rx_valid       (rx_valid[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .cap_valid      (cap_valid[3]),
    .cap_ready      (cap_ready[3]),
    .cap_data       (cap_data[1023:768]),
    .cap_first      (cap_first[3]),
    .cap_last       (cap_last[3]),
    .cap_watermark  (cap_watermark[191:144]),
    .scan_en        (scan_en),
    .scan_in        (lane_scan[3]),
    .scan_out       (lane_scan[4])
  );

  // Tie off the scan outputs, which the flow stitches
  assign scan_out = '0;

  // Decode packets, run the ring and count time
  top_cfg u_cfg (
    .clk_core              (clk_core),
    .rst_core_n            (rst_core_sync_n),
    .rst_link_core_n       (rst_link_core_n),
    .clk_host              (clk_host),
    .rst_link_host_n       (rst_link_host_n),
    .rst_port_n            (rst_link_port_n),
    .hin_data              (hin_data),
    .hin_valid             (hin_valid),
    .hin_ready             (hin_ready),
    .ring_out_valid        (ring_valid[0]),
    .ring_out_data         (ring_data[0]),
    .ring_in_valid         (ring_valid[LANES]),
    .ring_in_data          (ring_data[LANES]),
    .resp_valid            (resp_valid),
    .resp_ready            (resp_ready),
    .resp_data             (resp_data),
    .ts_now                (ts_now),
    .cfg_xtag_enable       (cfg_xtag_enable),
    .cfg_merge_enable      (cfg_merge_enable),
    .cfg_age_limit         (cfg_age_limit),
    .cfg_scrub_interval    (cfg_scrub_interval),
    .cfg_trig_arm          (cfg_trig_arm),
    .cfg_trig_mode         (cfg_trig_mode),
    .cfg_trig_stop         (cfg_trig_stop),
    .cfg_post_count        (cfg_post_count),
    .cfg_trig_stage0       (cfg_trig_stage0),
    .cfg_trig_stage1       (cfg_trig_stage1),
    .cfg_trig_stage2       (cfg_trig_stage2),
    .trig_state            (trig_state),
    .trig_fired            (trig_fired),
    .trig_stopped          (trig_stopped),
    .ev_exch_alloc         (ev_exch_alloc),
    .ev_exch_close         (ev_exch_close),
    .ev_exch_replaced      (ev_exch_replaced),
    .ev_exch_aged          (ev_exch_aged),
    .ev_record_sent        (ev_record_sent),
    .ev_frame_not_captured (ev_frame_not_captured),
    .host_status           (host_status)
  );

  // Merge, tag and trigger into records
  top_record u_record (
    .clk_core              (clk_core),
    .rst_n                 (rst_core_sync_n),
    .ts_now                (ts_now),
    .cap_valid             (cap_valid),
    .cap_ready             (cap_ready),
    .cap_data              (cap_data),
    .cap_first             (cap_first),
    .cap_last              (cap_last),
    .cap_watermark         (cap_watermark),
    .trig_in               (trig_in),
    .trig_out              (trig_out),
    .cfg_xtag_enable       (cfg_xtag_enable),
    .cfg_merge_enable      (cfg_merge_enable),
    .cfg_age_limit         (cfg_age_limit),
    .cfg_scrub_interval    (cfg_scrub_interval),
    .cfg_trig_arm          (cfg_trig_arm),
    .cfg_trig_mode         (cfg_trig_mode),
    .cfg_trig_stop         (cfg_trig_stop),
    .cfg_post_count        (cfg_post_count),
    .cfg_trig_stage0       (cfg_trig_stage0),
    .cfg_trig_stage1       (cfg_trig_stage1),
    .cfg_trig_stage2       (cfg_trig_stage2),
    .trig_state            (trig_state),
    .trig_fired            (trig_fired),
    .trig_stopped          (trig_stopped),
    .ev_exch_alloc         (ev_exch_alloc),
    .ev_exch_close         (ev_exch_close),
    .ev_exch_replaced      (ev_exch_replaced),
    .ev_exch_aged          (ev_exch_aged),
    .ev_record_sent        (ev_record_sent),
    .ev_frame_not_captured (ev_frame_not_captured),
    .rec_valid             (rec_valid),
    .rec_ready             (rec_ready),
    .rec_data              (rec_data),
    .rec_words             (rec_words),
    .rec_last              (rec_last),
    .table_ready           ()
  );

  // Carry records to the host clock
  top_hostfifo u_hostfifo (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_sync_n),
    .rst_link_core_n (rst_link_core_n),
    .clk_host        (clk_host),
    .rst_host_n      (rst_host_sync_n),
    .rst_link_host_n (rst_link_host_n),
    .rst_port_n      (rst_host_port_n),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_data        (rec_data),
    .rec_words       (rec_words),
    .rec_last        (rec_last),
    .resp_valid      (resp_valid),
    .resp_ready      (resp_ready),
    .resp_data       (resp_data),
    .hout_data       (hout_data),
    .hout_valid      (hout_valid),
    .hout_ready      (hout_ready),
    .host_status     (host_status)
  );

endmodule
