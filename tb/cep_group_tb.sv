// Rule-group partition testbench

`timescale 1ns / 1ps

// clock gate watch
package cep_gate_watch;
  int gates = 0;
  int step_gates = 0;
  int step_loads = 0;
  int root_gates = 0;
  int root_pulses = 0;
  int class_copy_gates = 0;
  int class_copy_pulses = 0;
  int match_copy_gates = 0;
  int match_copy_pulses = 0;
endpackage

// One watch is bound to each of the kit's clock gate cells. The ones whose
// instance paths hold u_step_gate, u_root_gate, u_class_copy_gate and
// u_match_copy_gate count their edges. Only cells keep their names in the flat
// design that the mutants check simulates, so the gates cannot be reached by a
// hierarchical path.
module cep_gate_watch_cell (
  input logic GCLK
);

  bit step_gate = 1'b0;
  bit root_gate = 1'b0;
  bit class_copy_gate = 1'b0;
  bit match_copy_gate = 1'b0;

  function automatic bit path_holds(input string path, input string name);
    for (int i = 0; i + name.len() <= path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string path = $sformatf("%m");
    step_gate = path_holds(path, "u_step_gate");
    root_gate = path_holds(path, "u_root_gate");
    class_copy_gate = path_holds(path, "u_class_copy_gate");
    match_copy_gate = path_holds(path, "u_match_copy_gate");
    cep_gate_watch::gates++;
    if (step_gate) begin
      cep_gate_watch::step_gates++;
    end
    if (root_gate) begin
      cep_gate_watch::root_gates++;
    end
    if (class_copy_gate) begin
      cep_gate_watch::class_copy_gates++;
    end
    if (match_copy_gate) begin
      cep_gate_watch::match_copy_gates++;
    end
  end

  always @(posedge GCLK) begin
    if (step_gate) begin
      cep_gate_watch::step_loads++;
    end
    if (root_gate) begin
      cep_gate_watch::root_pulses++;
    end
    if (class_copy_gate) begin
      cep_gate_watch::class_copy_pulses++;
    end
    if (match_copy_gate) begin
      cep_gate_watch::match_copy_pulses++;
    end
  end

endmodule

module cep_group_tb;

  // design ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [127:0] bc_data = '0;
  logic [3:0]   bc_lo = '0;
  logic [3:0]   bc_hi = '0;
  logic         bc_first = 1'b0;
  logic         bc_last = 1'b0;
  logic         bc_valid = 1'b0;
  logic [10:0]  bc_flow = '0;
  logic         bc_fresh = 1'b0;
  logic         bc_wake = 1'b0;
  logic         grp_enable = 1'b0;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [6:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic [31:0]  cfg_rdata;
  logic [3:0]   grp_match;
  logic         grp_valid;

  cep_group dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .bc_data   (bc_data),
    .bc_lo     (bc_lo),
    .bc_hi     (bc_hi),
    .bc_first  (bc_first),
    .bc_last   (bc_last),
    .bc_valid  (bc_valid),
    .bc_flow   (bc_flow),
    .bc_fresh  (bc_fresh),
    .bc_wake   (bc_wake),
    .grp_enable(grp_enable),
    .cfg_valid (cfg_valid),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata),
    .grp_match (grp_match),
    .grp_valid (grp_valid)
  );

  bind ICGx1_ASAP7_75t_R cep_gate_watch_cell u_gate_watch (.GCLK(GCLK));

  // partition timing, in cycles at the pins
  localparam int ACCESS_CYCLES  = 2;
  localparam int READ_LATENCY   = 3;
  localparam int RESULT_LATENCY = 7;
  localparam int RESET_LATENCY  = 2;
  localparam int MIN_WAKE_LEAD  = 4;
  localparam int MAX_WAKE_LEAD  = 15;
  localparam int MIN_BEATS      = 4;

  // state store step load, after a packet's last beat
  localparam int STEP_LATENCY = 5;

  // How long the partition's clock may run after each kind of activity.
  // Outside these windows the clock is stopped, so cfg_rdata must hold. An
  // access runs it until its read data is loaded, and no longer, so a read's
  // value stays on the port. The wake counter spans fifteen cycles and a
  // clear 2,048 cycles, and the bench adds a few cycles to those.
  localparam int ACCESS_RUN = READ_LATENCY;
  localparam int WAKE_RUN   = 19;
  localparam int PACKET_RUN = 20;
  localparam int RESET_RUN  = 4;
  localparam int CLEAR_RUN  = 2064;

  // The rule copies hold the classifier and matcher words, which lie below
  // offset 0C0 with eight matchers. A write to them holds the clock for one
  // more edge to reload the copies, or until the open packet has ended. The
  // class copy loads two edges after a packet's last beat and the match copy
  // one edge later. One cycle of margin is added to both.
  localparam logic [8:0] RULE_OFFSET_END = 9'h0C0;
  localparam int RELOAD_RUN = 2;
  localparam int LAST_RELOAD = 4;

  // bench limits
  localparam int MAX_CYCLES    = 1 << 17;
  localparam int FIRST_CYCLE   = 8;
  localparam int RESET_CYCLES  = 4;
  localparam int TAIL_CYCLES   = 40;
  localparam int ERROR_LIMIT   = 10;

  // run settings
  string       test_name = "";
  string       vector_path;
  real         period_ns = 1.0;
  int unsigned seed = 1;
  longint      cycle = 0;
  longint      watchdog_limit = MAX_CYCLES;
  int          errors = 0;

  // schedule, one entry per cycle
  bit           beat_valid [MAX_CYCLES];
  bit           beat_first [MAX_CYCLES];
  bit           beat_last [MAX_CYCLES];
  bit           beat_fresh [MAX_CYCLES];
  logic [127:0] beat_data [MAX_CYCLES];
  logic [3:0]   beat_lo [MAX_CYCLES];
  logic [3:0]   beat_hi [MAX_CYCLES];
  logic [10:0]  beat_flow [MAX_CYCLES];
  bit           wake [MAX_CYCLES];
  bit           reset_low [MAX_CYCLES];
  bit           reset_start [MAX_CYCLES];
  bit           enable_set [MAX_CYCLES];
  bit           enable_value [MAX_CYCLES];
  bit           access [MAX_CYCLES];
  bit           access_held [MAX_CYCLES];
  bit           access_write [MAX_CYCLES];
  logic [6:0]   access_addr [MAX_CYCLES];
  logic [31:0]  access_wdata [MAX_CYCLES];
  bit           read_due [MAX_CYCLES];
  logic [31:0]  read_value [MAX_CYCLES];
  logic [8:0]   read_offset [MAX_CYCLES];
  bit           result_due [MAX_CYCLES];
  logic [3:0]   result_match [MAX_CYCLES];
  logic [3:0]   result_other [MAX_CYCLES];
  int           result_packet [MAX_CYCLES];
  bit           running [MAX_CYCLES];
  bit           step_allowed [MAX_CYCLES];
  bit           step_due [MAX_CYCLES];
  bit           root_allowed [MAX_CYCLES];
  bit           copy_allowed [MAX_CYCLES];
  string        points [int];

  // activity that lets the partition's clock run
  int access_cycles [$];
  int rule_write_cycles [$];
  int wake_cycles [$];
  int taken_first [$];
  int taken_last [$];
  int packet_first [$];
  int packet_last [$];
  int reset_cycles [$];
  int reset_lengths [$];

  // counts for the summary
  int packets = 0;
  int results_checked = 0;
  int matches_checked = 0;
  int reads_checked = 0;
  int held_cycles = 0;
  int held_nonzero = 0;
  int step_loads_checked = 0;
  int root_stopped_cycles = 0;
  int copy_loads_checked = 0;
  int root_allowed_last = 0;
  int last_cycle = FIRST_CYCLE;

  // core clock from the period that the run is given
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cycle++;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_limit) begin
      $display("ERROR at cycle %0d: watchdog expired", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // error reporting
  function automatic void note_error(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("[%s] stopped after %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic stop_run(input string message);
    $display("ERROR: %s", message);
    $display("BENCH FAIL");
    $finish;
    forever
      @(posedge clk);
  endtask

  // junk for undefined inputs, from the bench's own generator
  logic [31:0] junk_state = 32'h6A09_E667;

  function automatic logic [31:0] next_junk();
    junk_state = junk_state ^ (junk_state << 13);
    junk_state = junk_state ^ (junk_state >> 17);
    junk_state = junk_state ^ (junk_state << 5);
    return junk_state;
  endfunction

  function automatic logic [127:0] junk_beat();
    return {next_junk(), next_junk(), next_junk(), next_junk()};
  endfunction

  // -------------------------------------------------------------------------
  // Vector file
  // -------------------------------------------------------------------------

  int vector_line = 0;
  int cursor = FIRST_CYCLE;
  int access_free = FIRST_CYCLE;
  int anchor = -1;

  task automatic vector_error(input string message);
    stop_run($sformatf("%s line %0d: %s", vector_path, vector_line, message));
  endtask

  task automatic claim(input int at, input int length);
    if (at < 1 || at + length + TAIL_CYCLES >= MAX_CYCLES) begin
      vector_error($sformatf("cycle %0d is outside the schedule", at));
    end
    if (at + length > last_cycle) begin
      last_cycle = at + length;
    end
  endtask

  // A read's data field is the value that it must return.
  task automatic place_access(input int at, input bit write, input logic [8:0] offset, input logic [31:0] data);
    claim(at, READ_LATENCY + 1);
    if (at < access_free) begin
      vector_error($sformatf("access at cycle %0d overlaps the one before", at));
    end
    if (offset[1:0] != 2'd0) begin
      vector_error($sformatf("offset %03h is not a word", offset));
    end
    access_free = at + ACCESS_CYCLES;
    access[at] = 1'b1;
    access_held[at] = 1'b1;
    access_held[at + 1] = 1'b1;
    access_write[at] = write;
    access_addr[at] = offset[8:2];
    access_wdata[at] = data;
    access_cycles.push_back(at);
    if (write && offset < RULE_OFFSET_END) begin
      rule_write_cycles.push_back(at);
    end
    if (!write) begin
      read_due[at + READ_LATENCY] = 1'b1;
      read_value[at + READ_LATENCY] = data;
      read_offset[at + READ_LATENCY] = offset;
    end
    if (cursor < at + ACCESS_CYCLES) begin
      cursor = at + ACCESS_CYCLES;
    end
  endtask

  task automatic place_enable(input int at, input bit level);
    claim(at, 1);
    if (enable_set[at]) begin
      vector_error($sformatf("two enable changes in cycle %0d", at));
    end
    enable_set[at] = 1'b1;
    enable_value[at] = level;
    if (cursor < at + 1) begin
      cursor = at + 1;
    end
  endtask

  task automatic place_reset(input int at, input int length);
    claim(at, length + RESET_LATENCY);
    for (int t = at; t < at + length; t++) begin
      reset_low[t] = 1'b1;
    end
    reset_start[at] = 1'b1;
    reset_cycles.push_back(at);
    reset_lengths.push_back(length);
    place_enable(at, 1'b0);
    if (cursor < at + length) begin
      cursor = at + length;
    end
  endtask

  // place an access, enable change or reset given by the rest of a line
  task automatic place_command(input string text, input int at);
    string       kind;
    logic [31:0] offset;
    logic [31:0] data;
    int          value;
    if ($sscanf(text, "%s", kind) != 1) begin
      vector_error("empty command");
    end
    if (kind == "W" || kind == "R") begin
      if ($sscanf(text, "%s %h %h", kind, offset, data) != 3) begin
        vector_error($sformatf("unreadable access '%s'", text));
      end
      place_access(at, kind == "W", offset[8:0], data);
    end else if (kind == "E" || kind == "X") begin
      if ($sscanf(text, "%s %d", kind, value) != 2) begin
        vector_error($sformatf("unreadable command '%s'", text));
      end
      if (kind == "E") begin
        place_enable(at, value != 0);
      end else begin
        place_reset(at, value);
      end
    end else begin
      vector_error($sformatf("unknown command '%s'", text));
    end
  endtask

  // place a packet and its beats
  task automatic place_packet(input int fd, input string header);
    int          beats;
    logic [31:0] flow;
    int          fresh;
    int          lead;
    string       outcome;
    logic [31:0] match;
    logic [31:0] other;
    int          slash;
    bit          taken;
    string       line;
    int          gap;
    logic [31:0] lo;
    logic [31:0] hi;
    logic [127:0] lanes;
    logic [127:0] data;
    int          at;
    int          first;

    if ($sscanf(header, "P %d %h %d %d %s", beats, flow, fresh, lead, outcome) != 5) begin
      vector_error("unreadable packet");
    end
    if (beats < MIN_BEATS) begin
      vector_error("a packet is padded to four beats");
    end
    // A result written as old/new, for a packet that meets a rule write,
    // may be either value.
    taken = (outcome != "-");
    if (taken) begin
      slash = outcome.len();
      for (int i = outcome.len() - 1; i >= 0; i--) begin
        if (outcome[i] == "/") begin
          slash = i;
        end
      end
      if ($sscanf(outcome.substr(0, slash - 1), "%h", match) != 1) begin
        vector_error($sformatf("unreadable result '%s'", outcome));
      end
      other = match;
      if (slash < outcome.len() && $sscanf(outcome.substr(slash + 1, outcome.len() - 1), "%h", other) != 1) begin
        vector_error($sformatf("unreadable result '%s'", outcome));
      end
    end
    packets++;
    at = cursor;
    first = -1;
    for (int beat = 0; beat < beats; beat++) begin
      if ($fgets(line, fd) == 0) begin
        vector_error("the file ends inside a packet");
      end
      vector_line++;
      // a beat without payload has no lane field
      lanes = '0;
      if ($sscanf(line, "B %d %h %h", gap, lo, hi) != 3 || gap < 0 || lo > 15 || hi > 15) begin
        vector_error($sformatf("unreadable beat '%s'", line));
      end
      if (lo <= hi && $sscanf(line, "B %d %h %h %h", gap, lo, hi, lanes) != 4) begin
        vector_error($sformatf("beat without its lanes '%s'", line));
      end
      at = (beat == 0) ? at + gap : at + 1 + gap;
      claim(at, RESULT_LATENCY + 1);
      if (beat_valid[at]) begin
        vector_error($sformatf("two beats in cycle %0d", at));
      end
      if (beat == 0) begin
        first = at;
      end

      // the payload lanes come from the file, every other lane is junk
      data = junk_beat();
      for (int lane = 0; lane < 16; lane++) begin
        if (lane >= lo && lane <= hi) begin
          data[8*lane +: 8] = lanes[8*(lane - lo) +: 8];
        end
      end
      beat_valid[at] = 1'b1;
      beat_first[at] = (beat == 0);
      beat_last[at] = (beat == beats - 1);
      beat_fresh[at] = fresh[0];
      beat_flow[at] = flow[10:0];
      beat_lo[at] = lo[3:0];
      beat_hi[at] = hi[3:0];
      beat_data[at] = data;
    end

    if (lead != 0) begin
      if (lead < MIN_WAKE_LEAD || lead > MAX_WAKE_LEAD || first - lead < 1) begin
        vector_error($sformatf("wake lead %0d", lead));
      end
      wake[first - lead] = 1'b1;
      wake_cycles.push_back(first - lead);
    end
    if (taken) begin
      if (result_due[at + RESULT_LATENCY]) begin
        vector_error($sformatf("two results in cycle %0d", at + RESULT_LATENCY));
      end
      result_due[at + RESULT_LATENCY] = 1'b1;
      result_match[at + RESULT_LATENCY] = match[3:0];
      result_other[at + RESULT_LATENCY] = other[3:0];
      result_packet[at + RESULT_LATENCY] = packets;
      taken_first.push_back(first);
      taken_last.push_back(at);
    end
    packet_first.push_back(first);
    packet_last.push_back(at);
    anchor = first;
    cursor = at + 1;
  endtask

  // Clear the schedule before it is filled. A run from a random start may
  // fill even two-state arrays, so nothing is left to their declarations.
  task automatic clear_schedule();
    for (int t = 0; t < MAX_CYCLES; t++) begin
      beat_valid[t] = 1'b0;
      wake[t] = 1'b0;
      reset_low[t] = 1'b0;
      reset_start[t] = 1'b0;
      enable_set[t] = 1'b0;
      access[t] = 1'b0;
      access_held[t] = 1'b0;
      read_due[t] = 1'b0;
      result_due[t] = 1'b0;
      running[t] = 1'b0;
      step_allowed[t] = 1'b0;
      step_due[t] = 1'b0;
      root_allowed[t] = 1'b0;
      copy_allowed[t] = 1'b0;
    end
  endtask

  task automatic read_vectors();
    int    fd;
    string line;
    string kind;
    string name;
    int    count;
    int    offset;
    int    position;

    fd = $fopen(vector_path, "r");
    if (fd == 0) begin
      stop_run($sformatf("cannot open %s", vector_path));
    end
    while ($fgets(line, fd) != 0) begin
      vector_line++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      void'($sscanf(line, "%s", kind));
      case (kind)
        "S": begin
          void'($sscanf(line, "S %s", name));
          points[cursor] = name;
        end
        "I": begin
          if ($sscanf(line, "I %d", count) != 1 || count < 0) begin
            vector_error("unreadable idle");
          end
          cursor += count;
        end
        "W", "R", "E", "X": begin
          place_command(line, cursor);
        end
        "P": begin
          place_packet(fd, line);
        end
        "A": begin
          if ($sscanf(line, "A %d", offset) != 1 || anchor < 0) begin
            vector_error("unreadable placed command");
          end
          position = 2;
          while (position < line.len() && line[position] != " ") begin
            position++;
          end
          place_command(line.substr(position + 1, line.len() - 1), anchor + offset);
        end
        default: begin
          vector_error($sformatf("unknown command '%s'", kind));
        end
      endcase
    end
    $fclose(fd);
    if (cursor > last_cycle) begin
      last_cycle = cursor;
    end
  endtask

  // -------------------------------------------------------------------------
  // Where the partition's clock may run
  // -------------------------------------------------------------------------

  function automatic void mark_running(input int from, input int to);
    for (int t = from; t <= to && t < MAX_CYCLES; t++) begin
      running[t] = 1'b1;
    end
  endfunction

  task automatic find_running();
    bit level;
    int held;
    foreach (access_cycles[i]) mark_running(access_cycles[i], access_cycles[i] + ACCESS_RUN);
    foreach (wake_cycles[i]) mark_running(wake_cycles[i], wake_cycles[i] + WAKE_RUN);
    foreach (taken_first[i]) mark_running(taken_first[i], taken_last[i] + PACKET_RUN);
    foreach (reset_cycles[i]) mark_running(reset_cycles[i], reset_cycles[i] + reset_lengths[i] + RESET_RUN);

    // each enable edge starts a clear, held back by a packet still in the group
    level = 1'b0;
    for (int t = 1; t < MAX_CYCLES; t++) begin
      if (enable_set[t]) begin
        if (enable_value[t] && !level) begin
          held = t;
          foreach (taken_first[i]) begin
            if (taken_first[i] < t && t <= taken_last[i] + RESULT_LATENCY && taken_last[i] + RESULT_LATENCY > held) begin
              held = taken_last[i] + RESULT_LATENCY;
            end
          end
          mark_running(t, held + CLEAR_RUN);
        end
        level = enable_value[t];
      end
    end
  endtask

  // Where the root gate and the rule copy gates may pass an edge. The root
  // may run wherever the clock may, and also after a packet whose result a
  // reset drops, because its beats still load the wake count. A rule write
  // adds its reload edge to both. The copies may also load after every
  // reset, whose release marks them stale.
  task automatic find_gate_windows();
    int reload_end;
    for (int t = 0; t < MAX_CYCLES; t++) begin
      root_allowed[t] = running[t];
    end
    foreach (packet_first[p]) begin
      for (int t = packet_first[p]; t <= packet_last[p] + PACKET_RUN && t < MAX_CYCLES; t++) begin
        root_allowed[t] = 1'b1;
      end
    end
    foreach (reset_cycles[i]) begin
      for (int t = reset_cycles[i]; t <= reset_cycles[i] + reset_lengths[i] + RESET_RUN && t < MAX_CYCLES; t++) begin
        copy_allowed[t] = 1'b1;
      end
    end
    foreach (rule_write_cycles[i]) begin
      reload_end = rule_write_cycles[i] + ACCESS_RUN + RELOAD_RUN;
      foreach (packet_first[p]) begin
        if (packet_first[p] <= rule_write_cycles[i] + ACCESS_RUN + RELOAD_RUN && packet_last[p] >= rule_write_cycles[i]
            && packet_last[p] + LAST_RELOAD > reload_end) begin
          reload_end = packet_last[p] + LAST_RELOAD;
        end
      end
      for (int t = rule_write_cycles[i]; t <= reload_end && t < MAX_CYCLES; t++) begin
        root_allowed[t] = 1'b1;
        copy_allowed[t] = 1'b1;
      end
    end
  endtask

  // The step registers load once for each accepted packet, also for one
  // whose result a reset then drops, and in every cycle of a core reset.
  task automatic find_step_loads();
    for (int t = 1; t + STEP_LATENCY < MAX_CYCLES; t++) begin
      if (beat_valid[t] && beat_last[t]) begin
        step_allowed[t + STEP_LATENCY] = 1'b1;
      end
    end
    foreach (taken_last[i]) step_due[taken_last[i] + STEP_LATENCY] = 1'b1;
    foreach (reset_cycles[i]) begin
      for (int t = reset_cycles[i] + RESET_LATENCY; t < reset_cycles[i] + reset_lengths[i] + RESET_LATENCY; t++) begin
        step_allowed[t] = 1'b1;
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Drive and check
  // -------------------------------------------------------------------------

  // Inputs change a tenth of a period after an edge and outputs are read a
  // fifth before the next one, so the bench never races the design's flops.
  task automatic drive(input int t);
    rst_n = !reset_low[t];
    if (enable_set[t]) begin
      grp_enable = enable_value[t];
    end
    bc_wake = wake[t];
    bc_valid = beat_valid[t];
    if (beat_valid[t]) begin
      bc_data = beat_data[t];
      bc_lo = beat_lo[t];
      bc_hi = beat_hi[t];
      bc_first = beat_first[t];
      bc_last = beat_last[t];
      bc_flow = beat_flow[t];
      bc_fresh = beat_fresh[t];
    end else begin
      bc_data = junk_beat();
      {bc_lo, bc_hi, bc_first, bc_last, bc_flow, bc_fresh} = 22'(next_junk());
    end
    cfg_valid = access[t];
    if (access[t]) begin
      cfg_write = access_write[t];
      cfg_addr = access_addr[t];
      cfg_wdata = access_wdata[t];
    end else if (!access_held[t]) begin
      {cfg_write, cfg_addr} = 8'(next_junk());
      cfg_wdata = next_junk();
    end
  endtask

  logic [31:0] previous_rdata = '0;
  bit          zero_rdata = 1'b0;

  task automatic check(input int t);
    logic [3:0] expected_match;
    logic [3:0] other_match;
    string      expected_text;

    // results
    expected_match = result_due[t] ? result_match[t] : 4'd0;
    other_match = result_due[t] ? result_other[t] : 4'd0;
    expected_text = (other_match == expected_match) ? $sformatf("%h", expected_match)
                                                    : $sformatf("%h or %h", expected_match, other_match);
    if (grp_valid !== result_due[t]) begin
      if (result_due[t]) begin
        note_error($sformatf("grp_valid low where packet %0d's result is due", result_packet[t]));
      end else begin
        note_error("grp_valid high with no result due");
      end
    end else if (grp_match !== expected_match && grp_match !== other_match) begin
      note_error($sformatf("grp_match %h, expected %s (%s)", grp_match, expected_text,
                           result_due[t] ? $sformatf("packet %0d", result_packet[t]) : "no result due"));
    end else if (result_due[t]) begin
      results_checked++;
      if (grp_match != 4'd0) begin
        matches_checked++;
      end
    end

    // The read port is zero from a reset until the first read returns,
    // carries each read in its third cycle, and otherwise holds or falls to
    // zero, holding whenever the partition's clock must be stopped.
    if (t >= RESET_LATENCY && reset_start[t - RESET_LATENCY]) begin
      zero_rdata = 1'b1;
    end
    if (read_due[t]) begin
      zero_rdata = 1'b0;
      reads_checked++;
      if (cfg_rdata !== read_value[t]) begin
        note_error($sformatf("read of offset %03h gave %08h, expected %08h", read_offset[t], cfg_rdata,
                             read_value[t]));
      end
    end else if (zero_rdata) begin
      if (cfg_rdata !== 32'd0) begin
        note_error($sformatf("cfg_rdata %08h after a reset, before any read", cfg_rdata));
      end
    end else if (!running[t]) begin
      held_cycles++;
      if (cfg_rdata !== 32'd0) begin
        held_nonzero++;
      end
      if (cfg_rdata !== previous_rdata) begin
        note_error($sformatf("cfg_rdata moved from %08h to %08h while the partition's clock was stopped",
                             previous_rdata, cfg_rdata));
      end
    end else if (cfg_rdata !== previous_rdata && cfg_rdata !== 32'd0) begin
      note_error($sformatf("cfg_rdata took %08h outside a read", cfg_rdata));
    end
    previous_rdata = cfg_rdata;

    // step loads of the state store
    if (cep_gate_watch::step_gates == 1) begin
      if (cep_gate_watch::step_loads != 0 && !step_allowed[t]) begin
        note_error("step registers loaded with no packet end or reset before (u_step_gate open)");
      end else if (cep_gate_watch::step_loads == 0 && step_due[t]) begin
        note_error($sformatf("step registers not loaded for the packet that ended in cycle %0d", t - STEP_LATENCY));
      end
      step_loads_checked += cep_gate_watch::step_loads;
      cep_gate_watch::step_loads = 0;
    end

    // The partition's clock must stop once every access, wake, packet, reset
    // and clear has run its course. A copy gate stuck open also holds the
    // root gate open, while every result stays right.
    if (cep_gate_watch::root_gates == 1) begin
      if (root_allowed[t]) begin
        root_allowed_last = t;
      end else begin
        root_stopped_cycles++;
        if (cep_gate_watch::root_pulses != 0) begin
          note_error($sformatf("partition clock still running %0d cycles after its last activity (u_root_gate open)",
                               t - root_allowed_last));
        end
      end
      cep_gate_watch::root_pulses = 0;
    end

    // the copies reload only after a rule write or a reset
    if (cep_gate_watch::class_copy_gates == 1 && cep_gate_watch::match_copy_gates == 1) begin
      if (!copy_allowed[t]) begin
        if (cep_gate_watch::class_copy_pulses != 0) begin
          note_error("classifier copies reloaded with no rule write or reset before (u_class_copy_gate open)");
        end
        if (cep_gate_watch::match_copy_pulses != 0) begin
          note_error("matcher copies reloaded with no rule write or reset before (u_match_copy_gate open)");
        end
      end
      copy_loads_checked += cep_gate_watch::class_copy_pulses + cep_gate_watch::match_copy_pulses;
      cep_gate_watch::class_copy_pulses = 0;
      cep_gate_watch::match_copy_pulses = 0;
    end
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      stop_run("no +test given");
    end
    void'($value$plusargs("seed=%d", seed));
    junk_state = junk_state ^ seed;
    vector_path = {"tests/group_bench/", test_name, ".vec"};

    // the first reset comes before every command
    $display("[%s] reading %s", test_name, vector_path);
    clear_schedule();
    for (int t = 1; t <= RESET_CYCLES; t++) begin
      reset_low[t] = 1'b1;
    end
    reset_start[1] = 1'b1;
    reset_cycles.push_back(1);
    reset_lengths.push_back(RESET_CYCLES);
    read_vectors();
    find_running();
    find_step_loads();
    find_gate_windows();
    watchdog_limit = last_cycle + TAIL_CYCLES + 100;
    $display("[%s] %0d packets over %0d cycles, clk period %.3f ns", test_name, packets, last_cycle, period_ns);

    for (int t = 1; t <= last_cycle + TAIL_CYCLES; t++) begin
      @(posedge clk);
      #(period_ns / 10.0);
      drive(t);
      #(period_ns * 0.7);
      if (t > RESET_LATENCY) begin
        check(t);
      end
      if (points.exists(t)) begin
        $display("[%s] %s at cycle %0d, %0d results checked", test_name, points[t], t, results_checked);
      end
    end

    $display("[%s] %0d results checked (%0d with a match), %0d reads, cfg_rdata held in %0d stopped cycles (%0d nonzero)",
             test_name, results_checked, matches_checked, reads_checked, held_cycles, held_nonzero);

    // A netlist whose clock gates are plain logic has no cell to watch.
    if (cep_gate_watch::gates == 0) begin
      $display("[%s] no clock gate cells in this design, step loads not checked", test_name);
    end else if (cep_gate_watch::step_gates != 1) begin
      note_error($sformatf("%0d of %0d clock gate cells are u_step_gate, expected one", cep_gate_watch::step_gates,
                           cep_gate_watch::gates));
    end else begin
      $display("[%s] %0d step loads checked at u_step_gate", test_name, step_loads_checked);
    end
    if (cep_gate_watch::gates != 0) begin
      if (cep_gate_watch::root_gates != 1 || cep_gate_watch::class_copy_gates != 1
          || cep_gate_watch::match_copy_gates != 1) begin
        note_error($sformatf("%0d, %0d and %0d clock gate cells are u_root_gate, u_class_copy_gate and %s",
                             cep_gate_watch::root_gates, cep_gate_watch::class_copy_gates,
                             cep_gate_watch::match_copy_gates, "u_match_copy_gate, expected one each"));
      end else begin
        $display("[%s] partition clock stopped in %0d idle cycles at u_root_gate, %0d copy loads checked", test_name,
                 root_stopped_cycles, copy_loads_checked);
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
