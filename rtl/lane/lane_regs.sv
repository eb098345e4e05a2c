// Ring station and lane registers
module lane_regs
  import igr_lane_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Ring, input after the port register
  input  logic                   ring_in_valid,
  input  logic [RING_BITS-1:0]   ring_in_data,
  output logic                   ring_out_valid,
  output logic [RING_BITS-1:0]   ring_out_data,

  // Lane timestamp
  output logic [TS_BITS-1:0]     ts_now,

  // Match terms
  output logic                   term_write,
  output logic [7:0]             term_write_index,
  output logic [31:0]            term_write_data,
  output logic [7:0]             term_read_index,
  input  logic [31:0]            term_read_data,

  // Settings
  output logic                   capture_enable,
  output logic [MATCH_TERMS-1:0] filter_select,
  output logic                   filter_all,
  output logic                   filter_aborted,

  // Status
  input  logic                   locked,
  input  logic [7:0]             slips,
  input  logic [7:0]             latency_last,
  input  logic [7:0]             latency_max,

  // Counter events
  input  logic                   stat_valid,
  input  logic [4:0]             stat_corrected,
  input  logic                   stat_marked,
  input  logic                   stat_root_miss,
  input  logic                   frame_good,
  input  logic                   frame_dropped,
  input  logic                   frame_aborted,
  input  logic                   crc_error,
  input  logic                   ordered_set
);

  localparam logic [31:0] LANE_ID_REV = 32'h1A4E_0001;
  localparam logic [31:0] DEG_THRESHOLD_BASE = 32'h0000_000F;

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_BROADCAST = 2'd3;

  localparam int COUNTERS = 9;
  localparam int CW_TOTAL = 0;
  localparam int CW_CORRECTED = 1;
  localparam int CW_UNCORRECTABLE = 2;
  localparam int SYMBOLS_CORRECTED = 3;
  localparam int FRAMES_GOOD = 4;
  localparam int FRAMES_DROPPED = 5;
  localparam int FRAMES_ABORTED = 6;
  localparam int CRC_ERRORS = 7;
  localparam int ORDERED_SETS = 8;

  logic [1:0]   flit_kind;
  logic [2:0]   flit_hop;
  logic [10:0]  flit_address;
  logic [31:0]  flit_data;
  logic         serve;
  logic         serve_read;
  logic         serve_write;
  logic         broadcast;
  logic [31:0]  read_data;
  logic [31:0]  counter [COUNTERS];
  logic [31:0]  counter_step [COUNTERS];
  logic         corrected;
  logic         uncorrectable;

  // Split the flit
  assign flit_kind = ring_in_data[47:46];
  assign flit_hop = ring_in_data[45:43];
  assign flit_address = ring_in_data[42:32];
  assign flit_data = ring_in_data[31:0];

  assign broadcast = ring_in_valid && (flit_kind == KIND_BROADCAST);
  assign serve = ring_in_valid && (flit_hop == 3'd1) && ((flit_kind == KIND_READ) || (flit_kind == KIND_WRITE));
  assign serve_read = serve && (flit_kind == KIND_READ);
  assign serve_write = serve && (flit_kind == KIND_WRITE);

  // Forward every flit two cycles after it arrived
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (broadcast) begin
      ring_out_data <= {flit_kind, flit_hop + 3'd1, flit_address, flit_data};
    end else if (serve_read) begin
      ring_out_data <= {KIND_RESPONSE, 3'd0, flit_address, read_data};
    end else if (flit_hop == 3'd0) begin
      ring_out_data <= ring_in_data;
    end else begin
      ring_out_data <= {flit_kind, flit_hop - 3'd1, flit_address, flit_data};
    end
  end

  // Count cycles, or take the preset of a broadcast flit (it reaches lane k 1 + 2k cycles after the top)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ts_now <= 48'd1;
    end else if (broadcast) begin
      ts_now <= {flit_data, 12'd0, flit_hop, 1'b1};
    end else begin
      ts_now <= ts_now + 48'd1;
    end
  end

  // Term access
  assign term_write = serve_write && (flit_address[10:8] == 3'd1);
  assign term_write_index = flit_address[7:0];
  assign term_write_data = flit_data;
  assign term_read_index = flit_address[7:0];

  // Settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
      filter_select <= '0;
      filter_all <= 1'b1;
      filter_aborted <= 1'b1;
    end else if (serve_write) begin
      if (flit_address == 11'h001) begin
        capture_enable <= flit_data[0];
      end
      if (flit_address == 11'h002) begin
        filter_select <= flit_data[MATCH_TERMS-1:0];
        filter_all <= flit_data[15];
        filter_aborted <= flit_data[16];
      end
    end
  end

  // Counters
  assign corrected = !stat_root_miss && !stat_marked && (stat_corrected != 5'd0);
  assign uncorrectable = stat_root_miss || stat_marked;

  assign counter_step[CW_TOTAL] = 32'(stat_valid);
  assign counter_step[CW_CORRECTED] = 32'(stat_valid && corrected);
  assign counter_step[CW_UNCORRECTABLE] = 32'(stat_valid && uncorrectable);
  assign counter_step[SYMBOLS_CORRECTED] = stat_valid ? 32'(stat_corrected) : 32'd0;
  assign counter_step[FRAMES_GOOD] = 32'(frame_good);
  assign counter_step[FRAMES_DROPPED] = 32'(frame_dropped);
  assign counter_step[FRAMES_ABORTED] = 32'(frame_aborted);
  assign counter_step[CRC_ERRORS] = 32'(crc_error);
  assign counter_step[ORDERED_SETS] = 32'(ordered_set);

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[i] <= 32'd0;
      end else begin
        counter[i] <= counter[i] + counter_step[i];
      end
    end
  end

  // Read a register
  // The term page is ORed in after the case, so that its wide select does not wait for the
  // decode of the other addresses.
  always_comb begin
    read_data = 32'h0;
    case (flit_address)
      11'h000: read_data = LANE_ID_REV;
      11'h001: read_data = {31'h0, capture_enable};
      11'h002: read_data = {15'h0, filter_aborted, filter_all, 15'(filter_select)};
      11'h003: read_data = DEG_THRESHOLD_BASE;
      11'h004: read_data = {16'h0, slips, 6'h0, !locked, locked};
      11'h005: read_data = {16'h0, latency_max, latency_last};
      11'h008: read_data = counter[CW_TOTAL];
      11'h009: read_data = counter[CW_CORRECTED];
      11'h00A: read_data = counter[CW_UNCORRECTABLE];
      11'h00B: read_data = counter[SYMBOLS_CORRECTED];
      11'h00C: read_data = counter[FRAMES_GOOD];
      11'h00D: read_data = counter[FRAMES_DROPPED];
      11'h00E: read_data = counter[FRAMES_ABORTED];
      11'h00F: read_data = counter[CRC_ERRORS];
      11'h010: read_data = counter[ORDERED_SETS];
      default: read_data = 32'h0;
    endcase
    read_data = read_data | (term_read_data & {32{flit_address[10:8] == 3'd1}});
  end

endmodule
