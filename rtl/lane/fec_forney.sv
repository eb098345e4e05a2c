// Forney error values and correction
module fec_forney
  import igr_lane_pkg::*;
  import fec_gf_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst_n,
  input  logic                         eval_valid,
  input  logic                         eval_first,
  input  logic                         eval_last,
  input  logic                         eval_marked,
  input  logic                         eval_failed,
  input  logic [4:0]                   eval_length,
  input  logic [WORD_SYMBOLS-1:0][9:0] eval_even,
  input  logic [WORD_SYMBOLS-1:0][9:0] eval_odd,
  input  logic [WORD_SYMBOLS-1:0][9:0] eval_omega,
  input  logic                         delayed_valid,
  input  logic [39:0]                  delayed_data,
  input  logic                         delayed_first,
  input  logic                         delayed_side,
  input  logic                         delayed_member,
  input  logic                         delayed_last,
  input  logic [7:0]                   delayed_stamp,
  input  logic [7:0]                   cycle_count,
  output logic                         out_valid,
  output logic [39:0]                  out_data,
  output logic                         out_first,
  output logic                         out_mark,
  output logic                         out_side,
  output logic                         stat_valid,
  output logic [4:0]                   stat_corrected,
  output logic                         stat_marked,
  output logic                         stat_root_miss,
  output logic                         root_miss_pulse,
  output logic [7:0]                   lat_last,
  output logic [7:0]                   lat_max
);

  // Pipeline flags
  logic [3:1] stage_valid;
  logic [3:1] stage_first;
  logic [3:1] stage_marked;
  logic       stage_failed;
  logic       stage_last;
  logic [4:0] stage_length;

  logic [WORD_SYMBOLS-1:0] root_1;
  logic [WORD_SYMBOLS-1:0] root_2;
  logic [WORD_SYMBOLS-1:0] root_3;

  logic [WORD_SYMBOLS-1:0][9:0] cube;
  logic [WORD_SYMBOLS-1:0][9:0] power_15;
  logic [WORD_SYMBOLS-1:0][9:0] power_255;
  logic [WORD_SYMBOLS-1:0][9:0] scaled_1;
  logic [WORD_SYMBOLS-1:0][9:0] scaled_2;
  logic [WORD_SYMBOLS-1:0][9:0] scaled_3;

  logic [39:0] error_now;
  logic [39:0] error_prev;
  logic        error_first;
  logic        error_marked;

  logic [2:0] root_sum;
  logic [4:0] root_count;
  logic [4:0] root_total;
  logic       root_missed;

  logic        codeword_ok;
  logic        codeword_open;
  logic        gap_seen;
  logic        new_codeword;
  logic        decode_ok;
  logic        after_gap;
  logic        correct;
  logic [39:0] pattern;
  logic [7:0]  latency;
  logic        latency_update;

  // Inverse of Lambda_odd as v^1022 = v^2 * (v^255)^4, one multiply a stage
  for (genvar k = 0; k < WORD_SYMBOLS; k++) begin : g_position
    logic [9:0] odd_square;

    assign odd_square = gf_square(eval_odd[k]);

    always_ff @(posedge clk_core) begin
      root_1[k] <= eval_valid & ((eval_even[k] ^ eval_odd[k]) == 10'd0);
      cube[k] <= gf_mul(odd_square, eval_odd[k]);
      scaled_1[k] <= gf_mul(eval_omega[k], odd_square);

      root_2[k] <= root_1[k];
      power_15[k] <= gf_mul(gf_power4(cube[k]), cube[k]);
      scaled_2[k] <= scaled_1[k];

      root_3[k] <= root_2[k];
      power_255[k] <= gf_mul(gf_power16(power_15[k]), power_15[k]);
      scaled_3[k] <= scaled_2[k];

      error_now[10*k+:10] <= {10{root_3[k]}} & gf_mul(gf_power4(power_255[k]), scaled_3[k]);
    end
  end

  always_ff @(posedge clk_core) begin
    error_prev <= error_now;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stage_valid <= 3'b000;
      stage_first <= 3'b000;
      stage_marked <= 3'b000;
      stage_failed <= 1'b0;
      stage_last <= 1'b0;
      stage_length <= 5'd0;
      error_first <= 1'b0;
      error_marked <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:1], eval_valid};
      stage_first <= {stage_first[2:1], eval_first};
      stage_marked <= {stage_marked[2:1], eval_marked};
      stage_failed <= eval_failed;
      stage_last <= eval_last;
      stage_length <= eval_length;
      error_first <= stage_valid[3] & stage_first[3];
      error_marked <= stage_marked[3];
    end
  end

  // Count roots over the sweep
  always_comb begin
    root_sum = 3'd0;
    for (int k = 0; k < WORD_SYMBOLS; k++) begin
      root_sum = root_sum + 3'(root_1[k]);
    end
  end

  // A decode failure already went to the lock as a fail pulse, so only other codewords can miss roots
  assign root_total = (stage_first[1] ? 5'd0 : root_count) + 5'(root_sum);
  assign root_missed = ~stage_failed & (root_total != stage_length);

  always_ff @(posedge clk_core) begin
    if (stage_valid[1]) begin
      root_count <= root_total;
    end
  end

  // Codeword status at the end of the sweep
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stat_valid <= 1'b0;
      stat_corrected <= 5'd0;
      stat_marked <= 1'b0;
      stat_root_miss <= 1'b0;
      root_miss_pulse <= 1'b0;
    end else begin
      stat_valid <= stage_valid[1] & stage_last;
      root_miss_pulse <= stage_valid[1] & stage_last & root_missed;
      if (stage_valid[1] & stage_last) begin
        stat_corrected <= stage_marked[1] ? 5'd0 : root_total;
        stat_marked <= stage_marked[1];
        stat_root_miss <= root_missed;
      end
    end
  end

  // Correct the word leaving the buffer
  assign new_codeword = delayed_valid & delayed_first;
  assign decode_ok = new_codeword ? (error_first & ~error_marked) : codeword_ok;
  assign after_gap = ~new_codeword & gap_seen;
  assign correct = delayed_valid & delayed_member & decode_ok;
  assign pattern = after_gap ? error_prev : error_now;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 40'd0;
      out_first <= 1'b0;
      out_mark <= 1'b0;
      out_side <= 1'b0;
      codeword_ok <= 1'b0;
      codeword_open <= 1'b0;
      gap_seen <= 1'b0;
    end else begin
      out_valid <= delayed_valid;
      out_data <= delayed_data ^ ({40{correct}} & pattern);
      out_first <= new_codeword;
      out_mark <= delayed_valid & ~(delayed_member & decode_ok);
      out_side <= delayed_side;
      if (new_codeword) begin
        codeword_ok <= decode_ok;
        codeword_open <= 1'b1;
        gap_seen <= 1'b0;
      end else begin
        if (delayed_valid & delayed_last) begin
          codeword_open <= 1'b0;
        end
        if (~delayed_valid & codeword_open) begin
          gap_seen <= 1'b1;
        end
      end
    end
  end

  // Latency monitor, the output register counted as one cycle
  assign latency = cycle_count - delayed_stamp + 8'd1;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      lat_last <= 8'd0;
      lat_max <= 8'd0;
      latency_update <= 1'b0;
    end else begin
      latency_update <= new_codeword;
      if (new_codeword) begin
        lat_last <= latency;
      end
      if (latency_update & (lat_last > lat_max)) begin
        lat_max <= lat_last;
      end
    end
  end

endmodule
