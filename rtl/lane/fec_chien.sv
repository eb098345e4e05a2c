// Chien search, four positions a cycle
module fec_chien
  import igr_lane_pkg::*;
  import fec_gf_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_n,
  input  logic                        load,
  input  logic [T_CORRECT:0][9:0]     locator,
  input  logic [T_CORRECT-1:0][9:0]   evaluator,
  input  logic                        marked,
  input  logic                        failed,
  input  logic [4:0]                  length,
  output logic                        eval_valid,
  output logic                        eval_first,
  output logic                        eval_last,
  output logic                        eval_marked,
  output logic                        eval_failed,
  output logic [4:0]                  eval_length,
  output logic [WORD_SYMBOLS-1:0][9:0] eval_even,
  output logic [WORD_SYMBOLS-1:0][9:0] eval_odd,
  output logic [WORD_SYMBOLS-1:0][9:0] eval_omega
);

  // The evaluator carries x^30 so that the error value is Omega / Lambda_odd
  localparam int OMEGA_SHIFT = PARITY_SYMBOLS;

  logic       active;
  logic [7:0] index;
  logic [4:0] sweep_length;

  logic [T_CORRECT:0][9:0]   lambda_term;
  logic [T_CORRECT-1:0][9:0] omega_term;

  // Locator terms, lambda_i x^i at the word's first position
  always_ff @(posedge clk_core) begin
    if (load) begin
      lambda_term[0] <= locator[0];
    end
  end

  for (genvar i = 1; i <= T_CORRECT; i++) begin : g_lambda
    localparam gf_t START_FACTOR = gf_alpha_power(-(CW_SYMBOLS - 1) * i);
    localparam gf_t WORD_FACTOR = gf_alpha_power(WORD_SYMBOLS * i);

    always_ff @(posedge clk_core) begin
      if (load) begin
        lambda_term[i] <= gf_mul(locator[i], START_FACTOR);
      end else if (active) begin
        lambda_term[i] <= gf_mul(lambda_term[i], WORD_FACTOR);
      end
    end
  end

  // Evaluator terms, omega_i x^(i+30)
  for (genvar i = 0; i < T_CORRECT; i++) begin : g_omega
    localparam gf_t START_FACTOR = gf_alpha_power(-(CW_SYMBOLS - 1) * (i + OMEGA_SHIFT));
    localparam gf_t WORD_FACTOR = gf_alpha_power(WORD_SYMBOLS * (i + OMEGA_SHIFT));

    always_ff @(posedge clk_core) begin
      if (load) begin
        omega_term[i] <= gf_mul(evaluator[i], START_FACTOR);
      end else if (active) begin
        omega_term[i] <= gf_mul(omega_term[i], WORD_FACTOR);
      end
    end
  end

  // Evaluate the four positions of the word
  for (genvar k = 0; k < WORD_SYMBOLS; k++) begin : g_position
    logic [T_CORRECT:0][9:0]   lambda_product;
    logic [T_CORRECT-1:0][9:0] omega_product;
    logic [9:0]                even_sum;
    logic [9:0]                odd_sum;
    logic [9:0]                omega_sum;

    for (genvar i = 0; i <= T_CORRECT; i++) begin : g_lambda_product
      localparam gf_t FACTOR = gf_alpha_power(i * k);
      assign lambda_product[i] = gf_mul(lambda_term[i], FACTOR);
    end

    for (genvar i = 0; i < T_CORRECT; i++) begin : g_omega_product
      localparam gf_t FACTOR = gf_alpha_power((i + OMEGA_SHIFT) * k);
      assign omega_product[i] = gf_mul(omega_term[i], FACTOR);
    end

    always_comb begin
      even_sum = 10'd0;
      odd_sum = 10'd0;
      omega_sum = 10'd0;
      for (int i = 0; i <= T_CORRECT; i++) begin
        if (i % 2 == 0)
          even_sum = even_sum ^ lambda_product[i];
        else
          odd_sum = odd_sum ^ lambda_product[i];
      end
      for (int i = 0; i < T_CORRECT; i++) begin
        omega_sum = omega_sum ^ omega_product[i];
      end
    end

    always_ff @(posedge clk_core) begin
      if (active) begin
        eval_even[k] <= even_sum;
        eval_odd[k] <= odd_sum;
        eval_omega[k] <= omega_sum;
      end
    end
  end

  // Sweep the 136 words of the codeword
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      active <= 1'b0;
      index <= 8'd0;
      sweep_length <= 5'd0;
      eval_valid <= 1'b0;
      eval_first <= 1'b0;
      eval_last <= 1'b0;
      eval_marked <= 1'b0;
      eval_failed <= 1'b0;
      eval_length <= 5'd0;
    end else begin
      eval_valid <= active;
      eval_first <= active & (index == 8'd0);
      eval_last <= active & (index == 8'(CW_WORDS - 1));
      eval_marked <= marked;
      eval_failed <= failed;
      eval_length <= sweep_length;
      if (load) begin
        active <= 1'b1;
        index <= 8'd0;
        sweep_length <= length;
      end else if (active) begin
        index <= index + 8'd1;
        if (index == 8'(CW_WORDS - 1)) begin
          active <= 1'b0;
        end
      end
    end
  end

endmodule
