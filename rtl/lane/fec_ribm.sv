// Error locator array (reformulated inversionless Berlekamp-Massey)
module fec_ribm
  import igr_lane_pkg::*;
  import fec_gf_pkg::*;
(
  input  logic                            clk_core,
  input  logic                            rst_n,
  input  logic                            start,
  input  logic                            start_gap_failed,
  input  logic [PARITY_SYMBOLS-1:0][9:0]  syndromes,
  output logic                            result_valid,
  output logic [T_CORRECT:0][9:0]         locator,
  output logic [T_CORRECT-1:0][9:0]       evaluator,
  output logic                            result_mark,
  output logic                            result_failed,
  output logic                            fail_pulse,
  output logic [4:0]                      bm_length
);

  localparam int CELLS = 3 * T_CORRECT + 1;
  localparam int GROUP_CELLS = 8;
  localparam int GROUPS = (CELLS + GROUP_CELLS - 1) / GROUP_CELLS;
  localparam int ITERATIONS = 2 * T_CORRECT;

  logic [CELLS-1:0][9:0]  delta;
  logic [CELLS-1:0][9:0]  theta;
  logic [CELLS-1:0][9:0]  delta_shifted;
  logic [CELLS-1:0][9:0]  delta_next;
  logic [GROUPS-1:0][9:0] delta_copy;
  logic [GROUPS-1:0][9:0] gamma_copy;
  logic [GROUPS-1:0]      update_copy;
  logic [GROUPS-1:0]      select;
  logic [GROUPS-1:0]      load_copy;
  logic [GROUPS-1:0]      run_copy;

  logic       loading;
  logic       running;
  logic       running_next;
  logic [4:0] step;
  logic       gap_failed;
  logic signed [5:0] balance;
  logic signed [5:0] balance_next;
  logic       length_update;
  logic [4:0] length_next;
  logic       update_next;

  logic [3:0] locator_degree;
  logic       length_exceeded;
  logic       degree_mismatch;
  logic       decode_failure;
  logic       codeword_mark;

  // Processing cells
  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    localparam int GROUP = i / GROUP_CELLS;

    logic [9:0] initial_value;

    if (i < PARITY_SYMBOLS) begin : g_syndrome
      assign initial_value = syndromes[i];
    end else if (i == CELLS - 1) begin : g_one
      assign initial_value = 10'd1;
    end else begin : g_zero
      assign initial_value = 10'd0;
    end

    if (i < CELLS - 1) begin : g_shift
      assign delta_shifted[i] = delta[i+1];
    end else begin : g_end
      assign delta_shifted[i] = 10'd0;
    end

    assign delta_next[i] = gf_mul(gamma_copy[GROUP], delta_shifted[i])
                         ^ gf_mul(delta_copy[GROUP], theta[i]);

    always_ff @(posedge clk_core) begin
      if (load_copy[GROUP]) begin
        delta[i] <= initial_value;
        theta[i] <= initial_value;
      end else if (run_copy[GROUP]) begin
        delta[i] <= delta_next[i];
        if (select[GROUP]) begin
          theta[i] <= delta_shifted[i];
        end
      end
    end
  end

  // Copy the discrepancy, gamma and controls into each group of cells to cut their fan-out;
  // synthesis keeps the copies by their names
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign select[g] = update_copy[g] & (|delta_copy[g]);

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        load_copy[g] <= 1'b0;
        run_copy[g] <= 1'b0;
      end else begin
        load_copy[g] <= start;
        run_copy[g] <= running_next;
      end
    end

    always_ff @(posedge clk_core) begin
      if (load_copy[g]) begin
        delta_copy[g] <= syndromes[0];
        gamma_copy[g] <= 10'd1;
        update_copy[g] <= 1'b1;
      end else if (run_copy[g]) begin
        delta_copy[g] <= delta_next[0];
        if (select[g]) begin
          gamma_copy[g] <= delta_copy[g];
        end
        update_copy[g] <= update_next;
      end
    end
  end

  // Length register and balance k = r - 2L, updated when k >= 0 and the discrepancy is nonzero
  assign length_update = ~balance[5] & (|delta[0]);
  assign length_next = length_update ? (step + 5'd1 - bm_length) : bm_length;
  assign balance_next = length_update ? ~balance : balance + 6'sd1;
  assign update_next = ~balance_next[5];

  // Iteration control, one cycle after the syndromes are announced
  assign running_next = loading | (running & (step != 5'(ITERATIONS - 1)));

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      loading <= 1'b0;
      running <= 1'b0;
      step <= 5'd0;
      bm_length <= 5'd0;
      balance <= 6'sd0;
      gap_failed <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      loading <= start;
      running <= running_next;
      result_valid <= running & (step == 5'(ITERATIONS - 1));
      if (start) begin
        gap_failed <= start_gap_failed;
      end
      if (loading) begin
        step <= 5'd0;
        bm_length <= 5'd0;
        balance <= 6'sd0;
      end else if (running) begin
        bm_length <= length_next;
        balance <= balance_next;
        step <= step + 5'd1;
      end
    end
  end

  // Results
  assign locator = delta[2*T_CORRECT:T_CORRECT];
  assign evaluator = delta[T_CORRECT-1:0];

  // Degree of the locator
  always_comb begin
    locator_degree = 4'd0;
    for (int i = 1; i <= T_CORRECT; i++) begin
      if (|locator[i])
        locator_degree = 4'(i);
    end
  end

  // Mark terms; every term skips correction, only decode failures go back to the lock
  // Carry the failure flag beside the mark, because the root-miss test leaves out decode failures
  // alone, and the ECO revision marks codewords that did not fail.
  assign length_exceeded = bm_length > 5'(T_CORRECT);
  assign degree_mismatch = {1'b0, locator_degree} != bm_length;
  assign decode_failure = gap_failed | length_exceeded | degree_mismatch;
  assign codeword_mark = decode_failure;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      result_mark <= 1'b0;
      result_failed <= 1'b0;
      fail_pulse <= 1'b0;
    end else begin
      fail_pulse <= result_valid & decode_failure;
      if (result_valid) begin
        result_mark <= codeword_mark;
        result_failed <= decode_failure;
      end
    end
  end

endmodule
