// RS(544,514) decoder
module fec_decoder
  import igr_lane_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [39:0] in_data,
  input  logic        in_first,
  input  logic        in_side,
  output logic        out_valid,
  output logic [39:0] out_data,
  output logic        out_first,
  output logic        out_mark,
  output logic        out_side,
  output logic        stat_valid,
  output logic [4:0]  stat_corrected,
  output logic        stat_marked,
  output logic        stat_root_miss,
  output logic        syndrome_pulse,
  output logic        fail_pulse,
  output logic        root_miss_pulse,
  output logic [7:0]  lat_last,
  output logic [7:0]  lat_max
);

  logic        slot_valid;
  logic [39:0] slot_data;
  logic        slot_first;
  logic        slot_side;
  logic        slot_member;
  logic        slot_last;

  logic                           syndrome_due;
  logic                           syndrome_gap_failed;
  logic [PARITY_SYMBOLS-1:0][9:0] syndromes;

  logic                         result_valid;
  logic [T_CORRECT:0][9:0]      locator;
  logic [T_CORRECT-1:0][9:0]    evaluator;
  logic                         result_mark;
  logic                         result_failed;
  logic [4:0]                   bm_length;

  logic                          eval_valid;
  logic                          eval_first;
  logic                          eval_last;
  logic                          eval_marked;
  logic                          eval_failed;
  logic [4:0]                    eval_length;
  logic [WORD_SYMBOLS-1:0][9:0]  eval_even;
  logic [WORD_SYMBOLS-1:0][9:0]  eval_odd;
  logic [WORD_SYMBOLS-1:0][9:0]  eval_omega;

  logic        delayed_valid;
  logic [39:0] delayed_data;
  logic        delayed_first;
  logic        delayed_side;
  logic        delayed_member;
  logic        delayed_last;
  logic [7:0]  delayed_stamp;
  logic [7:0]  cycle_count;

  fec_syndrome u_syndrome (
    .clk_core            (clk_core),
    .rst_n               (rst_n),
    .in_valid            (in_valid),
    .in_data             (in_data),
    .in_first            (in_first),
    .in_side             (in_side),
    .slot_valid          (slot_valid),
    .slot_data           (slot_data),
    .slot_first          (slot_first),
    .slot_side           (slot_side),
    .slot_member         (slot_member),
    .slot_last           (slot_last),
    .syndrome_due        (syndrome_due),
    .syndrome_gap_failed (syndrome_gap_failed),
    .syndromes           (syndromes)
  );

  assign syndrome_pulse = syndrome_due;

  fec_ribm u_ribm (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .start            (syndrome_due),
    .start_gap_failed (syndrome_gap_failed),
    .syndromes        (syndromes),
    .result_valid     (result_valid),
    .locator          (locator),
    .evaluator        (evaluator),
    .result_mark      (result_mark),
    .result_failed    (result_failed),
    .fail_pulse       (fail_pulse),
    .bm_length        (bm_length)
  );

  fec_chien u_chien (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .load        (result_valid),
    .locator     (locator),
    .evaluator   (evaluator),
    .marked      (result_mark),
    .failed      (result_failed),
    .length      (bm_length),
    .eval_valid  (eval_valid),
    .eval_first  (eval_first),
    .eval_last   (eval_last),
    .eval_marked (eval_marked),
    .eval_failed (eval_failed),
    .eval_length (eval_length),
    .eval_even   (eval_even),
    .eval_odd    (eval_odd),
    .eval_omega  (eval_omega)
  );

  fec_buffer u_buffer (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .slot_valid     (slot_valid),
    .slot_data      (slot_data),
    .slot_first     (slot_first),
    .slot_side      (slot_side),
    .slot_member    (slot_member),
    .slot_last      (slot_last),
    .delayed_valid  (delayed_valid),
    .delayed_data   (delayed_data),
    .delayed_first  (delayed_first),
    .delayed_side   (delayed_side),
    .delayed_member (delayed_member),
    .delayed_last   (delayed_last),
    .delayed_stamp  (delayed_stamp),
    .cycle_count    (cycle_count)
  );

  fec_forney u_forney (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .eval_valid      (eval_valid),
    .eval_first      (eval_first),
    .eval_last       (eval_last),
    .eval_marked     (eval_marked),
    .eval_failed     (eval_failed),
    .eval_length     (eval_length),
    .eval_even       (eval_even),
    .eval_odd        (eval_odd),
    .eval_omega      (eval_omega),
    .delayed_valid   (delayed_valid),
    .delayed_data    (delayed_data),
    .delayed_first   (delayed_first),
    .delayed_side    (delayed_side),
    .delayed_member  (delayed_member),
    .delayed_last    (delayed_last),
    .delayed_stamp   (delayed_stamp),
    .cycle_count     (cycle_count),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_first       (out_first),
    .out_mark        (out_mark),
    .out_side        (out_side),
    .stat_valid      (stat_valid),
    .stat_corrected  (stat_corrected),
    .stat_marked     (stat_marked),
    .stat_root_miss  (stat_root_miss),
    .root_miss_pulse (root_miss_pulse),
    .lat_last        (lat_last),
    .lat_max         (lat_max)
  );

endmodule
