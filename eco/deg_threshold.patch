--- a/rtl/lane/fec_decoder.sv
+++ b/rtl/lane/fec_decoder.sv
@@ -8,6 +8,7 @@
   input  logic [39:0] in_data,
   input  logic        in_first,
   input  logic        in_side,
+  input  logic [3:0]  deg_threshold,
   output logic        out_valid,
   output logic [39:0] out_data,
   output logic        out_first,
@@ -87,6 +88,7 @@
     .start            (syndrome_due),
     .start_gap_failed (syndrome_gap_failed),
     .syndromes        (syndromes),
+    .deg_threshold    (deg_threshold),
     .result_valid     (result_valid),
     .locator          (locator),
     .evaluator        (evaluator),
--- a/rtl/lane/fec_ribm.sv
+++ b/rtl/lane/fec_ribm.sv
@@ -8,6 +8,7 @@
   input  logic                            start,
   input  logic                            start_gap_failed,
   input  logic [PARITY_SYMBOLS-1:0][9:0]  syndromes,
+  input  logic [3:0]                      deg_threshold,
   output logic                            result_valid,
   output logic [T_CORRECT:0][9:0]         locator,
   output logic [T_CORRECT-1:0][9:0]       evaluator,
@@ -48,6 +49,7 @@
   logic       length_exceeded;
   logic       degree_mismatch;
   logic       decode_failure;
+  logic       threshold_exceeded;
   logic       codeword_mark;
 
   // Processing cells
@@ -172,7 +174,8 @@
   assign length_exceeded = bm_length > 5'(T_CORRECT);
   assign degree_mismatch = {1'b0, locator_degree} != bm_length;
   assign decode_failure = gap_failed | length_exceeded | degree_mismatch;
-  assign codeword_mark = decode_failure;
+  assign threshold_exceeded = bm_length > {1'b0, deg_threshold};
+  assign codeword_mark = decode_failure | threshold_exceeded;
 
   always_ff @(posedge clk_core) begin
     if (!rst_n) begin
--- a/rtl/lane/igr_lane.sv
+++ b/rtl/lane/igr_lane.sv
@@ -105,6 +105,7 @@
   logic [MATCH_TERMS-1:0] filter_select;
   logic                   filter_all;
   logic                   filter_aborted;
+  logic [3:0]             deg_threshold;
   logic                   frame_good;
   logic                   frame_dropped;
   logic [3:0]             ram_ce;
@@ -163,6 +164,7 @@
     .in_data         (fec_in_data),
     .in_first        (fec_in_first),
     .in_side         (fec_in_side),
+    .deg_threshold   (deg_threshold),
     .out_valid       (fec_out_valid),
     .out_data        (fec_out_data),
     .out_first       (fec_out_first),
@@ -320,6 +322,7 @@
     .filter_select    (filter_select),
     .filter_all       (filter_all),
     .filter_aborted   (filter_aborted),
+    .deg_threshold    (deg_threshold),
     .locked           (locked),
     .slips            (slips),
     .latency_last     (latency_last),
--- a/rtl/lane/lane_regs.sv
+++ b/rtl/lane/lane_regs.sv
@@ -26,6 +26,7 @@
   output logic [MATCH_TERMS-1:0] filter_select,
   output logic                   filter_all,
   output logic                   filter_aborted,
+  output logic [3:0]             deg_threshold,
 
   // Status
   input  logic                   locked,
@@ -45,8 +46,7 @@
   input  logic                   ordered_set
 );
 
-  localparam logic [31:0] LANE_ID_REV = 32'h1A4E_0001;
-  localparam logic [31:0] DEG_THRESHOLD_BASE = 32'h0000_000F;
+  localparam logic [31:0] LANE_ID_REV = 32'h1A4E_0002;
 
   localparam logic [1:0] KIND_READ = 2'd0;
   localparam logic [1:0] KIND_WRITE = 2'd1;
@@ -134,6 +134,7 @@
       filter_select <= '0;
       filter_all <= 1'b1;
       filter_aborted <= 1'b1;
+      deg_threshold <= 4'hF;
     end else if (serve_write) begin
       if (flit_address == 11'h001) begin
         capture_enable <= flit_data[0];
@@ -143,6 +144,9 @@
         filter_all <= flit_data[15];
         filter_aborted <= flit_data[16];
       end
+      if (flit_address == 11'h003) begin
+        deg_threshold <= flit_data[3:0];
+      end
     end
   end
 
@@ -179,7 +183,7 @@
       11'h000: read_data = LANE_ID_REV;
       11'h001: read_data = {31'h0, capture_enable};
       11'h002: read_data = {15'h0, filter_aborted, filter_all, 15'(filter_select)};
-      11'h003: read_data = DEG_THRESHOLD_BASE;
+      11'h003: read_data = {28'h0, deg_threshold};
       11'h004: read_data = {16'h0, slips, 6'h0, !locked, locked};
       11'h005: read_data = {16'h0, latency_max, latency_last};
       11'h008: read_data = counter[CW_TOTAL];
