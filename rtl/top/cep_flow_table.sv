// Flow table

module cep_flow_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         lookup_valid,
  input  logic [103:0] lookup_key,
  input  logic [8:0]   lookup_set,
  input  logic         key_valid,
  output logic         init_busy,
  output logic [10:0]  result_flow,
  output logic         result_fresh,
  output logic [31:0]  result_source,
  output logic         flow_miss
);

  localparam int WAYS = 4;
  localparam int MACROS = 8;
  localparam logic [127:0] INVALID_WORD = {21'd0, 2'b11, 1'b0, 104'd0};

  logic [127:0] read_data [MACROS];
  logic [127:0] write_data [WAYS];
  logic [106:0] way_q [WAYS];
  logic [106:0] way_word [WAYS];
  logic [MACROS-1:0] macro_enable;
  logic [8:0]   init_row_q;
  logic [WAYS-1:0] victim_q;
  logic         compare_valid_q;
  logic         write_valid_q;
  logic [1:0]   read_history_q;
  logic         init_write;
  logic         half_select;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [WAYS-1:0] hit;
  logic [WAYS-1:0] oldest;
  logic         hit_any;
  logic [1:0]   hit_way;
  logic [1:0]   victim_way;
  logic [1:0]   way;
  logic         init_enable;
  logic         compare_enable;
  logic         init_clk;
  logic         compare_clk;

  // Invalidate both halves after reset, one row of a half per cycle
  assign init_enable = init_busy || !rst_n;

  cep_clock_gate u_init_gate (
    .clk        (clk),
    .enable     (init_enable),
    .test_enable(scan_en),
    .gated_clk  (init_clk)
  );

  always_ff @(posedge init_clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_row_q <= '0;
    end else begin
      init_busy <= init_row_q != 9'h1ff;
      init_row_q <= init_row_q + 9'd1;
    end
  end

  assign init_write = init_busy && rst_n;

  // Macro controls for the init, the lookup read and the miss write
  assign half_select = init_write ? init_row_q[8] : lookup_set[8];
  assign sram_write = init_write || write_valid_q;
  assign sram_address = init_write ? init_row_q[7:0] : lookup_set[7:0];

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      macro_enable[macro] = (init_write || lookup_valid || write_valid_q) && (half_select == macro[2]);
    end
  end

  // Way w of half h in macro 4h + w
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    cep_sram_256x128 u_sram (
      .clk   (clk),
      .enable(macro_enable[macro]),
      .write (sram_write),
      .addr  (sram_address),
      .wdata (write_data[macro % WAYS]),
      .rdata (read_data[macro])
    );
  end

  // Compare the four ways of the half that was read
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_word[w] = lookup_set[8] ? read_data[WAYS + w][106:0] : read_data[w][106:0];
      hit[w] = way_word[w][104] && (way_word[w][103:0] == lookup_key);
      oldest[w] = way_word[w][106:105] == 2'd3;
    end
  end

  // Take the hit way, else the lowest way of age 3, which is the lowest invalid way when there is one
  always_comb begin
    hit_way = 2'd0;
    victim_way = 2'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (hit[w]) begin
        hit_way = 2'(w);
      end
      if (oldest[w]) begin
        victim_way = 2'(w);
      end
    end
  end

  assign hit_any = hit != '0;
  assign way = hit_any ? hit_way : victim_way;

  // Compare and flow-index registers
  assign compare_enable = compare_valid_q || !rst_n;

  cep_clock_gate u_compare_gate (
    .clk        (clk),
    .enable     (compare_enable),
    .test_enable(scan_en),
    .gated_clk  (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    result_flow <= {lookup_set, way};
    result_fresh <= !hit_any;
    result_source <= lookup_key[103:72];
    for (int w = 0; w < WAYS; w++) begin
      way_q[w] <= way_word[w];
      victim_q[w] <= way == 2'(w);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid_q <= 1'b0;
      write_valid_q <= 1'b0;
    end else begin
      compare_valid_q <= lookup_valid;
      write_valid_q <= compare_valid_q && !hit_any;
    end
  end

  assign flow_miss = write_valid_q;

  // Write the key at age 0 to the victim, and age every valid way younger than it
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (init_write) begin
        write_data[w] = INVALID_WORD;
      end else if (victim_q[w]) begin
        write_data[w] = {21'd0, 2'd0, 1'b1, lookup_key};
      end else if (way_q[w][104] && (way_q[w][106:105] != 2'd3)) begin
        write_data[w] = {21'd0, way_q[w][106:105] + 2'd1, way_q[w][104:0]};
      end else begin
        write_data[w] = {21'd0, way_q[w]};
      end
    end
  end

  // Track reads for the checks below
  always_ff @(posedge clk) begin
    read_history_q <= {read_history_q[0], lookup_valid};
  end

  // Arm the checks once the core reset has been seen low. A random power-up state can hold rst_n high for the
  // first edges, before anything is reset.
  logic checks_armed;

  initial begin
    checks_armed = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) checks_armed <= 1'b1;
  end

  // A miss writes exactly two cycles after its read
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !write_valid_q || read_history_q[1]);

  // The next read comes after the write of the lookup ahead of it, so no bypass is needed
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(lookup_valid && (compare_valid_q || write_valid_q)));

  // The key and set stay in place until the write has used them
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(key_valid && (lookup_valid || compare_valid_q)));

  // At most one half is enabled, and none in an idle cycle
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !((macro_enable[3:0] != '0) && (macro_enable[7:4] != '0)));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) (macro_enable == '0) || init_write || lookup_valid || write_valid_q);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(lookup_valid && init_busy));

endmodule
