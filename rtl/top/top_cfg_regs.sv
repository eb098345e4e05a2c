// Top station registers
module top_cfg_regs
  import igr_top_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        write_enable,
  input  logic [10:0] address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] read_data,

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

  localparam int COUNTERS = 6;

  logic [COUNTERS-1:0] event_seen;
  logic [31:0]         counter [COUNTERS];

  // Write the settings
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      cfg_xtag_enable <= 1'b1;
      cfg_merge_enable <= 1'b1;
      cfg_age_limit <= 18'h3FFFF;
      cfg_scrub_interval <= 16'd64;
      cfg_trig_arm <= 1'b0;
      cfg_trig_mode <= 1'b0;
      cfg_trig_stop <= 1'b0;
      cfg_post_count <= '0;
      cfg_trig_stage0 <= '0;
      cfg_trig_stage1 <= '0;
      cfg_trig_stage2 <= '0;
    end else if (write_enable) begin
      case (address)
        REG_TOP_CTRL: begin
          cfg_xtag_enable <= write_data[0];
          cfg_merge_enable <= write_data[1];
        end
        REG_AGE_LIMIT: begin
          cfg_age_limit <= write_data[17:0];
        end
        REG_SCRUB_INTERVAL: begin
          cfg_scrub_interval <= write_data[15:0];
        end
        REG_TRIG_CTRL: begin
          cfg_trig_arm <= write_data[0];
          cfg_trig_mode <= write_data[1];
          cfg_trig_stop <= write_data[2];
        end
        REG_POST_COUNT: begin
          cfg_post_count <= write_data[15:0];
        end
        REG_TRIG_STAGE0: begin
          cfg_trig_stage0 <= write_data[20:0];
        end
        REG_TRIG_STAGE1: begin
          cfg_trig_stage1 <= write_data[20:0];
        end
        REG_TRIG_STAGE2: begin
          cfg_trig_stage2 <= write_data[20:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Count event pulses one cycle late
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      event_seen <= '0;
    end else begin
      event_seen <= {ev_frame_not_captured, ev_record_sent, ev_exch_aged, ev_exch_replaced, ev_exch_close, ev_exch_alloc};
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    top_cfg_counter #(
      .WIDTH (32)
    ) u_counter (
      .clk        (clk_core),
      .rst_n      (rst_core_n),
      .enable     (event_seen[i]),
      .load       (1'b0),
      .load_value ('0),
      .value      (counter[i])
    );
  end

  // Select the read data
  always_comb begin
    case (address)
      REG_TOP_ID_REV: read_data = TOP_ID_REV;
      REG_TOP_CTRL: read_data = {30'd0, cfg_merge_enable, cfg_xtag_enable};
      REG_AGE_LIMIT: read_data = {14'd0, cfg_age_limit};
      REG_SCRUB_INTERVAL: read_data = {16'd0, cfg_scrub_interval};
      REG_TRIG_CTRL: read_data = {29'd0, cfg_trig_stop, cfg_trig_mode, cfg_trig_arm};
      REG_POST_COUNT: read_data = {16'd0, cfg_post_count};
      REG_TRIG_STATUS: read_data = {28'd0, trig_stopped, trig_fired, trig_state};
      REG_TRIG_STAGE0: read_data = {11'd0, cfg_trig_stage0};
      REG_TRIG_STAGE1: read_data = {11'd0, cfg_trig_stage1};
      REG_TRIG_STAGE2: read_data = {11'd0, cfg_trig_stage2};
      REG_EXCH_ALLOC: read_data = counter[0];
      REG_EXCH_CLOSE: read_data = counter[1];
      REG_EXCH_REPLACED: read_data = counter[2];
      REG_EXCH_AGED: read_data = counter[3];
      REG_RECORDS_SENT: read_data = counter[4];
      REG_FRAMES_NOT_CAPTURED: read_data = counter[5];
      REG_HOST_STATUS: read_data = host_status;
      default: read_data = '0;
    endcase
  end

endmodule
