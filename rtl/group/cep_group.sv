// Rule-group partition

module cep_group #(
  parameter int NUM_MATCHERS = cep_params::NUM_MATCHERS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [127:0] bc_data,
  input  logic [3:0]   bc_lo,
  input  logic [3:0]   bc_hi,
  input  logic         bc_first,
  input  logic         bc_last,
  input  logic         bc_valid,
  input  logic [10:0]  bc_flow,
  input  logic         bc_fresh,
  input  logic         bc_wake,
  input  logic         grp_enable,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [6:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  output logic [3:0]   grp_match,
  output logic         grp_valid
);

  logic                         group_clk;
  logic                         core_reset;
  logic                         packet_beat;
  logic                         packet_closed;
  logic                         copy_stale;
  logic                         config_access;
  logic                         group_enabled;
  logic                         clear_running;
  logic                         clearing;
  logic                         clear_done;
  logic [127:0]                 bc_data_q;
  logic [3:0]                   bc_lo_q;
  logic [3:0]                   bc_hi_q;
  logic                         bc_first_q;
  logic                         bc_last_q;
  logic                         bc_valid_q;
  logic [10:0]                  bc_flow_q;
  logic                         bc_fresh_q;
  logic                         cfg_write_q;
  logic [6:0]                   cfg_addr_q;
  logic [31:0]                  cfg_wdata_q;
  logic [31:0]                  read_data;
  logic [63:0]                  class_low;
  logic [63:0]                  class_high;
  logic [NUM_MATCHERS*96-1:0]   position_mask;
  logic [NUM_MATCHERS*4-1:0]    match_length;
  logic [NUM_MATCHERS*4-1:0]    gap_position;
  logic [NUM_MATCHERS-1:0]      gap_enable;
  logic [NUM_MATCHERS*8-1:0]    gap_mask;
  logic [31:0]                  start;
  logic [31:0]                  accept;
  logic [4*NUM_MATCHERS*64-1:0] successor;
  logic                         event_valid;
  logic                         event_hit;
  logic [2:0]                   event_id;
  logic [31:0]                  state_word;
  logic [31:0]                  next_state;
  logic                         result_valid;
  logic [3:0]                   match;

  // Chains are stitched after placement, so the scan outputs are tied off here.
  assign scan_out = 8'd0;

  // gate the partition clock and accept packets
  cep_group_clocking u_clocking (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .bc_wake      (bc_wake),
    .grp_enable   (grp_enable),
    .cfg_valid    (cfg_valid),
    .beat_valid   (bc_valid_q),
    .beat_first   (bc_first_q),
    .beat_last    (bc_last_q),
    .clear_done   (clear_done),
    .copy_stale   (copy_stale),
    .group_clk    (group_clk),
    .core_reset   (core_reset),
    .packet_beat  (packet_beat),
    .packet_closed(packet_closed),
    .config_access(config_access),
    .group_enabled(group_enabled),
    .clear_running(clear_running),
    .clearing     (clearing)
  );

  // register the inputs at the partition edge
  always_ff @(posedge group_clk) begin
    bc_data_q <= bc_data;
    bc_lo_q <= bc_lo;
    bc_hi_q <= bc_hi;
    bc_first_q <= bc_first;
    bc_last_q <= bc_last;
    bc_valid_q <= bc_valid;
    bc_flow_q <= bc_flow;
    bc_fresh_q <= bc_fresh;
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // hold the rules
  cep_rule_regs #(
    .NUM_MATCHERS(NUM_MATCHERS)
  ) u_rule_regs (
    .clk          (group_clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .access       (config_access),
    .write        (cfg_write_q),
    .addr         (cfg_addr_q),
    .wdata        (cfg_wdata_q),
    .group_enabled(group_enabled),
    .clearing     (clearing),
    .packet_closed(packet_closed),
    .copy_stale   (copy_stale),
    .rdata        (read_data),
    .class_low    (class_low),
    .class_high   (class_high),
    .position_mask(position_mask),
    .match_length (match_length),
    .gap_position (gap_position),
    .gap_enable   (gap_enable),
    .gap_mask     (gap_mask),
    .start        (start),
    .accept       (accept),
    .successor    (successor)
  );

  // find the packet's event
  cep_match_array #(
    .NUM_MATCHERS(NUM_MATCHERS)
  ) u_match_array (
    .clk          (group_clk),
    .rst_n        (!core_reset),
    .scan_en      (scan_en),
    .beat_valid   (packet_beat),
    .beat_first   (bc_first_q),
    .beat_last    (bc_last_q),
    .beat_data    (bc_data_q),
    .beat_lo      (bc_lo_q),
    .beat_hi      (bc_hi_q),
    .class_low    (class_low),
    .class_high   (class_high),
    .position_mask(position_mask),
    .match_length (match_length),
    .gap_position (gap_position),
    .gap_enable   (gap_enable),
    .gap_mask     (gap_mask),
    .event_valid  (event_valid),
    .event_hit    (event_hit),
    .event_id     (event_id)
  );

  // advance the automata
  cep_automata #(
    .NUM_MATCHERS(NUM_MATCHERS)
  ) u_automata (
    .clk         (group_clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .event_valid (event_valid),
    .event_hit   (event_hit),
    .event_id    (event_id),
    .start       (start),
    .accept      (accept),
    .successor   (successor),
    .state_word  (state_word),
    .next_state  (next_state),
    .result_valid(result_valid),
    .match       (match)
  );

  // keep the flow state
  cep_state_store u_state_store (
    .clk          (group_clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .packet_last  (packet_beat & bc_last_q),
    .flow         (bc_flow_q),
    .fresh        (bc_fresh_q),
    .event_valid  (event_valid),
    .event_hit    (event_hit),
    .next_state   (next_state),
    .clearing     (clearing),
    .clear_running(clear_running),
    .state_word   (state_word),
    .clear_done   (clear_done)
  );

  // register the outputs, zero between results
  always_ff @(posedge group_clk) begin
    if (core_reset) begin
      cfg_rdata <= 32'd0;
      grp_match <= 4'd0;
      grp_valid <= 1'b0;
    end else begin
      cfg_rdata <= read_data;
      grp_match <= {4{result_valid}} & match;
      grp_valid <= result_valid;
    end
  end

endmodule
