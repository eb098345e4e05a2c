// FEC syndrome unit
module fec_syndrome
  import igr_lane_pkg::*;
  import fec_gf_pkg::*;
(
  input  logic                            clk_core,
  input  logic                            rst_n,
  input  logic                            in_valid,
  input  logic [39:0]                     in_data,
  input  logic                            in_first,
  input  logic                            in_side,
  output logic                            slot_valid,
  output logic [39:0]                     slot_data,
  output logic                            slot_first,
  output logic                            slot_side,
  output logic                            slot_member,
  output logic                            slot_last,
  output logic                            syndrome_due,
  output logic                            syndrome_gap_failed,
  output logic [PARITY_SYMBOLS-1:0][9:0]  syndromes
);

  // A codeword that has not ended by this age had two or more gaps
  localparam int DEADLINE_AGE = CW_WORDS;

  logic       codeword_open;
  logic       codeword_complete;
  logic [7:0] member_count;
  logic       deadline_armed;
  logic [7:0] age;
  logic       deadline;
  logic       deadline_met;

  logic [PARITY_SYMBOLS-1:0][9:0] accumulator;
  logic [PARITY_SYMBOLS-1:0][9:0] horner;

  // Register the input slot
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_first <= 1'b0;
      slot_side <= 1'b0;
    end else begin
      slot_valid <= in_valid;
      slot_first <= in_valid & in_first;
      slot_side <= in_side;
    end
  end

  always_ff @(posedge clk_core) begin
    slot_data <= in_data;
  end

  // Track codeword membership
  assign slot_member = slot_valid & (slot_first | codeword_open);
  assign slot_last = slot_valid & ~slot_first & codeword_open & (member_count == 8'(CW_WORDS - 1));

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      codeword_open <= 1'b0;
      codeword_complete <= 1'b0;
      member_count <= 8'd0;
    end else if (slot_first) begin
      codeword_open <= 1'b1;
      codeword_complete <= 1'b0;
      member_count <= 8'd1;
    end else if (slot_last) begin
      codeword_open <= 1'b0;
      codeword_complete <= 1'b1;
      member_count <= member_count + 8'd1;
    end else if (slot_member) begin
      member_count <= member_count + 8'd1;
    end
  end

  // Time the codeword from its first word
  assign deadline = deadline_armed & (age == 8'(DEADLINE_AGE));
  assign deadline_met = codeword_complete | slot_last;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      deadline_armed <= 1'b0;
      age <= 8'd0;
    end else if (slot_first) begin
      deadline_armed <= 1'b1;
      age <= 8'd1;
    end else if (deadline) begin
      deadline_armed <= 1'b0;
    end else if (deadline_armed) begin
      age <= age + 8'd1;
    end
  end

  // Accumulate by Horner's rule, four symbols a word
  for (genvar j = 0; j < PARITY_SYMBOLS; j++) begin : g_syndrome
    localparam gf_t WORD_FACTOR = gf_alpha_power(WORD_SYMBOLS * j);
    localparam gf_t FACTOR_3 = gf_alpha_power(3 * j);
    localparam gf_t FACTOR_2 = gf_alpha_power(2 * j);
    localparam gf_t FACTOR_1 = gf_alpha_power(j);

    logic [9:0] word_term;
    logic [9:0] carried;

    assign word_term = gf_mul(slot_data[9:0], FACTOR_3)
                     ^ gf_mul(slot_data[19:10], FACTOR_2)
                     ^ gf_mul(slot_data[29:20], FACTOR_1)
                     ^ slot_data[39:30];
    assign carried = slot_first ? 10'd0 : gf_mul(accumulator[j], WORD_FACTOR);
    assign horner[j] = carried ^ word_term;

    always_ff @(posedge clk_core) begin
      if (slot_member) begin
        accumulator[j] <= horner[j];
      end
      if (slot_last) begin
        syndromes[j] <= horner[j];
      end
    end
  end

  // Announce the syndromes at a fixed time after the first word
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      syndrome_due <= 1'b0;
      syndrome_gap_failed <= 1'b0;
    end else begin
      syndrome_due <= deadline;
      syndrome_gap_failed <= deadline & ~deadline_met;
    end
  end

endmodule
