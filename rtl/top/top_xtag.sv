// Exchange table
module top_xtag (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [47:0] ts_now,
  input  logic [17:0] cfg_age_limit,
  input  logic [15:0] cfg_scrub_interval,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [65:0] req_key,
  input  logic        req_close,
  input  logic        req_result,

  output logic        res_valid,
  output logic [10:0] res_tag,

  output logic        ev_exch_alloc,
  output logic        ev_exch_close,
  output logic        ev_exch_replaced,
  output logic        ev_exch_aged,
  output logic        table_ready
);

  localparam int WAYS = 3;
  localparam int WAY_BITS = 85;
  localparam int REQUEST_BITS = 77;

  // Request queue entry: {result, close, set, key}
  logic [REQUEST_BITS-1:0] push_request;
  logic [REQUEST_BITS-1:0] head_request;
  logic                    head_valid;
  logic                    queue_full;
  logic [8:0]              push_set;
  logic [65:0]             head_key;
  logic [8:0]              head_set;
  logic                    head_close;
  logic                    head_result;

  // Clear after reset
  logic       clearing;
  logic [7:0] clear_row;

  // Scrubber
  logic [8:0]  scrub_set;
  logic [15:0] scrub_elapsed;
  logic        due_after_slot;
  logic        due_after_wait;
  logic        scrub_due;
  logic        scrub_go;

  // Issue
  logic        lookup_go;
  logic        issue;
  logic [8:0]  issue_set;

  // Pipeline stages
  logic        s1_valid;
  logic        s1_scrub;
  logic [65:0] s1_key;
  logic [8:0]  s1_set;
  logic        s1_close;
  logic        s1_result;
  logic [17:0] s1_now;
  logic        s1_forward;

  logic         s2_valid;
  logic         s2_scrub;
  logic [65:0]  s2_key;
  logic [8:0]   s2_set;
  logic         s2_close;
  logic         s2_result;
  logic [17:0]  s2_now;
  logic         s2_forward;
  logic [254:0] s2_read_row;

  logic         s3_valid;
  logic         s3_scrub;
  logic [65:0]  s3_key;
  logic [8:0]   s3_set;
  logic         s3_close;
  logic         s3_result;
  logic [17:0]  s3_now;
  logic [254:0] s3_row;
  logic [2:0]   s3_way_valid;
  logic [2:0]   s3_hit;
  logic [17:0]  s3_idle [WAYS];

  logic         s4_valid;
  logic         s4_write;
  logic [8:0]   s4_set;
  logic [254:0] s4_row;
  logic [1:0]   s4_way;
  logic         s4_result;
  logic         s4_alloc;
  logic         s4_replaced;
  logic         s4_close;
  logic [1:0]   s4_aged;

  // Macro ports
  logic [1:0]   macro_ce;
  logic [1:0]   macro_we;
  logic [7:0]   macro_addr [2];
  logic [255:0] macro_wdata;
  logic [255:0] macro_rdata [2];

  // Stage 1 and 2 views
  logic [254:0] s1_macro_row;
  logic [254:0] s2_row;
  logic [2:0]   s2_way_valid;
  logic [2:0]   s2_key_equal;
  logic [17:0]  s2_idle [WAYS];
  logic [2:0]   read_valid;
  logic [2:0]   read_equal;
  logic [17:0]  read_idle [WAYS];
  logic [2:0]   written_valid;
  logic [2:0]   written_equal;
  logic [17:0]  written_idle [WAYS];

  // Stage 3 decision
  logic [2:0]   s3_free;
  logic         s3_any_free;
  logic         s3_any_hit;
  logic [1:0]   s3_hit_way;
  logic [1:0]   s3_free_way;
  logic [1:0]   s3_idle_way;
  logic [1:0]   s3_alloc_way;
  logic [1:0]   s3_way;
  logic [2:0]   s3_aged;
  logic         s3_write;
  logic [84:0]  s3_content;
  logic [254:0] s3_new_row;
  logic [1:0]   s3_aged_count;

  // Aged event pulses
  logic [10:0]  aged_pending;

  // Hash the key into a set
  assign push_set = req_key[8:0] ^ req_key[17:9] ^ req_key[26:18] ^ req_key[35:27] ^ req_key[44:36] ^ req_key[53:45] ^ req_key[62:54] ^ {6'd0, req_key[65:63]};
  assign push_request = {req_result, req_close, push_set, req_key};

  top_rec_fifo #(
    .WIDTH (REQUEST_BITS),
    .DEPTH (2)
  ) u_queue (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .store     (req_valid && !queue_full),
    .push      (req_valid && !queue_full),
    .push_data (push_request),
    .pop       (lookup_go),
    .out_valid (head_valid),
    .out_data  (head_request),
    .full      (queue_full)
  );

  assign req_ready = !queue_full;
  assign head_key = head_request[65:0];
  assign head_set = head_request[74:66];
  assign head_close = head_request[75];
  assign head_result = head_request[76];

  // Clear both macros after reset
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= 8'd0;
    end else if (clearing) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  assign table_ready = !clearing;

  // Issue a lookup unless the set entered last cycle or its macro is being written
  assign lookup_go = head_valid && !clearing && !(s1_valid && (s1_set == head_set)) && !(s4_write && (s4_set[0] == head_set[0]));

  // Issue a due scrubber slot in a cycle without a lookup
  assign scrub_go = scrub_due && !lookup_go && !clearing && !(s1_valid && (s1_set == scrub_set)) && !(s4_write && (s4_set[0] == scrub_set[0]));

  assign issue = lookup_go || scrub_go;
  assign issue_set = lookup_go ? head_set : scrub_set;

  // Count cycles since the last slot entered, and register the due flag for both outcomes of this cycle
  assign due_after_slot = (cfg_scrub_interval == 16'd1);
  assign due_after_wait = (cfg_scrub_interval != 16'd0) && (scrub_elapsed >= cfg_scrub_interval - 16'd1);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      scrub_set <= 9'd0;
      scrub_elapsed <= 16'd0;
      scrub_due <= 1'b0;
    end else if (scrub_go) begin
      scrub_set <= scrub_set + 9'd1;
      scrub_elapsed <= 16'd1;
      scrub_due <= due_after_slot;
    end else begin
      if (scrub_elapsed != 16'hFFFF) begin
        scrub_elapsed <= scrub_elapsed + 16'd1;
      end
      scrub_due <= due_after_wait;
    end
  end

  // Drive each macro to clear, to write back from stage 4, or to read for the issued access
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_we[m] = clearing || (s4_write && (s4_set[0] == m[0]));
      macro_ce[m] = macro_we[m] || (issue && (issue_set[0] == m[0]));
      if (clearing) begin
        macro_addr[m] = clear_row;
      end else if (s4_write && (s4_set[0] == m[0])) begin
        macro_addr[m] = s4_set[8:1];
      end else begin
        macro_addr[m] = issue_set[8:1];
      end
    end
    if (clearing) begin
      macro_wdata = '0;
    end else begin
      macro_wdata = {1'b0, s4_row};
    end
  end

  mem_sp_256x256 u_table0 (
    .clk   (clk_core),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (macro_wdata),
    .rdata (macro_rdata[0])
  );

  mem_sp_256x256 u_table1 (
    .clk   (clk_core),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (macro_wdata),
    .rdata (macro_rdata[1])
  );

  // Hold the access while its read is in flight
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue) begin
      s1_scrub <= !lookup_go;
      s1_key <= head_key;
      s1_set <= issue_set;
      s1_close <= head_close;
      s1_result <= lookup_go && head_result;
      s1_now <= ts_now[33:16];
      s1_forward <= s3_valid && (s3_set == issue_set);
    end
  end

  // Register the row, forwarding the write of the same set three entries ahead
  assign s1_macro_row = s1_set[0] ? macro_rdata[1][254:0] : macro_rdata[0][254:0];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (s1_valid) begin
      s2_scrub <= s1_scrub;
      s2_key <= s1_key;
      s2_set <= s1_set;
      s2_close <= s1_close;
      s2_result <= s1_result;
      s2_now <= s1_now;
      s2_forward <= s3_valid && (s3_set == s1_set);
      if (s1_forward) begin
        s2_read_row <= s4_row;
      end else begin
        s2_read_row <= s1_macro_row;
      end
    end
  end

  // Compare the ways of the read row and of the row written two entries ahead, then keep the newer results
  assign s2_row = s2_forward ? s4_row : s2_read_row;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      read_valid[w] = s2_read_row[WAY_BITS*w + 84];
      read_equal[w] = (s2_read_row[WAY_BITS*w + 18 +: 66] == s2_key);
      read_idle[w] = s2_now - s2_read_row[WAY_BITS*w +: 18];
      written_valid[w] = s4_row[WAY_BITS*w + 84];
      written_equal[w] = (s4_row[WAY_BITS*w + 18 +: 66] == s2_key);
      written_idle[w] = s2_now - s4_row[WAY_BITS*w +: 18];
      s2_way_valid[w] = s2_forward ? written_valid[w] : read_valid[w];
      s2_key_equal[w] = s2_forward ? written_equal[w] : read_equal[w];
      s2_idle[w] = s2_forward ? written_idle[w] : read_idle[w];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (s2_valid) begin
      s3_scrub <= s2_scrub;
      s3_key <= s2_key;
      s3_set <= s2_set;
      s3_close <= s2_close;
      s3_result <= s2_result;
      s3_now <= s2_now;
      s3_row <= s2_row;
      s3_way_valid <= s2_way_valid;
      s3_hit <= s2_way_valid & s2_key_equal;
      for (int w = 0; w < WAYS; w++) begin
        s3_idle[w] <= s2_idle[w];
      end
    end
  end

  // Choose the way
  assign s3_free = ~s3_way_valid;
  assign s3_any_free = (s3_free != 3'd0);
  assign s3_any_hit = (s3_hit != 3'd0);

  always_comb begin
    if (s3_hit[0]) begin
      s3_hit_way = 2'd0;
    end else if (s3_hit[1]) begin
      s3_hit_way = 2'd1;
    end else begin
      s3_hit_way = 2'd2;
    end
    if (s3_free[0]) begin
      s3_free_way = 2'd0;
    end else if (s3_free[1]) begin
      s3_free_way = 2'd1;
    end else begin
      s3_free_way = 2'd2;
    end
    if ((s3_idle[0] >= s3_idle[1]) && (s3_idle[0] >= s3_idle[2])) begin
      s3_idle_way = 2'd0;
    end else if (s3_idle[1] >= s3_idle[2]) begin
      s3_idle_way = 2'd1;
    end else begin
      s3_idle_way = 2'd2;
    end
  end

  assign s3_alloc_way = s3_any_free ? s3_free_way : s3_idle_way;
  assign s3_way = s3_any_hit ? s3_hit_way : s3_alloc_way;

  // Age out ways in a scrubber slot
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      s3_aged[w] = s3_scrub && s3_way_valid[w] && (s3_idle[w] > cfg_age_limit);
    end
  end

  assign s3_aged_count = {1'b0, s3_aged[0]} + {1'b0, s3_aged[1]} + {1'b0, s3_aged[2]};

  // Build the row to write back
  always_comb begin
    if (s3_scrub) begin
      s3_write = (s3_aged != 3'd0);
    end else begin
      s3_write = s3_any_hit || !s3_close;
    end
    if (s3_any_hit && s3_close) begin
      s3_content = '0;
    end else begin
      s3_content = {1'b1, s3_key, s3_now};
    end
    for (int w = 0; w < WAYS; w++) begin
      if (!s3_scrub && s3_write && (s3_way == w[1:0])) begin
        s3_new_row[WAY_BITS*w +: WAY_BITS] = s3_content;
      end else if (s3_aged[w]) begin
        s3_new_row[WAY_BITS*w +: WAY_BITS] = '0;
      end else begin
        s3_new_row[WAY_BITS*w +: WAY_BITS] = s3_row[WAY_BITS*w +: WAY_BITS];
      end
    end
  end

  // Write back and report
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_write <= 1'b0;
      s4_result <= 1'b0;
      s4_alloc <= 1'b0;
      s4_replaced <= 1'b0;
      s4_close <= 1'b0;
      s4_aged <= 2'd0;
    end else begin
      s4_valid <= s3_valid;
      s4_write <= s3_valid && s3_write;
      s4_result <= s3_valid && s3_result;
      s4_alloc <= s3_valid && !s3_scrub && !s3_any_hit && !s3_close;
      s4_replaced <= s3_valid && !s3_scrub && !s3_any_hit && !s3_close && !s3_any_free;
      s4_close <= s3_valid && !s3_scrub && s3_any_hit && s3_close;
      s4_aged <= s3_valid ? s3_aged_count : 2'd0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (s3_valid) begin
      s4_set <= s3_set;
      s4_row <= s3_new_row;
      s4_way <= s3_way;
    end
  end

  assign res_valid = s4_result;
  assign res_tag = {s4_set, s4_way};
  assign ev_exch_alloc = s4_alloc;
  assign ev_exch_close = s4_close;
  assign ev_exch_replaced = s4_replaced;

  // Spread aged ways over single-cycle pulses
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      aged_pending <= 11'd0;
    end else begin
      aged_pending <= aged_pending + {9'd0, s4_aged} - {10'd0, ev_exch_aged};
    end
  end

  assign ev_exch_aged = (aged_pending != 11'd0);

`ifndef SYNTHESIS
  // Never read a macro in the cycle it is written
  property p_one_access;
    @(posedge clk_core) disable iff (!rst_n) !(issue && s4_write && (s4_set[0] == issue_set[0]));
  endproperty
  a_one_access: assert property (p_one_access);

  // Back-to-back entries never share a set, so every hazard is covered by a forward
  property p_no_adjacent_set;
    @(posedge clk_core) disable iff (!rst_n) (s1_valid && s2_valid) |-> (s1_set != s2_set);
  endproperty
  a_no_adjacent_set: assert property (p_no_adjacent_set);

  // A row in flight to the same set is always taken from the pipeline, never from the macro
  property p_forward_three;
    @(posedge clk_core) disable iff (!rst_n) (s1_valid && s4_valid && (s4_set == s1_set)) |-> s1_forward;
  endproperty
  a_forward_three: assert property (p_forward_three);

  property p_forward_two;
    @(posedge clk_core) disable iff (!rst_n) (s2_valid && s4_valid && (s4_set == s2_set)) |-> s2_forward;
  endproperty
  a_forward_two: assert property (p_forward_two);

  // A forwarded row comes from the same set
  property p_forward_set;
    @(posedge clk_core) disable iff (!rst_n) (s2_valid && s2_forward) |-> (s4_valid && (s4_set == s2_set));
  endproperty
  a_forward_set: assert property (p_forward_set);

  // No access while the table is cleared
  property p_clear_quiet;
    @(posedge clk_core) disable iff (!rst_n) clearing |-> !issue && !s4_valid;
  endproperty
  a_clear_quiet: assert property (p_clear_quiet);
`endif

endmodule
