// Pattern automata

module cep_automata #(
  parameter int NUM_MATCHERS = 6
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          event_valid,
  input  logic                          event_hit,
  input  logic [2:0]                    event_id,
  input  logic [31:0]                   start,
  input  logic [31:0]                   accept,
  input  logic [4*NUM_MATCHERS*64-1:0]  successor,
  input  logic [31:0]                   state_word,
  output logic [31:0]                   next_state,
  output logic                          result_valid,
  output logic [3:0]                    match
);

  logic         select_clk;
  logic [255:0] event_successor;
  logic [255:0] successor_row;
  logic [31:0]  active;
  logic         step_valid;
  logic         advance_clk;
  logic [31:0]  advance;
  logic [31:0]  step_accept;

  // pick the event's successor rows, none without an event
  always_comb begin
    event_successor = 256'd0;
    for (int a = 0; a < 4; a++) begin
      for (int e = 0; e < NUM_MATCHERS; e++) begin
        if (event_hit && event_id == 3'(e)) begin
          event_successor[64*a +: 64] = successor[64*(NUM_MATCHERS*a + e) +: 64];
        end
      end
    end
  end

  // register the selection while the bank is read
  cep_clock_gate u_select_gate (
    .clk        (clk),
    .enable     (event_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (select_clk)
  );

  always_ff @(posedge select_clk) begin
    successor_row <= event_successor;
  end

  // mark the advance and the result cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      step_valid <= event_valid;
      result_valid <= step_valid;
    end
  end

  // The bank output arrives late in the cycle, so the successor rows are
  // selected beforehand and the advance is one AND-OR of eight terms.
  assign active = state_word | start;

  always_comb begin
    advance = 32'd0;
    for (int a = 0; a < 4; a++) begin
      for (int s = 0; s < 8; s++) begin
        advance[8*a +: 8] = advance[8*a +: 8]
                          | ({8{active[8*a + s]}} & successor_row[64*a + 8*s +: 8]);
      end
    end
  end

  // Register the advanced state for the write and the result
  // ACCEPT is taken in the advance cycle with START, so a write to the automaton register between the two cycles
  // cannot give one packet two values of it.
  cep_clock_gate u_advance_gate (
    .clk        (clk),
    .enable     (step_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (advance_clk)
  );

  always_ff @(posedge advance_clk) begin
    next_state <= advance;
    step_accept <= accept;
  end

  // find the automata that reach an accept state
  for (genvar a = 0; a < 4; a++) begin : g_match
    assign match[a] = |(next_state[8*a +: 8] & step_accept[8*a +: 8]);
  end

endmodule
