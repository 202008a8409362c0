// Yola-CEP top level

module yola_cep (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         preset_n,
  input  logic [127:0] pkt_tdata,
  input  logic [15:0]  pkt_tkeep,
  input  logic         pkt_tlast,
  input  logic         pkt_tvalid,
  output logic         pkt_tready,
  output logic [63:0]  rpt_tdata,
  output logic         rpt_tvalid,
  input  logic         rpt_tready,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic [38:0]  scan_in,
  output logic [38:0]  scan_out
);

  logic          core_sync_rst_n;
  logic          core_rst_n;
  logic          apb_sync_rst_n;
  logic          apb_rst_n;
  logic [3:0]    group_rst_n;
  logic          port_enable;
  logic          key_src_only;
  logic [3:0]    group_enable;
  logic [127:0]  bc_data;
  logic [3:0]    bc_lo;
  logic [3:0]    bc_hi;
  logic          bc_first;
  logic          bc_last;
  logic          bc_valid;
  logic [10:0]   bc_flow;
  logic          bc_fresh;
  logic [3:0]    bc_wake;
  logic [31:0]   bc_source;
  logic          init_busy;
  logic          frame_dropped;
  logic          flow_miss;
  logic          packet_sent;
  logic [15:0]   group_match;
  logic [3:0]    group_valid;
  logic [3:0]    cfg_valid;
  logic          cfg_write;
  logic [6:0]    cfg_addr;
  logic [31:0]   cfg_wdata;
  logic [3:0][31:0] cfg_rdata;
  logic          report_valid;
  logic [63:0]   report_data;
  logic [9:0]    queue_count;
  logic          report_accepted;
  logic          report_dropped;
  logic          request;
  logic          request_write;
  logic [11:2]   request_addr;
  logic [31:0]   request_wdata;
  logic          acknowledge;
  logic [31:0]   read_data;
  logic          core_ready;
  logic          access_valid;
  logic          access_write;
  logic [11:2]   access_addr;
  logic [31:0]   access_wdata;
  logic          access_done;
  logic [31:0]   access_rdata;

  // resets
  cep_top_reset u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .preset_n       (preset_n),
    .core_sync_rst_n(core_sync_rst_n),
    .core_rst_n     (core_rst_n),
    .apb_sync_rst_n (apb_sync_rst_n),
    .apb_rst_n      (apb_rst_n),
    .group_rst_n    (group_rst_n)
  );

  // Hold the ports closed from the reset edge until the delayed reset ends.
  assign port_enable = core_sync_rst_n & core_rst_n;

  // ingress, flow lookup and broadcast
  cep_front u_front (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_enable  (port_enable),
    .scan_en      (scan_en),
    .pkt_tdata    (pkt_tdata),
    .pkt_tkeep    (pkt_tkeep),
    .pkt_tlast    (pkt_tlast),
    .pkt_tvalid   (pkt_tvalid),
    .pkt_tready   (pkt_tready),
    .key_src_only (key_src_only),
    .group_enable (group_enable),
    .bc_data      (bc_data),
    .bc_lo        (bc_lo),
    .bc_hi        (bc_hi),
    .bc_first     (bc_first),
    .bc_last      (bc_last),
    .bc_valid     (bc_valid),
    .bc_flow      (bc_flow),
    .bc_fresh     (bc_fresh),
    .bc_wake      (bc_wake),
    .bc_source    (bc_source),
    .init_busy    (init_busy),
    .frame_dropped(frame_dropped),
    .flow_miss    (flow_miss),
    .packet_sent  (packet_sent)
  );

  // rule groups
  cep_group u_group0 (
    .clk       (clk),
    .rst_n     (group_rst_n[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:0]),
    .scan_out  (scan_out[7:0]),
    .bc_data   (bc_data),
    .bc_lo     (bc_lo),
    .bc_hi     (bc_hi),
    .bc_first  (bc_first),
    .bc_last   (bc_last),
    .bc_valid  (bc_valid),
    .bc_flow   (bc_flow),
    .bc_fresh  (bc_fresh),
    .bc_wake   (bc_wake[0]),
    .grp_enable(group_enable[0]),
    .cfg_valid (cfg_valid[0]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata[0]),
    .grp_match (group_match[3:0]),
    .grp_valid (group_valid[0])
  );

  cep_group u_group1 (
    .clk       (clk),
    .rst_n     (group_rst_n[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:8]),
    .scan_out  (scan_out[15:8]),
    .bc_data   (bc_data),
    .bc_lo     (bc_lo),
    .bc_hi     (bc_hi),
    .bc_first  (bc_first),
    .bc_last   (bc_last),
    .bc_valid  (bc_valid),
    .bc_flow   (bc_flow),
    .bc_fresh  (bc_fresh),
    .bc_wake   (bc_wake[1]),
    .grp_enable(group_enable[1]),
    .cfg_valid (cfg_valid[1]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata[1]),
    .grp_match (group_match[7:4]),
    .grp_valid (group_valid[1])
  );

  cep_group u_group2 (
    .clk       (clk),
    .rst_n     (group_rst_n[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:16]),
    .scan_out  (scan_out[23:16]),
    .bc_data   (bc_data),
    .bc_lo     (bc_lo),
    .bc_hi     (bc_hi),
    .bc_first  (bc_first),
    .bc_last   (bc_last),
    .bc_valid  (bc_valid),
    .bc_flow   (bc_flow),
    .bc_fresh  (bc_fresh),
    .bc_wake   (bc_wake[2]),
    .grp_enable(group_enable[2]),
    .cfg_valid (cfg_valid[2]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata[2]),
    .grp_match (group_match[11:8]),
    .grp_valid (group_valid[2])
  );

  cep_group u_group3 (
    .clk       (clk),
    .rst_n     (group_rst_n[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[31:24]),
    .scan_out  (scan_out[31:24]),
    .bc_data   (bc_data),
    .bc_lo     (bc_lo),
    .bc_hi     (bc_hi),
    .bc_first  (bc_first),
    .bc_last   (bc_last),
    .bc_valid  (bc_valid),
    .bc_flow   (bc_flow),
    .bc_fresh  (bc_fresh),
    .bc_wake   (bc_wake[3]),
    .grp_enable(group_enable[3]),
    .cfg_valid (cfg_valid[3]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata[3]),
    .grp_match (group_match[15:12]),
    .grp_valid (group_valid[3])
  );

  // Chains 32 to 38 are stitched after placement.
  assign scan_out[38:32] = '0;

  // merge and report queue
  cep_merge u_merge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bc_last     (bc_last),
    .bc_valid    (bc_valid),
    .bc_flow     (bc_flow),
    .bc_source   (bc_source),
    .group_match (group_match),
    .report_valid(report_valid),
    .report_data (report_data)
  );

  cep_report_queue u_queue (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .port_enable    (port_enable),
    .report_valid   (report_valid),
    .report_data    (report_data),
    .rpt_tdata      (rpt_tdata),
    .rpt_tvalid     (rpt_tvalid),
    .rpt_tready     (rpt_tready),
    .queue_count    (queue_count),
    .report_accepted(report_accepted),
    .report_dropped (report_dropped)
  );

  // registers and configuration bus
  cep_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .key_src_only   (key_src_only),
    .group_enable   (group_enable),
    .queue_count    (queue_count),
    .packet_sent    (packet_sent),
    .frame_dropped  (frame_dropped),
    .flow_miss      (flow_miss),
    .report_accepted(report_accepted),
    .report_dropped (report_dropped),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata)
  );

  // APB crossing
  cep_apb_target u_apb_target (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .init_busy    (init_busy),
    .request      (request),
    .request_write(request_write),
    .request_addr (request_addr),
    .request_wdata(request_wdata),
    .acknowledge  (acknowledge),
    .read_data    (read_data),
    .core_ready   (core_ready),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  cep_apb_bridge u_apb_bridge (
    .pclk         (pclk),
    .sync_rst_n   (apb_sync_rst_n),
    .rst_n        (apb_rst_n),
    .scan_en      (scan_en),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .request      (request),
    .request_write(request_write),
    .request_addr (request_addr),
    .request_wdata(request_wdata),
    .acknowledge  (acknowledge),
    .read_data    (read_data),
    .core_ready   (core_ready)
  );

endmodule
