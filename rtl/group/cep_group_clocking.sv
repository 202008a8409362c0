// Rule-group root clocking

module cep_group_clocking (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic bc_wake,
  input  logic grp_enable,
  input  logic cfg_valid,
  input  logic beat_valid,
  input  logic beat_first,
  input  logic beat_last,
  input  logic clear_done,
  input  logic copy_stale,
  output logic group_clk,
  output logic core_reset,
  output logic packet_beat,
  output logic packet_closed,
  output logic config_access,
  output logic group_enabled,
  output logic clear_running,
  output logic clearing
);

  logic       reset_capture;
  logic       wake_capture;
  logic       enable_capture;
  logic       enable_previous;
  logic       access_pending;
  logic       root_enable;
  logic       root_open;
  logic [3:0] wake_count;
  logic [2:0] drain_count;
  logic       packet_open;
  logic       clear_waiting;
  logic       beat_seen;
  logic       first_accept;
  logic       drained;
  logic       clear_start;

  // capture root-enable inputs on the ungated branch
  always_ff @(posedge clk) begin
    reset_capture <= rst_n;
    wake_capture <= bc_wake;
    enable_capture <= grp_enable;
    root_open <= root_enable;
  end

  assign core_reset = !reset_capture;
  assign group_enabled = enable_capture;

  // delay the enable for edge detection
  always_ff @(posedge clk) begin
    if (core_reset) begin
      enable_previous <= 1'b0;
    end else begin
      enable_previous <= enable_capture;
    end
  end

  // Track a register access for two cycles. The first stage has no reset,
  // because the captured reset releases a cycle after the pin and an access
  // may start in the first cycle that the pin is high.
  always_ff @(posedge clk) begin
    access_pending <= cfg_valid;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      config_access <= 1'b0;
    end else begin
      config_access <= access_pending;
    end
  end

  // The edge registers hold their last value while the root gate is closed,
  // so a beat counts only when the gate was open at the edge that took it.
  assign beat_seen = beat_valid & root_open;

  // Accept a packet at its first beat. The cycle of an enable edge already
  // counts as clearing, so the enable must be seen in two captures.
  assign first_accept = enable_capture & enable_previous & !clearing;
  assign packet_beat = beat_seen & (beat_first ? first_accept : packet_open);

  // mark a cycle after which no packet is open
  assign packet_closed = packet_beat ? beat_last : !packet_open;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      packet_open <= 1'b0;
    end else if (beat_seen & beat_first) begin
      packet_open <= first_accept & !beat_last;
    end else if (beat_seen & beat_last) begin
      packet_open <= 1'b0;
    end
  end

  // Load the wake count on every beat of an accepted packet. Fifteen cycles
  // cover the last beat's result and the return of the output registers to
  // zero, and also the longest lead of bc_wake before a first beat.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      wake_count <= 4'd0;
    end else if (wake_capture | packet_beat) begin
      wake_count <= 4'd15;
    end else if (wake_count != 4'd0) begin
      wake_count <= wake_count - 4'd1;
    end
  end

  // Count down to the packet's state write, five cycles after its last beat
  // leaves the edge registers, which the bank clear must wait for.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      drain_count <= 3'd0;
    end else if (packet_beat & beat_last) begin
      drain_count <= 3'd5;
    end else if (drain_count != 3'd0) begin
      drain_count <= drain_count - 3'd1;
    end
  end

  // sequence the bank clear
  assign clear_start = enable_capture & !enable_previous;
  assign drained = !packet_open & (drain_count == 3'd0) & !packet_beat;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      clear_waiting <= 1'b0;
      clear_running <= 1'b0;
    end else if (clear_start) begin
      clear_waiting <= 1'b1;
      clear_running <= 1'b0;
    end else if (clear_waiting & drained) begin
      clear_waiting <= 1'b0;
      clear_running <= 1'b1;
    end else if (clear_done) begin
      clear_running <= 1'b0;
    end
  end

  assign clearing = clear_waiting | clear_running;

  // gate the partition clock
  assign root_enable = core_reset
                     | (wake_count != 4'd0)
                     | packet_open
                     | access_pending
                     | config_access
                     | clearing
                     | copy_stale;

  cep_clock_gate u_root_gate (
    .clk        (clk),
    .enable     (root_enable),
    .test_enable(scan_en),
    .gated_clk  (group_clk)
  );

endmodule
