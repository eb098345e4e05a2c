// Match and mask term bank
module lane_match
  import igr_lane_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Term register access, index = {term, mask select, word}
  input  logic                   term_write,
  input  logic [7:0]             term_write_index,
  input  logic [31:0]            term_write_data,
  input  logic [7:0]             term_read_index,
  output logic [31:0]            term_read_data,

  // First 32 bytes of a frame
  input  logic                   header_valid,
  input  logic [7:0]             header_present,
  input  logic [255:0]           header,

  // Term hits three cycles after the header, held until the next frame's
  output logic [MATCH_TERMS-1:0] hits
);

  localparam int WORDS = 8;
  localparam int GROUPS = 16;
  localparam int GROUP_BITS = 256 / GROUPS;

  logic [31:0]  term_value [MATCH_TERMS][WORDS];
  logic [31:0]  term_mask [MATCH_TERMS][WORDS];
  logic [31:0]  load_data;
  logic         header_clock;
  logic [255:0] header_kept;
  logic [GROUPS-1:0] group_miss [MATCH_TERMS];
  logic         kept_valid;
  logic         compare_valid;

  // Load zeros through the data path during reset, so the term flops need no reset gate of their own
  assign load_data = rst_n ? term_write_data : 32'h0;

  // Term registers, each word on its own gated clock
  for (genvar t = 0; t < MATCH_TERMS; t++) begin : g_term
    for (genvar w = 0; w < 2 * WORDS; w++) begin : g_word
      logic        word_clock;
      logic        word_enable;
      logic [31:0] stored;

      assign word_enable = !rst_n || (term_write && (term_write_index == 8'(16 * t + w)));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (word_enable),
        .test_enable (scan_en),
        .gated_clk   (word_clock)
      );

      always_ff @(posedge word_clock) begin
        stored <= load_data;
      end

      if (w < WORDS) begin : g_value
        assign term_value[t][w] = stored;
      end else begin : g_mask
        assign term_mask[t][w - WORDS] = stored;
      end
    end
  end

  // Read a term word as one flat AND-OR over every word, not a chain of term compares
  always_comb begin
    logic [MATCH_TERMS-1:0] term_select;
    logic [2 * WORDS-1:0]   word_select;
    for (int t = 0; t < MATCH_TERMS; t++) begin
      term_select[t] = term_read_index[7:4] == 4'(t);
    end
    for (int w = 0; w < 2 * WORDS; w++) begin
      word_select[w] = term_read_index[3:0] == 4'(w);
    end
    term_read_data = 32'h0;
    for (int t = 0; t < MATCH_TERMS; t++) begin
      for (int w = 0; w < WORDS; w++) begin
        term_read_data = term_read_data | (term_value[t][w] & {32{term_select[t] && word_select[w]}});
        term_read_data = term_read_data | (term_mask[t][w] & {32{term_select[t] && word_select[WORDS + w]}});
      end
    end
  end

  // Take the header into the bank, bytes beyond a short frame as zero
  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_valid),
    .test_enable (scan_en),
    .gated_clk   (header_clock)
  );

  always_ff @(posedge header_clock) begin
    for (int s = 0; s < 8; s++) begin
      header_kept[32 * s +: 32] <= header[32 * s +: 32] & {32{header_present[s]}};
    end
  end

  // Compare in sixteen groups, reading every term word in this one cycle
  for (genvar t = 0; t < MATCH_TERMS; t++) begin : g_compare
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [GROUP_BITS-1:0] value_bits;
      logic [GROUP_BITS-1:0] mask_bits;
      logic                  miss;

      assign value_bits = term_value[t][g / 2][GROUP_BITS * (g % 2) +: GROUP_BITS];
      assign mask_bits = term_mask[t][g / 2][GROUP_BITS * (g % 2) +: GROUP_BITS];

      always_ff @(posedge clk) begin
        miss <= |(mask_bits & (header_kept[GROUP_BITS * g +: GROUP_BITS] ^ value_bits));
      end

      assign group_miss[t][g] = miss;
    end
  end

  // Reduce the groups to one hit a term
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_valid <= 1'b0;
      compare_valid <= 1'b0;
      hits <= '0;
    end else begin
      kept_valid <= header_valid;
      compare_valid <= kept_valid;
      if (compare_valid) begin
        for (int t = 0; t < MATCH_TERMS; t++) begin
          hits[t] <= !(|group_miss[t]);
        end
      end
    end
  end

endmodule
