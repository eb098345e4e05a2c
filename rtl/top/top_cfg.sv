// Configuration path and timestamp
module top_cfg
  import igr_top_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_link_core_n,
  input  logic        clk_host,
  input  logic        rst_link_host_n,
  input  logic        rst_port_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] hin_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hin_valid,
  output logic        hin_ready,

  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  input  logic        ring_in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] ring_in_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        resp_valid,
  input  logic        resp_ready,
  output logic [63:0] resp_data,

  output logic [47:0] ts_now,

  output logic        cfg_xtag_enable,
  output logic        cfg_merge_enable,
  output logic [17:0] cfg_age_limit,
  output logic [15:0] cfg_scrub_interval,
  output logic        cfg_trig_arm,
  output logic        cfg_trig_mode,
  output logic        cfg_trig_stop,
  output logic [15:0] cfg_post_count,
  output logic [20:0] cfg_trig_stage0,
  output logic [20:0] cfg_trig_stage1,
  output logic [20:0] cfg_trig_stage2,

  input  logic [1:0]  trig_state,
  input  logic        trig_fired,
  input  logic        trig_stopped,
  input  logic        ev_exch_alloc,
  input  logic        ev_exch_close,
  input  logic        ev_exch_replaced,
  input  logic        ev_exch_aged,
  input  logic        ev_record_sent,
  input  logic        ev_frame_not_captured,
  input  logic [31:0] host_status
);

  typedef enum logic [1:0] {
    MASTER_IDLE,
    MASTER_EXECUTE,
    MASTER_RING
  } master_state_t;

  master_state_t state;
  logic          packet_valid;
  logic          packet_ready;
  logic [61:0]   packet_data;
  logic [1:0]    packet_op;
  logic [2:0]    packet_station;
  logic [10:0]   packet_address;
  logic [13:0]   packet_tag;
  logic [31:0]   packet_payload;
  logic          to_top;
  logic          to_lane;
  logic          launch;
  logic [47:0]   flit;
  logic          register_write;
  logic [31:0]   register_data;
  logic          ring_valid;
  logic [1:0]    ring_kind;
  logic [31:0]   ring_payload;
  logic          respond;
  logic [31:0]   respond_data;
  logic          preset_load;

  // Bring packets from the host clock, without their two ignored bits
  top_cfg_infifo #(
    .WIDTH (62)
  ) u_infifo (
    .clk_host     (clk_host),
    .rst_host_n   (rst_link_host_n),
    .rst_port_n   (rst_port_n),
    .hin_data     ({hin_data[63:48], hin_data[45:0]}),
    .hin_valid    (hin_valid),
    .hin_ready    (hin_ready),
    .clk_core     (clk_core),
    .rst_core_n   (rst_link_core_n),
    .packet_valid (packet_valid),
    .packet_ready (packet_ready),
    .packet_data  (packet_data)
  );

  // Take a packet once the last response has left
  assign packet_ready = (state == MASTER_IDLE) & !resp_valid;

  // Decode the held packet
  assign to_top = packet_station == 3'd0;
  assign to_lane = (packet_station >= 3'd1) & (packet_station <= 3'd4);

  assign launch = (state == MASTER_EXECUTE) & ((packet_op == OP_PRESET) | (to_lane & ((packet_op == OP_READ) | (packet_op == OP_WRITE))));
  assign register_write = (state == MASTER_EXECUTE) & (packet_op == OP_WRITE) & to_top;

  always_comb begin
    if (packet_op == OP_PRESET) begin
      flit = {FLIT_BROADCAST, 3'd0, 11'd0, packet_payload};
    end else if (packet_op == OP_READ) begin
      flit = {FLIT_READ, packet_station, packet_address, packet_payload};
    end else begin
      flit = {FLIT_WRITE, packet_station, packet_address, packet_payload};
    end
  end

  // Sequence one packet at a time
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      state <= MASTER_IDLE;
      packet_op <= '0;
      packet_station <= '0;
      packet_address <= '0;
      packet_tag <= '0;
      packet_payload <= '0;
    end else begin
      case (state)
        MASTER_IDLE: begin
          if (packet_valid & packet_ready) begin
            packet_op <= packet_data[61:60];
            packet_station <= packet_data[59:57];
            packet_address <= packet_data[56:46];
            packet_tag <= packet_data[45:32];
            packet_payload <= packet_data[31:0];
            state <= MASTER_EXECUTE;
          end
        end
        MASTER_EXECUTE: begin
          if (launch) begin
            state <= MASTER_RING;
          end else begin
            state <= MASTER_IDLE;
          end
        end
        MASTER_RING: begin
          if (ring_valid) begin
            state <= MASTER_IDLE;
          end
        end
        default: begin
          state <= MASTER_IDLE;
        end
      endcase
    end
  end

  // Register the ring at both ends
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
      ring_valid <= 1'b0;
      ring_kind <= '0;
      ring_payload <= '0;
    end else begin
      ring_out_valid <= launch;
      if (launch) begin
        ring_out_data <= flit;
      end
      ring_valid <= ring_in_valid;
      if (ring_in_valid) begin
        ring_kind <= ring_in_data[47:46];
        ring_payload <= ring_in_data[31:0];
      end
    end
  end

  // Serve the top station
  top_cfg_regs u_regs (
    .clk_core              (clk_core),
    .rst_core_n            (rst_core_n),
    .write_enable          (register_write),
    .address               (packet_address),
    .write_data            (packet_payload),
    .read_data             (register_data),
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

  // Build read responses in request order
  always_comb begin
    respond = 1'b0;
    respond_data = '0;
    if ((state == MASTER_EXECUTE) & (packet_op == OP_READ) & !to_lane) begin
      respond = 1'b1;
      if (to_top) begin
        respond_data = register_data;
      end
    end else if ((state == MASTER_RING) & ring_valid & (packet_op == OP_READ)) begin
      respond = 1'b1;
      if (ring_kind == FLIT_RESPONSE) begin
        respond_data = ring_payload;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      resp_valid <= 1'b0;
      resp_data <= '0;
    end else if (respond) begin
      resp_valid <= 1'b1;
      resp_data <= {RECORD_RESPONSE, packet_station, packet_address, packet_tag, respond_data};
    end else if (resp_ready) begin
      resp_valid <= 1'b0;
    end
  end

  // Count time, and preset it to read P in the cycle after the broadcast leaves
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      preset_load <= 1'b0;
    end else begin
      preset_load <= launch & (packet_op == OP_PRESET);
    end
  end

  top_cfg_counter #(
    .WIDTH (48)
  ) u_timestamp (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .enable     (1'b1),
    .load       (preset_load),
    .load_value ({packet_payload, 16'd0}),
    .value      (ts_now)
  );

`ifndef SYNTHESIS
  // Keep one flit on the ring
  assert property (@(posedge clk_core) disable iff (!rst_core_n) launch |-> !ring_out_valid);

  // Never drop a response
  assert property (@(posedge clk_core) disable iff (!rst_core_n) respond |-> !resp_valid);
`endif

endmodule
