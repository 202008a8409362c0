// Yola-CEP top-level testbench

`timescale 1ns / 1ps

module yola_cep_tb;

  // design ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         pclk = 1'b0;
  logic         preset_n = 1'b1;
  logic [127:0] pkt_tdata = '0;
  logic [15:0]  pkt_tkeep = '0;
  logic         pkt_tlast = 1'b0;
  logic         pkt_tvalid = 1'b0;
  logic         pkt_tready;
  logic [63:0]  rpt_tdata;
  logic         rpt_tvalid;
  logic         rpt_tready = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [38:0]  scan_in = '0;
  logic [38:0]  scan_out;

  yola_cep dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .preset_n   (preset_n),
    .pkt_tdata  (pkt_tdata),
    .pkt_tkeep  (pkt_tkeep),
    .pkt_tlast  (pkt_tlast),
    .pkt_tvalid (pkt_tvalid),
    .pkt_tready (pkt_tready),
    .rpt_tdata  (rpt_tdata),
    .rpt_tvalid (rpt_tvalid),
    .rpt_tready (rpt_tready),
    .apb_paddr  (apb_paddr),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // register map
  localparam logic [11:0] ADDRESS_ID             = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL           = 12'h004;
  localparam logic [11:0] ADDRESS_GROUP_ENABLE   = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS         = 12'h00C;
  localparam logic [11:0] ADDRESS_PACKETS        = 12'h010;
  localparam logic [11:0] ADDRESS_DROPPED_FRAMES = 12'h014;
  localparam logic [11:0] ADDRESS_NEW_FLOWS      = 12'h018;
  localparam logic [11:0] ADDRESS_REPORTS        = 12'h01C;
  localparam logic [11:0] ADDRESS_REPORT_DROPS   = 12'h020;
  localparam int          RULE_REGISTERS         = 108;
  localparam logic [11:0] GROUP_STATUS_OFFSET    = 12'h0D0;

  // bench limits
  localparam int BEAT_TIMEOUT_CYCLES  = 4000;
  localparam int APB_TIMEOUT_CYCLES   = 400;
  localparam int QUIET_CYCLES         = 64;
  localparam int CLEAR_CYCLES         = 2200;
  localparam int LATENCY_LIMIT        = 20;
  localparam int INVALIDATION_CYCLES  = 512;

  // run settings
  string       test_name = "";
  int unsigned seed = 1;
  real         period_ns = 1.0;
  int          errors = 0;
  logic        checking = 1'b0;
  longint      cycle = 0;
  longint      watchdog_limit = 200000;
  logic        assertions_enabled = 1'b0;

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

  // APB clock, 100 MHz with its first edge off the core grid
  initial begin
    #3.3;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_limit) begin
      $display("ERROR at %.1f ns: watchdog expired after %0d cycles", $realtime, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // error reporting
  function automatic string transfer_kind(input logic write);
    string kind;
    kind = write ? "write" : "read";
    return kind;
  endfunction

  function automatic void note_error(input string message);
    errors++;
    $display("ERROR at %.1f ns: %s", $realtime, message);
    if (errors >= 10) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endfunction

  // The caller never resumes, so nothing can print a verdict after this one.
  task automatic stop_run(input string message);
    errors++;
    $display("ERROR at %.1f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
    forever
      @(posedge clk);
  endtask

  // Inputs change a tenth of a period after an edge and outputs are read a
  // tenth before the next one, so the bench never races the design's flops.
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns / 10.0);
  endtask

  task automatic before_edge();
    #(period_ns * 0.8);
  endtask

  task automatic next_pclk();
    @(posedge pclk);
    #1.0;
  endtask

  task automatic before_pclk_edge();
    #8.0;
  endtask

  // random sources, one for rpt_tready and one for data
  logic [31:0] ready_random = 32'h2545_F491;
  logic [31:0] data_random = 32'h9E37_79B9;

  function automatic logic [31:0] step_random(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [31:0] next_value();
    return step_random(data_random);
  endfunction

  // -------------------------------------------------------------------------
  // Report channel
  // -------------------------------------------------------------------------

  logic [63:0] expected_reports [$];
  int          received_reports = 0;
  int          ready_mode = 1;
  logic        hold_ready = 1'b0;
  logic        report_waiting = 1'b0;
  logic        measure_latency = 1'b0;
  longint      packet_end_cycle [$];
  int          worst_latency = -1;
  int          latency_samples = 0;

  function automatic string describe_report(input logic [63:0] report);
    return $sformatf("%016h (count %0d, flow %03h, match %04h, source %08h)",
                     report, report[63:59], report[58:48], report[47:32], report[31:0]);
  endfunction

  function automatic void check_report(input logic [63:0] report);
    if (received_reports >= expected_reports.size())
      note_error($sformatf("unexpected report %s", describe_report(report)));
    else if (report !== expected_reports[received_reports])
      note_error($sformatf("report %0d is %s, expected %s", received_reports,
                           describe_report(report), describe_report(expected_reports[received_reports])));
    received_reports++;
  endfunction

  // The count field holds the low five bits of the packet number, and at most
  // six packets can be in flight within the limit, so the newest packet with
  // those bits is the report's own.
  function automatic void note_report_latency(input logic [63:0] report);
    int latency = -1;
    for (int n = packet_end_cycle.size() - 1; n >= 0 && n >= packet_end_cycle.size() - 32; n--) begin
      if (n[4:0] == report[63:59]) begin
        latency = int'(cycle + 1 - packet_end_cycle[n]);
        break;
      end
    end
    if (latency < 0) begin
      note_error($sformatf("report %s matches no packet sent", describe_report(report)));
    end else begin
      latency_samples++;
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency > LATENCY_LIMIT)
        note_error($sformatf("report %s left %0d cycles after its last beat, limit %0d",
                             describe_report(report), latency, LATENCY_LIMIT));
    end
  endfunction

  function automatic logic next_ready();
    logic [31:0] draw;
    if (hold_ready)
      return 1'b1;
    if (ready_mode < 2)
      return ready_mode == 1;
    draw = step_random(ready_random);
    return draw[31];
  endfunction

  // count falls of rst_n, so that the samplers also see pulses between samples
  int rst_n_falls = 0;

  always @(negedge rst_n)
    rst_n_falls++;

  // drive rpt_tready, then check the report channel before the edge
  logic [63:0] waiting_report = '0;

  initial begin
    int falls_seen = 0;
    forever begin
      next_cycle();
      rpt_tready = next_ready();
      before_edge();
      if (checking && !rst_n)
        assert (pkt_tready !== 1'b1 && rpt_tvalid !== 1'b1)
          else note_error("pkt_tready or rpt_tvalid high while rst_n is low");
      if (rst_n_falls != falls_seen)
        report_waiting = 1'b0;
      falls_seen = rst_n_falls;
      if (checking && rst_n) begin
        if (report_waiting)
          assert (rpt_tvalid === 1'b1 && rpt_tdata === waiting_report)
            else note_error("rpt_tvalid fell or rpt_tdata changed while rpt_tready was low");
        if (rpt_tvalid && !report_waiting && measure_latency)
          note_report_latency(rpt_tdata);
        if (rpt_tvalid && rpt_tready)
          check_report(rpt_tdata);
        report_waiting = rpt_tvalid && !rpt_tready;
        waiting_report = rpt_tdata;
      end else begin
        report_waiting = 1'b0;
      end
    end
  end

  // check the APB rules before each pclk edge
  initial begin
    forever begin
      next_pclk();
      before_pclk_edge();
      if (checking) begin
        assert (apb_pready !== 1'b1 || (apb_psel && apb_penable))
          else note_error("apb_pready high outside an access phase");
        assert (preset_n || apb_pready !== 1'b1)
          else note_error("apb_pready high while preset_n is low");
      end
    end
  end

  // drop reports that a core reset has lost, keeping them for the monitors
  logic [63:0] lost_reports [$];

  function automatic void forget_unsent_reports();
    while (expected_reports.size() > received_reports)
      lost_reports.push_back(expected_reports.pop_back());
  endfunction

  // -------------------------------------------------------------------------
  // Packet channel
  // -------------------------------------------------------------------------

  int         beats_accepted = 0;
  int         beat_in_frame = 0;
  int         frames_accepted = 0;
  longint     first_accept_cycle = -1;
  longint     last_accept_cycle = 0;
  longint     frame_start_cycle = -1000;
  logic [7:0] frame_header [0:47];

  function automatic logic [15:0] keep_of(input int count);
    return 16'((33'd1 << count) - 33'd1);
  endfunction

  function automatic int count_ones(input logic [15:0] keep);
    int count = 0;
    for (int lane = 0; lane < 16; lane++)
      count += int'(keep[lane]);
    return count;
  endfunction

  function automatic void reset_frame_tracking();
    beat_in_frame = 0;
    frame_start_cycle = -1000;
    packet_end_cycle.delete();
  endfunction

  // Every frame holds the ingress for at least four cycles, so a first beat
  // accepted sooner than that after the previous one is a fault.
  function automatic void note_beat(input logic [127:0] data, input logic [15:0] keep, input logic last);
    int   length;
    logic ipv4;
    beats_accepted++;
    last_accept_cycle = cycle;
    if (first_accept_cycle < 0)
      first_accept_cycle = cycle;
    if (beat_in_frame == 0) begin
      if (cycle - frame_start_cycle < 4)
        note_error($sformatf("frame accepted %0d cycles after the previous first beat",
                             cycle - frame_start_cycle));
      frame_start_cycle = cycle;
    end
    for (int lane = 0; lane < 16; lane++)
      if (16 * beat_in_frame + lane < 48)
        frame_header[16 * beat_in_frame + lane] = data[8 * lane +: 8];
    if (last) begin
      length = 16 * beat_in_frame + count_ones(keep);
      ipv4 = length >= 38 && frame_header[12] == 8'h08 && frame_header[13] == 8'h00
             && frame_header[14][7:4] == 4'd4 && frame_header[14][3:0] >= 4'd5;
      if (ipv4)
        packet_end_cycle.push_back(cycle);
      frames_accepted++;
      beat_in_frame = 0;
    end else begin
      beat_in_frame++;
    end
  endfunction

  // offer one beat until it is taken
  task automatic drive_beat(input logic [127:0] data, input logic [15:0] keep, input logic last);
    int   waited = 0;
    logic taken;
    pkt_tdata = data;
    pkt_tkeep = keep;
    pkt_tlast = last;
    pkt_tvalid = 1'b1;
    do begin
      before_edge();
      taken = pkt_tready === 1'b1;
      next_cycle();
      waited++;
      if (waited > BEAT_TIMEOUT_CYCLES)
        stop_run($sformatf("beat not accepted within %0d cycles", BEAT_TIMEOUT_CYCLES));
    end while (!taken);
    pkt_tvalid = 1'b0;
    note_beat(data, keep, last);
  endtask

  // A frame of one to three beats holds pkt_tready low from the cycle after
  // its last beat until four cycles after its first, and pkt_tready is high
  // in every other cycle once the invalidation after a reset has ended.
  logic   ingress_open = 1'b0;
  logic   monitor_in_frame = 1'b0;
  longint monitor_first_cycle = 0;
  longint hold_end_cycle = 0;

  initial begin
    logic expected_ready;
    int   falls_seen = 0;
    forever begin
      next_cycle();
      before_edge();
      if (!checking || rst_n !== 1'b1 || rst_n_falls != falls_seen) begin
        ingress_open = 1'b0;
        monitor_in_frame = 1'b0;
        hold_end_cycle = 0;
        falls_seen = rst_n_falls;
      end else if (!ingress_open) begin
        ingress_open = pkt_tready === 1'b1;
      end else begin
        expected_ready = cycle >= hold_end_cycle;
        if (pkt_tready !== expected_ready)
          note_error($sformatf("pkt_tready is %b, expected %b, %0d cycles after the last first beat",
                               pkt_tready, expected_ready, cycle - monitor_first_cycle));
      end
      if (ingress_open && pkt_tvalid === 1'b1 && pkt_tready === 1'b1) begin
        if (!monitor_in_frame)
          monitor_first_cycle = cycle;
        monitor_in_frame = pkt_tlast !== 1'b1;
        if (pkt_tlast === 1'b1)
          hold_end_cycle = monitor_first_cycle + 4;
      end
    end
  end

  // -------------------------------------------------------------------------
  // APB master
  // -------------------------------------------------------------------------

  // wait out the access phase, sampling before each edge
  task automatic apb_wait_ready(output logic [31:0] read_data, output logic refused, output int access_cycles);
    logic done;
    access_cycles = 0;
    do begin
      before_pclk_edge();
      done = apb_pready === 1'b1;
      read_data = apb_prdata;
      refused = apb_pslverr;
      next_pclk();
      access_cycles++;
      if (access_cycles > APB_TIMEOUT_CYCLES)
        stop_run($sformatf("APB %s of %03h not complete within %0d cycles",
                           transfer_kind(apb_pwrite), apb_paddr, APB_TIMEOUT_CYCLES));
    end while (!done);
  endtask

  // The transfer ends aligned to clk, so packet stimulus can follow at once.
  // A read drives a pattern on apb_pwdata, so that a read that wrongly
  // writes its register leaves a value that the next read shows.
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic refused, output int access_cycles);
    next_pclk();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : {20'hC35A9, address};
    next_pclk();
    apb_penable = 1'b1;
    apb_wait_ready(read_data, refused, access_cycles);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    next_cycle();
  endtask

  // GROUP_ENABLE writes start clears that later waits must allow for
  logic [3:0] group_enable_value = 4'h0;
  logic       clear_pending = 1'b0;
  longint     enable_rise_cycle = 0;

  function automatic void note_group_enable(input logic [31:0] value);
    if ((value[3:0] & ~group_enable_value) != 4'h0) begin
      clear_pending = 1'b1;
      enable_rise_cycle = cycle;
    end
    group_enable_value = value[3:0];
  endfunction

  task automatic cfg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        refused;
    int          access_cycles;
    apb_transfer(1'b1, address, data, read_data, refused, access_cycles);
    if (refused !== 1'b0)
      note_error($sformatf("write of %08h to %03h refused", data, address));
    if (address[11:2] == ADDRESS_GROUP_ENABLE[11:2])
      note_group_enable(data);
  endtask

  task automatic cfg_read(input logic [11:0] address, output logic [31:0] data);
    logic refused;
    int   access_cycles;
    apb_transfer(1'b0, address, 32'h0, data, refused, access_cycles);
    if (refused !== 1'b0)
      note_error($sformatf("read of %03h refused", address));
  endtask

  task automatic cfg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string name);
    logic [31:0] data;
    cfg_read(address, data);
    if ((data & mask) !== (expected & mask))
      note_error($sformatf("%s (%03h) reads %08h, expected %08h under mask %08h",
                           name, address, data, expected, mask));
  endtask

  // A transfer to the core while it is in reset or invalidating must end in
  // its first access cycle with an error and read data of zero.
  task automatic apb_expect_refused(input logic write, input logic [11:0] address, input logic [31:0] data,
                                    input string when);
    logic [31:0] read_data;
    logic        refused;
    int          access_cycles;
    apb_transfer(write, address, data, read_data, refused, access_cycles);
    if (refused !== 1'b1)
      note_error($sformatf("%s of %03h %s completed without apb_pslverr", transfer_kind(write), address, when));
    if (access_cycles != 1)
      note_error($sformatf("%s of %03h %s took %0d access cycles, expected 1",
                           transfer_kind(write), address, when, access_cycles));
    if (!write && read_data !== 32'h0)
      note_error($sformatf("read of %03h %s returned %08h, expected zero", address, when, read_data));
  endtask

  // -------------------------------------------------------------------------
  // Resets and quiet points
  // -------------------------------------------------------------------------

  task automatic wait_core_ready(input longint released_at);
    int waited = 0;
    do begin
      next_cycle();
      waited++;
      if (waited > 3000)
        stop_run("pkt_tready did not rise within 3000 cycles of the core reset");
    end while (pkt_tready !== 1'b1);
    if (cycle - released_at < INVALIDATION_CYCLES)
      note_error($sformatf("pkt_tready rose %0d cycles after rst_n, before the invalidation could end",
                           cycle - released_at));
  endtask

  // Both resets fall before the first edge, so the reset synchronizers act
  // whatever state the flops start in. The APB side learns of the end of the
  // invalidation through a synchronizer, so transfers wait a few pclk cycles
  // beyond pkt_tready.
  task automatic start_run();
    longint released_at;
    #0.1;
    rst_n = 1'b0;
    preset_n = 1'b0;
    repeat (8) next_cycle();
    checking = 1'b1;
    repeat (3) next_pclk();
    #0.7;
    preset_n = 1'b1;
    next_cycle();
    #(period_ns / 4.0);
    rst_n = 1'b1;
    released_at = cycle;
    wait_core_ready(released_at);
    repeat (100) next_cycle();
    $display("[%s] reset done at %.1f ns", test_name, $realtime);
  endtask

  // wait for every report so far, an idle engine and any clear to finish
  task automatic wait_quiet(input int report_count);
    int     waited = 0;
    longint clear_from;
    pkt_tvalid = 1'b0;
    hold_ready = 1'b1;
    forever begin
      next_cycle();
      clear_from = enable_rise_cycle > last_accept_cycle ? enable_rise_cycle : last_accept_cycle;
      if (received_reports >= report_count && rpt_tvalid !== 1'b1 && cycle - last_accept_cycle >= QUIET_CYCLES
          && (!clear_pending || cycle - clear_from >= CLEAR_CYCLES))
        break;
      waited++;
      if (waited > 20000) begin
        if (received_reports < report_count)
          stop_run($sformatf("%0d of %0d reports arrived, next expected %s", received_reports, report_count,
                             describe_report(expected_reports[received_reports])));
        stop_run("engine not idle within 20000 cycles");
      end
    end
    clear_pending = 1'b0;
    hold_ready = 1'b0;
  endtask

  // print a named point, and a figure for window edges
  function automatic void note_point(input string name);
    $display("[%s] point %s at %.1f ns", test_name, name, $realtime);
    if (name.len() > 6 && (name.substr(name.len() - 6, name.len() - 1) == "_start"
                           || name.substr(name.len() - 4, name.len() - 1) == "_end"))
      $display("FIGURE %s_ns %.1f", name, $realtime);
  endfunction

  // -------------------------------------------------------------------------
  // Vector runs
  // -------------------------------------------------------------------------

  byte          command_kind [$];
  logic [127:0] command_value [$];
  longint       command_number [$];
  string        command_name [$];
  string        point_names [$];
  int           vector_frames = 0;

  function automatic string trim_line(input string line);
    int last = line.len() - 1;
    while (last >= 0 && (line[last] == 8'h0A || line[last] == 8'h0D || line[last] == 8'h20 || line[last] == 8'h09))
      last--;
    return last < 0 ? "" : line.substr(0, last);
  endfunction

  function automatic void add_command(input byte kind, input logic [127:0] value, input longint number,
                                      input string name);
    command_kind.push_back(kind);
    command_value.push_back(value);
    command_number.push_back(number);
    command_name.push_back(name);
  endfunction

  // Each line is read back in its canonical form, so a field that is
  // missing, too wide or followed by anything fails the run.
  task automatic load_vectors(input string path);
    int           file;
    string        line;
    string        rest;
    string        canonical;
    int           line_number = 0;
    int           items;
    logic [127:0] value;
    logic [11:0]  address;
    logic [31:0]  data;
    int           number;
    int           beats_left = 0;
    int           beats_total = 0;
    int           idle_total = 0;
    int           transfers = 0;
    int           quiet_points = 0;

    file = $fopen(path, "r");
    if (file == 0)
      stop_run($sformatf("cannot open %s", path));
    while ($fgets(line, file) > 0) begin
      line_number++;
      line = trim_line(line);
      if (line.len() == 0 || line[0] == "#")
        continue;
      rest = line.len() > 2 ? line.substr(2, line.len() - 1) : "";
      canonical = "";
      if (line.len() > 1 && line[1] != " ")
        stop_run($sformatf("%s:%0d: cannot parse '%s'", path, line_number, line));
      case (line[0])
        "W", "R": begin
          items = $sscanf(rest, "%h %h", address, data);
          canonical = $sformatf("%s %03h %08h", line.substr(0, 0), address, data);
          add_command(line[0], 128'(data), longint'(address), "");
          transfers++;
        end
        "F", "I": begin
          items = $sscanf(rest, "%d", number);
          canonical = $sformatf("%s %0d", line.substr(0, 0), number);
          if (line[0] == "F") begin
            if (beats_left != 0 || number < 1)
              stop_run($sformatf("%s:%0d: frame of %0d bytes where %0d beats are missing", path, line_number,
                                 number, beats_left));
            beats_left = (number + 15) / 16;
            vector_frames++;
          end else begin
            idle_total += number;
          end
          add_command(line[0], '0, longint'(number), "");
        end
        "D": begin
          items = $sscanf(rest, "%h", value);
          canonical = $sformatf("D %032h", value);
          if (beats_left == 0)
            stop_run($sformatf("%s:%0d: beat outside a frame", path, line_number));
          beats_left--;
          beats_total++;
          add_command("D", value, 0, "");
        end
        "T": begin
          items = (rest == "0" || rest == "1" || rest == "r") ? 1 : 0;
          canonical = line.tolower();
          add_command("T", '0, rest == "0" ? 0 : rest == "1" ? 1 : 2, "");
        end
        "Q": begin
          items = 1;
          canonical = "Q";
          add_command("Q", '0, longint'(expected_reports.size()), "");
          quiet_points++;
        end
        "E": begin
          items = $sscanf(rest, "%h", value);
          canonical = $sformatf("E %016h", value[63:0]);
          expected_reports.push_back(value[63:0]);
        end
        "S": begin
          items = rest.len() > 0 ? 1 : 0;
          canonical = line.tolower();
          add_command("S", '0, 0, rest);
          point_names.push_back(rest);
        end
        default: items = 0;
      endcase
      if (items < 1 || canonical.tolower() != line.tolower())
        stop_run($sformatf("%s:%0d: cannot parse '%s'", path, line_number, line));
    end
    $fclose(file);
    if (beats_left != 0)
      stop_run($sformatf("%s: last frame is %0d beats short", path, beats_left));
    if (command_kind.size() == 0)
      stop_run($sformatf("%s holds no commands", path));
    watchdog_limit = 20000 + 4 * (beats_total + idle_total) + 200 * transfers + 3000 * quiet_points;
    $display("[%s] %s: %0d frames, %0d beats, %0d transfers, %0d reports expected", test_name, path,
             vector_frames, beats_total, transfers, expected_reports.size());
  endtask

  task automatic run_vectors();
    int           frame_bytes = 0;
    int           frame_beats = 0;
    int           beat = 0;
    int           ones;
    logic [31:0]  data;
    logic         refused;
    int           access_cycles;

    for (int i = 0; i < command_kind.size(); i++) begin
      case (command_kind[i])
        "W": begin
          apb_transfer(1'b1, 12'(command_number[i]), command_value[i][31:0], data, refused, access_cycles);
          if (refused !== 1'b0)
            note_error($sformatf("vector write of %08h to %03h refused", command_value[i][31:0],
                                 12'(command_number[i])));
          if (command_number[i][11:2] == 10'(ADDRESS_GROUP_ENABLE >> 2))
            note_group_enable(command_value[i][31:0]);
        end
        "R": begin
          apb_transfer(1'b0, 12'(command_number[i]), 32'h0, data, refused, access_cycles);
          if (refused !== 1'b0)
            note_error($sformatf("vector read of %03h refused", 12'(command_number[i])));
          else if (data !== command_value[i][31:0])
            note_error($sformatf("register %03h reads %08h, expected %08h", 12'(command_number[i]), data,
                                 command_value[i][31:0]));
        end
        "F": begin
          frame_bytes = int'(command_number[i]);
          frame_beats = (frame_bytes + 15) / 16;
          beat = 0;
        end
        "D": begin
          ones = frame_bytes - 16 * (frame_beats - 1);
          drive_beat(command_value[i], beat == frame_beats - 1 ? keep_of(ones) : 16'hFFFF, beat == frame_beats - 1);
          beat++;
        end
        "I": begin
          repeat (command_number[i]) next_cycle();
        end
        "T": ready_mode = int'(command_number[i]);
        "Q": wait_quiet(int'(command_number[i]));
        "S": note_point(command_name[i]);
        default: stop_run("unknown command");
      endcase
    end
  endtask

  task automatic run_vector_test();
    real cycles_per_packet;
    load_vectors({"tests/cases/", test_name, ".vec"});
    start_run();
    measure_latency = test_name == "latency";
    run_vectors();
    wait_quiet(expected_reports.size());
    $display("[%s] %0d frames accepted, %0d of %0d reports checked", test_name, frames_accepted,
             received_reports, expected_reports.size());
    if (frames_accepted != vector_frames)
      note_error($sformatf("%0d frames accepted, %0d in the vectors", frames_accepted, vector_frames));

    // print the figures
    if (test_name == "workload" || test_name == "same_flow") begin
      if (frames_accepted == 0)
        stop_run("no frame to measure");
      cycles_per_packet = real'(last_accept_cycle - first_accept_cycle + 1) / real'(frames_accepted);
      if (test_name == "same_flow")
        $display("FIGURE same_flow_cycles_per_packet %.2f", cycles_per_packet);
      else
        $display("FIGURE cycles_per_packet %.2f", cycles_per_packet);
    end
    if (test_name == "latency") begin
      if (latency_samples == 0)
        stop_run("no report to measure");
      $display("FIGURE report_latency_cycles %0d", worst_latency);
    end
    if (test_name == "eighth") begin
      string needed [4] = '{"eighth_start", "eighth_end", "idle_start", "idle_end"};
      foreach (needed[n]) begin
        int found = 0;
        foreach (point_names[i])
          if (point_names[i] == needed[n])
            found++;
        if (found != 1)
          note_error($sformatf("point %s appears %0d times in the vectors", needed[n], found));
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Reference for directed runs
  // -------------------------------------------------------------------------

  int          matchers = 6;
  logic [31:0] id_value = 32'h0;
  logic [31:0] rule_shadow [0:3][0:RULE_REGISTERS-1];
  logic [7:0]  pattern_first [0:3];
  logic [7:0]  pattern_second [0:3];
  logic        accept_first [0:3];
  logic        state_seen [0:3][0:2047];
  logic        key_source_only = 1'b0;
  logic        table_valid [0:2047];
  logic [1:0]  table_age [0:2047];
  logic [103:0] table_key [0:2047];
  int          model_packets = 0;
  int          model_new_flows = 0;
  int          model_reports = 0;

  // Rule registers in window order: CLASS, then MASK0 to MATCH of each
  // matcher, AUTO, and SUCC_LO and SUCC_HI of each automaton and event.
  function automatic logic [11:0] rule_address(input int group, input int index);
    logic [11:0] base = 12'h800 + 12'(group * 'h200);
    if (index < 8)
      return base + 12'(4 * index);
    if (index < 40)
      return base + 12'h040 + 12'(4 * (index - 8));
    if (index < 44)
      return base + 12'h0C0 + 12'(4 * (index - 40));
    return base + 12'h100 + 12'(4 * (index - 44));
  endfunction

  function automatic logic [31:0] rule_field_mask(input int index);
    if (index < 8 || (index >= 40 && index < 44))
      return 32'h0000_FFFF;
    if (index < 40 && (index - 8) % 4 == 3)
      return 32'h00FF_01FF;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic logic rule_present(input int index);
    if (index >= 8 && index < 40)
      return (index - 8) / 4 < matchers;
    if (index >= 44)
      return ((index - 44) % 16) / 2 < matchers;
    return 1'b1;
  endfunction

  function automatic string rule_name(input int group, input int index);
    string kinds [4] = '{"MASK0", "MASK1", "MASK2", "MATCH"};
    if (index < 8)
      return $sformatf("group %0d CLASS[%0d]", group, index);
    if (index < 40)
      return $sformatf("group %0d %s[%0d]", group, kinds[(index - 8) % 4], (index - 8) / 4);
    if (index < 44)
      return $sformatf("group %0d AUTO[%0d]", group, index - 40);
    return $sformatf("group %0d SUCC_%s[%0d][%0d]", group, (index - 44) % 2 == 1 ? "HI" : "LO",
                     (index - 44) / 16, ((index - 44) % 16) / 2);
  endfunction

  task automatic rule_write(input int group, input int index, input logic [31:0] value);
    cfg_write(rule_address(group, index), value);
    rule_shadow[group][index] = value & rule_field_mask(index);
  endtask

  // Group g matches the bytes A0+g then B0+g as event 0. Automaton 0
  // accepts on every such packet, automaton 1 from the flow's second one.
  task automatic load_group_rules(input int group);
    pattern_first[group] = 8'hA0 + 8'(group);
    pattern_second[group] = 8'hB0 + 8'(group);
    accept_first[group] = 1'b1;
    rule_write(group, 0, {16'h0, pattern_first[group], pattern_first[group]});
    rule_write(group, 1, {16'h0, pattern_second[group], pattern_second[group]});
    for (int r = 2; r < 8; r++)
      rule_write(group, r, 32'h0000_00FF);
    for (int m = 0; m < matchers; m++)
      rule_write(group, 8 + 4 * m + 3, m == 0 ? 32'h2 : 32'h0);
    rule_write(group, 8, 32'h0000_0201);
    rule_write(group, 9, 32'h0);
    rule_write(group, 10, 32'h0);
    rule_write(group, 40, 32'h0000_0201);
    rule_write(group, 41, 32'h0000_0401);
    rule_write(group, 42, 32'h0);
    rule_write(group, 43, 32'h0);
    for (int a = 0; a < 4; a++) begin
      rule_write(group, 44 + 16 * a, a == 0 ? 32'h0000_0002 : a == 1 ? 32'h0000_0402 : 32'h0);
      rule_write(group, 45 + 16 * a, 32'h0);
    end
  endtask

  // read a rule register, which holds its last write or zero where there is no register
  task automatic check_rule(input int group, input int index);
    cfg_expect(rule_address(group, index), 32'hFFFF_FFFF, rule_present(index) ? rule_shadow[group][index] : 32'h0,
               rule_name(group, index));
  endtask

  // registers that load_group_rules writes
  function automatic logic rule_loaded(input int index);
    return index < 11 || (index < 40 && (index - 8) % 4 == 3) || (index >= 40 && index < 44)
           || (index >= 44 && (index - 44) % 16 < 2);
  endfunction

  function automatic void clear_group_state(input int group);
    for (int f = 0; f < 2048; f++)
      state_seen[group][f] = 1'b0;
  endfunction

  function automatic void reset_core_model();
    for (int f = 0; f < 2048; f++) begin
      table_valid[f] = 1'b0;
      table_age[f] = 2'd3;
    end
    model_packets = 0;
    model_new_flows = 0;
    model_reports = 0;
    key_source_only = 1'b0;
    group_enable_value = 4'h0;
    clear_pending = 1'b0;
    reset_frame_tracking();
  endfunction

  function automatic logic [15:0] crc16(input logic [103:0] key);
    logic [15:0] crc = 16'hFFFF;
    for (int b = 12; b >= 0; b--) begin
      crc = crc ^ {key[8 * b +: 8], 8'h00};
      for (int k = 0; k < 8; k++)
        crc = crc[15] ? (crc << 1) ^ 16'h1021 : crc << 1;
    end
    return crc;
  endfunction

  function automatic void lookup_flow(input logic [103:0] key, output logic [10:0] flow, output logic fresh);
    logic [15:0] crc = crc16(key);
    logic [8:0]  set_index = crc[8:0];
    int          victim = -1;
    logic [1:0]  victim_age;
    for (int w = 0; w < 4; w++)
      if (table_valid[{set_index, 2'(w)}] && table_key[{set_index, 2'(w)}] == key) begin
        flow = {set_index, 2'(w)};
        fresh = 1'b0;
        return;
      end
    for (int w = 3; w >= 0; w--)
      if (!table_valid[{set_index, 2'(w)}])
        victim = w;
    if (victim < 0)
      for (int w = 0; w < 4; w++)
        if (table_age[{set_index, 2'(w)}] == 2'd3)
          victim = w;
    victim_age = table_valid[{set_index, 2'(victim)}] ? table_age[{set_index, 2'(victim)}] : 2'd3;
    for (int w = 0; w < 4; w++)
      if (table_valid[{set_index, 2'(w)}] && table_age[{set_index, 2'(w)}] < victim_age)
        table_age[{set_index, 2'(w)}]++;
    flow = {set_index, 2'(victim)};
    table_valid[flow] = 1'b1;
    table_key[flow] = key;
    table_age[flow] = 2'd0;
    fresh = 1'b1;
    model_new_flows++;
  endfunction

  // -------------------------------------------------------------------------
  // Frames for directed runs
  // -------------------------------------------------------------------------

  logic [7:0]  frame_bytes [$];
  logic [31:0] frame_source = 32'h0;
  logic [31:0] frame_destination = 32'h0;
  logic [15:0] frame_source_port = 16'h0;
  logic [15:0] frame_destination_port = 16'h0;
  int          payload_start = 0;
  int          payload_end = 0;

  // UDP in IPv4 with IHL 5, payload from byte 42
  task automatic build_frame(input logic [31:0] source, input int payload_length);
    logic [15:0] total_length = 16'(28 + payload_length);
    logic [15:0] udp_length = 16'(8 + payload_length);
    logic [8*42-1:0] header;
    frame_source = source;
    frame_destination = 32'hC0A8_0A01;
    frame_source_port = 16'h1000 + source[15:0];
    frame_destination_port = 16'd4739;
    header = {48'h0200_0000_0001, 48'h0200_0000_0002, 16'h0800, 8'h45, 8'h00, total_length, 16'h0000,
              16'h4000, 8'h40, 8'd17, 16'h0000, source, frame_destination, frame_source_port,
              frame_destination_port, udp_length, 16'h0000};
    frame_bytes.delete();
    for (int i = 0; i < 42; i++)
      frame_bytes.push_back(header[8 * (41 - i) +: 8]);
    for (int i = 0; i < payload_length; i++)
      frame_bytes.push_back(8'(i % 61 + 1));
    payload_start = 42;
    payload_end = 41 + payload_length;
  endtask

  task automatic place_bytes(input int offset, input logic [7:0] first, input logic [7:0] second);
    frame_bytes[payload_start + offset] = first;
    frame_bytes[payload_start + offset + 1] = second;
  endtask

  task automatic place_pattern(input int group, input int offset);
    place_bytes(offset, pattern_first[group], pattern_second[group]);
  endtask

  function automatic logic has_pattern(input int group);
    for (int i = payload_start; i < payload_end; i++)
      if (frame_bytes[i] == pattern_first[group] && frame_bytes[i + 1] == pattern_second[group])
        return 1'b1;
    return 1'b0;
  endfunction

  // predict the report of the frame built last, for the groups that match it
  function automatic void expect_frame(input logic [3:0] groups);
    logic [103:0] key;
    logic [10:0]  flow;
    logic         fresh;
    logic [15:0]  match = 16'h0;
    key = key_source_only ? {frame_source, 72'h0}
                          : {frame_source, frame_destination, frame_source_port, frame_destination_port, 8'd17};
    lookup_flow(key, flow, fresh);
    if (fresh)
      for (int g = 0; g < 4; g++)
        state_seen[g][flow] = 1'b0;
    for (int g = 0; g < 4; g++)
      if (groups[g] && has_pattern(g)) begin
        match[4 * g] = accept_first[g];
        match[4 * g + 1] = state_seen[g][flow];
        state_seen[g][flow] = 1'b1;
      end
    if (match != 16'h0) begin
      expected_reports.push_back({5'(model_packets), flow, match, frame_source});
      model_reports++;
    end
    model_packets++;
  endfunction

  task automatic send_frame();
    int          beats = (frame_bytes.size() + 15) / 16;
    logic [127:0] data;
    int          count;
    for (int b = 0; b < beats; b++) begin
      data = '0;
      count = 0;
      for (int lane = 0; lane < 16; lane++)
        if (16 * b + lane < frame_bytes.size()) begin
          data[8 * lane +: 8] = frame_bytes[16 * b + lane];
          count++;
        end
      drive_beat(data, keep_of(count), b == beats - 1);
    end
  endtask

  task automatic send_packet(input logic [3:0] groups);
    expect_frame(groups);
    send_frame();
  endtask

  task automatic read_id();
    cfg_read(ADDRESS_ID, id_value);
    if (id_value[31:8] !== 24'h5943_01 || id_value[7:0] < 8'd4 || id_value[7:0] > 8'd8)
      note_error($sformatf("ID reads %08h, expected 594301 and a matcher count of 4 to 8", id_value));
    else
      matchers = int'(id_value[7:0]);
  endtask

  task automatic check_counters(input int dropped_frames, input int report_drops);
    cfg_expect(ADDRESS_PACKETS, 32'hFFFF_FFFF, model_packets, "PACKETS");
    cfg_expect(ADDRESS_DROPPED_FRAMES, 32'hFFFF_FFFF, dropped_frames, "DROPPED_FRAMES");
    cfg_expect(ADDRESS_NEW_FLOWS, 32'hFFFF_FFFF, model_new_flows, "NEW_FLOWS");
    cfg_expect(ADDRESS_REPORTS, 32'hFFFF_FFFF, model_reports, "REPORTS");
    cfg_expect(ADDRESS_REPORT_DROPS, 32'hFFFF_FFFF, report_drops, "REPORT_DROPS");
  endtask

  task automatic cfg_expect_clearing(input logic [3:0] groups);
    for (int g = 0; g < 4; g++)
      cfg_expect(rule_address(g, 0) + GROUP_STATUS_OFFSET, 32'h1, {31'h0, groups[g]},
                 $sformatf("group %0d GROUP_STATUS clearing", g));
  endtask

  task automatic set_group_enable(input logic [3:0] value);
    for (int g = 0; g < 4; g++)
      if (value[g] && !group_enable_value[g])
        clear_group_state(g);
    cfg_write(ADDRESS_GROUP_ENABLE, {28'h0, value});
  endtask

  // -------------------------------------------------------------------------
  // Directed run: resets
  // -------------------------------------------------------------------------

  task automatic run_resets();
    logic [7:0]  tail [$];
    int          base;
    longint      released_at;
    longint      tail_accept_cycle;
    logic [31:0] data;
    logic        refused;
    int          access_cycles;
    logic        early_done;
    logic        stop_traffic;

    start_run();
    read_id();

    // fill every rule register and read it back
    $display("[resets] writing and reading every rule register of the four groups");
    for (int g = 0; g < 4; g++)
      for (int i = 0; i < RULE_REGISTERS; i++)
        rule_write(g, i, next_value());
    for (int g = 0; g < 4; g++)
      for (int i = 0; i < RULE_REGISTERS; i++)
        check_rule(g, i);

    // Write the complements, which the reads after the reset see, and read
    // now the registers that the rules below overwrite.
    for (int g = 0; g < 4; g++)
      for (int i = 0; i < RULE_REGISTERS; i++)
        rule_write(g, i, ~rule_shadow[g][i]);
    for (int g = 0; g < 4; g++)
      for (int i = 0; i < RULE_REGISTERS; i++)
        if (rule_loaded(i))
          check_rule(g, i);
    for (int g = 0; g < 4; g++)
      load_group_rules(g);

    // queue ten reports behind a stalled output
    $display("[resets] queueing ten reports with rpt_tready low");
    cfg_write(ADDRESS_CTRL, 32'h1);
    key_source_only = 1'b1;
    set_group_enable(4'b0011);
    wait_quiet(expected_reports.size());
    ready_mode = 0;
    for (int n = 0; n < 10; n++) begin
      build_frame(32'h0A00_0100 + n, 40 + 3 * n);
      place_pattern(0, 5);
      if (n % 3 == 0)
        place_pattern(1, 20);
      send_packet(4'b0011);
    end
    repeat (60) next_cycle();
    cfg_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, 32'd8, "STATUS with two reports in the output stage");
    check_counters(0, 0);

    // cut a frame with rst_n after six beats
    $display("[resets] core reset in mid-frame with reports queued");
    build_frame(32'h0A00_0300, 60);
    place_pattern(0, 10);
    tail = frame_bytes;
    build_frame(32'h0A00_0200, 54);
    foreach (tail[i])
      frame_bytes.push_back(tail[i]);
    base = beats_accepted;
    fork
      send_frame();
      begin
        wait (beats_accepted == base + 6);
        #(0.2 * period_ns);
        if (pkt_tready !== 1'b1 || rpt_tvalid !== 1'b1)
          note_error("pkt_tready or rpt_tvalid low before the core reset");
        rst_n = 1'b0;
        #(0.1 * period_ns);
        if (pkt_tready !== 1'b0)
          note_error("pkt_tready did not fall with rst_n");
        if (rpt_tvalid !== 1'b0)
          note_error("rpt_tvalid did not fall with rst_n");
        forget_unsent_reports();
        reset_core_model();
        #40.0;
        apb_expect_refused(1'b0, ADDRESS_ID, 32'h0, "in core reset");
        #20.0;
        rst_n = 1'b1;
        released_at = cycle;
        #50.0;
        apb_expect_refused(1'b1, ADDRESS_GROUP_ENABLE, 32'hF, "while invalidating");
        apb_expect_refused(1'b0, ADDRESS_STATUS, 32'h0, "while invalidating");
        wait (beats_accepted == base + 7);
        tail_accept_cycle = cycle;
        if (tail_accept_cycle - released_at < INVALIDATION_CYCLES)
          note_error($sformatf("beat accepted %0d cycles after rst_n rose", tail_accept_cycle - released_at));
      end
    join
    build_frame(32'h0A00_0300, 60);
    place_pattern(0, 10);
    expect_frame(4'b0000);
    ready_mode = 1;
    wait_quiet(expected_reports.size());

    // check counters, control and queue after the reset
    $display("[resets] checking registers after the core reset");
    check_counters(0, 0);
    cfg_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS");
    cfg_expect(ADDRESS_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL");
    cfg_expect(ADDRESS_GROUP_ENABLE, 32'hFFFF_FFFF, 32'h0, "GROUP_ENABLE");
    cfg_expect(ADDRESS_ID, 32'hFFFF_FFFF, id_value, "ID");

    // read every rule register back twice, as a read must not write
    $display("[resets] reading every rule register back twice");
    for (int g = 0; g < 4; g++) begin
      cfg_expect(rule_address(g, 0) + GROUP_STATUS_OFFSET, 32'h3, 32'h0, $sformatf("group %0d GROUP_STATUS", g));
      for (int pass = 0; pass < 2; pass++)
        for (int i = 0; i < RULE_REGISTERS; i++)
          check_rule(g, i);
    end

    // send the tail again as a known flow
    $display("[resets] sending the tail frame again");
    set_group_enable(4'b0001);
    wait_quiet(expected_reports.size());
    build_frame(32'h0A00_0300, 60);
    place_pattern(0, 10);
    send_packet(4'b0001);
    wait_quiet(expected_reports.size());
    check_counters(0, 0);

    // core reset during an APB read
    $display("[resets] core reset during an APB read");
    fork
      begin
        apb_transfer(1'b0, rule_address(0, 0), 32'h0, data, refused, access_cycles);
        if (!((refused === 1'b1 && data === 32'h0) || (refused === 1'b0 && data === rule_shadow[0][0])))
          note_error($sformatf("read cut by rst_n gave %08h with apb_pslverr %b", data, refused));
      end
      begin
        next_pclk();
        next_pclk();
        #2.0;
        rst_n = 1'b0;
        forget_unsent_reports();
        reset_core_model();
        #50.0;
        rst_n = 1'b1;
        released_at = cycle;
      end
    join
    wait_core_ready(released_at);
    repeat (100) next_cycle();
    cfg_expect(rule_address(0, 0), 32'hFFFF_FFFF, rule_shadow[0][0], rule_name(0, 0));
    cfg_expect(ADDRESS_GROUP_ENABLE, 32'hFFFF_FFFF, 32'h0, "GROUP_ENABLE");

    // APB resets while packets flow
    $display("[resets] APB resets while packets flow");
    set_group_enable(4'b0001);
    wait_quiet(expected_reports.size());
    ready_mode = 2;
    fork
      begin
        for (int n = 0; n < 90; n++) begin
          build_frame(32'h0A00_0400 + n % 23, 30 + n % 40);
          if (n % 2 == 0)
            place_pattern(0, n % 25);
          send_packet(4'b0001);
          repeat (n % 5) next_cycle();
        end
      end
      begin
        // cut a write once the core has answered it
        next_pclk();
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b1;
        apb_paddr = rule_address(0, 7);
        apb_pwdata = 32'h0000_00FE;
        next_pclk();
        apb_penable = 1'b1;
        access_cycles = 0;
        while (apb_pready !== 1'b1) begin
          #0.25;
          access_cycles++;
          if (access_cycles > 4 * 10 * APB_TIMEOUT_CYCLES)
            stop_run("write before the APB reset did not complete");
        end
        #1.0;
        preset_n = 1'b0;
        #0.1;
        if (apb_pready !== 1'b0)
          note_error("apb_pready did not fall with preset_n");
        rule_shadow[0][7] = 32'h0000_00FE;
        repeat (3) next_pclk();
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        #2.0;
        preset_n = 1'b1;

        // start a read in the first pclk cycle after the release
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = rule_address(0, 7);
        next_pclk();
        apb_penable = 1'b1;
        apb_wait_ready(data, refused, access_cycles);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        if (refused !== 1'b0 || data !== 32'h0000_00FE)
          note_error($sformatf("read after the APB reset gave %08h with apb_pslverr %b, expected 000000fe",
                               data, refused));

        // cut a read of ID early in its access phase
        next_pclk();
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = ADDRESS_ID;
        next_pclk();
        apb_penable = 1'b1;
        before_pclk_edge();
        early_done = apb_pready === 1'b1;
        next_pclk();
        preset_n = 1'b0;
        repeat (3) next_pclk();
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        next_pclk();
        #2.0;
        preset_n = 1'b1;
        if (early_done)
          $display("[resets] read of ID completed before the APB reset");
        else
          $display("[resets] read of ID cut by the APB reset");

        // check that the next transfers complete normally
        cfg_expect(rule_address(0, 7), 32'hFFFF_FFFF, 32'h0000_00FE, rule_name(0, 7));
        rule_write(0, 7, 32'h0000_00FF);
        cfg_expect(rule_address(0, 7), 32'hFFFF_FFFF, 32'h0000_00FF, rule_name(0, 7));
        cfg_expect(ADDRESS_ID, 32'hFFFF_FFFF, id_value, "ID");
      end
    join
    wait_quiet(expected_reports.size());
    check_counters(0, 0);

    // core reset while three groups clear and packets are in flight
    $display("[resets] core reset during state clears and traffic");
    set_group_enable(4'hF);
    cfg_expect_clearing(4'hE);
    base = beats_accepted;
    stop_traffic = 1'b0;
    fork
      begin
        for (int n = 0; n < 200 && !stop_traffic; n++) begin
          build_frame(32'h0A00_0500 + n % 7, 30 + n % 50);
          place_pattern(0, n % 20);
          send_packet(4'b0001);
        end
      end
      begin
        wait (beats_accepted >= base + 100);
        stop_traffic = 1'b1;
      end
    join
    rst_n = 1'b0;
    forget_unsent_reports();
    reset_core_model();
    repeat (20) next_cycle();
    rst_n = 1'b1;
    released_at = cycle;
    wait_core_ready(released_at);
    repeat (100) next_cycle();

    // check that the clears and the packets are gone
    check_counters(0, 0);
    cfg_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after the reset");
    cfg_expect(ADDRESS_GROUP_ENABLE, 32'hFFFF_FFFF, 32'h0, "GROUP_ENABLE after the reset");
    for (int g = 0; g < 4; g++)
      cfg_expect(rule_address(g, 0) + GROUP_STATUS_OFFSET, 32'h3, 32'h0, $sformatf("group %0d GROUP_STATUS", g));

    // enable every group again and follow two packets of a flow in each
    set_group_enable(4'hF);
    wait_quiet(expected_reports.size());
    for (int g = 0; g < 4; g++)
      cfg_expect(rule_address(g, 0) + GROUP_STATUS_OFFSET, 32'h3, 32'h2, $sformatf("group %0d GROUP_STATUS", g));
    for (int n = 0; n < 8; n++) begin
      build_frame(32'h0A00_0600 + n % 4, 40 + n);
      place_pattern(n % 4, n);
      send_packet(4'hF);
    end
    wait_quiet(expected_reports.size());
    check_counters(0, 0);

    // The sign-off takes twelve runs at most, so this run also carries the
    // short pulses of the reset_pulse run, with the cycles they need.
    watchdog_limit = cycle + 100000;
    check_reset_pulses();
  endtask

  // -------------------------------------------------------------------------
  // Directed run: group enables and rule writes
  // -------------------------------------------------------------------------

  task automatic run_groups();
    int base;
    int beats;

    start_run();
    read_id();
    for (int g = 0; g < 4; g++)
      load_group_rules(g);
    set_group_enable(4'hF);
    wait_quiet(expected_reports.size());
    ready_mode = 1;

    // open flow 1 in groups 0 and 1
    build_frame(32'h0B00_0001, 64);
    place_pattern(0, 3);
    place_pattern(1, 9);
    send_packet(4'hF);

    // Disable group 1 at beat 20 of a 1,500-byte frame. The frame's group 1
    // pattern straddles its last beat boundary.
    $display("[groups] disabling group 1 during a 1,500-byte frame");
    build_frame(32'h0B00_0001, 1458);
    place_pattern(0, 4);
    place_pattern(1, 1445);
    expect_frame(4'hF);
    base = beats_accepted;
    fork
      send_frame();
      begin
        wait (beats_accepted == base + 20);
        set_group_enable(4'hD);
        if (beats_accepted >= base + 94)
          note_error("the frame ended before the disable was written");
      end
    join
    wait_quiet(expected_reports.size());
    cfg_expect(ADDRESS_STATUS, 32'h000F_0000, 32'h0, "STATUS groups clearing");
    cfg_expect(rule_address(1, 0) + GROUP_STATUS_OFFSET, 32'h3, 32'h0, "group 1 GROUP_STATUS");

    // send packets that group 1 must ignore
    build_frame(32'h0B00_0001, 80);
    place_pattern(0, 30);
    place_pattern(1, 50);
    send_packet(4'hD);
    build_frame(32'h0B00_0002, 80);
    place_pattern(1, 50);
    send_packet(4'hD);

    // toggle group 2 during a 9,000-byte frame
    $display("[groups] disabling and enabling group 2 during a 9,000-byte frame");
    for (int n = 0; n < 2; n++) begin
      build_frame(32'h0B00_0003, 100);
      place_pattern(2, 7 + n);
      send_packet(4'hD);
    end
    build_frame(32'h0B00_0003, 8958);
    place_pattern(2, 8941);
    beats = (frame_bytes.size() + 15) / 16;
    expect_frame(4'hD);
    base = beats_accepted;
    fork
      send_frame();
      begin
        wait (beats_accepted == base + 30);
        set_group_enable(4'h9);
        repeat (100) next_cycle();
        set_group_enable(4'hD);
        cfg_expect(rule_address(2, 0) + GROUP_STATUS_OFFSET, 32'h3, 32'h3,
                   "group 2 GROUP_STATUS while its clear waits");
        cfg_expect(ADDRESS_STATUS, 32'h000F_0000, 32'h0004_0000, "STATUS groups clearing");
        if (beats_accepted >= base + beats)
          note_error("the long frame ended before the clear was checked");
      end
    join
    cfg_expect(rule_address(2, 0) + GROUP_STATUS_OFFSET, 32'h3, 32'h3, "group 2 GROUP_STATUS after the frame");

    // send a packet while group 2 clears
    repeat (300) next_cycle();
    build_frame(32'h0B00_0004, 100);
    place_pattern(2, 11);
    place_pattern(3, 40);
    send_packet(4'h9);
    wait_quiet(expected_reports.size());
    cfg_expect(rule_address(2, 0) + GROUP_STATUS_OFFSET, 32'h3, 32'h2, "group 2 GROUP_STATUS after the clear");
    cfg_expect(ADDRESS_STATUS, 32'h000F_0000, 32'h0, "STATUS groups clearing");

    // check that the flows restart from cleared state
    build_frame(32'h0B00_0003, 100);
    place_pattern(2, 60);
    send_packet(4'hD);
    build_frame(32'h0B00_0004, 100);
    place_pattern(2, 61);
    send_packet(4'hD);

    // change rules between packets
    $display("[groups] rule writes between packets");
    rule_write(0, 0, 32'h0000_C0C0);
    build_frame(32'h0B00_0001, 80);
    place_bytes(20, 8'hA0, 8'hB0);
    place_pattern(3, 40);
    pattern_first[0] = 8'hC0;
    send_packet(4'hD);
    build_frame(32'h0B00_0001, 80);
    place_pattern(0, 33);
    send_packet(4'hD);
    rule_write(3, 40, 32'h0000_0001);
    accept_first[3] = 1'b0;
    build_frame(32'h0B00_0004, 80);
    place_pattern(3, 5);
    send_packet(4'hD);
    rule_write(3, 40, 32'h0000_0201);
    accept_first[3] = 1'b1;
    build_frame(32'h0B00_0004, 80);
    place_pattern(3, 6);
    send_packet(4'hD);

    // disable group 0 between packets
    set_group_enable(4'hC);
    build_frame(32'h0B00_0001, 80);
    place_pattern(0, 12);
    place_pattern(2, 40);
    send_packet(4'hC);
    wait_quiet(expected_reports.size());
    check_counters(0, 0);

    // disable and enable every group during a 9,000-byte frame
    $display("[groups] disabling and enabling every group during a 9,000-byte frame");
    set_group_enable(4'hF);
    wait_quiet(expected_reports.size());
    for (int g = 0; g < 4; g++) begin
      build_frame(32'h0B00_0010 + g, 100);
      place_pattern(g, 20 + g);
      send_packet(4'hF);
    end
    build_frame(32'h0B00_0014, 8958);
    for (int g = 0; g < 4; g++)
      place_pattern(g, 8900 + 10 * g);
    beats = (frame_bytes.size() + 15) / 16;
    expect_frame(4'hF);
    base = beats_accepted;
    fork
      send_frame();
      begin
        wait (beats_accepted == base + 30);
        set_group_enable(4'h0);
        set_group_enable(4'hF);
        cfg_expect_clearing(4'hF);
        cfg_expect(ADDRESS_STATUS, 32'h000F_0000, 32'h000F_0000, "STATUS groups clearing");
        if (beats_accepted >= base + beats)
          note_error("the long frame ended before the clears were checked");
      end
    join
    wait_quiet(expected_reports.size());
    cfg_expect_clearing(4'h0);

    // check that every flow starts again from cleared state
    for (int g = 0; g < 4; g++) begin
      build_frame(32'h0B00_0010 + g, 100);
      place_pattern(g, 30 + g);
      send_packet(4'hF);
    end
    wait_quiet(expected_reports.size());
    check_counters(0, 0);
  endtask

  // -------------------------------------------------------------------------
  // Directed run: short core reset pulses
  // -------------------------------------------------------------------------

  localparam int PULSE_COUNT = 16;

  logic   pulse_checks = 1'b0;
  logic   ingress_blocked = 1'b0;
  logic   reports_blocked = 1'b0;
  logic   handshake_due = 1'b0;
  longint release_cycle = 0;
  int     pulse_source = 0;

  // From a fall of rst_n, pkt_tready stays low until the invalidation ends,
  // and rpt_tvalid until a packet accepted after the invalidation reports.
  always @(negedge rst_n) begin
    if (pulse_checks) begin
      ingress_blocked = 1'b1;
      reports_blocked = 1'b1;
      #0.001;
      if (pkt_tready !== 1'b0 || rpt_tvalid !== 1'b0)
        stop_run($sformatf("pkt_tready is %b and rpt_tvalid is %b 1 ps after rst_n fell", pkt_tready,
                           rpt_tvalid));
    end
  end

  always @(posedge rst_n)
    release_cycle = cycle;

  always @(posedge pkt_tready) begin
    if (pulse_checks && ingress_blocked) begin
      if (rst_n !== 1'b1 || cycle - release_cycle < INVALIDATION_CYCLES)
        stop_run($sformatf("pkt_tready rose %0d cycles after rst_n rose, before the invalidation ended",
                           cycle - release_cycle));
      ingress_blocked = 1'b0;
    end
  end

  always @(posedge rpt_tvalid) begin
    if (pulse_checks && reports_blocked)
      stop_run($sformatf("rpt_tvalid rose with %s after a fall of rst_n, before any later packet could report",
                         describe_report(rpt_tdata)));
  end

  // A drop of rpt_tvalid needs a fall of rst_n or a clk edge that ends a
  // handshake, which is sampled a tenth of a period before the edge.
  always @(negedge rpt_tvalid) begin
    if (pulse_checks && rst_n === 1'b1 && !(handshake_due && clk === 1'b1))
      stop_run("rpt_tvalid fell without a handshake");
  end

  // sample the handshakes before each edge
  initial begin
    forever begin
      next_cycle();
      before_edge();
      handshake_due = rpt_tvalid === 1'b1 && rpt_tready === 1'b1;
      if (pulse_checks && handshake_due)
        foreach (lost_reports[n])
          if (rpt_tdata === lost_reports[n])
            stop_run($sformatf("report %s of a packet from before the reset left after it",
                               describe_report(rpt_tdata)));
      if (pulse_checks && !ingress_blocked && pkt_tvalid === 1'b1 && pkt_tready === 1'b1)
        reports_blocked = 1'b0;
    end
  end

  // Every payload byte is class 0, which matcher 0 takes alone, and
  // automaton 0 goes from state 0 to state 0 and accepts there.
  task automatic load_payload_rules(input int group);
    rule_write(group, 0, 32'h0000_FF00);
    for (int r = 1; r < 8; r++)
      rule_write(group, r, 32'h0);
    rule_write(group, 8, 32'h0000_0001);
    for (int m = 0; m < matchers; m++)
      rule_write(group, 8 + 4 * m + 3, m == 0 ? 32'h1 : 32'h0);
    rule_write(group, 40, 32'h0000_0101);
    for (int a = 1; a < 4; a++)
      rule_write(group, 40 + a, 32'h0);
    rule_write(group, 44, 32'h0000_0001);
    rule_write(group, 45, 32'h0);
  endtask

  // predict the report of the frame built last under these rules in group 0
  function automatic void expect_payload_frame();
    logic [103:0] key;
    logic [10:0]  flow;
    logic         fresh;
    key = {frame_source, frame_destination, frame_source_port, frame_destination_port, 8'd17};
    lookup_flow(key, flow, fresh);
    if (group_enable_value[0] && payload_end >= payload_start) begin
      expected_reports.push_back({5'(model_packets), flow, 16'h0001, frame_source});
      model_reports++;
    end
    model_packets++;
  endfunction

  // Send a 60-byte frame with one payload byte. Each source is new, so no
  // report after a reset can equal one that the reset lost.
  task automatic send_pulse_frame();
    build_frame(32'h0A0C_0000 + 32'(pulse_source), 1);
    pulse_source++;
    while (frame_bytes.size() < 60)
      frame_bytes.push_back(8'h00);
    expect_payload_frame();
    send_frame();
  endtask

  task automatic pulse_core_reset(input real width_ns, output longint released_at);
    rst_n = 1'b0;
    forget_unsent_reports();
    reset_core_model();
    #(width_ns);
    rst_n = 1'b1;
    released_at = cycle;
  endtask

  // check a refused transfer during the invalidation, then enable group 0 again
  task automatic recover_from_pulse(input longint released_at);
    #50.0;
    apb_expect_refused(1'b0, ADDRESS_ID, 32'h0, "while invalidating");
    wait_core_ready(released_at);
    repeat (100) next_cycle();
    set_group_enable(4'b0001);
    wait_quiet(expected_reports.size());
  endtask

  // send one frame after the reset and check that its report alone comes
  task automatic check_after_pulse(input string label);
    int sent_before = received_reports;
    ready_mode = 1;
    measure_latency = 1'b1;
    send_pulse_frame();
    wait_quiet(expected_reports.size());
    measure_latency = 1'b0;
    if (received_reports != sent_before + 1)
      stop_run($sformatf("%s: %0d reports after the reset, expected 1", label, received_reports - sent_before));
    check_counters(0, 0);
  endtask

  task automatic check_reset_pulses();
    longint      released_at;
    longint      pulse_cycle;
    logic [31:0] draw;
    real         phase_ns;
    real         width_ns;
    real         fall_ns;
    int          edges_inside;
    int          pulses_across = 0;
    int          lost_before;
    string       ready_kind;

    load_payload_rules(0);
    set_group_enable(4'b0001);
    wait_quiet(expected_reports.size());
    pulse_checks = 1'b1;

    // pulse in the second cycle before a report is due, with rpt_tready high
    $display("[%s] case A: 300 ps pulse while a report is in flight", test_name);
    ready_mode = 1;
    send_pulse_frame();
    pulse_cycle = last_accept_cycle + 14;
    while (cycle < pulse_cycle)
      next_cycle();
    if (rpt_tvalid !== 1'b0)
      stop_run("the report left before its due cycle");
    lost_before = lost_reports.size();
    pulse_core_reset(0.3, released_at);
    if (lost_reports.size() != lost_before + 1)
      stop_run($sformatf("%0d reports lost by the pulse, expected 1", lost_reports.size() - lost_before));
    recover_from_pulse(released_at);
    check_after_pulse("case A");

    // pulse with four reports waiting on rpt_tready
    $display("[%s] case B: 300 ps pulse with reports waiting in the output stage", test_name);
    ready_mode = 0;
    repeat (4)
      send_pulse_frame();
    repeat (40) next_cycle();
    cfg_expect(ADDRESS_STATUS, 32'h0000_03FF, 32'd2, "STATUS with two reports in the output stage");
    if (rpt_tvalid !== 1'b1)
      stop_run("no report waiting before the pulse");
    next_cycle();
    pulse_core_reset(0.3, released_at);
    ready_mode = 1;
    recover_from_pulse(released_at);
    check_after_pulse("case B");

    // pulses of random width and phase
    $display("[%s] case C: %0d pulses of random width and phase", test_name, PULSE_COUNT);
    for (int n = 0; n < PULSE_COUNT; n++) begin
      ready_mode = n % 2 == 0 ? 0 : 2;
      ready_kind = n % 2 == 0 ? "low" : "random";
      repeat (2 + next_value() % 4)
        send_pulse_frame();
      repeat (next_value() % 24)
        next_cycle();

      // draw the phase after the sample point and the width, both in picoseconds
      draw = next_value();
      phase_ns = real'(draw % 1000) / 1000.0 * period_ns;
      draw = next_value();
      width_ns = draw[31] ? real'(50 + draw % 900) / 1000.0 : real'(50 + draw % 3000) / 1000.0;
      fall_ns = period_ns / 10.0 + phase_ns;
      if (fall_ns >= period_ns)
        fall_ns -= period_ns;
      edges_inside = int'($floor((fall_ns + width_ns) / period_ns));
      if (edges_inside > 0)
        pulses_across++;
      $display("[%s] pulse %0d: %0d ps from %0d ps after a clk edge, %0d clk edges inside, rpt_tready %s",
               test_name, n, int'(width_ns * 1000.0 + 0.5), int'(fall_ns * 1000.0 + 0.5), edges_inside, ready_kind);

      #(phase_ns);
      pulse_core_reset(width_ns, released_at);
      ready_mode = 1;
      recover_from_pulse(released_at);
      check_after_pulse($sformatf("pulse %0d", n));
    end
    if (pulses_across == 0 || pulses_across == PULSE_COUNT)
      stop_run($sformatf("%0d of %0d pulses held a clk edge, so one kind was not tried", pulses_across,
                         PULSE_COUNT));
    $display("[%s] %0d of %0d pulses held a clk edge, %0d reports lost in all", test_name, pulses_across,
             PULSE_COUNT, lost_reports.size());
    pulse_checks = 1'b0;
  endtask

  task automatic run_reset_pulse();
    start_run();
    read_id();
    check_reset_pulses();
  endtask

  // -------------------------------------------------------------------------
  // Run selection
  // -------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    ready_random = ready_random ^ seed;
    data_random = data_random ^ (seed * 32'h0101_0101);
    for (int g = 0; g < 4; g++) begin
      pattern_first[g] = 8'h0;
      pattern_second[g] = 8'h0;
      accept_first[g] = 1'b1;
      clear_group_state(g);
    end
    reset_core_model();
    $display("[%s] seed %0d, clk period %.3f ns", test_name, seed, period_ns);

    // A build without assertions would drop the protocol checks, so it fails.
    assert (1'b0)
      else assertions_enabled = 1'b1;
    if (!assertions_enabled)
      stop_run("assertions are disabled in this build");

    case (test_name)
      "workload", "same_flow", "latency", "eighth", "flows", "payload", "stalls", "gaps", "short", "random":
        run_vector_test();
      "resets":
        run_resets();
      "groups":
        run_groups();
      "reset_pulse":
        run_reset_pulse();
      default:
        stop_run($sformatf("unknown run '%s'", test_name));
    endcase

    // check the report count
    if (received_reports != expected_reports.size())
      note_error($sformatf("%0d reports received, %0d expected", received_reports, expected_reports.size()));
    $display("[%s] %0d reports checked in %0d cycles", test_name, received_reports, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
