// Rule registers

module cep_rule_regs #(
  parameter int NUM_MATCHERS = 6
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          access,
  input  logic                          write,
  input  logic [6:0]                    addr,
  input  logic [31:0]                   wdata,
  input  logic                          group_enabled,
  input  logic                          clearing,
  input  logic                          packet_closed,
  output logic                          copy_stale,
  output logic [31:0]                   rdata,
  output logic [63:0]                   class_low,
  output logic [63:0]                   class_high,
  output logic [NUM_MATCHERS*96-1:0]    position_mask,
  output logic [NUM_MATCHERS*4-1:0]     match_length,
  output logic [NUM_MATCHERS*4-1:0]     gap_position,
  output logic [NUM_MATCHERS-1:0]       gap_enable,
  output logic [NUM_MATCHERS*8-1:0]     gap_mask,
  output logic [31:0]                   start,
  output logic [31:0]                   accept,
  output logic [4*NUM_MATCHERS*64-1:0]  successor
);

  logic [127:0]      write_select;
  logic [127:0]      read_select;
  logic [128*32-1:0] read_words;
  logic              rule_write;
  logic              class_stale;
  logic              match_stale;
  logic              match_closed;
  logic              class_copy_clk;
  logic              match_copy_clk;

  // decode the word address
  for (genvar k = 0; k < 128; k++) begin : g_select
    assign write_select[k] = access & write & (addr == 7'(k));
    assign read_select[k] = access & !write & (addr == 7'(k));
  end

  // Reload the packet copies between packets
  // The classifier and the matchers read their rules at every beat, so they read copies that are reloaded only
  // after a packet's last beat has passed each stage. A rule write in mid-packet then reaches the next packet,
  // and every packet sees one value of each register.
  assign rule_write = access & write & (addr < 7'(16 + 4 * NUM_MATCHERS));

  always_ff @(posedge clk) begin
    if (reset) begin
      class_stale <= 1'b1;
      match_stale <= 1'b1;
      match_closed <= 1'b1;
    end else begin
      class_stale <= rule_write | (class_stale & !packet_closed);
      match_stale <= rule_write | (match_stale & !match_closed);
      match_closed <= packet_closed;
    end
  end

  assign copy_stale = class_stale | match_stale;

  cep_clock_gate u_class_copy_gate (
    .clk        (clk),
    .enable     (class_stale & packet_closed),
    .test_enable(scan_en),
    .gated_clk  (class_copy_clk)
  );

  cep_clock_gate u_match_copy_gate (
    .clk        (clk),
    .enable     (match_stale & match_closed),
    .test_enable(scan_en),
    .gated_clk  (match_copy_clk)
  );

  // Every register has its own gate, opened only by a write to it. Reset is
  // left out of these enables because the rules must survive a core reset.
  for (genvar k = 0; k < 128; k++) begin : g_word
    if (k < 8) begin : g_class
      logic       register_clk;
      logic [15:0] value;
      logic [15:0] packet_value;

      cep_clock_gate u_gate (
        .clk        (clk),
        .enable     (write_select[k]),
        .test_enable(scan_en),
        .gated_clk  (register_clk)
      );

      always_ff @(posedge register_clk) begin
        value <= wdata[15:0];
      end

      always_ff @(posedge class_copy_clk) begin
        packet_value <= value;
      end

      assign class_low[8*k +: 8] = packet_value[7:0];
      assign class_high[8*k +: 8] = packet_value[15:8];
      assign read_words[32*k +: 32] = {16'd0, value};
    end else if (k >= 16 && k < 16 + 4 * NUM_MATCHERS && k % 4 != 3) begin : g_mask
      localparam int M = (k - 16) / 4;
      localparam int P = (k - 16) % 4;
      logic        register_clk;
      logic [31:0] value;
      logic [31:0] packet_value;

      cep_clock_gate u_gate (
        .clk        (clk),
        .enable     (write_select[k]),
        .test_enable(scan_en),
        .gated_clk  (register_clk)
      );

      always_ff @(posedge register_clk) begin
        value <= wdata;
      end

      always_ff @(posedge match_copy_clk) begin
        packet_value <= value;
      end

      assign position_mask[96*M + 32*P +: 32] = packet_value;
      assign read_words[32*k +: 32] = value;
    end else if (k >= 16 && k < 16 + 4 * NUM_MATCHERS) begin : g_match
      localparam int M = (k - 16) / 4;
      logic        register_clk;
      logic [3:0]  length;
      logic [3:0]  position;
      logic        enable;
      logic [7:0]  mask;
      logic [16:0] packet_value;

      cep_clock_gate u_gate (
        .clk        (clk),
        .enable     (write_select[k]),
        .test_enable(scan_en),
        .gated_clk  (register_clk)
      );

      always_ff @(posedge register_clk) begin
        length <= wdata[3:0];
        position <= wdata[7:4];
        enable <= wdata[8];
        mask <= wdata[23:16];
      end

      always_ff @(posedge match_copy_clk) begin
        packet_value <= {mask, enable, position, length};
      end

      assign match_length[4*M +: 4] = packet_value[3:0];
      assign gap_position[4*M +: 4] = packet_value[7:4];
      assign gap_enable[M] = packet_value[8];
      assign gap_mask[8*M +: 8] = packet_value[16:9];
      assign read_words[32*k +: 32] = {8'd0, mask, 7'd0, enable, position, length};
    end else if (k >= 48 && k < 52) begin : g_auto
      localparam int A = k - 48;
      logic        register_clk;
      logic [15:0] value;

      cep_clock_gate u_gate (
        .clk        (clk),
        .enable     (write_select[k]),
        .test_enable(scan_en),
        .gated_clk  (register_clk)
      );

      always_ff @(posedge register_clk) begin
        value <= wdata[15:0];
      end

      assign start[8*A +: 8] = value[7:0];
      assign accept[8*A +: 8] = value[15:8];
      assign read_words[32*k +: 32] = {16'd0, value};
    end else if (k == 52) begin : g_status
      assign read_words[32*k +: 32] = {30'd0, group_enabled, clearing};
    end else if (k >= 64 && (k - 64) % 16 < 2 * NUM_MATCHERS) begin : g_successor
      localparam int A = (k - 64) / 16;
      localparam int E = ((k - 64) % 16) / 2;
      localparam int H = k % 2;
      logic        register_clk;
      logic [31:0] value;

      cep_clock_gate u_gate (
        .clk        (clk),
        .enable     (write_select[k]),
        .test_enable(scan_en),
        .gated_clk  (register_clk)
      );

      always_ff @(posedge register_clk) begin
        value <= wdata;
      end

      assign successor[64*(NUM_MATCHERS*A + E) + 32*H +: 32] = value;
      assign read_words[32*k +: 32] = value;
    end else begin : g_empty
      assign read_words[32*k +: 32] = 32'd0;
    end
  end

  // Select the read word with the decoded address, so that no address bit
  // drives the whole read multiplexer.
  always_comb begin
    rdata = 32'd0;
    for (int k = 0; k < 128; k++) begin
      rdata = rdata | ({32{read_select[k]}} & read_words[32*k +: 32]);
    end
  end

endmodule
