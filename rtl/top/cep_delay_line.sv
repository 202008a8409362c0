// Delay line and broadcast register

module cep_delay_line (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push_valid,
  input  logic [127:0] push_data,
  input  logic         push_last,
  input  logic         push_pending,
  input  logic         lane_valid,
  input  logic [3:0]   lane_lo,
  input  logic [3:0]   lane_hi,
  input  logic         fix_valid,
  input  logic [3:0]   fix_lo,
  input  logic [3:0]   fix_hi,
  input  logic         start_valid,
  input  logic         start_gapped,
  input  logic [10:0]  result_flow,
  input  logic         result_fresh,
  input  logic [31:0]  result_source,
  output logic [127:0] bc_data,
  output logic [3:0]   bc_lo,
  output logic [3:0]   bc_hi,
  output logic         bc_first,
  output logic         bc_last,
  output logic         bc_valid,
  output logic [10:0]  bc_flow,
  output logic         bc_fresh,
  output logic [31:0]  bc_source
);

  // A beat waits six cycles after its push, and at most six are held
  localparam int ENTRIES = 6;
  localparam logic [2:0] LAST_ENTRY = 3'd5;
  localparam logic [7:0] EMPTY_LANES = 8'hf0;

  logic [127:0] entry_data [ENTRIES];
  logic [3:0]   entry_lo [ENTRIES];
  logic [3:0]   entry_hi [ENTRIES];
  logic         entry_last [ENTRIES];
  logic         entry_pending [ENTRIES];
  logic [2:0]   write_pointer_q;
  logic [2:0]   read_pointer_q;
  logic [2:0]   previous_pointer;
  logic [2:0]   second_pointer;
  logic [5:0]   arrival_q;
  logic [2:0]   overdue_q;
  logic [4:0]   start_q;
  logic [4:0]   gapped_q;
  logic [3:0]   occupancy_q;
  logic         due;
  logic         release_beat;
  logic         mark_first;
  logic         mark_second;
  logic         mark_pad;
  logic         marker;
  logic [ENTRIES-1:0] entry_write;
  logic [ENTRIES-1:0] entry_lanes;
  logic [ENTRIES-1:0] entry_fix;
  logic         control_enable;
  logic         broadcast_enable;
  logic         data_enable;
  logic         frame_enable;
  logic         control_clk;
  logic         broadcast_clk;
  logic         data_clk;
  logic         frame_clk;

  // Select the entries to write, with lanes one push behind and a fix two behind
  assign previous_pointer = (write_pointer_q == 3'd0) ? LAST_ENTRY : write_pointer_q - 3'd1;
  assign second_pointer = (previous_pointer == 3'd0) ? LAST_ENTRY : previous_pointer - 3'd1;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_write[entry] = push_valid && (write_pointer_q == 3'(entry));
      entry_lanes[entry] = lane_valid && (previous_pointer == 3'(entry));
      entry_fix[entry] = fix_valid && (second_pointer == 3'(entry));
    end
  end

  // Entries take data at the push, and lanes from the lane job or a fix
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [127:0] data_q;
    logic [3:0]   lo_q;
    logic [3:0]   hi_q;
    logic         last_q;
    logic         pending_q;
    logic         data_entry_enable;
    logic         lane_entry_enable;
    logic         data_entry_clk;
    logic         lane_entry_clk;

    assign data_entry_enable = entry_write[entry] || !rst_n;
    assign lane_entry_enable = entry_write[entry] || entry_lanes[entry] || entry_fix[entry] || !rst_n;

    cep_clock_gate u_data_gate (
      .clk        (clk),
      .enable     (data_entry_enable),
      .test_enable(scan_en),
      .gated_clk  (data_entry_clk)
    );

    cep_clock_gate u_lane_gate (
      .clk        (clk),
      .enable     (lane_entry_enable),
      .test_enable(scan_en),
      .gated_clk  (lane_entry_clk)
    );

    always_ff @(posedge data_entry_clk) begin
      data_q <= push_data;
    end

    always_ff @(posedge lane_entry_clk) begin
      if (!rst_n) begin
        pending_q <= 1'b0;
      end else if (entry_write[entry]) begin
        pending_q <= push_pending;
      end else if (entry_fix[entry]) begin
        pending_q <= 1'b0;
      end
    end

    always_ff @(posedge lane_entry_clk) begin
      if (entry_write[entry]) begin
        lo_q <= EMPTY_LANES[7:4];
        hi_q <= EMPTY_LANES[3:0];
        last_q <= push_last;
      end else if (entry_lanes[entry]) begin
        lo_q <= lane_lo;
        hi_q <= lane_hi;
      end else begin
        lo_q <= fix_lo;
        hi_q <= fix_hi;
      end
    end

    assign entry_data[entry] = data_q;
    assign entry_lo[entry] = lo_q;
    assign entry_hi[entry] = hi_q;
    assign entry_last[entry] = last_q;
    assign entry_pending[entry] = pending_q;
  end

  // Release the oldest beat when it is due and its lanes are known
  assign due = (overdue_q != 3'd0) || arrival_q[5];
  assign release_beat = due && !entry_pending[read_pointer_q];

  // Header beats and padding, timed from the third beat so the flow index is ready
  assign mark_first = (start_q[2] && gapped_q[2]) || (start_q[3] && !gapped_q[3]);
  assign mark_second = (start_q[3] && gapped_q[3]) || (start_q[4] && !gapped_q[4]);
  assign mark_pad = start_q[4] && gapped_q[4];
  assign marker = mark_first || mark_second || mark_pad;

  // Pointers, arrival times and the header schedule
  assign control_enable = push_valid || (arrival_q != '0) || (overdue_q != '0) || start_valid || (start_q != '0) || !rst_n;

  cep_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (control_enable),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      arrival_q <= '0;
      overdue_q <= '0;
      start_q <= '0;
      gapped_q <= '0;
    end else begin
      if (push_valid) begin
        write_pointer_q <= (write_pointer_q == LAST_ENTRY) ? 3'd0 : write_pointer_q + 3'd1;
      end
      if (release_beat) begin
        read_pointer_q <= (read_pointer_q == LAST_ENTRY) ? 3'd0 : read_pointer_q + 3'd1;
      end
      arrival_q <= {arrival_q[4:0], push_valid};
      overdue_q <= overdue_q + {2'd0, arrival_q[5]} - {2'd0, release_beat};
      start_q <= {start_q[3:0], start_valid};
      gapped_q <= {gapped_q[3:0], start_gapped};
    end
  end

  // Broadcast control
  assign broadcast_enable = release_beat || marker || bc_valid || !rst_n;

  cep_clock_gate u_broadcast_gate (
    .clk        (clk),
    .enable     (broadcast_enable),
    .test_enable(scan_en),
    .gated_clk  (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_first <= 1'b0;
      bc_last <= 1'b0;
    end else begin
      bc_valid <= release_beat || marker;
      bc_first <= mark_first;
      bc_last <= release_beat && entry_last[read_pointer_q];
    end
  end

  always_ff @(posedge broadcast_clk) begin
    bc_lo <= release_beat ? entry_lo[read_pointer_q] : 4'hf;
    bc_hi <= release_beat ? entry_hi[read_pointer_q] : 4'h0;
  end

  // Broadcast data, loaded only from the delay line
  assign data_enable = release_beat || !rst_n;

  cep_clock_gate u_bc_data_gate (
    .clk        (clk),
    .enable     (data_enable),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bc_data <= entry_data[read_pointer_q];
  end

  // Flow index and source address, loaded with the first beat
  assign frame_enable = mark_first || !rst_n;

  cep_clock_gate u_frame_gate (
    .clk        (clk),
    .enable     (frame_enable),
    .test_enable(scan_en),
    .gated_clk  (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    bc_flow <= result_flow;
    bc_fresh <= result_fresh;
    bc_source <= result_source;
  end

  // Track the fill level for the checks below
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy_q <= '0;
    end else begin
      occupancy_q <= occupancy_q + {3'd0, push_valid} - {3'd0, release_beat};
    end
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

  // The line never overflows, and header beats never meet a released beat
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(push_valid && !release_beat && (occupancy_q == 4'(ENTRIES))));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(release_beat && marker));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(fix_valid && !entry_pending[second_pointer]));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(lane_valid && entry_pending[previous_pointer]));

endmodule
