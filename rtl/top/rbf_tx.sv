module rbf_tx
  import rbf_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          axil_clk,
  input  logic          axil_rst_n,
  input  logic          tck,
  input  logic          trst_n,

  input  logic [127:0]  s_wb_tdata,
  input  logic          s_wb_tvalid,
  output logic          s_wb_tready,

  input  logic [63:0]   s_grp_tdata,
  input  logic [4:0]    s_grp_tdest,
  input  logic          s_grp_tlast,
  input  logic          s_grp_tvalid,
  output logic          s_grp_tready,

  output logic [127:0]  m_duc_tdata,
  output logic          m_duc_tvalid,
  input  logic          m_duc_tready,

  input  logic [15:0]   s_axil_awaddr,
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  output logic [1:0]    s_axil_bresp,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  input  logic [15:0]   s_axil_araddr,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,

  input  logic          tap_tms,
  input  logic          tap_tdi,
  output logic          tap_tdo,
  output logic          tap_tdo_en,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [8:0]    scan_in,
  output logic [8:0]    scan_out
);

  localparam int STAGING_DESTINATION = ANTENNAS;
  localparam int ALIGN_DESTINATION = ANTENNAS + 1;

  // wstrb is ignored, a write always writes the whole register
  logic [3:0] unused_write_strobe;

  assign unused_write_strobe = s_axil_wstrb;

  // resets
  logic                port_rst_n;
  logic [ANTENNAS-1:0] antenna_rst_n;
  logic                ingress_rst_n;
  logic                deframer_rst_n;
  logic                output_rst_n;
  logic                control_rst_n;
  logic                bist_rst_n;

  rbf_core_reset_tree u_reset_tree (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_rst_n     (port_rst_n),
    .antenna_rst_n  (antenna_rst_n),
    .ingress_rst_n  (ingress_rst_n),
    .deframer_rst_n (deframer_rst_n),
    .output_rst_n   (output_rst_n),
    .control_rst_n  (control_rst_n),
    .bist_rst_n     (bist_rst_n)
  );

  // partition ports
  logic [ANTENNAS-1:0]                     rst_done;
  logic [ANTENNAS-1:0]                     wb_valid;
  logic [ANTENNAS-1:0][31:0]               wb_data;
  logic [ANTENNAS-1:0]                     sum_ready;
  logic [ANTENNAS-1:0]                     grp_valid;
  logic [ANTENNAS-1:0]                     grp_ready;
  logic [ANTENNAS-1:0][2:0]                grp_group;
  logic [ANTENNAS-1:0][15:0]               grp_index;
  logic [ANTENNAS-1:0][31:0]               grp_data;
  logic [ANTENNAS-1:0][7:0]                grp_credit;
  logic [ANTENNAS-1:0]                     cfg_valid;
  logic [ANTENNAS-1:0]                     cfg_write;
  logic [ANTENNAS-1:0][CFG_ADDR_BITS-1:0]  cfg_addr;
  logic [ANTENNAS-1:0][31:0]               cfg_wdata;
  logic [ANTENNAS-1:0]                     cfg_ready;
  logic [ANTENNAS-1:0][31:0]               cfg_rdata;
  logic [ANTENNAS+1:0]                     bist_enable;
  logic [ANTENNAS+1:0][BIST_COMMAND_BITS-1:0] bist_command;
  logic [ANTENNAS-1:0][ANTENNA_SRAMS-1:0]  antenna_bist_fail;
  logic [ANTENNAS-1:0]                     out_valid;
  logic [ANTENNAS-1:0][31:0]               out_data;
  logic [ANTENNAS:0][SCAN_CHAINS-1:0]      scan_chain;

  // register block and crossing
  logic                 request;
  logic                 request_write;
  logic [ANTENNAS-1:0]  request_antennas;
  logic                 request_local;
  logic [11:0]          request_offset;
  logic [31:0]          request_wdata;
  logic                 acknowledge;
  logic                 core_busy;
  logic [31:0]          response_rdata;
  logic                 core_up;
  logic                 core_ready;
  logic                 bist_busy;
  logic                 bist_done;

  rbf_register_block u_register_block (
    .axil_clk         (axil_clk),
    .axil_rst_n       (axil_rst_n),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .request          (request),
    .request_write    (request_write),
    .request_antennas (request_antennas),
    .request_local    (request_local),
    .request_offset   (request_offset),
    .request_wdata    (request_wdata),
    .acknowledge      (acknowledge),
    .core_busy        (core_busy),
    .response_rdata   (response_rdata),
    .core_up          (core_up),
    .core_ready       (core_ready),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done)
  );

  // configuration forwarder
  logic                             run;
  logic [7:0]                       align_delay;
  logic                             align_write;
  logic [ANTENNAS-1:0][GROUPS-1:0]  group_enable;
  logic [3:0]                       errors_clear;
  logic [3:0]                       group_errors;
  logic [15:0]                      discarded;

  rbf_config_forwarder u_config_forwarder (
    .clk              (clk),
    .rst_n            (control_rst_n),
    .request          (request),
    .request_write    (request_write),
    .request_antennas (request_antennas),
    .request_local    (request_local),
    .request_offset   (request_offset),
    .request_wdata    (request_wdata),
    .acknowledge      (acknowledge),
    .core_busy        (core_busy),
    .response_rdata   (response_rdata),
    .core_up          (core_up),
    .core_ready       (core_ready),
    .rst_done         (rst_done),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ready        (cfg_ready),
    .cfg_rdata        (cfg_rdata),
    .run              (run),
    .align_delay      (align_delay),
    .align_write      (align_write),
    .group_enable     (group_enable),
    .errors_clear     (errors_clear),
    .group_errors     (group_errors),
    .discarded        (discarded)
  );

  // wideband ingress
  logic credit_available;

  rbf_wideband_ingress u_wideband_ingress (
    .clk              (clk),
    .rst_n            (ingress_rst_n),
    .port_rst_n       (port_rst_n),
    .test_mode        (test_mode),
    .s_wb_tdata       (s_wb_tdata),
    .s_wb_tvalid      (s_wb_tvalid),
    .s_wb_tready      (s_wb_tready),
    .core_ready       (core_ready),
    .run              (run),
    .sum_ready        (sum_ready),
    .credit_available (credit_available),
    .wb_valid         (wb_valid),
    .wb_data          (wb_data)
  );

  // group-burst deframer
  logic staging_bist_fail;

  rbf_deframer u_deframer (
    .clk          (clk),
    .rst_n        (deframer_rst_n),
    .port_rst_n   (port_rst_n),
    .test_mode    (test_mode),
    .core_ready   (core_ready),
    .group_enable (group_enable),
    .s_grp_tdata  (s_grp_tdata),
    .s_grp_tdest  (s_grp_tdest),
    .s_grp_tlast  (s_grp_tlast),
    .s_grp_tvalid (s_grp_tvalid),
    .s_grp_tready (s_grp_tready),
    .grp_valid    (grp_valid),
    .grp_ready    (grp_ready),
    .grp_group    (grp_group),
    .grp_index    (grp_index),
    .grp_data     (grp_data),
    .grp_credit   (grp_credit),
    .errors_clear (errors_clear),
    .group_errors (group_errors),
    .discarded    (discarded),
    .bist_enable  (bist_enable[STAGING_DESTINATION]),
    .bist_command (bist_command[STAGING_DESTINATION]),
    .bist_fail    (staging_bist_fail)
  );

  // output alignment
  logic align_bist_fail;

  rbf_output_align u_output_align (
    .clk              (clk),
    .rst_n            (output_rst_n),
    .port_rst_n       (port_rst_n),
    .slot_start       (wb_valid[0]),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .align_delay      (align_delay),
    .align_write      (align_write),
    .m_duc_tdata      (m_duc_tdata),
    .m_duc_tvalid     (m_duc_tvalid),
    .m_duc_tready     (m_duc_tready),
    .credit_available (credit_available),
    .bist_enable      (bist_enable[ALIGN_DESTINATION]),
    .bist_command     (bist_command[ALIGN_DESTINATION]),
    .bist_fail        (align_bist_fail)
  );

  // test access and memory bist
  logic                                  bist_start_request;
  logic                                  bist_start_mirror;
  logic                                  bist_report_done;
  logic                                  bist_done_mirror;
  logic [ANTENNAS*ANTENNA_SRAMS+1:0]     bist_fail;

  rbf_tap u_tap (
    .tck                (tck),
    .trst_n             (trst_n),
    .tap_tms            (tap_tms),
    .tap_tdi            (tap_tdi),
    .tap_tdo            (tap_tdo),
    .tap_tdo_en         (tap_tdo_en),
    .bist_start_request (bist_start_request),
    .bist_start_mirror  (bist_start_mirror),
    .bist_busy          (bist_busy),
    .bist_done          (bist_report_done),
    .bist_done_mirror   (bist_done_mirror),
    .bist_fail          (bist_fail)
  );

  rbf_bist_controller u_bist_controller (
    .clk                 (clk),
    .rst_n               (bist_rst_n),
    .start_request       (bist_start_request),
    .start_mirror        (bist_start_mirror),
    .busy                (bist_busy),
    .done                (bist_done),
    .report_done         (bist_report_done),
    .fail                (bist_fail),
    .report_mirror       (bist_done_mirror),
    .destination_enable  (bist_enable),
    .destination_command (bist_command),
    .antenna_fail        (antenna_bist_fail),
    .staging_fail        (staging_bist_fail),
    .align_fail          (align_bist_fail)
  );

  // scan chains through the partitions in antenna order
  // The flow stitches the top's own registers in front of chains 0 to 7 and builds chain 8.
  assign scan_chain[0] = scan_in[SCAN_CHAINS-1:0];
  assign scan_out[SCAN_CHAINS-1:0] = scan_chain[ANTENNAS];
  assign scan_out[8] = 1'b0;

  logic unused_scan_in;

  assign unused_scan_in = scan_in[8];

  // antenna partitions
  rbf_antenna u_antenna0 (
    .clk          (clk),
    .rst_n        (antenna_rst_n[0]),
    .rst_done     (rst_done[0]),
    .wb_valid     (wb_valid[0]),
    .wb_data      (wb_data[0]),
    .sum_ready    (sum_ready[0]),
    .grp_valid    (grp_valid[0]),
    .grp_ready    (grp_ready[0]),
    .grp_group    (grp_group[0]),
    .grp_index    (grp_index[0]),
    .grp_data     (grp_data[0]),
    .grp_credit   (grp_credit[0]),
    .cfg_valid    (cfg_valid[0]),
    .cfg_write    (cfg_write[0]),
    .cfg_addr     (cfg_addr[0]),
    .cfg_wdata    (cfg_wdata[0]),
    .cfg_ready    (cfg_ready[0]),
    .cfg_rdata    (cfg_rdata[0]),
    .bist_enable  (bist_enable[0]),
    .bist_command (bist_command[0]),
    .bist_fail    (antenna_bist_fail[0]),
    .out_valid    (out_valid[0]),
    .out_data     (out_data[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_chain[0]),
    .scan_out     (scan_chain[1])
  );

  rbf_antenna u_antenna1 (
    .clk          (clk),
    .rst_n        (antenna_rst_n[1]),
    .rst_done     (rst_done[1]),
    .wb_valid     (wb_valid[1]),
    .wb_data      (wb_data[1]),
    .sum_ready    (sum_ready[1]),
    .grp_valid    (grp_valid[1]),
    .grp_ready    (grp_ready[1]),
    .grp_group    (grp_group[1]),
    .grp_index    (grp_index[1]),
    .grp_data     (grp_data[1]),
    .grp_credit   (grp_credit[1]),
    .cfg_valid    (cfg_valid[1]),
    .cfg_write    (cfg_write[1]),
    .cfg_addr     (cfg_addr[1]),
    .cfg_wdata    (cfg_wdata[1]),
    .cfg_ready    (cfg_ready[1]),
    .cfg_rdata    (cfg_rdata[1]),
    .bist_enable  (bist_enable[1]),
    .bist_command (bist_command[1]),
    .bist_fail    (antenna_bist_fail[1]),
    .out_valid    (out_valid[1]),
    .out_data     (out_data[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_chain[1]),
    .scan_out     (scan_chain[2])
  );

  rbf_antenna u_antenna2 (
    .clk          (clk),
    .rst_n        (antenna_rst_n[2]),
    .rst_done     (rst_done[2]),
    .wb_valid     (wb_valid[2]),
    .wb_data      (wb_data[2]),
    .sum_ready    (sum_ready[2]),
    .grp_valid    (grp_valid[2]),
    .grp_ready    (grp_ready[2]),
    .grp_group    (grp_group[2]),
    .grp_index    (grp_index[2]),
    .grp_data     (grp_data[2]),
    .grp_credit   (grp_credit[2]),
    .cfg_valid    (cfg_valid[2]),
    .cfg_write    (cfg_write[2]),
    .cfg_addr     (cfg_addr[2]),
    .cfg_wdata    (cfg_wdata[2]),
    .cfg_ready    (cfg_ready[2]),
    .cfg_rdata    (cfg_rdata[2]),
    .bist_enable  (bist_enable[2]),
    .bist_command (bist_command[2]),
    .bist_fail    (antenna_bist_fail[2]),
    .out_valid    (out_valid[2]),
    .out_data     (out_data[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_chain[2]),
    .scan_out     (scan_chain[3])
  );

  rbf_antenna u_antenna3 (
    .clk          (clk),
    .rst_n        (antenna_rst_n[3]),
    .rst_done     (rst_done[3]),
    .wb_valid     (wb_valid[3]),
    .wb_data      (wb_data[3]),
    .sum_ready    (sum_ready[3]),
    .grp_valid    (grp_valid[3]),
    .grp_ready    (grp_ready[3]),
    .grp_group    (grp_group[3]),
    .grp_index    (grp_index[3]),
    .grp_data     (grp_data[3]),
    .grp_credit   (grp_credit[3]),
    .cfg_valid    (cfg_valid[3]),
    .cfg_write    (cfg_write[3]),
    .cfg_addr     (cfg_addr[3]),
    .cfg_wdata    (cfg_wdata[3]),
    .cfg_ready    (cfg_ready[3]),
    .cfg_rdata    (cfg_rdata[3]),
    .bist_enable  (bist_enable[3]),
    .bist_command (bist_command[3]),
    .bist_fail    (antenna_bist_fail[3]),
    .out_valid    (out_valid[3]),
    .out_data     (out_data[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_chain[3]),
    .scan_out     (scan_chain[4])
  );

endmodule
