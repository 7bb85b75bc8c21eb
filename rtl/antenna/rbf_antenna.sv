module rbf_antenna
  import rbf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  output logic                         rst_done,
  input  logic                         wb_valid,
  input  logic [31:0]                  wb_data,
  output logic                         sum_ready,
  input  logic                         grp_valid,
  output logic                         grp_ready,
  input  logic [2:0]                   grp_group,
  input  logic [INDEX_BITS-1:0]        grp_index,
  input  logic [31:0]                  grp_data,
  output logic [7:0]                   grp_credit,
  input  logic                         cfg_valid,
  input  logic                         cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]     cfg_addr,
  input  logic [31:0]                  cfg_wdata,
  output logic                         cfg_ready,
  output logic [31:0]                  cfg_rdata,
  input  logic                         bist_enable,
  input  logic [BIST_COMMAND_BITS-1:0] bist_command,
  output logic [ANTENNA_SRAMS-1:0]     bist_fail,
  output logic                         out_valid,
  output logic [31:0]                  out_data,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  localparam int SUM_BITS = 21;
  localparam int LEAF_CONFIG = 0;
  localparam int LEAF_STORE = 1;
  localparam int LEAF_TABLES = 2;
  localparam int LEAF_OUTPUT = 3;
  localparam int LEAF_BIST = 4;
  localparam int UNIT_LEAVES = 5;
  localparam int SRAM_COEFFICIENT = 3;
  localparam int SRAM_SINCOS = 4;
  localparam int SRAM_DELAY = 5;

  logic [UNIT_LEAVES-1:0]                           unit_rst_n;
  logic [GROUPS-1:0]                                lane_rst_n;
  logic                                             wb_valid_q;
  logic [31:0]                                      wb_data_q;
  logic                                             grp_valid_q;
  logic [2:0]                                       grp_group_q;
  logic [INDEX_BITS-1:0]                            grp_index_q;
  logic [31:0]                                      grp_data_q;
  logic                                             cfg_valid_q;
  logic                                             cfg_write_q;
  logic [CFG_ADDR_BITS-1:0]                         cfg_addr_q;
  logic [31:0]                                      cfg_wdata_q;
  logic                                             sample_ready_next;
  logic                                             response_valid;
  logic [31:0]                                      response_data;
  logic                                             queue_ready_next;
  logic [GROUPS-1:0]                                credit;
  logic [GROUPS-1:0]                                group_enable;
  logic                                             run;
  logic [7:0]                                       wideband_delay;
  logic                                             wideband_delay_written;
  logic [GROUPS-1:0][PHASE_BITS-1:0]                phase_increment;
  logic [INDEX_BITS-1:0]                            read_index;
  logic [GROUPS-1:0][INDEX_BITS-1:0]                start_index;
  logic [GROUPS-1:0]                                underflow;
  logic [GROUPS-1:0]                                late;
  logic [GROUPS-1:0]                                out_of_sequence;
  logic                                             coefficient_request;
  logic                                             sincos_request;
  logic                                             table_write;
  logic [7:0]                                       table_address;
  logic [63:0]                                      table_wdata;
  logic                                             coefficient_done;
  logic                                             sincos_done;
  logic [63:0]                                      coefficient_data;
  logic [31:0]                                      sincos_data;
  logic [5:0]                                       filter_phase;
  logic                                             coefficient_read_first;
  logic                                             coefficient_read_second;
  logic                                             load_decision;
  logic                                             load_summed;
  logic                                             load_second;
  logic                                             load_even;
  logic                                             load_odd;
  logic                                             taps_load_low;
  logic                                             taps_load_high;
  logic [2:0]                                       tap;
  logic                                             accumulate_first;
  logic                                             filter_load;
  logic                                             quadrature;
  logic                                             product_first;
  logic                                             product_second;
  logic [GROUPS-1:0]                                sincos_read;
  logic [GROUPS-1:0]                                sincos_load;
  logic [GROUPS-1:0]                                phase_step;
  logic [GROUPS-1:0]                                sum_groups;
  logic                                             sum_hold;
  logic                                             sum_push;
  logic [GROUPS-1:0]                                group_active;
  logic [GROUPS-1:0]                                history_load;
  logic [GROUPS-1:0]                                history_valid;
  logic [GROUPS-1:0][31:0]                          history_sample;
  logic [PAIRS-1:0][15:0]                           coefficient;
  logic [GROUPS-1:0][7:0]                           phase_index;
  logic [GROUPS-1:0][32:0]                          modulated;
  logic                                             delayed_valid;
  logic [31:0]                                      delayed_data;
  logic signed [SUM_BITS-1:0]                       head_i;
  logic signed [SUM_BITS-1:0]                       head_q;
  logic [ANTENNA_SRAMS-1:0]                         sram_enable;
  logic [ANTENNA_SRAMS-1:0][BIST_COMMAND_BITS-1:0]  sram_command;
  logic [ANTENNA_SRAMS-1:0]                         sram_fail;

  // reset tree
  rbf_reset_tree #(
    .UNIT_LEAVES(UNIT_LEAVES),
    .LANE_LEAVES(GROUPS)
  ) u_reset_tree (
    .clk,
    .rst_n,
    .unit_rst_n,
    .lane_rst_n,
    .rst_done
  );

  // input pins
  always_ff @(posedge clk) begin
    if (!unit_rst_n[LEAF_OUTPUT])
      wb_valid_q <= 1'b0;
    else
      wb_valid_q <= wb_valid;
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n[LEAF_STORE])
      grp_valid_q <= 1'b0;
    else
      grp_valid_q <= grp_valid;
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n[LEAF_CONFIG])
      cfg_valid_q <= 1'b0;
    else
      cfg_valid_q <= cfg_valid;
  end

  always_ff @(posedge clk) begin
    wb_data_q <= wb_data;
    grp_group_q <= grp_group;
    grp_index_q <= grp_index;
    grp_data_q <= grp_data;
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // output pins
  always_ff @(posedge clk) begin
    if (!unit_rst_n[LEAF_STORE]) begin
      grp_ready <= 1'b0;
      grp_credit <= '0;
    end else begin
      grp_ready <= sample_ready_next;
      grp_credit <= 8'(credit);
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n[LEAF_CONFIG]) begin
      cfg_ready <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ready <= response_valid;
      cfg_rdata <= response_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n[LEAF_OUTPUT])
      sum_ready <= 1'b0;
    else
      sum_ready <= queue_ready_next;
  end

  // the chains are stitched in after synthesis
  assign scan_out = '0;

  // configuration
  rbf_config u_config (
    .clk,
    .rst_n(unit_rst_n[LEAF_CONFIG]),
    .request_valid(cfg_valid_q),
    .request_write(cfg_write_q),
    .request_address(cfg_addr_q),
    .request_wdata(cfg_wdata_q),
    .response_valid,
    .response_data,
    .group_enable,
    .run,
    .wideband_delay,
    .wideband_delay_written,
    .phase_increment,
    .read_index,
    .start_index,
    .underflow,
    .late,
    .out_of_sequence,
    .coefficient_request,
    .sincos_request,
    .table_write,
    .table_address,
    .table_wdata,
    .coefficient_done,
    .coefficient_rdata(coefficient_data),
    .sincos_done,
    .sincos_rdata(sincos_data)
  );

  // slot sequencer
  rbf_slot_sequencer u_sequencer (
    .clk,
    .rst_n(unit_rst_n[LEAF_TABLES]),
    .run,
    .pop(delayed_valid),
    .group_active,
    .filter_phase,
    .coefficient_read_first,
    .coefficient_read_second,
    .load_decision,
    .load_second,
    .load_even,
    .load_odd,
    .load_summed,
    .taps_load_low,
    .taps_load_high,
    .tap,
    .accumulate_first,
    .filter_load,
    .quadrature,
    .product_first,
    .product_second,
    .sincos_read,
    .sincos_load,
    .phase_step,
    .sum_groups,
    .sum_hold,
    .sum_push
  );

  // group buffers
  rbf_group_store u_group_store (
    .clk,
    .rst_n(unit_rst_n[LEAF_STORE]),
    .sample_valid(grp_valid_q),
    .sample_group(grp_group_q),
    .sample_index(grp_index_q),
    .sample_data(grp_data_q),
    .sample_ready_next,
    .group_enable,
    .load_decision,
    .load_second,
    .load_even,
    .load_odd,
    .load_summed,
    .sum_groups,
    .group_active,
    .history_load,
    .history_valid,
    .history_sample,
    .read_index,
    .start_index,
    .credit,
    .underflow,
    .late,
    .out_of_sequence,
    .bist_enable(sram_enable[2:0]),
    .bist_command(sram_command[2:0]),
    .bist_fail(sram_fail[2:0])
  );

  // coefficient table and broadcast
  rbf_coefficient_table u_coefficient_table (
    .clk,
    .rst_n(unit_rst_n[LEAF_TABLES]),
    .read_first(coefficient_read_first),
    .read_second(coefficient_read_second),
    .filter_phase,
    .coefficient_data,
    .request(coefficient_request),
    .request_write(table_write),
    .request_word(table_address[6:0]),
    .request_wdata(table_wdata),
    .done(coefficient_done),
    .bist_enable(sram_enable[SRAM_COEFFICIENT]),
    .bist_command(sram_command[SRAM_COEFFICIENT]),
    .bist_fail(sram_fail[SRAM_COEFFICIENT])
  );

  for (genvar b = 0; b < PAIRS; b++) begin : pair
    rbf_coefficient_broadcast u_broadcast (
      .clk,
      .load_low(taps_load_low),
      .load_high(taps_load_high),
      .coefficient_data,
      .tap,
      .coefficient(coefficient[b])
    );
  end

  // sine and cosine table
  rbf_sincos_table u_sincos_table (
    .clk,
    .rst_n(unit_rst_n[LEAF_TABLES]),
    .read_group(sincos_read),
    .phase_index,
    .sincos_data,
    .request(sincos_request),
    .request_write(table_write),
    .request_entry(table_address),
    .request_wdata(table_wdata[31:0]),
    .done(sincos_done),
    .bist_enable(sram_enable[SRAM_SINCOS]),
    .bist_command(sram_command[SRAM_SINCOS]),
    .bist_fail(sram_fail[SRAM_SINCOS])
  );

  // group lanes
  for (genvar g = 0; g < GROUPS; g++) begin : lane
    rbf_group_lane u_lane (
      .clk,
      .rst_n(lane_rst_n[g]),
      .test_mode,
      .enable(group_enable[g]),
      .active(group_active[g]),
      .history_load(history_load[g]),
      .history_valid(history_valid[g]),
      .history_sample(history_sample[g]),
      .tap,
      .coefficient(coefficient[g / 2]),
      .accumulate_first,
      .filter_load,
      .phase_increment(phase_increment[g]),
      .phase_step(phase_step[g]),
      .phase_index(phase_index[g]),
      .sincos_load(sincos_load[g]),
      .sincos_data,
      .quadrature,
      .product_first,
      .product_second,
      .modulated(modulated[g])
    );
  end

  // group sum queue
  rbf_sum_queue #(
    .SUM_BITS(SUM_BITS)
  ) u_sum_queue (
    .clk,
    .rst_n(unit_rst_n[LEAF_OUTPUT]),
    .modulated,
    .sum_groups,
    .sum_hold,
    .sum_push,
    .pop(delayed_valid),
    .head_i,
    .head_q,
    .ready_next(queue_ready_next)
  );

  // wideband delay and output
  rbf_wideband_delay u_wideband_delay (
    .clk,
    .rst_n(unit_rst_n[LEAF_OUTPUT]),
    .sample_valid(wb_valid_q),
    .sample_data(wb_data_q),
    .delay(wideband_delay),
    .delay_written(wideband_delay_written),
    .delayed_valid,
    .delayed_data,
    .bist_enable(sram_enable[SRAM_DELAY]),
    .bist_command(sram_command[SRAM_DELAY]),
    .bist_fail(sram_fail[SRAM_DELAY])
  );

  rbf_output_sum #(
    .SUM_BITS(SUM_BITS)
  ) u_output_sum (
    .clk,
    .rst_n(unit_rst_n[LEAF_OUTPUT]),
    .delayed_valid,
    .delayed_data,
    .head_i,
    .head_q,
    .out_valid,
    .out_data
  );

  // memory test
  rbf_bist_fanout u_bist_fanout (
    .clk,
    .rst_n(unit_rst_n[LEAF_BIST]),
    .bist_enable,
    .bist_command,
    .bist_fail,
    .sram_enable,
    .sram_command,
    .sram_fail
  );

endmodule
