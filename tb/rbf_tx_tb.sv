`timescale 1ns/1ps

module rbf_tx_tb;

  import rbf_pkg::*;
  import rbf_tb_model::*;

  // register map
  localparam logic [15:0] ID_ADDR = 16'h0000;
  localparam logic [15:0] CONFIG_ADDR = 16'h0004;
  localparam logic [15:0] CONTROL_ADDR = 16'h0008;
  localparam logic [15:0] STATUS_ADDR = 16'h000C;
  localparam logic [15:0] ALIGN_ADDR = 16'h0010;
  localparam logic [15:0] ERRORS_ADDR = 16'h0014;
  localparam logic [15:0] DISCARDED_ADDR = 16'h0018;
  localparam int BROADCAST = 4;
  localparam logic [31:0] ID_VALUE = 32'h52424654;
  localparam logic [31:0] IDCODE_VALUE = 32'h1001B0F1;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [7:0] ALL_GROUPS = 8'((1 << GROUPS) - 1);

  // tap instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // random streams
  localparam int RANDOM_MAIN = 0;
  localparam int RANDOM_WIDEBAND = 1;
  localparam int RANDOM_GROUP_PORT = 2;
  localparam int RANDOM_OUTPUT_PORT = 3;
  localparam int RANDOM_GENERATOR = 4;
  localparam int RANDOM_DATA = 5;

  typedef enum int {
    DATA_RANDOM,
    DATA_SMALL,
    DATA_ALTERNATING,
    DATA_ZERO,
    DATA_MINIMUM,
    DATA_FILE
  } data_mode_e;

  typedef struct {
    logic [63:0] data;
    logic [4:0] dest;
    logic last;
    bit feeds;
    int antenna;
    int group;
    int index;
  } group_beat_t;

  logic clk;
  logic axil_clk;
  logic tck;
  logic rst_n;
  logic axil_rst_n;
  logic trst_n;

  logic [127:0] s_wb_tdata;
  logic s_wb_tvalid;
  logic s_wb_tready;

  logic [63:0] s_grp_tdata;
  logic [4:0] s_grp_tdest;
  logic s_grp_tlast;
  logic s_grp_tvalid;
  logic s_grp_tready;

  logic [127:0] m_duc_tdata;
  logic m_duc_tvalid;
  logic m_duc_tready;

  logic [15:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [15:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;

  logic tap_tms;
  logic tap_tdi;
  logic tap_tdo;
  logic tap_tdo_en;

  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  rbf_tx dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .tck(tck),
    .trst_n(trst_n),
    .s_wb_tdata(s_wb_tdata),
    .s_wb_tvalid(s_wb_tvalid),
    .s_wb_tready(s_wb_tready),
    .s_grp_tdata(s_grp_tdata),
    .s_grp_tdest(s_grp_tdest),
    .s_grp_tlast(s_grp_tlast),
    .s_grp_tvalid(s_grp_tvalid),
    .s_grp_tready(s_grp_tready),
    .m_duc_tdata(m_duc_tdata),
    .m_duc_tvalid(m_duc_tvalid),
    .m_duc_tready(m_duc_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .tap_tdo_en(tap_tdo_en),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The top ends a request at its first cfg_ready and drops any later pulse, so the rule of exactly
  // one pulse for each request is checked on a partition copy driven at its own pins. Its clock runs
  // only while the core reset is asserted and while its test runs.
  logic                     partition_clock_on;
  logic                     partition_clk;
  logic                     partition_rst_done;
  logic                     partition_wb_valid;
  logic [31:0]              partition_wb_data;
  logic                     partition_sum_ready;
  logic                     partition_cfg_valid;
  logic                     partition_cfg_write;
  logic [CFG_ADDR_BITS-1:0] partition_cfg_addr;
  logic [31:0]              partition_cfg_wdata;
  logic                     partition_cfg_ready;
  logic [31:0]              partition_cfg_rdata;
  logic                     partition_out_valid;

  assign partition_clk = clk && (partition_clock_on || !rst_n);

  rbf_antenna partition (
    .clk(partition_clk),
    .rst_n(rst_n),
    .rst_done(partition_rst_done),
    .wb_valid(partition_wb_valid),
    .wb_data(partition_wb_data),
    .sum_ready(partition_sum_ready),
    .grp_valid(1'b0),
    .grp_ready(),
    .grp_group(3'd0),
    .grp_index(INDEX_BITS'(0)),
    .grp_data(32'd0),
    .grp_credit(),
    .cfg_valid(partition_cfg_valid),
    .cfg_write(partition_cfg_write),
    .cfg_addr(partition_cfg_addr),
    .cfg_wdata(partition_cfg_wdata),
    .cfg_ready(partition_cfg_ready),
    .cfg_rdata(partition_cfg_rdata),
    .bist_enable(1'b0),
    .bist_command(BIST_COMMAND_BITS'(0)),
    .bist_fail(),
    .out_valid(partition_out_valid),
    .out_data(),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(SCAN_CHAINS'(0)),
    .scan_out()
  );

  // bench state
  string test_name;
  int seed;
  int errors;
  real period_ns;
  longint cycle;
  longint axil_cycle;
  longint watchdog_cycles;
  longint unsigned random_state[8];

  // clocks
  initial begin : core_clocks
    period_ns = 0.90422;
    void'($value$plusargs("period_ns=%f", period_ns));
    cycle = 0;
    axil_cycle = 0;
    clk = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      cycle++;
      if (!axil_clk)
        axil_cycle++;
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // The test clock runs at 25 MHz with a phase unrelated to the core clock. A test stretches a low
  // phase by setting tck_hold, and the next rising edge comes 20 ns after it clears.
  bit tck_hold;

  initial begin : test_clock
    tck = 1'b0;
    tck_hold = 1'b0;
    #13.37;
    forever begin
      #20 tck = ~tck;
      if (!tck && tck_hold)
        wait (!tck_hold);
    end
  end

  function automatic void finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s (test %s, %0.3f ns, cycle %0d)", message, test_name, $realtime, cycle);
    if (errors >= 10)
      finish_bench();
  endfunction

  function automatic int unsigned random32(int stream);
    longint unsigned x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    random_state[stream] = x;
    return x[63:32];
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(random32(stream) % (high - low + 1));
  endfunction

  function automatic bit random_percent(int stream, int percent);
    return int'(random32(stream) % 100) < percent;
  endfunction

  function automatic logic [15:0] window(int antenna);
    return 16'(16'h1000 * (antenna + 1));
  endfunction

  // model hypotheses
  // A change made while slots run lands at a slot the bench can only bound, so one model copy
  // is kept for each slot it may land at, and copies that disagree with an output beat are dropped.
  datapath_model hypotheses[$];
  int skip_low[$];
  int skip_high[$];
  logic [127:0] vector_expected[$];
  bit vector_compare;

  // register file and table mirrors
  logic reg_run;
  logic [7:0] reg_align;
  logic [7:0] reg_enable[ANTENNAS];
  logic [7:0] reg_delay[ANTENNAS];
  logic [15:0] reg_phase[ANTENNAS][MAX_GROUPS];
  logic [63:0] coef_mirror[ANTENNAS][128];
  logic [31:0] sincos_mirror[ANTENNAS][256];
  bit coef_known[ANTENNAS][128];
  bit sincos_known[ANTENNAS][256];
  logic [31:0] staged_half[ANTENNAS];
  bit group_path_started;

  // reset tracking
  int core_low_edges;
  int core_high_edges;
  int axil_low_edges;
  int axil_high_edges;
  bit judge;
  bit axil_in_reset;
  bit core_quiet;
  bit axil_quiet;

  // wideband port
  data_mode_e wb_data_mode;
  int wb_valid_percent;
  int wb_late_max;
  int wb_wait_left;
  bit wb_hold;
  int wb_budget;
  int slots_accepted;
  int wb_file_index;
  logic [127:0] wb_file[$];
  logic [127:0] wb_accepted_q[$];
  longint accept_cycle_q[$];
  longint last_accept_cycle;

  // output port
  int duc_ready_percent;
  int duc_stall_percent_x10;
  int duc_stall_max;
  int duc_stall_left;
  int slots_out;
  bit duc_waiting;
  logic [127:0] duc_held_data;
  bit measure_latency;
  int latency_min;
  int latency_max;
  int latency_count;
  longint output_cycle_q[$];
  bit record_beats;
  logic [127:0] beat_record[int];
  logic [127:0] wideband_record[int];

  // group port and generator
  group_beat_t grp_q[$];
  int grp_gap_percent;
  bit generator_on;
  data_mode_e gen_data_mode;
  int gen_lead;
  int gen_max_beats;
  bit gen_mask[ANTENNAS][MAX_GROUPS];
  int next_index[ANTENNAS][MAX_GROUPS];
  int gen_limit[ANTENNAS][MAX_GROUPS];
  bit zero_first_sample;
  int gen_turn;
  int expected_discarded;
  logic [3:0] expected_errors;

  // partition copy
  bit partition_slots_on;
  int partition_slot_wait;
  int partition_slots;
  int partition_outputs;
  int partition_ready_count;
  logic [31:0] partition_ready_data;

  // port and generator settings, set again before each test of a run that holds several
  function automatic void default_knobs();
    wb_data_mode = DATA_RANDOM;
    wb_valid_percent = 100;
    wb_late_max = 0;
    wb_wait_left = 0;
    wb_hold = 1'b0;
    wb_budget = 0;
    duc_ready_percent = 100;
    duc_stall_percent_x10 = 0;
    duc_stall_max = 0;
    duc_stall_left = 0;
    measure_latency = 1'b0;
    grp_gap_percent = 0;
    generator_on = 1'b0;
    gen_data_mode = DATA_RANDOM;
    gen_lead = 8;
    gen_max_beats = 4;
    vector_compare = 1'b0;
    record_beats = 1'b0;
    for (int a = 0; a < ANTENNAS; a++)
      for (int g = 0; g < MAX_GROUPS; g++) begin
        gen_mask[a][g] = 1'b0;
        gen_limit[a][g] = 1 << 30;
      end
  endfunction

  initial begin : bench_defaults
    datapath_model first_model;
    errors = 0;
    watchdog_cycles = 600000;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    trst_n = 1'b0;
    s_wb_tdata = '0;
    s_wb_tvalid = 1'b0;
    s_grp_tdata = '0;
    s_grp_tdest = '0;
    s_grp_tlast = 1'b0;
    s_grp_tvalid = 1'b0;
    m_duc_tready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    core_low_edges = 0;
    core_high_edges = 0;
    axil_low_edges = 0;
    axil_high_edges = 0;
    judge = 1'b0;
    axil_in_reset = 1'b1;
    core_quiet = 1'b0;
    axil_quiet = 1'b0;

    partition_clock_on = 1'b0;
    partition_wb_valid = 1'b0;
    partition_wb_data = '0;
    partition_cfg_valid = 1'b0;
    partition_cfg_write = 1'b0;
    partition_cfg_addr = '0;
    partition_cfg_wdata = '0;
    partition_slots_on = 1'b0;
    partition_slot_wait = 0;

    default_knobs();
    slots_accepted = 0;
    wb_file_index = 0;
    last_accept_cycle = 0;
    slots_out = 0;
    duc_waiting = 1'b0;
    duc_held_data = '0;
    latency_min = 1 << 30;
    latency_max = -1;
    latency_count = 0;
    gen_turn = 0;
    zero_first_sample = 1'b0;
    expected_discarded = 0;
    expected_errors = '0;

    reg_run = 1'b0;
    reg_align = '0;
    group_path_started = 1'b0;
    for (int a = 0; a < ANTENNAS; a++) begin
      reg_enable[a] = '0;
      reg_delay[a] = '0;
      staged_half[a] = '0;
      for (int g = 0; g < MAX_GROUPS; g++) begin
        reg_phase[a][g] = '0;
        next_index[a][g] = 0;
      end
      for (int w = 0; w < 128; w++)
        coef_known[a][w] = 1'b0;
      for (int i = 0; i < 256; i++)
        sincos_known[a][i] = 1'b0;
    end
    first_model = new();
    hypotheses.delete();
    hypotheses.push_back(first_model);
  end

  // scoreboard
  function automatic bit in_skip_window(int slot);
    foreach (skip_low[i])
      if (slot >= skip_low[i] && slot <= skip_high[i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string beat_text(logic [127:0] beat);
    string text;
    text = "";
    for (int a = 0; a < ANTENNAS; a++)
      text = {text, $sformatf(" %0d:(%0d,%0d)", a, signed'(beat[32 * a +: 16]), signed'(beat[32 * a + 16 +: 16]))};
    return text;
  endfunction

  // The model steps a slot only when its beat is compared, and a setting write is recorded only
  // after its response, which can come a beat after the first slot that used the new value.
  // Beats are therefore compared a few beats late, so that the model has not yet passed that slot.
  localparam int COMPARE_LAG = 4;
  logic [127:0] lag_wideband[$];
  logic [127:0] lag_beat[$];
  int lag_slot[$];

  function automatic void compare_beat(logic [127:0] wideband, logic [127:0] beat, int slot);
    logic [127:0] expected;
    logic [127:0] first_expected;
    datapath_model kept[$];
    bit skip;

    skip = in_skip_window(slot);
    first_expected = '0;
    foreach (hypotheses[i]) begin
      expected = hypotheses[i].step(wideband);
      if (i == 0)
        first_expected = expected;
      if (skip || expected === beat)
        kept.push_back(hypotheses[i]);
    end
    if (kept.size() == 0) begin
      fail($sformatf("slot %0d output mismatch: expected%s seen%s", slot, beat_text(first_expected), beat_text(beat)));
      kept.push_back(hypotheses[0]);
    end
    hypotheses = kept;

    if (vector_compare && !skip) begin
      if (slot >= vector_expected.size())
        fail($sformatf("slot %0d beyond the case's expected output", slot));
      else if (vector_expected[slot] !== beat)
        fail($sformatf("slot %0d differs from out.hex: expected%s seen%s", slot, beat_text(vector_expected[slot]), beat_text(beat)));
    end
  endfunction

  function automatic void compare_lagged(int keep);
    while (lag_beat.size() > keep)
      compare_beat(lag_wideband.pop_front(), lag_beat.pop_front(), lag_slot.pop_front());
  endfunction

  function automatic void check_output(logic [127:0] beat);
    logic [127:0] wideband;
    longint accepted_at;
    int slot;

    if (wb_accepted_q.size() == 0) begin
      fail("output beat with no accepted wideband beat");
      return;
    end
    wideband = wb_accepted_q.pop_front();
    accepted_at = accept_cycle_q.pop_front();
    slot = slots_out;
    slots_out++;
    output_cycle_q.push_back(cycle);

    if (measure_latency) begin
      int latency;
      latency = int'(cycle - accepted_at) - 1;
      latency_count++;
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
    end

    if (record_beats) begin
      beat_record[slot] = beat;
      wideband_record[slot] = wideband;
    end

    lag_wideband.push_back(wideband);
    lag_beat.push_back(beat);
    lag_slot.push_back(slot);
    compare_lagged(COMPARE_LAG);
  endfunction

  function automatic int change_signature(int align_mode, int slot);
    if (align_mode == 2)
      return 0;
    if (align_mode == 1)
      return ((slot + PHASES - 1) / PHASES) * PHASES;
    return slot;
  endfunction

  // align_mode: 0 the change acts at its slot, 1 it acts at the next block start, 2 it has no visible effect
  function automatic void schedule_changes(change_t changes[$], int low, int high, int align_mode);
    datapath_model grown[$];
    if (low < hypotheses[0].slot)
      low = hypotheses[0].slot;
    if (high < low)
      high = low;
    foreach (hypotheses[i]) begin
      int signatures[$];
      for (int slot = low; slot <= high; slot++) begin
        datapath_model copy;
        int signature;
        int found[$];
        signature = change_signature(align_mode, slot);
        found = signatures.find_index(x) with (x == signature);
        if (found.size() > 0)
          continue;
        signatures.push_back(signature);
        copy = hypotheses[i].clone();
        foreach (changes[j]) begin
          change_t change;
          change = changes[j];
          change.slot = slot;
          copy.schedule(change);
        end
        grown.push_back(copy);
      end
    end
    if (grown.size() > 300)
      fail($sformatf("%0d open model hypotheses, changes overlap", grown.size()));
    hypotheses = grown;
  endfunction

  function automatic void add_samples(int antenna, int group, int index, logic [63:0] data);
    foreach (hypotheses[i]) begin
      hypotheses[i].add_sample(antenna, group, index, data[31:0]);
      hypotheses[i].add_sample(antenna, group, (index + 1) & 16'hFFFF, data[63:32]);
    end
  endfunction

  // core reset seen released: everything in flight is gone, the settings are replayed
  function automatic void core_reset_released();
    datapath_model model;
    compare_lagged(0);
    model = hypotheses[0];
    foreach (model.pending[i])
      model.apply(model.pending[i]);
    model.reset_core();
    hypotheses.delete();
    hypotheses.push_back(model);
    skip_low.delete();
    skip_high.delete();
    wb_accepted_q.delete();
    accept_cycle_q.delete();
    output_cycle_q.delete();
    beat_record.delete();
    wideband_record.delete();
    slots_accepted = 0;
    slots_out = 0;
    duc_waiting = 1'b0;
    group_path_started = reg_run;
    zero_first_sample = reg_run;
    expected_discarded = 0;
    expected_errors = '0;
    for (int a = 0; a < ANTENNAS; a++)
      for (int g = 0; g < MAX_GROUPS; g++)
        next_index[a][g] = 0;
  endfunction

  function automatic void register_reset_seen();
    change_t changes[$];
    change_t change;
    reg_run = 1'b0;
    reg_align = '0;
    for (int a = 0; a < ANTENNAS; a++) begin
      reg_enable[a] = '0;
      reg_delay[a] = '0;
      for (int g = 0; g < MAX_GROUPS; g++) begin
        reg_phase[a][g] = '0;
        gen_mask[a][g] = 1'b0;
      end
    end
    foreach (grp_q[i])
      grp_q[i].feeds = 1'b0;
    foreach (hypotheses[i])
      hypotheses[i].register_resets++;
    change.kind = CHANGE_REGISTER_RESET;
    change.antenna = 0;
    change.index = 0;
    change.value = 64'(hypotheses[0].register_resets);
    changes.push_back(change);
    schedule_changes(changes, slots_accepted, slots_accepted, 0);

    // slots that run until the replay has stopped them carry either setting
    skip_low.push_back(slots_accepted - 1);
    skip_high.push_back(slots_accepted + 40);
  endfunction

  function automatic logic [127:0] next_wideband_beat();
    logic [127:0] beat;
    logic [15:0] level;
    case (wb_data_mode)
      DATA_ALTERNATING: begin
        level = (slots_accepted % 2 == 0) ? 16'h7FFF : 16'h8000;
        for (int a = 0; a < ANTENNAS; a++)
          beat[32 * a +: 32] = {level, level};
      end
      DATA_SMALL:
        for (int k = 0; k < 8; k++)
          beat[16 * k +: 16] = 16'(random_range(RANDOM_DATA, -6000, 6000));
      DATA_ZERO:
        beat = '0;
      DATA_FILE: begin
        if (wb_file_index < wb_file.size())
          beat = wb_file[wb_file_index];
        else
          beat = '0;
      end
      default:
        for (int k = 0; k < 4; k++)
          beat[32 * k +: 32] = random32(RANDOM_DATA);
    endcase
    return beat;
  endfunction

  // stream ports, sampled on the rising edge and driven on the falling edge
  logic [127:0] s_wb_tdata_next;
  logic s_wb_tvalid_next;
  logic [63:0] s_grp_tdata_next;
  logic [4:0] s_grp_tdest_next;
  logic s_grp_tlast_next;
  logic s_grp_tvalid_next;
  logic m_duc_tready_next;

  initial begin : stream_defaults
    s_wb_tdata_next = '0;
    s_wb_tvalid_next = 1'b0;
    s_grp_tdata_next = '0;
    s_grp_tdest_next = '0;
    s_grp_tlast_next = 1'b0;
    s_grp_tvalid_next = 1'b0;
    m_duc_tready_next = 1'b0;
  end

  always @(negedge clk) begin : stream_drive
    s_wb_tdata = s_wb_tdata_next;
    s_wb_tvalid = s_wb_tvalid_next;
    s_grp_tdata = s_grp_tdata_next;
    s_grp_tdest = s_grp_tdest_next;
    s_grp_tlast = s_grp_tlast_next;
    s_grp_tvalid = s_grp_tvalid_next;
    m_duc_tready = m_duc_tready_next;
  end

  always @(posedge clk) begin : stream_ports
    bit wb_accepted;
    bit grp_accepted;
    bit duc_accepted;

    // core reset phases
    if (!rst_n) begin
      if (core_low_edges == 0) begin
        grp_q.delete();
        s_grp_tvalid_next = 1'b0;
      end
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 6)
        judge = 1'b1;
    end else begin
      if (core_low_edges > 0 && judge)
        core_reset_released();
      core_low_edges = 0;
      core_high_edges++;
    end
    core_quiet = judge && ((!rst_n && core_low_edges >= 5) || (rst_n && core_high_edges <= 3));

    if (cycle > watchdog_cycles) begin
      fail("watchdog expired");
      finish_bench();
    end

    // wideband acceptance
    wb_accepted = judge && rst_n && s_wb_tvalid && s_wb_tready;
    if (judge && core_quiet && s_wb_tready)
      fail($sformatf("s_wb_tready high while the core is in reset (rst_n %0b, %0d edges low, %0d high)", rst_n, core_low_edges, core_high_edges));
    if (wb_accepted) begin
      wb_accepted_q.push_back(s_wb_tdata);
      accept_cycle_q.push_back(cycle);
      slots_accepted++;
      last_accept_cycle = cycle;
      if (wb_data_mode == DATA_FILE)
        wb_file_index++;
      if (wb_budget > 0)
        wb_budget--;
      wb_wait_left = (wb_late_max > 0) ? random_range(RANDOM_WIDEBAND, 0, wb_late_max) : 0;
    end
    if (s_wb_tvalid && !wb_accepted) begin
      // a beat on offer stays unchanged until it is taken
    end else if (wb_hold || wb_budget == 0) begin
      s_wb_tvalid_next = 1'b0;
    end else if (wb_wait_left > 0) begin
      wb_wait_left--;
      s_wb_tvalid_next = 1'b0;
    end else if (random_percent(RANDOM_WIDEBAND, wb_valid_percent)) begin
      s_wb_tvalid_next = 1'b1;
      s_wb_tdata_next = next_wideband_beat();
    end else begin
      s_wb_tvalid_next = 1'b0;
    end

    // group beats
    grp_accepted = judge && rst_n && s_grp_tvalid && s_grp_tready && core_low_edges == 0;
    if (judge && core_quiet && s_grp_tready)
      fail($sformatf("s_grp_tready high while the core is in reset (rst_n %0b, %0d edges low, %0d high)", rst_n, core_low_edges, core_high_edges));
    if (grp_accepted) begin
      group_beat_t beat;
      if (grp_q.size() == 0) begin
        fail("group beat taken with nothing on offer");
      end else begin
        beat = grp_q.pop_front();
        if (beat.feeds)
          add_samples(beat.antenna, beat.group, beat.index, beat.data);
      end
    end
    if (!(judge && !rst_n && core_low_edges == 1)) begin
      if (s_grp_tvalid && !grp_accepted) begin
      end else if (grp_q.size() > 0 && !random_percent(RANDOM_GROUP_PORT, grp_gap_percent)) begin
        s_grp_tvalid_next = 1'b1;
        s_grp_tdata_next = grp_q[0].data;
        s_grp_tdest_next = grp_q[0].dest;
        s_grp_tlast_next = grp_q[0].last;
      end else begin
        s_grp_tvalid_next = 1'b0;
      end
    end

    // output beats
    if (judge && core_quiet && m_duc_tvalid)
      fail($sformatf("m_duc_tvalid high while the core is in reset (rst_n %0b, %0d edges low, %0d high)", rst_n, core_low_edges, core_high_edges));
    duc_accepted = judge && rst_n && core_low_edges == 0 && m_duc_tvalid && m_duc_tready;
    if (judge && rst_n && core_high_edges > 1 && duc_waiting) begin
      if (!m_duc_tvalid)
        fail("m_duc_tvalid fell before its beat was taken");
      else if (m_duc_tdata !== duc_held_data)
        fail("m_duc_tdata changed while waiting for m_duc_tready");
    end
    if (duc_accepted)
      check_output(m_duc_tdata);

    // once the slots have stopped, the lagged beats are compared before anything else changes the model
    if (lag_beat.size() > 0 && wb_accepted_q.size() == 0 && cycle - last_accept_cycle > 24)
      compare_lagged(0);
    duc_waiting = judge && rst_n && m_duc_tvalid && !m_duc_tready;
    duc_held_data = m_duc_tdata;

    if (duc_stall_left > 0) begin
      duc_stall_left--;
      m_duc_tready_next = 1'b0;
    end else if (duc_stall_percent_x10 > 0 && int'(random32(RANDOM_OUTPUT_PORT) % 1000) < duc_stall_percent_x10) begin
      duc_stall_left = random_range(RANDOM_OUTPUT_PORT, 20, duc_stall_max);
      m_duc_tready_next = 1'b0;
    end else begin
      m_duc_tready_next = random_percent(RANDOM_OUTPUT_PORT, duc_ready_percent);
    end
  end

  // partition copy, every cfg_ready pulse counted so that a repeated one shows
  always @(posedge partition_clk) begin : partition_port
    if (partition_cfg_ready === 1'b1) begin
      partition_ready_count++;
      partition_ready_data = partition_cfg_rdata;
    end
    if (partition_out_valid === 1'b1)
      partition_outputs++;
  end

  // a slot every nine cycles while a group sum is queued
  always @(negedge clk) begin : partition_slot_drive
    partition_wb_valid = 1'b0;
    if (partition_slot_wait > 0) begin
      partition_slot_wait--;
    end else if (partition_slots_on && partition_sum_ready === 1'b1) begin
      partition_wb_valid = 1'b1;
      partition_wb_data = random32(RANDOM_DATA);
      partition_slots++;
      partition_slot_wait = SLOT_CYCLES - 1;
    end
  end

  // register port reset phases
  always @(posedge axil_clk) begin : register_port_reset
    if (!axil_rst_n) begin
      if (axil_low_edges == 0 && judge)
        register_reset_seen();
      axil_low_edges++;
      axil_high_edges = 0;
      axil_in_reset = 1'b1;
    end else begin
      axil_low_edges = 0;
      axil_high_edges++;
      axil_in_reset = 1'b0;
    end
    axil_quiet = judge && ((!axil_rst_n && axil_low_edges >= 5) || (axil_rst_n && axil_high_edges <= 3));
    if (axil_quiet && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
      fail("register port active while axil_rst_n holds it in reset");
  end

  // group bursts
  function automatic void queue_burst(int antenna, int group, int index, int beats, data_mode_e mode, bit feeds);
    group_beat_t beat;
    beat.dest = {2'(antenna), 3'(group)};
    beat.data = '0;
    beat.data[15:0] = 16'(index);
    beat.data[24:16] = 9'(beats);
    beat.last = 1'b0;
    beat.feeds = 1'b0;
    beat.antenna = antenna;
    beat.group = group;
    beat.index = index;
    grp_q.push_back(beat);
    for (int j = 0; j < beats; j++) begin
      int sample;
      beat.index = (index + 2 * j) & 16'hFFFF;
      for (int half = 0; half < 2; half++) begin
        logic [15:0] level;
        sample = (beat.index + half) & 16'hFFFF;
        case (mode)
          DATA_ALTERNATING: begin
            level = (sample % 2 == 0) ? 16'h7FFF : 16'h8000;
            beat.data[32 * half +: 32] = {level, level};
          end
          DATA_ZERO:
            beat.data[32 * half +: 32] = '0;
          DATA_MINIMUM:
            beat.data[32 * half +: 32] = 32'h80008000;
          DATA_SMALL:
            beat.data[32 * half +: 32] = {16'(random_range(RANDOM_DATA, -9000, 9000)), 16'(random_range(RANDOM_DATA, -9000, 9000))};
          default:
            beat.data[32 * half +: 32] = random32(RANDOM_DATA);
        endcase
        if (sample == 0 && zero_first_sample)
          beat.data[32 * half +: 32] = '0;
      end
      beat.last = (j == beats - 1);
      beat.feeds = feeds;
      grp_q.push_back(beat);
    end
  endfunction

  function automatic int read_estimate();
    return slots_accepted / PHASES;
  endfunction

  // keeps every fed group a few samples ahead of its read index, groups in turn
  initial begin : group_generator
    forever begin
      @(posedge clk);
      if (generator_on && rst_n && core_low_edges == 0 && grp_q.size() < 24) begin
        for (int tries = 0; tries < ANTENNAS * GROUPS; tries++) begin
          int a;
          int g;
          int room;
          int beats;
          gen_turn = (gen_turn + 1) % (ANTENNAS * GROUPS);
          a = gen_turn / GROUPS;
          g = gen_turn % GROUPS;
          if (!gen_mask[a][g] || next_index[a][g] >= read_estimate() + gen_lead)
            continue;
          room = (read_estimate() + DEPTH - 4 - next_index[a][g]) / 2;
          if (room > (gen_limit[a][g] - next_index[a][g]) / 2)
            room = (gen_limit[a][g] - next_index[a][g]) / 2;
          beats = random_range(RANDOM_GENERATOR, 1, gen_max_beats);
          if (beats > room)
            beats = room;
          if (beats < 1)
            continue;
          queue_burst(a, g, next_index[a][g], beats, gen_data_mode, 1'b1);
          next_index[a][g] += 2 * beats;
          break;
        end
      end
    end
  end

  // register port
  // handshakes are sampled on the rising edge and the port is driven on the falling edge
  task automatic port_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response, output bit completed);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    int waited;
    response = 2'bxx;
    completed = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    @(negedge axil_clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    forever begin
      @(posedge axil_clk);
      if (axil_in_reset)
        break;
      if (s_axil_bvalid && !(address_done && data_done))
        fail("bvalid before the write was taken");
      if (address_done && data_done && s_axil_bvalid) begin
        response = s_axil_bresp;
        completed = 1'b1;
        break;
      end
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken = s_axil_wvalid && s_axil_wready;
      address_done |= address_taken;
      data_done |= data_taken;
      waited++;
      if (waited > 4000) begin
        fail($sformatf("write of 0x%04h got no response", address));
        break;
      end
      @(negedge axil_clk);
      if (address_taken)
        s_axil_awvalid = 1'b0;
      if (data_taken)
        s_axil_wvalid = 1'b0;
    end
    @(negedge axil_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  task automatic port_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response, output bit completed);
    bit address_done;
    bit address_taken;
    int waited;
    data = 'x;
    response = 2'bxx;
    completed = 1'b0;
    address_done = 1'b0;
    waited = 0;
    @(negedge axil_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    forever begin
      @(posedge axil_clk);
      if (axil_in_reset)
        break;
      if (s_axil_rvalid && !address_done)
        fail("rvalid before the read was taken");
      if (address_done && s_axil_rvalid) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        completed = 1'b1;
        break;
      end
      address_taken = s_axil_arvalid && s_axil_arready;
      address_done |= address_taken;
      waited++;
      if (waited > 4000) begin
        fail($sformatf("read of 0x%04h got no response", address));
        break;
      end
      @(negedge axil_clk);
      if (address_taken)
        s_axil_arvalid = 1'b0;
    end
    @(negedge axil_clk);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  function automatic bit wb_path_idle_since(longint issue_cycle);
    return last_accept_cycle < issue_cycle - 24;
  endfunction

  // mirrors and model changes that follow a write the port answered with OKAY
  function automatic void record_write(logic [15:0] address, logic [31:0] data, int issue_slot, longint issue_cycle);
    change_t changes[$];
    change_t change;
    int first;
    int last;
    int offset;
    int align_mode;
    bit wb_path;
    bit relevant;

    change.slot = 0;
    change.index = 0;
    change.value = '0;
    change.antenna = 0;
    align_mode = 0;
    wb_path = 1'b0;
    relevant = 1'b1;

    if (address < 16'h1000) begin
      case (address)
        CONTROL_ADDR: begin
          reg_run = data[0];
          if (data[0])
            group_path_started = 1'b1;
          return;
        end
        ALIGN_ADDR: begin
          reg_align = data[7:0];
          change.kind = CHANGE_ALIGN;
          change.value = 64'(data[7:0]);
          changes.push_back(change);
          wb_path = 1'b1;
        end
        default:
          return;
      endcase
    end else if (address < 16'h6000) begin
      first = int'(address[15:12]) - 1;
      last = first;
      if (first == BROADCAST) begin
        first = 0;
        last = ANTENNAS - 1;
      end
      offset = int'(address[11:0]);
      for (int a = first; a <= last; a++) begin
        change.antenna = a;
        if (offset == int'(CFG_GROUP_ENABLE)) begin
          logic [7:0] mask;
          mask = data[7:0] & ALL_GROUPS;
          change.kind = CHANGE_ENABLE;
          change.value = 64'(mask);
          if ((reg_enable[a] & ~mask) != 0) begin
            align_mode = 0;
            for (int g = 0; g < GROUPS; g++)
              if (reg_enable[a][g] && !mask[g]) begin
                gen_mask[a][g] = 1'b0;
                foreach (grp_q[i])
                  if (grp_q[i].antenna == a && grp_q[i].group == g)
                    grp_q[i].feeds = 1'b0;
              end
          end else if (mask != reg_enable[a] && align_mode != 0) begin
            align_mode = 1;
          end else if (mask != reg_enable[a]) begin
            align_mode = (changes.size() == 0) ? 1 : align_mode;
          end
          reg_enable[a] = mask;
          changes.push_back(change);
        end else if (offset == int'(CFG_WB_DELAY)) begin
          reg_delay[a] = data[7:0];
          change.kind = CHANGE_WB_DELAY;
          change.value = 64'(data[7:0]);
          changes.push_back(change);
          wb_path = 1'b1;
        end else if (offset >= int'(CFG_PHASE_INC) && offset < int'(CFG_PHASE_INC) + 4 * GROUPS && offset % 4 == 0) begin
          change.kind = CHANGE_PHASE;
          change.index = (offset - int'(CFG_PHASE_INC)) / 4;
          change.value = 64'(data[15:0]);
          reg_phase[a][change.index] = data[15:0];
          changes.push_back(change);
          if (reg_enable[a][change.index])
            align_mode = 0;
          else if (changes.size() == 1)
            align_mode = 2;
        end else if (offset >= int'(CFG_COEF) && offset < int'(CFG_COEF) + 16'h400) begin
          int word;
          word = (offset - int'(CFG_COEF)) / 8;
          if (offset % 8 == 0) begin
            staged_half[a] = data;
            relevant = 1'b0;
          end else if (offset % 8 == 4) begin
            change.kind = CHANGE_COEF;
            change.index = word;
            change.value = {data, staged_half[a]};
            coef_mirror[a][word] = change.value;
            coef_known[a][word] = 1'b1;
            changes.push_back(change);
            align_mode = (reg_enable[a] != 0) ? 0 : ((changes.size() == 1) ? 2 : align_mode);
          end
        end else if (offset >= int'(CFG_SINCOS) && offset < int'(CFG_SINCOS) + 16'h400 && offset % 4 == 0) begin
          change.kind = CHANGE_SINCOS;
          change.index = (offset - int'(CFG_SINCOS)) / 4;
          change.value = 64'(data);
          sincos_mirror[a][change.index] = data;
          sincos_known[a][change.index] = 1'b1;
          changes.push_back(change);
          align_mode = (reg_enable[a] != 0) ? 0 : ((changes.size() == 1) ? 2 : align_mode);
        end else begin
          relevant = 1'b0;
        end
      end
    end else begin
      return;
    end

    if (!relevant || changes.size() == 0)
      return;
    if (!group_path_started)
      schedule_changes(changes, slots_accepted, slots_accepted, 0);
    else if (wb_path && wb_path_idle_since(issue_cycle))
      schedule_changes(changes, slots_accepted, slots_accepted, 0);
    else if (wb_path)
      schedule_changes(changes, issue_slot - 1, slots_accepted + 1, 0);
    else
      schedule_changes(changes, issue_slot, slots_accepted + 6, align_mode);
  endfunction

  // register port agent
  // Every access goes through this one process, so that the handshake and the model update
  // are compiled once rather than at each of the many call sites.
  typedef struct {
    int kind;
    logic [15:0] address;
    logic [31:0] data;
  } axil_request_t;

  axil_request_t axil_requests[$];
  int axil_tickets;
  logic [1:0] result_response[int];
  logic [31:0] result_data[int];
  bit result_completed[int];

  task automatic axil_access(input int kind, input logic [15:0] address, input logic [31:0] data_in,
                             output logic [31:0] data_out, output logic [1:0] response, output bit completed);
    axil_request_t request;
    int ticket;
    request.kind = kind;
    request.address = address;
    request.data = data_in;
    ticket = axil_tickets;
    axil_tickets++;
    axil_requests.push_back(request);
    while (!result_completed.exists(ticket))
      @(posedge axil_clk);
    data_out = result_data[ticket];
    response = result_response[ticket];
    completed = result_completed[ticket];
    result_data.delete(ticket);
    result_response.delete(ticket);
    result_completed.delete(ticket);
  endtask

  task automatic axil_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response, output bit completed);
    logic [31:0] ignored;
    axil_access(0, address, data, ignored, response, completed);
  endtask

  task automatic axil_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response, output bit completed);
    axil_access(1, address, 32'h0, data, response, completed);
  endtask

  // kind 2 offers a write and a read of the same address in the same cycle
  initial begin : register_agent
    axil_request_t request;
    logic [1:0] response;
    logic [1:0] read_response;
    logic [31:0] data;
    bit completed;
    bit read_completed;
    int served;
    int issue_slot;
    longint issue_cycle;
    axil_tickets = 0;
    served = 0;
    forever begin
      while (axil_requests.size() == 0)
        @(posedge axil_clk);
      request = axil_requests.pop_front();
      issue_slot = slots_accepted;
      issue_cycle = cycle;
      data = 32'h0;
      if (request.kind == 0) begin
        port_write(request.address, request.data, response, completed);
      end else if (request.kind == 1) begin
        port_read(request.address, data, response, completed);
      end else begin
        fork
          port_write(request.address, request.data, response, completed);
          port_read(request.address, data, read_response, read_completed);
        join
        if (read_response !== OKAY || !read_completed)
          fail("read offered with a write did not complete with OKAY");
      end
      if (request.kind != 1 && completed && response === OKAY)
        record_write(request.address, request.data, issue_slot, issue_cycle);
      result_data[served] = data;
      result_response[served] = response;
      result_completed[served] = completed;
      served++;
    end
  end

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit completed;
    axil_write(address, data, response, completed);
    if (completed && response !== expected)
      fail($sformatf("write of 0x%04h answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit completed;
    axil_read(address, data, response, completed);
    if (completed && response !== expected)
      fail($sformatf("read of 0x%04h answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected_value, input string what = "");
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected_value)
      fail($sformatf("register 0x%04h %s reads 0x%08h, expected 0x%08h", address, what, data, expected_value));
  endtask

  // bring-up and traffic control
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    for (int tries = 0; tries < 3000; tries++) begin
      read_register(STATUS_ADDR, status);
      if (status[0] === 1'b1)
        return;
    end
    fail("STATUS.core_ready never rose");
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_register_reset(input int cycles);
    @(negedge axil_clk);
    axil_rst_n = 1'b0;
    repeat (cycles) @(negedge axil_clk);
    axil_rst_n = 1'b1;
  endtask

  task automatic pulse_test_reset(input int tck_cycles);
    #3.1;
    trst_n = 1'b0;
    #(40.0 * tck_cycles);
    trst_n = 1'b1;
  endtask

  task automatic bring_up();
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    trst_n = 1'b0;
    wait_core(40);
    trst_n = 1'b1;
    @(negedge axil_clk);
    axil_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_core(8);
    wait_core_ready();
  endtask

  task automatic wait_outputs(input int count, input int limit_cycles = 200000);
    longint deadline;
    deadline = cycle + limit_cycles;
    while (slots_out < count) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail($sformatf("only %0d of %0d output beats arrived", slots_out, count));
        return;
      end
    end
  endtask

  // stop offering wideband beats and let every slot in flight come out
  task automatic drain();
    longint deadline;
    wb_hold = 1'b1;
    deadline = cycle + 40000;
    while (wb_accepted_q.size() != 0 || (s_wb_tvalid && reg_run)) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail($sformatf("%0d slots never came out", wb_accepted_q.size()));
        return;
      end
    end
    wait_core(40);
    compare_lagged(0);
  endtask

  task automatic resume_wideband();
    wb_hold = 1'b0;
  endtask

  task automatic wait_groups_sent(input int limit_cycles = 40000);
    longint deadline;
    deadline = cycle + limit_cycles;
    while (grp_q.size() != 0 || s_grp_tvalid) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail($sformatf("%0d group beats were never taken", grp_q.size()));
        return;
      end
    end
  endtask

  task automatic wait_collapse(input int limit_slots = 600);
    int target;
    target = slots_out + limit_slots;
    while (hypotheses.size() > 1 && slots_out < target) begin
      @(posedge clk);
      if (!reg_run && wb_accepted_q.size() == 0) begin
        compare_lagged(0);
        break;
      end
    end
    if (hypotheses.size() > 1) begin
      hypotheses = hypotheses[0:0];
      fail("a setting change never showed at the output");
    end
  endtask

  // tables
  task automatic write_coef(input int antenna, input int word, input logic [63:0] value);
    write_register(window(antenna) + CFG_COEF + 16'(8 * word), value[31:0]);
    write_register(window(antenna) + CFG_COEF + 16'(8 * word + 4), value[63:32]);
  endtask

  task automatic write_sincos(input int antenna, input int entry, input logic [31:0] value);
    write_register(window(antenna) + CFG_SINCOS + 16'(4 * entry), value);
  endtask

  function automatic logic [31:0] sine_entry(int entry, int scale);
    real angle;
    int c;
    int s;
    angle = 2.0 * 3.14159265358979 * entry / 256.0;
    c = int'($floor(scale * $cos(angle) + 0.5));
    s = int'($floor(scale * $sin(angle) + 0.5));
    return {16'(s), 16'(c)};
  endfunction

  function automatic logic [15:0] random_tap();
    case (random_range(RANDOM_DATA, 0, 7))
      0: return 16'(random_range(RANDOM_DATA, -32768, 32767));
      1: return 16'(random_range(RANDOM_DATA, -64, 64));
      default: return 16'(random_range(RANDOM_DATA, -7000, 7000));
    endcase
  endfunction

  // taps at full scale alternate in the order an output sums them, h[64k + p] = (-1)^k 32767
  task automatic load_tables_workload();
    for (int w = 0; w < 128; w++)
      write_coef(BROADCAST, w, {16'h8001, 16'h7FFF, 16'h8001, 16'h7FFF});
    for (int i = 0; i < 256; i++)
      write_sincos(BROADCAST, i, sine_entry(i, 32767));
  endtask

  task automatic load_tables_random(input int antenna_words);
    for (int w = 0; w < 128; w++)
      write_coef(BROADCAST, w, {random_tap(), random_tap(), random_tap(), random_tap()});
    for (int i = 0; i < 256; i++)
      write_sincos(BROADCAST, i, (i % 16 == 5) ? random32(RANDOM_DATA) : sine_entry(i, 32767 - 3 * i));
    for (int a = 0; a < ANTENNAS; a++)
      for (int n = 0; n < antenna_words; n++) begin
        write_coef(a, random_range(RANDOM_DATA, 0, 127), {random_tap(), random_tap(), random_tap(), random_tap()});
        write_sincos(a, random_range(RANDOM_DATA, 0, 255), random32(RANDOM_DATA));
      end
  endtask

  task automatic program_antenna(input int antenna, input logic [7:0] mask, input int delay);
    for (int g = 0; g < GROUPS; g++)
      write_register(window(antenna) + CFG_PHASE_INC + 16'(4 * g), random32(RANDOM_MAIN) & 32'hFFFF);
    write_register(window(antenna) + CFG_WB_DELAY, 32'(delay));
    write_register(window(antenna) + CFG_GROUP_ENABLE, 32'(mask));
  endtask

  task automatic feed_groups(input bit on);
    for (int a = 0; a < ANTENNAS; a++)
      for (int g = 0; g < GROUPS; g++)
        gen_mask[a][g] = on && reg_enable[a][g];
    generator_on = on;
  endtask

  task automatic set_run(input bit run);
    write_register(CONTROL_ADDR, 32'(run));
  endtask

  task automatic check_group_status(input int antenna, input logic [31:0] expected, input logic [31:0] mask = 32'h00FFFFFF);
    logic [31:0] data;
    read_register(window(antenna) + CFG_GROUP_STATUS, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("antenna %0d GROUP_STATUS 0x%06h, expected 0x%06h", antenna, data & mask, expected & mask));
  endtask

  task automatic check_deframer();
    logic [31:0] data;
    read_register(ERRORS_ADDR, data);
    if (data[3:0] !== expected_errors)
      fail($sformatf("GROUP_ERRORS 0x%0h, expected 0x%0h", data[3:0], expected_errors));
    read_register(DISCARDED_ADDR, data);
    if (data[15:0] !== 16'(expected_discarded))
      fail($sformatf("DISCARDED %0d, expected %0d", data[15:0], expected_discarded));
  endtask

  task automatic clear_group_errors();
    write_register(ERRORS_ADDR, 32'hF);
    expected_errors = '0;
  endtask

  task automatic check_read_index(input int antenna);
    logic [31:0] data;
    int low;
    int high;
    read_register(window(antenna) + CFG_READ_INDEX, data);
    low = slots_accepted / PHASES;
    high = (slots_accepted + QUEUE_SLOTS + 2) / PHASES + 1;
    if (int'(data[15:0]) < low || int'(data[15:0]) > high)
      fail($sformatf("antenna %0d READ_INDEX %0d after %0d slots", antenna, data[15:0], slots_accepted));
  endtask

  // the slot within the block, away from the edges where the group path may already be ahead
  task automatic wait_mid_block();
    while (slots_accepted % PHASES < 12 || slots_accepted % PHASES > 40)
      @(posedge clk);
  endtask

  task automatic check_counts();
    if (slots_out != slots_accepted)
      fail($sformatf("%0d slots accepted but %0d beats came out", slots_accepted, slots_out));
  endtask

  // test access port
  bit tap_shifting;
  bit tap_checks;

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
    if (tap_checks && tap_shifting && tap_tdo_en !== 1'b1)
      fail("tap_tdo_en low while shifting");
    if (tap_checks && !tap_shifting && tap_tdo_en !== 1'b0)
      fail("tap_tdo_en high outside the shift states");
  endtask

  task automatic tap_idle(input int count);
    bit tdo;
    repeat (count)
      tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_reset();
    bit tdo;
    repeat (5)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_shift_ir(input logic [3:0] code, output logic [3:0] captured);
    bit tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_shifting = 1'b1;
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tap_shifting = 1'b0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_shifting = 1'b1;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_shifting = 1'b0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // the scan stops in Pause-DR after the first bits and goes on through Exit2-DR
  task automatic tap_shift_dr_paused(input int length, input int first, input logic [63:0] data_in, output logic [63:0] data_out);
    bit tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_shifting = 1'b1;
    for (int i = 0; i < length; i++) begin
      tap_step(i == first - 1 || i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
      if (i == first - 1) begin
        tap_shifting = 1'b0;
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_shifting = 1'b1;
      end
    end
    tap_shifting = 1'b0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_load_ir(input logic [3:0] code);
    logic [3:0] captured;
    tap_shift_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  task automatic check_idcode(input string when);
    logic [63:0] data;
    tap_shift_dr(32, 64'h0, data);
    if (data[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %s reads 0x%08h", when, data[31:0]));
  endtask

  task automatic check_bypass(input logic [3:0] code);
    logic [63:0] data;
    logic [15:0] pattern;
    tap_load_ir(code);
    pattern = 16'hB4C7;
    tap_shift_dr(17, {47'h0, 1'b0, pattern}, data);
    if (data[0] !== 1'b0 || data[16:1] !== pattern)
      fail($sformatf("BYPASS with code %b returned 0x%05h", code, data[16:0]));
  endtask

  // STATUS is polled while a run goes on, so that the run is timed from busy to done
  task automatic time_bist(output int cycles);
    logic [31:0] status;
    longint started;
    longint deadline;
    cycles = -1;
    started = -1;
    deadline = cycle + 60000;
    while (cycle < deadline) begin
      read_register(STATUS_ADDR, status);
      if (started < 0 && status[1] === 1'b1)
        started = cycle;
      if (started >= 0 && status[1] === 1'b0) begin
        if (status[2] !== 1'b1)
          fail("STATUS.bist_busy fell without bist_done");
        cycles = int'(cycle - started);
        return;
      end
    end
    fail("STATUS never showed a whole BIST run");
  endtask

  // start a BIST run and wait for done, returning the fail bits
  task automatic run_bist(output logic [25:0] fail_bits, input bit reset_tap_midway = 1'b0);
    logic [63:0] data;
    bit seen_busy;
    longint deadline;
    tap_load_ir(IR_BIST);
    tap_shift_dr(28, 64'h1, data);
    seen_busy = 1'b0;
    fail_bits = 'x;
    if (reset_tap_midway) begin
      tap_idle(3);
      pulse_test_reset(1);
      tap_idle(3);
      check_idcode("after a test reset during BIST");
      tap_load_ir(IR_BIST);
    end
    deadline = cycle + 60000;
    forever begin
      tap_shift_dr(28, 64'h0, data);
      if (data[0])
        seen_busy = 1'b1;
      if (data[1]) begin
        fail_bits = data[27:2];
        break;
      end
      if (cycle > deadline) begin
        fail("BIST never reported done");
        break;
      end
    end
    if (!seen_busy && !reset_tap_midway)
      $display("note: BIST busy was not seen in a capture");
  endtask

  task automatic check_bist_status(input logic [2:0] expected);
    logic [31:0] status;
    read_register(STATUS_ADDR, status);
    if (status[2:0] !== expected)
      fail($sformatf("STATUS 0x%0h, expected 0x%0h", status[2:0], expected));
  endtask

  // the standard traffic setup used by most runs
  task automatic start_traffic(input logic [7:0] masks[ANTENNAS], input int delay, input int align);
    for (int a = 0; a < ANTENNAS; a++)
      program_antenna(a, masks[a], delay);
    write_register(ALIGN_ADDR, 32'(align));
    feed_groups(1'b1);
    wait_core(600);
    wait_groups_sent();
    wb_budget = -1;
    resume_wideband();
    set_run(1'b1);
  endtask

  // power virus, throughput and latency
  task automatic test_workload();
    int first;
    int last;
    real cycles_per_sample;
    bring_up();
    load_tables_workload();
    for (int g = 0; g < GROUPS; g++)
      write_register(window(BROADCAST) + CFG_PHASE_INC + 16'(4 * g), 32'(16'h0123 + 16'h0A40 * g));
    write_register(window(BROADCAST) + CFG_WB_DELAY, 32'h0);
    write_register(window(BROADCAST) + CFG_GROUP_ENABLE, 32'(ALL_GROUPS));
    write_register(ALIGN_ADDR, 32'h0);

    gen_data_mode = DATA_ALTERNATING;
    gen_lead = 24;
    gen_max_beats = 8;
    feed_groups(1'b1);
    wait_core(600);
    wait_groups_sent();

    wb_data_mode = DATA_ALTERNATING;
    wb_valid_percent = 100;
    duc_ready_percent = 100;
    wb_budget = -1;
    measure_latency = 1'b1;
    $display("FIGURE virus_start_ns %0.1f", $realtime);
    set_run(1'b1);
    wait_outputs(330);
    $display("FIGURE virus_end_ns %0.1f", $realtime);

    first = 40;
    last = 329;
    cycles_per_sample = real'(output_cycle_q[last] - output_cycle_q[first]) / real'(last - first);

    // beats that arrive at every phase after s_wb_tready rose
    wb_late_max = 17;
    wait_outputs(slots_out + 90);
    wb_late_max = 0;
    generator_on = 1'b0;
    drain();
    check_counts();
    for (int a = 0; a < ANTENNAS; a++)
      check_group_status(a, 32'h0);
    check_deframer();

    $display("FIGURE cycles_per_sample %0.3f", cycles_per_sample);
    $display("FIGURE wideband_fixed_latency_cycles %0d", latency_max);
    if (latency_count == 0)
      fail("no latency was measured");
    else if (latency_min != latency_max)
      fail($sformatf("wideband latency varies from %0d to %0d cycles", latency_min, latency_max));
    else if (latency_max != 8)
      $display("note: wideband latency is %0d cycles, the interface states 8", latency_max);
    if (cycles_per_sample > 9.0)
      fail($sformatf("%0.3f cycles per sample", cycles_per_sample));
  endtask

  // normal traffic with stalls and gaps on every port
  task automatic test_traffic();
    logic [7:0] masks[ANTENNAS];
    bring_up();
    load_tables_random(6);
    for (int a = 0; a < ANTENNAS; a++) begin
      masks[a] = ALL_GROUPS;
      if (seed != 1)
        masks[a] = (8'(random32(RANDOM_MAIN)) | 8'(1 << random_range(RANDOM_MAIN, 0, GROUPS - 1))) & ALL_GROUPS;
    end
    gen_data_mode = (seed == 1) ? DATA_SMALL : DATA_RANDOM;
    gen_lead = (seed == 1) ? 6 : DEPTH / 2;
    gen_max_beats = (seed == 1) ? 4 : 32;
    wb_data_mode = (seed == 1) ? DATA_SMALL : DATA_RANDOM;
    wb_valid_percent = 70;
    duc_ready_percent = 75;
    duc_stall_percent_x10 = 2;
    duc_stall_max = 700;
    grp_gap_percent = 25;

    for (int a = 0; a < ANTENNAS; a++)
      program_antenna(a, masks[a], random_range(RANDOM_MAIN, 0, 24));
    write_register(ALIGN_ADDR, 32'(random_range(RANDOM_MAIN, 0, 12)));
    feed_groups(1'b1);
    wait_core(600);
    wait_groups_sent();
    wb_budget = -1;
    set_run(1'b1);
    wait_outputs(500);

    // a pause keeps the state
    set_run(1'b0);
    wait_core(400);
    for (int a = 0; a < ANTENNAS; a++)
      check_read_index(a);
    set_run(1'b1);
    // at four groups the read index must pass 128 before the last group buffer is read
    if (seed == 1)
      wait_outputs(130 * PHASES, 400000);
    else
      wait_outputs(1200);

    generator_on = 1'b0;
    drain();
    check_counts();
    for (int a = 0; a < ANTENNAS; a++)
      check_group_status(a, 32'h0);
    check_deframer();
  endtask

  // every register in every window
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [63:0] word_value;
    logic [1:0] response;
    bit completed;
    logic [15:0] unlisted[$];
    int words[4];
    int entries[4];

    bring_up();
    words = '{0, 1, 77, 127};
    entries = '{0, 1, 200, 255};

    // reset values
    expect_register(ID_ADDR, ID_VALUE, "ID");
    expect_register(CONFIG_ADDR, (32'(DEPTH) << 16) | 32'(GROUPS), "CONFIG");
    expect_register(CONTROL_ADDR, 32'h0, "CONTROL");
    expect_register(STATUS_ADDR, 32'h1, "STATUS");
    expect_register(ALIGN_ADDR, 32'h0, "ALIGN_DELAY");
    expect_register(ERRORS_ADDR, 32'h0, "GROUP_ERRORS");
    expect_register(DISCARDED_ADDR, 32'h0, "DISCARDED");
    for (int a = 0; a <= BROADCAST; a++) begin
      expect_register(window(a) + CFG_GROUP_ENABLE, 32'h0, "GROUP_ENABLE");
      expect_register(window(a) + CFG_WB_DELAY, 32'h0, "WB_DELAY");
      expect_register(window(a) + CFG_READ_INDEX, 32'h0, "READ_INDEX");
      expect_register(window(a) + CFG_GROUP_STATUS, 32'h0, "GROUP_STATUS");
      for (int g = 0; g < GROUPS; g++) begin
        expect_register(window(a) + CFG_PHASE_INC + 16'(4 * g), 32'h0, "PHASE_INC");
        expect_register(window(a) + CFG_START_INDEX + 16'(4 * g), 32'h0, "START_INDEX");
      end
    end

    // read-only and unlisted addresses
    write_register(ID_ADDR, 32'hFFFFFFFF);
    write_register(CONFIG_ADDR, 32'hFFFFFFFF);
    write_register(STATUS_ADDR, 32'hFFFFFFFF);
    expect_register(ID_ADDR, ID_VALUE, "ID after a write");
    expect_register(CONFIG_ADDR, (32'(DEPTH) << 16) | 32'(GROUPS), "CONFIG after a write");
    expect_register(STATUS_ADDR, 32'h1, "STATUS after a write");
    unlisted = '{16'h001C, 16'h0020, 16'h0FFC, 16'h1010, 16'h1030, 16'h10FC, 16'h1400, 16'h27FC,
                 16'h3700, 16'h5010, 16'h6000, 16'h7FF0, 16'hA004, 16'hFFFC};
    foreach (unlisted[i]) begin
      write_register(unlisted[i], 32'hFFFFFFFF);
      expect_register(unlisted[i], 32'h0, "unlisted");
    end
    expect_register(CONTROL_ADDR, 32'h0, "CONTROL after unlisted writes");

    // settings, distinct in each antenna window
    for (int a = 0; a < ANTENNAS; a++) begin
      write_register(window(a) + CFG_GROUP_ENABLE, random32(RANDOM_MAIN) | 32'hFFFFFF00);
      write_register(window(a) + CFG_WB_DELAY, random32(RANDOM_MAIN));
      for (int g = 0; g < GROUPS; g++)
        write_register(window(a) + CFG_PHASE_INC + 16'(4 * g), random32(RANDOM_MAIN));
    end
    write_register(ALIGN_ADDR, 32'h1FF);
    write_register(CONTROL_ADDR, 32'hFFFFFFFE);
    check_settings();
    write_register(window(BROADCAST) + CFG_WB_DELAY, 32'h1A5);
    write_register(window(BROADCAST) + CFG_PHASE_INC + 16'(4 * (GROUPS - 1)), 32'hFEDC4321);
    check_settings();

    // tables in every window
    for (int a = 0; a < ANTENNAS; a++) begin
      foreach (words[k])
        write_coef(a, words[k], {random32(RANDOM_DATA), random32(RANDOM_DATA)});
      foreach (entries[k])
        write_sincos(a, entries[k], random32(RANDOM_DATA));
    end
    write_coef(BROADCAST, 9, {random32(RANDOM_DATA), random32(RANDOM_DATA)});
    write_sincos(BROADCAST, 9, random32(RANDOM_DATA));
    check_tables();

    // a low half is only staged, and the latest one goes with the next high half
    write_coef(2, 5, 64'h0505050505050505);
    write_coef(2, 8, 64'h0808080808080808);
    write_coef(2, 6, 64'h0606060606060606);
    write_register(window(2) + CFG_COEF + 16'(8 * 5), 32'hAAAA5555);
    expect_register(window(2) + CFG_COEF + 16'(8 * 5), 32'h05050505, "COEF_LO after staging");
    write_register(window(2) + CFG_COEF + 16'(8 * 8), 32'h12345678);
    write_register(window(2) + CFG_COEF + 16'(8 * 6 + 4), 32'h9ABCDEF0);
    expect_register(window(2) + CFG_COEF + 16'(8 * 6), 32'h12345678, "COEF_LO committed from the latest staging");
    expect_register(window(2) + CFG_COEF + 16'(8 * 6 + 4), 32'h9ABCDEF0, "COEF_HI committed");
    expect_register(window(2) + CFG_COEF + 16'(8 * 5), 32'h05050505, "COEF_LO of a word only staged");
    expect_register(window(2) + CFG_COEF + 16'(8 * 8), 32'h08080808, "COEF_LO of a word only staged");
    check_tables();

    // sticky bits clear on a written one
    write_register(window(BROADCAST) + CFG_GROUP_ENABLE, 32'h0);
    write_register(window(1) + CFG_GROUP_ENABLE, 32'h1);
    write_register(CONTROL_ADDR, 32'h0);
    if (GROUPS < MAX_GROUPS)
      queue_burst(0, GROUPS, 0, 2, DATA_RANDOM, 1'b0);
    else
      queue_burst(2, 3, 0, 2, DATA_RANDOM, 1'b0);
    expected_errors = (GROUPS < MAX_GROUPS) ? 4'b0001 : 4'b0010;
    expected_discarded = 1;
    wait_groups_sent();
    wait_core(300);
    check_deframer();
    write_register(ERRORS_ADDR, 32'h0);
    check_deframer();
    clear_group_errors();
    check_deframer();

    wb_data_mode = DATA_SMALL;
    wb_budget = 6;
    resume_wideband();
    set_run(1'b1);
    wait_outputs(6);
    set_run(1'b0);
    drain();
    check_group_status(1, 32'h1);
    check_group_status(0, 32'h0);
    write_register(window(1) + CFG_GROUP_STATUS, 32'h0);
    check_group_status(1, 32'h1);
    write_register(window(1) + CFG_GROUP_STATUS, 32'h1);
    check_group_status(1, 32'h0);

    // core resources answer SLVERR while the core is in reset, settings do not
    @(negedge clk);
    rst_n = 1'b0;
    wait_core(40);
    read_register(window(0) + CFG_READ_INDEX, data, SLVERR);
    read_register(window(3) + CFG_GROUP_STATUS, data, SLVERR);
    read_register(window(1) + CFG_START_INDEX, data, SLVERR);
    read_register(ERRORS_ADDR, data, SLVERR);
    read_register(DISCARDED_ADDR, data, SLVERR);
    read_register(window(0) + CFG_SINCOS + 16'(4 * 200), data, SLVERR);
    read_register(window(2) + CFG_COEF + 16'(8 * 6), data, SLVERR);
    write_register(window(0) + CFG_SINCOS + 16'(4 * 200), 32'h13579BDF, SLVERR);
    write_register(window(2) + CFG_COEF + 16'(8 * 6), 32'h11111111, SLVERR);
    write_register(window(2) + CFG_COEF + 16'(8 * 6 + 4), 32'h22222222, SLVERR);
    write_register(ERRORS_ADDR, 32'hF, SLVERR);
    expect_register(ID_ADDR, ID_VALUE, "ID with the core in reset");
    expect_register(STATUS_ADDR, 32'h0, "STATUS with the core in reset");
    write_register(window(3) + CFG_WB_DELAY, 32'h33);
    expect_register(window(3) + CFG_WB_DELAY, 32'h33, "WB_DELAY written with the core in reset");
    @(negedge clk);
    rst_n = 1'b1;
    wait_core(8);
    wait_core_ready();
    check_settings();
    check_tables();

    // a write and a read offered together are served in that order
    axil_access(2, window(2) + CFG_WB_DELAY, 32'h5C, data, response, completed);
    if (data !== 32'h5C)
      fail($sformatf("read offered with a write returned 0x%08h", data));
    axil_access(2, window(3) + CFG_SINCOS + 16'(4 * 17), 32'h7E57C0DE, data, response, completed);
    if (data !== 32'h7E57C0DE)
      fail($sformatf("table read offered with a write returned 0x%08h", data));
    check_tables();

    test_partition_port();
  endtask

  // one request to the partition copy, which must be answered by exactly one cfg_ready pulse
  task automatic partition_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  output logic [31:0] rdata);
    int previous_count;
    int waited;
    string kind;
    kind = write ? "write" : "read";
    previous_count = partition_ready_count;
    @(negedge clk);
    partition_cfg_valid = 1'b1;
    partition_cfg_write = write;
    partition_cfg_addr = address;
    partition_cfg_wdata = data;
    @(negedge clk);
    partition_cfg_valid = 1'b0;
    partition_cfg_write = random32(RANDOM_DATA) >= 32'h80000000;
    partition_cfg_addr = 12'(random32(RANDOM_DATA));
    partition_cfg_wdata = random32(RANDOM_DATA);
    waited = 0;
    while (partition_ready_count == previous_count && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    rdata = partition_ready_data;
    if (partition_ready_count == previous_count) begin
      fail($sformatf("partition copy: no cfg_ready for the %s of 0x%03h", kind, address));
      return;
    end
    if (write && partition_ready_data !== 32'h0)
      fail($sformatf("partition copy: cfg_rdata 0x%08h with the response to a write of 0x%03h",
                     partition_ready_data, address));

    // a repeated table access answers again within a few cycles
    repeat (12)
      @(negedge clk);
    if (partition_ready_count != previous_count + 1)
      fail($sformatf("partition copy: %0d cfg_ready pulses for one %s of 0x%03h",
                     partition_ready_count - previous_count, kind, address));
  endtask

  task automatic partition_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    partition_access(1'b0, address, 32'h0, data);
    if (data !== expected)
      fail($sformatf("partition copy: read of 0x%03h returned 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  task automatic partition_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    partition_access(1'b1, address, data, ignored);
  endtask

  // table writes read back, at random words and entries
  task automatic partition_tables(input int count);
    for (int i = 0; i < count; i++) begin
      int word;
      int entry;
      logic [31:0] low;
      logic [31:0] high;
      logic [31:0] value;
      word = random_range(RANDOM_DATA, 0, 127);
      low = random32(RANDOM_DATA);
      high = random32(RANDOM_DATA);
      partition_write(CFG_COEF + 12'(8 * word), low);
      partition_write(CFG_COEF + 12'(8 * word + 4), high);
      partition_expect(CFG_COEF + 12'(8 * word + 4), high);
      partition_expect(CFG_COEF + 12'(8 * word), low);

      entry = random_range(RANDOM_DATA, 0, 255);
      value = random32(RANDOM_DATA);
      partition_write(CFG_SINCOS + 12'(4 * entry), value);
      partition_expect(CFG_SINCOS + 12'(4 * entry), value);
    end
  endtask

  // The copy was last reset with the core, and its own reset tree lets go once its clock runs.
  task automatic test_partition_port();
    logic [31:0] data;
    @(negedge clk);
    partition_clock_on = 1'b1;
    partition_slots = 0;
    partition_outputs = 0;
    for (int waited = 0; partition_rst_done !== 1'b1; waited++) begin
      if (waited > 20) begin
        fail("partition copy: rst_done never rose");
        return;
      end
      @(negedge clk);
    end

    // tables with the data path idle
    partition_tables(6);
    partition_expect(CFG_READ_INDEX, 32'h0);
    partition_expect(CFG_GROUP_STATUS, 32'h0);

    // tables again while the filter and the modulators read them
    partition_write(CFG_GROUP_ENABLE, 32'(ALL_GROUPS));
    for (int g = 0; g < GROUPS; g++)
      partition_write(CFG_PHASE_INC + 12'(4 * g), random32(RANDOM_DATA) & 32'hFFFF);
    partition_write(CFG_WB_DELAY, 32'd3);
    partition_write(CFG_RUN, 32'h1);
    partition_slots_on = 1'b1;
    partition_tables(10);
    partition_access(1'b0, CFG_READ_INDEX, 32'h0, data);
    partition_access(1'b0, CFG_START_INDEX, 32'h0, data);
    partition_access(1'b0, CFG_GROUP_STATUS, 32'h0, data);

    // every slot gives one output sample
    partition_slots_on = 1'b0;
    repeat (40)
      @(negedge clk);
    if (partition_slots == 0 || partition_outputs != partition_slots)
      fail($sformatf("partition copy: %0d slots started and %0d output samples", partition_slots, partition_outputs));
    partition_clock_on = 1'b0;
  endtask

  task automatic check_settings();
    expect_register(CONTROL_ADDR, 32'(reg_run), "CONTROL");
    expect_register(ALIGN_ADDR, 32'(reg_align), "ALIGN_DELAY");
    for (int a = 0; a <= BROADCAST; a++) begin
      int source;
      source = (a == BROADCAST) ? 0 : a;
      expect_register(window(a) + CFG_GROUP_ENABLE, 32'(reg_enable[source]), "GROUP_ENABLE");
      expect_register(window(a) + CFG_WB_DELAY, 32'(reg_delay[source]), "WB_DELAY");
      for (int g = 0; g < GROUPS; g++)
        expect_register(window(a) + CFG_PHASE_INC + 16'(4 * g), 32'(reg_phase[source][g]), "PHASE_INC");
    end
  endtask

  task automatic check_tables();
    for (int a = 0; a <= BROADCAST; a++) begin
      int source;
      source = (a == BROADCAST) ? 0 : a;
      for (int w = 0; w < 128; w++)
        if (coef_known[source][w]) begin
          expect_register(window(a) + CFG_COEF + 16'(8 * w), coef_mirror[source][w][31:0], "COEF_LO");
          expect_register(window(a) + CFG_COEF + 16'(8 * w + 4), coef_mirror[source][w][63:32], "COEF_HI");
        end
      for (int i = 0; i < 256; i++)
        if (sincos_known[source][i])
          expect_register(window(a) + CFG_SINCOS + 16'(4 * i), sincos_mirror[source][i], "SINCOS");
    end
  endtask

  // wideband and alignment delays with their fill rules
  task automatic test_delays();
    logic [7:0] masks[ANTENNAS];
    int delays[ANTENNAS];
    bring_up();
    load_tables_random(0);
    masks = '{ALL_GROUPS, ALL_GROUPS, 8'h05 & ALL_GROUPS, 8'h02};
    gen_data_mode = DATA_SMALL;
    gen_lead = 8;
    gen_max_beats = 4;
    wb_data_mode = DATA_SMALL;
    wb_valid_percent = 85;
    duc_ready_percent = 85;

    // both at 255 from reset
    for (int a = 0; a < ANTENNAS; a++)
      program_antenna(a, masks[a], 255);
    write_register(ALIGN_ADDR, 32'd255);
    feed_groups(1'b1);
    wait_core(600);
    wait_groups_sent();
    wb_budget = -1;
    set_run(1'b1);
    wait_outputs(560);

    // changes while slots run
    write_register(ALIGN_ADDR, 32'd0);
    wait_collapse();
    write_register(window(BROADCAST) + CFG_WB_DELAY, 32'd0);
    wait_collapse();
    wait_outputs(slots_out + 20);

    // per antenna, between two slots
    delays = '{255, 1, 0, 37};
    wb_hold = 1'b1;
    wait_core(40);
    for (int a = 0; a < ANTENNAS; a++)
      write_register(window(a) + CFG_WB_DELAY, 32'(delays[a]));
    resume_wideband();
    wait_outputs(slots_out + 300);

    write_register(ALIGN_ADDR, 32'd255);
    wait_collapse();
    wait_outputs(slots_out + 270);
    write_register(ALIGN_ADDR, 32'd3);
    wait_collapse();
    write_register(window(1) + CFG_WB_DELAY, 32'd254);
    wait_collapse();
    wait_outputs(slots_out + 40);

    // while slots are stopped
    set_run(1'b0);
    wait_core(200);
    write_register(window(BROADCAST) + CFG_WB_DELAY, 32'd200);
    write_register(ALIGN_ADDR, 32'd17);
    set_run(1'b1);
    wait_outputs(slots_out + 240);

    // a core reset clears the fill counters and keeps the settings
    pulse_core_reset(16);
    wait_core_ready();
    check_settings();
    wait_outputs(260);

    generator_on = 1'b0;
    drain();
    check_counts();
    // sample 0 after the core reset comes late by design, so only the out-of-sequence bits are checked
    for (int a = 0; a < ANTENNAS; a++)
      check_group_status(a, 32'h0, 32'h00FF0000);
  endtask

  // malformed bursts between good ones
  task automatic queue_raw(input logic [63:0] data, input int antenna, input int group, input bit last);
    group_beat_t beat;
    beat.data = data;
    beat.dest = {2'(antenna), 3'(group)};
    beat.last = last;
    beat.feeds = 1'b0;
    beat.antenna = antenna;
    beat.group = group;
    beat.index = 0;
    grp_q.push_back(beat);
  endtask

  function automatic logic [63:0] header(int index, int beats);
    return {39'h0, 9'(beats), 16'(index)};
  endfunction

  // a bad burst on an enabled group, then the good burst that carries the same samples
  task automatic bad_then_good(input int kind, input int antenna, input int group);
    int index;
    int other;
    generator_on = 1'b0;
    wait_groups_sent();
    index = next_index[antenna][group];
    other = (group + 1) % GROUPS;
    case (kind)
      0: begin
        queue_raw(header(index, 2), antenna, GROUPS, 1'b0);
        queue_raw(64'h1111, antenna, GROUPS, 1'b0);
        queue_raw(64'h2222, antenna, GROUPS, 1'b1);
        expected_errors[0] = 1'b1;
      end
      1: begin
        queue_raw(header(0, 0), antenna, group, 1'b1);
        expected_errors[2] = 1'b1;
      end
      2: begin
        queue_raw(header(index, 0), antenna, group, 1'b0);
        queue_raw(64'h3333, antenna, group, 1'b1);
        expected_errors[2] = 1'b1;
      end
      3: begin
        queue_raw(header(index, DEPTH / 2 + 1), antenna, group, 1'b0);
        for (int j = 0; j <= DEPTH / 2; j++)
          queue_raw({random32(RANDOM_DATA), random32(RANDOM_DATA)}, antenna, group, j == DEPTH / 2);
        expected_errors[2] = 1'b1;
      end
      4: begin
        queue_raw(header(index, 4), antenna, group, 1'b0);
        queue_raw({random32(RANDOM_DATA), random32(RANDOM_DATA)}, antenna, group, 1'b0);
        queue_raw({random32(RANDOM_DATA), random32(RANDOM_DATA)}, antenna, group, 1'b1);
        expected_errors[2] = 1'b1;
      end
      5: begin
        queue_raw(header(index, 2), antenna, group, 1'b0);
        queue_raw({random32(RANDOM_DATA), random32(RANDOM_DATA)}, antenna, group, 1'b0);
        queue_raw({random32(RANDOM_DATA), random32(RANDOM_DATA)}, antenna, group, 1'b0);
        queue_raw({random32(RANDOM_DATA), random32(RANDOM_DATA)}, antenna, group, 1'b1);
        expected_errors[2] = 1'b1;
      end
      6: begin
        queue_raw(header(index, 2), antenna, group, 1'b1);
        expected_errors[2] = 1'b1;
      end
      7: begin
        queue_raw(header(index, 3), antenna, group, 1'b0);
        queue_raw({random32(RANDOM_DATA), random32(RANDOM_DATA)}, antenna, group, 1'b0);
        queue_raw({random32(RANDOM_DATA), random32(RANDOM_DATA)}, antenna, other, 1'b0);
        queue_raw({random32(RANDOM_DATA), random32(RANDOM_DATA)}, antenna, group, 1'b1);
        expected_errors[3] = 1'b1;
      end
      default: ;
    endcase
    expected_discarded++;
    queue_burst(antenna, group, index, 2, DATA_RANDOM, 1'b1);
    next_index[antenna][group] += 4;
    generator_on = 1'b1;
    wait_groups_sent();
    wait_core(400);
    check_deframer();
    clear_group_errors();
    check_deframer();
  endtask

  task automatic test_bursts();
    logic [7:0] masks[ANTENNAS];
    bring_up();
    load_tables_random(0);
    masks = '{ALL_GROUPS, ALL_GROUPS, ALL_GROUPS, ALL_GROUPS & ~8'h02};
    gen_data_mode = DATA_RANDOM;
    gen_lead = 6;
    gen_max_beats = 4;
    wb_data_mode = DATA_SMALL;
    wb_valid_percent = 90;
    duc_ready_percent = 90;
    grp_gap_percent = 10;
    start_traffic(masks, 0, 0);
    wait_outputs(64);

    // a burst for a disabled group
    generator_on = 1'b0;
    wait_groups_sent();
    queue_burst(3, 1, 0, 3, DATA_RANDOM, 1'b0);
    expected_errors[1] = 1'b1;
    expected_discarded++;
    generator_on = 1'b1;
    wait_groups_sent();
    wait_core(400);
    check_deframer();
    clear_group_errors();

    if (GROUPS < MAX_GROUPS)
      bad_then_good(0, 1, 2);
    for (int kind = 1; kind <= 7; kind++)
      bad_then_good(kind, kind % ANTENNAS, (kind % ANTENNAS == 3) ? 0 : (kind * 3) % GROUPS);
    wait_outputs(slots_out + 200);

    generator_on = 1'b0;
    drain();
    check_counts();
    for (int a = 0; a < ANTENNAS; a++)
      check_group_status(a, 32'h0, 32'h00FFFF00);
    check_deframer();

    // with no slot running no credit comes back, so the long burst stops in dispatch once its
    // group has spent them all, and the bursts behind it fill the list of eight
    set_run(1'b0);
    queue_burst(0, 0, next_index[0][0], DEPTH / 2, DATA_RANDOM, 1'b0);
    for (int n = 0; n < 9; n++)
      queue_burst(0, 0, next_index[0][0] + DEPTH + 2 * n, 1, DATA_RANDOM, 1'b0);
    wait_core(10 * DEPTH + 400);
    if (grp_q.size() != 2 || s_grp_tready !== 1'b0)
      fail($sformatf("%0d group beats left and s_grp_tready %0b with the burst list full, expected 2 and 0",
                     grp_q.size(), s_grp_tready));

    // disabling the group drops the burst in dispatch, the eight in the list and the last one
    write_register(window(0) + CFG_GROUP_ENABLE, 32'(ALL_GROUPS & ~8'h01));
    expected_errors[1] = 1'b1;
    expected_discarded += 10;
    wait_groups_sent();
    wait_core(200);
    check_deframer();
  endtask

  // enables, late, out-of-sequence and missing samples
  task automatic test_groups();
    logic [7:0] masks[ANTENNAS];
    logic [31:0] data;
    int predicted;
    int top;
    int fill_to;
    bring_up();
    load_tables_random(0);
    top = GROUPS - 1;
    masks = '{ALL_GROUPS, ALL_GROUPS, ALL_GROUPS & ~8'(1 << (GROUPS - 1)), ALL_GROUPS};
    gen_data_mode = DATA_SMALL;
    gen_lead = 10;
    gen_max_beats = 4;
    wb_data_mode = DATA_SMALL;
    wb_valid_percent = 95;
    duc_ready_percent = 95;
    for (int a = 0; a < ANTENNAS; a++)
      program_antenna(a, masks[a], 2);
    write_register(ALIGN_ADDR, 32'd1);
    feed_groups(1'b1);
    gen_mask[3][1] = 1'b0;
    wait_core(600);
    wait_groups_sent();
    wb_budget = -1;
    set_run(1'b1);

    // a group with no samples underflows
    wait_outputs(80);
    wait_mid_block();
    check_group_status(3, 32'h2);
    check_group_status(0, 32'h0);
    write_register(window(3) + CFG_GROUP_STATUS, 32'h2);
    check_group_status(3, 32'h0);

    // it takes up its stream at the first sample in time
    wait_mid_block();
    next_index[3][1] = read_estimate() + 1;
    gen_mask[3][1] = 1'b1;
    wait_outputs(340);

    // late samples are dropped and return their credits
    generator_on = 1'b0;
    wait_groups_sent();
    wait_mid_block();
    for (int n = 0; n < DEPTH / 2; n++)
      queue_burst(2, 0, 0, 2, DATA_RANDOM, 1'b0);
    generator_on = 1'b1;
    wait_groups_sent();
    wait_outputs(slots_out + 20);

    // out of sequence
    generator_on = 1'b0;
    wait_groups_sent();
    queue_burst(1, top, next_index[1][top] + 6, 2, DATA_RANDOM, 1'b0);
    generator_on = 1'b1;
    wait_groups_sent();
    wait_outputs(slots_out + 100);
    wait_mid_block();
    check_group_status(0, 32'h0);
    check_group_status(1, 32'(1) << (16 + top));
    check_group_status(2, 32'h100);
    check_group_status(3, 32'h0);
    write_register(window(BROADCAST) + CFG_GROUP_STATUS, 32'h00FFFFFF);
    for (int a = 0; a < ANTENNAS; a++)
      write_register(window(a) + CFG_GROUP_STATUS, 32'h00FFFFFF);
    for (int a = 0; a < ANTENNAS; a++)
      check_group_status(a, 32'h0);

    // each group in turn gets a late and the next one an out-of-sequence sample, so every flag
    // is seen alone
    for (int round = 0; round < GROUPS; round++) begin
      logic [7:0] late_groups[ANTENNAS];
      logic [7:0] ahead_groups[ANTENNAS];
      generator_on = 1'b0;
      wait_groups_sent();
      wait_mid_block();
      for (int a = 0; a < ANTENNAS; a++) begin
        int late_group;
        int ahead_group;
        late_group = (round + a) % GROUPS;
        ahead_group = (round + a + 1) % GROUPS;
        late_groups[a] = reg_enable[a] & 8'(1 << late_group);
        ahead_groups[a] = reg_enable[a] & 8'(1 << ahead_group);
        if (late_groups[a] != 0)
          queue_burst(a, late_group, 0, 1, DATA_RANDOM, 1'b0);
        if (ahead_groups[a] != 0)
          queue_burst(a, ahead_group, next_index[a][ahead_group] + 6, 1, DATA_RANDOM, 1'b0);
      end
      generator_on = 1'b1;
      wait_groups_sent();
      wait_core(200);
      for (int a = 0; a < ANTENNAS; a++) begin
        check_group_status(a, (32'(ahead_groups[a]) << 16) | (32'(late_groups[a]) << 8));
        write_register(window(a) + CFG_GROUP_STATUS, 32'h00FFFFFF);
      end
    end

    // a group enabled while slots run starts at the next block
    wait_mid_block();
    predicted = read_estimate() + 1;
    write_register(window(2) + CFG_GROUP_ENABLE, 32'(ALL_GROUPS));
    next_index[2][top] = predicted;
    gen_mask[2][top] = 1'b1;
    while (slots_accepted < predicted * PHASES + 12)
      @(posedge clk);
    expect_register(window(2) + CFG_START_INDEX + 16'(4 * top), 32'(predicted), "START_INDEX after a late enable");
    wait_collapse();

    // disabled while its burst waits for credits, the bursts behind it go on
    generator_on = 1'b0;
    wait_groups_sent();
    wait_mid_block();
    fill_to = read_estimate() + 1 + DEPTH;
    while (next_index[0][0] < fill_to) begin
      int beats;
      beats = (fill_to - next_index[0][0]) / 2;
      if (beats > DEPTH / 2)
        beats = DEPTH / 2;
      if (beats < 1)
        break;
      queue_burst(0, 0, next_index[0][0], beats, DATA_SMALL, 1'b1);
      next_index[0][0] += 2 * beats;
    end
    // the interface bounds dispatch at one sample a cycle only from above, so the fill is given
    // time for a slow partition, and the burst behind it is too long to get its credits meanwhile
    queue_burst(0, 0, next_index[0][0], DEPTH / 2, DATA_SMALL, 1'b0);
    for (int a = 1; a < ANTENNAS; a++) begin
      queue_burst(a, 1, next_index[a][1], 2, DATA_SMALL, 1'b1);
      next_index[a][1] += 4;
    end
    while (grp_q.size() > 6)
      @(posedge clk);
    wait_core(300 + 8 * DEPTH);
    wait_mid_block();
    write_register(window(0) + CFG_GROUP_ENABLE, 32'(ALL_GROUPS & ~8'h01));
    expected_errors[1] = 1'b1;
    expected_discarded++;
    wait_groups_sent();
    generator_on = 1'b1;
    wait_collapse();
    wait_outputs(slots_out + 60);
    check_deframer();
    clear_group_errors();

    // enabled again, from the next block on
    wait_mid_block();
    predicted = read_estimate() + 1;
    write_register(window(0) + CFG_GROUP_ENABLE, 32'(ALL_GROUPS));
    next_index[0][0] = predicted;
    gen_mask[0][0] = 1'b1;
    while (slots_accepted < predicted * PHASES + 12)
      @(posedge clk);
    expect_register(window(0) + CFG_START_INDEX, 32'(predicted), "START_INDEX after a re-enable");
    wait_outputs(slots_out + 200);

    // disabled while its samples are written, the other group of the same buffer words keeps its data
    for (int a = 0; a < ANTENNAS; a++) begin
      if (reg_enable[a][1:0] != 2'b11)
        continue;
      generator_on = 1'b0;
      wait_groups_sent();
      wait_core(300);
      wait_mid_block();
      queue_burst(a, 1, next_index[a][1], 16, DATA_RANDOM, 1'b1);
      next_index[a][1] += 32;
      queue_burst(a, 0, next_index[a][0], 16, DATA_RANDOM, 1'b0);
      wait_groups_sent();
      // group 1 takes about 256 cycles to reach its partition, and the offset moves the disable
      // across the eight cycles of a buffer write, so that some antennas see it between the
      // read and the write of a word
      wait_core(8 * 32 + 64 + 3 * a);
      write_register(window(a) + CFG_GROUP_ENABLE, 32'(reg_enable[a] & ~8'h01));
      expected_errors[1] = 1'b1;
      expected_discarded++;
      wait_groups_sent();
      generator_on = 1'b1;
    end
    wait_outputs(slots_out + 24 * PHASES);

    generator_on = 1'b0;
    drain();
    check_counts();
    for (int a = 0; a < ANTENNAS; a++)
      check_group_status(a, 32'h0);
    check_deframer();
  endtask

  // settings back after a register reset, from the next block on
  task automatic restart_after_register_reset(input logic [7:0] masks[ANTENNAS], input int delay, input int align);
    int predicted;
    wait_groups_sent();
    predicted = read_estimate() + 1;
    if (!group_path_started)
      predicted = 0;
    for (int a = 0; a < ANTENNAS; a++)
      for (int g = 0; g < GROUPS; g++)
        next_index[a][g] = predicted;
    for (int a = 0; a < ANTENNAS; a++)
      program_antenna(a, masks[a], delay);
    write_register(ALIGN_ADDR, 32'(align));
    feed_groups(1'b1);
    wait_core(300);
    wait_groups_sent();
    set_run(1'b1);
  endtask

  task automatic test_resets();
    logic [7:0] masks[ANTENNAS];
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    logic [63:0] tap_data;

    bring_up();
    load_tables_random(0);
    for (int a = 0; a < ANTENNAS; a++)
      masks[a] = ALL_GROUPS;
    gen_data_mode = DATA_SMALL;
    gen_lead = 8;
    gen_max_beats = 4;
    wb_data_mode = DATA_SMALL;
    wb_valid_percent = 90;
    duc_ready_percent = 85;
    grp_gap_percent = 10;
    start_traffic(masks, 3, 2);
    tap_idle(3);
    wait_outputs(150);

    // core reset alone, then a core access in the first register cycle after it
    fork
      pulse_core_reset(16);
    join
    @(posedge axil_clk);
    axil_read(window(1) + CFG_READ_INDEX, data, response, completed);
    if (!completed || (response !== OKAY && response !== SLVERR))
      fail("core access right after a core reset did not complete");
    wait_core_ready();
    check_settings();
    wait_outputs(200);

    // register reset alone, with a core access in flight
    wait_mid_block();
    fork
      axil_read(window(2) + CFG_READ_INDEX, data, response, completed);
      begin
        repeat (3) @(posedge axil_clk);
        pulse_register_reset(8);
      end
    join
    axil_read(window(0) + CFG_GROUP_ENABLE, data, response, completed);
    if (!completed || response !== OKAY || data !== 32'h0)
      fail($sformatf("first access after a register reset: completed %0d response %0d data 0x%08h", completed, response, data));
    check_settings();
    restart_after_register_reset(masks, 3, 2);
    wait_outputs(slots_out + 200);

    // test reset alone, during a shift, and a TAP access right after it
    tap_checks = 1'b0;
    fork
      tap_shift_dr(32, 64'h0, tap_data);
      begin
        #(40.0 * 11);
        pulse_test_reset(1);
      end
    join
    // the rest of the interrupted scan moved the TAP on from Test-Logic-Reset, so resynchronize
    tap_reset();
    tap_checks = 1'b1;
    tap_idle(3);
    check_idcode("right after a test reset");
    wait_outputs(slots_out + 40);

    // all three at their minimum lengths together
    wait_mid_block();
    fork
      pulse_core_reset(16);
      pulse_register_reset(8);
      pulse_test_reset(1);
    join
    tap_idle(3);
    check_idcode("after all resets");
    wait_core_ready();
    check_settings();
    restart_after_register_reset(masks, 3, 2);
    wait_outputs(200);

    // from random points of the traffic
    for (int n = 0; n < 6; n++) begin
      int kind;
      wait_core(random_range(RANDOM_MAIN, 0, 400));
      kind = random_range(RANDOM_MAIN, 0, 2);
      if (kind != 0)
        wait_mid_block();
      fork
        if (kind != 1)
          pulse_core_reset(random_range(RANDOM_MAIN, 16, 30));
        if (kind != 0)
          pulse_register_reset(random_range(RANDOM_MAIN, 8, 14));
      join
      wait_core_ready();
      check_settings();
      if (kind != 0)
        restart_after_register_reset(masks, random_range(RANDOM_MAIN, 0, 6), random_range(RANDOM_MAIN, 0, 6));
      wait_outputs(slots_out + 120);
    end

    generator_on = 1'b0;
    drain();
    check_counts();

    // the core reset at every cycle of a register access to the core
    set_run(1'b0);
    for (int offset = 0; offset < 48; offset++) begin
      logic [15:0] address;
      logic [31:0] value;
      address = window(1) + CFG_SINCOS + 16'(4 * offset);
      value = random32(RANDOM_DATA);
      if (offset % 3 == 2) begin
        fork
          write_register(window(1) + CFG_WB_DELAY, 32'(offset));
          begin
            wait_core(offset);
            pulse_core_reset(16);
          end
        join
      end else begin
        fork
          axil_write(address, value, response, completed);
          begin
            wait_core(offset);
            pulse_core_reset(16);
          end
        join
        if (!completed || (response !== OKAY && response !== SLVERR))
          fail($sformatf("table write with a core reset %0d cycles in did not end", offset));
      end
      wait_core_ready();
      if (offset % 3 == 2) begin
        expect_register(window(1) + CFG_WB_DELAY, 32'(offset), "setting written across a core reset");
      end else begin
        // a write whose acknowledgement the core reset cut may answer SLVERR after taking effect
        read_register(address, data);
        if (data !== sincos_mirror[1][offset] && !(response === SLVERR && data === value))
          fail($sformatf("table entry 0x%08h after a core reset, neither the old nor the new value", data));
        sincos_mirror[1][offset] = data;
        write_sincos(1, offset, data);
      end
    end

    // the register reset at every cycle of a register access to the core
    for (int offset = 0; offset < 20; offset++) begin
      logic [15:0] address;
      logic [31:0] value;
      address = window(2) + CFG_SINCOS + 16'(4 * (100 + offset));
      value = random32(RANDOM_DATA);
      fork
        axil_write(address, value, response, completed);
        begin
          repeat (offset) @(posedge axil_clk);
          pulse_register_reset(8);
        end
      join
      read_register(address, data);
      if (completed && response === OKAY && data !== value)
        fail($sformatf("table write answered before a register reset reads back 0x%08h", data));
      if (data !== value && data !== sincos_mirror[2][100 + offset])
        fail($sformatf("table entry 0x%08h after a register reset, neither the old nor the new value", data));
      sincos_mirror[2][100 + offset] = data;
      write_sincos(2, 100 + offset, data);
    end
    check_settings();

    // the test reset at every cycle of a TAP data scan
    for (int offset = 0; offset < 36; offset++) begin
      tap_checks = 1'b0;
      fork
        tap_shift_dr(32, 64'h0, tap_data);
        begin
          @(posedge tck);
          #(40.0 * offset + 7.0);
          pulse_test_reset(1);
        end
      join
      tap_reset();
      tap_checks = 1'b1;
      tap_idle(3);
      check_idcode($sformatf("after a test reset %0d cycles into a scan", offset));
    end

    // traffic once more after all of it
    restart_after_register_reset(masks, 5, 1);
    wb_budget = -1;
    resume_wideband();
    wait_outputs(slots_out + 260);
    generator_on = 1'b0;
    drain();
    check_counts();
  endtask

  // TAP, IDCODE, BYPASS and memory BIST
  task automatic test_bist();
    logic [7:0] masks[ANTENNAS];
    logic [25:0] fail_bits;
    logic [3:0] captured;
    logic [63:0] tap_data;
    int bist_cycles;
    int predicted;

    bring_up();
    tap_idle(3);
    check_idcode("after the test reset");
    check_bypass(IR_BYPASS);
    check_bypass(4'b0101);
    tap_reset();
    check_idcode("after Test-Logic-Reset by TMS");
    check_bypass(4'b0000);
    tap_load_ir(IR_IDCODE);
    check_idcode("with the IDCODE instruction");
    tap_shift_dr_paused(32, 13, 64'h0, tap_data);
    if (tap_data[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE read through Pause-DR reads 0x%08h", tap_data[31:0]));

    // traffic before the run
    load_tables_random(0);
    for (int a = 0; a < ANTENNAS; a++)
      masks[a] = ALL_GROUPS;
    gen_data_mode = DATA_SMALL;
    gen_lead = 6;
    gen_max_beats = 4;
    wb_data_mode = DATA_SMALL;
    wb_valid_percent = 95;
    duc_ready_percent = 90;
    start_traffic(masks, 4, 3);
    wait_outputs(150);
    generator_on = 1'b0;
    wait_mid_block();
    set_run(1'b0);
    drain();
    write_register(window(BROADCAST) + CFG_GROUP_ENABLE, 32'h0);
    check_bist_status(3'b001);

    fork
      run_bist(fail_bits);
      time_bist(bist_cycles);
    join
    if (fail_bits !== '0)
      fail($sformatf("BIST fail bits 0x%07h", fail_bits));
    check_bist_status(3'b101);
    // March C- makes ten accesses to each of 256 addresses, one a cycle
    $display("BIST run of %0d core cycles from busy to done", bist_cycles);
    if (bist_cycles >= 0 && (bist_cycles < 2340 || bist_cycles > 2860))
      fail($sformatf("BIST run took %0d core cycles, the interface states about 2,600", bist_cycles));
    run_bist(fail_bits, 1'b1);
    if (fail_bits !== '0)
      fail($sformatf("BIST with a test reset during the run: fail bits 0x%07h", fail_bits));

    // the core reset that the interface asks for after a run, which also clears done
    pulse_core_reset(16);
    wait_core_ready();
    check_bist_status(3'b001);

    // the run leaves solid backgrounds in place of the random tables
    for (int a = 0; a < ANTENNAS; a++) begin
      logic [31:0] data;
      for (int w = 0; w < 128; w += 21) begin
        for (int half = 0; half < 2; half++) begin
          read_register(window(a) + CFG_COEF + 16'(8 * w + 4 * half), data);
          if (data !== 32'h0 && data !== 32'hFFFFFFFF)
            fail($sformatf("antenna %0d coefficient word %0d reads 0x%08h after BIST", a, w, data));
        end
      end
      for (int i = 5; i < 256; i += 50) begin
        read_register(window(a) + CFG_SINCOS + 16'(4 * i), data);
        if (data !== 32'h0 && data !== 32'hFFFFFFFF)
          fail($sformatf("antenna %0d sine/cosine entry %0d reads 0x%08h after BIST", a, i, data));
      end
    end

    // tables written again, the data path works
    load_tables_random(2);
    predicted = group_path_started ? read_estimate() + 1 : 0;
    for (int a = 0; a < ANTENNAS; a++)
      for (int g = 0; g < GROUPS; g++)
        next_index[a][g] = predicted;
    for (int a = 0; a < ANTENNAS; a++)
      program_antenna(a, masks[a], 6);
    write_register(ALIGN_ADDR, 32'd5);
    feed_groups(1'b1);
    wait_core(300);
    wait_groups_sent();
    // the start-up sequence lets the deframer dispatch the preload before RUN is set
    wait_core(10000);
    resume_wideband();
    set_run(1'b1);
    while (slots_accepted < predicted * PHASES + 12)
      @(posedge clk);
    for (int g = 0; g < GROUPS; g++)
      expect_register(window(3) + CFG_START_INDEX + 16'(4 * g), 32'(predicted), "START_INDEX after BIST");
    wait_outputs(slots_out + 250);
    generator_on = 1'b0;
    drain();
    check_counts();
    for (int a = 0; a < ANTENNAS; a++)
      check_group_status(a, 32'h0);
  endtask

  // read faults planted in the SRAM models, one at a time, then a clean run
  task automatic test_bist_fault();
    int sites[8];
    int addresses[8];
    int bit_indexes[8];
    logic [25:0] fail_bits;
    logic [63:0] tap_data;

    // staging and alignment buffers, then each kind of partition SRAM
    sites = '{24, 25, 13, 14, 3, 10, 23, 6};
    addresses = '{255, 0, 128, 37, 127, 64, 200, 255};
    bit_indexes = '{127, 0, 63, 31, 40, 16, 5, 0};

    bring_up();
    tap_idle(3);
    check_idcode("after the test reset");

    for (int i = 0; i < 8; i++) begin
      rbf_sram_fault::faulty_sram = sites[i];
      rbf_sram_fault::fault_address = addresses[i];
      rbf_sram_fault::fault_bit = bit_indexes[i];
      run_bist(fail_bits);
      $display("BIST with a read fault in SRAM %0d: fail bits 0x%07h", sites[i], fail_bits);
      if (fail_bits !== 26'(1) << sites[i])
        fail($sformatf("BIST with bit %0d of word %0d of SRAM %0d reading wrong: fail bits 0x%07h",
                       bit_indexes[i], addresses[i], sites[i], fail_bits));
      check_bist_status(3'b101);
      rbf_sram_fault::faulty_sram = -1;

      // the core reset clears done and the fail bits
      pulse_core_reset(16);
      wait_core_ready();
      check_bist_status(3'b001);
      tap_shift_dr(28, 64'h0, tap_data);
      if (tap_data[27:0] !== 28'h0)
        fail($sformatf("BIST capture after the core reset reads 0x%07h", tap_data[27:0]));
    end

    run_bist(fail_bits);
    if (fail_bits !== '0)
      fail($sformatf("BIST with every SRAM good: fail bits 0x%07h", fail_bits));
    check_bist_status(3'b101);
  endtask

  // ALIGN_DELAY written while slots run, landing at every cycle of two slots
  task automatic wait_acceptance(input bit axil_phase);
    int seen;
    do begin
      seen = slots_accepted;
      while (slots_accepted == seen)
        @(posedge clk);
    end while (axil_clk !== axil_phase);
  endtask

  function automatic logic [127:0] aligned_beat(int m, int delay);
    if (m < delay || !wideband_record.exists(m - delay))
      return '0;
    return wideband_record[m - delay];
  endfunction

  // beats before slot s keep the old delay, the next ones are zero until the line has refilled
  function automatic bit align_order(int s, int first, int last, int old_delay, int new_delay);
    for (int m = first; m <= last; m++) begin
      logic [127:0] expected;
      if (m < s)
        expected = aligned_beat(m, old_delay);
      else if (m < s + new_delay)
        expected = '0;
      else
        expected = aligned_beat(m, new_delay);
      if (!beat_record.exists(m) || beat_record[m] !== expected)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string align_text(int m, int old_delay, int new_delay);
    if (!beat_record.exists(m))
      return "none";
    if (beat_record[m] === '0)
      return "0";
    if (beat_record[m] === aligned_beat(m, old_delay))
      return $sformatf("w[%0d]", m - old_delay);
    if (beat_record[m] === aligned_beat(m, new_delay))
      return $sformatf("w[%0d]", m - new_delay);
    return "other";
  endfunction

  // With no group and WB_DELAY at 0, out[m] is the wideband beat w[m] itself.
  task automatic test_align_write();
    bring_up();
    for (int a = 0; a < ANTENNAS; a++)
      program_antenna(a, 8'h00, 0);
    write_register(ALIGN_ADDR, 32'd4);
    record_beats = 1'b1;
    wb_budget = -1;
    resume_wideband();
    set_run(1'b1);
    wait_outputs(40);

    // A write reaches the core only at every other clk cycle, and slots are nine cycles apart, so
    // each offset is taken from acceptances at both phases of axil_clk.
    for (int phase = 0; phase < 2; phase++)
      for (int offset = 0; offset < 18; offset++)
        for (int step = 0; step < 2; step++) begin
          int old_delay;
          int new_delay;
          int accepted;
          int first;
          int last;
          bit found;
          old_delay = (step == 0) ? 4 : 2;
          new_delay = (step == 0) ? 2 : 4;
          wait_acceptance(phase);
          accepted = slots_accepted - 1;
          wait_core(offset);
          first = slots_accepted - 1;
          write_register(ALIGN_ADDR, 32'(new_delay));
          last = slots_accepted + 1;
          wait_outputs(last + new_delay + 8);
          wait_collapse();

          found = 1'b0;
          for (int s = first; s <= last && !found; s++)
            found = align_order(s, first - 3, last + new_delay + 4, old_delay, new_delay);
          if (!found) begin
            string seen;
            seen = "";
            for (int m = first - 1; m <= last + new_delay + 1; m++)
              seen = {seen, $sformatf(" %0d:%s", m, align_text(m, old_delay, new_delay))};
            fail($sformatf("ALIGN_DELAY %0d to %0d written %0d cycles after wideband beat %0d: output beats%s, expected w[m - %0d], then %0d zero beats, then w[m - %0d]",
                           old_delay, new_delay, offset, accepted, seen, old_delay, new_delay, new_delay));
          end
        end

    drain();
    check_counts();
  endtask

  // register reset that withdraws an offered access, with the handshakes and responses it saw
  bit withdraw_watch;
  bit withdraw_taken;
  bit withdraw_answered;

  always @(posedge axil_clk) begin : withdrawn_access_watch
    if (withdraw_watch) begin
      if ((s_axil_awvalid && s_axil_awready === 1'b1) || (s_axil_wvalid && s_axil_wready === 1'b1)
          || (s_axil_arvalid && s_axil_arready === 1'b1))
        withdraw_taken = 1'b1;
      if (s_axil_bvalid === 1'b1 || s_axil_rvalid === 1'b1)
        withdraw_answered = 1'b1;
    end
  end

  // The address leads the data by address_lead cycles (the data leads if negative). The access is
  // then offered whole for `edges` rising edges and withdrawn as the register reset asserts.
  task automatic withdraw_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 input int address_lead, input int edges, input bit response_held = 1'b0);
    withdraw_taken = 1'b0;
    withdraw_answered = 1'b0;
    withdraw_watch = 1'b1;
    @(negedge axil_clk);
    if (write) begin
      s_axil_awaddr = address;
      s_axil_wdata = data;
      s_axil_wstrb = 4'hF;
      s_axil_bready = !response_held;
      s_axil_awvalid = address_lead >= 0;
      s_axil_wvalid = address_lead <= 0;
      repeat ((address_lead < 0) ? -address_lead : address_lead)
        @(negedge axil_clk);
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
    end else begin
      s_axil_araddr = address;
      s_axil_rready = 1'b1;
      s_axil_arvalid = 1'b1;
    end
    repeat (edges)
      @(negedge axil_clk);
    axil_rst_n = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    repeat (8)
      @(negedge axil_clk);
    axil_rst_n = 1'b1;
    repeat (20)
      @(negedge axil_clk);
    withdraw_watch = 1'b0;
  endtask

  // a write whose response the master then holds back with bready low
  task automatic write_response_held(input logic [15:0] address, input logic [31:0] data);
    @(negedge axil_clk);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b0;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do
      @(posedge axil_clk);
    while (s_axil_awready !== 1'b1);
    @(negedge axil_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    do
      @(posedge axil_clk);
    while (s_axil_bvalid !== 1'b1);
  endtask

  task automatic test_withdrawn_access();
    int leads[3];
    int count;
    int untaken_writes;
    int untaken_reads;
    logic [31:0] data;
    bring_up();
    for (int i = 0; i < 32; i++)
      write_sincos(1, 64 + i, random32(RANDOM_DATA));

    // writes, each 0 to 3 cycles after the response to a core read
    leads = '{0, 2, -2};
    count = 0;
    untaken_writes = 0;
    foreach (leads[l])
      for (int gap = 0; gap < 4; gap++)
        for (int edges = 1; edges <= 3; edges++) begin
          int entry;
          logic [15:0] address;
          logic [31:0] old_value;
          logic [31:0] new_value;
          entry = 64 + count % 32;
          count++;
          address = window(1) + CFG_SINCOS + 16'(4 * entry);
          old_value = sincos_mirror[1][entry];
          new_value = ~old_value;
          read_register(window(1) + CFG_SINCOS + 16'(4 * (entry + 100)), data);
          repeat (gap)
            @(posedge axil_clk);
          withdraw_access(1'b1, address, new_value, leads[l], edges);
          read_register(address, data);
          if (!withdraw_taken) begin
            untaken_writes++;
            if (data !== old_value)
              fail($sformatf("SINCOS write withdrawn by a register reset before any handshake (address lead %0d, gap %0d, %0d edges offered): entry reads 0x%08h, expected the old 0x%08h",
                             leads[l], gap, edges, data, old_value));
            if (withdraw_answered)
              fail($sformatf("SINCOS write withdrawn by a register reset before any handshake (address lead %0d, gap %0d, %0d edges offered) got bvalid",
                             leads[l], gap, edges));
          end else if (data !== old_value && data !== new_value) begin
            fail($sformatf("SINCOS write cut by a register reset: entry reads 0x%08h, neither 0x%08h nor 0x%08h",
                           data, old_value, new_value));
          end
          if (data !== old_value)
            write_sincos(1, entry, data);
        end

    // offered while the slave holds the last write's response, so it is never taken
    for (int edges = 1; edges <= 4; edges++) begin
      int entry;
      logic [15:0] address;
      logic [15:0] held_address;
      logic [31:0] held_value;
      logic [31:0] old_value;
      entry = 64 + count % 32;
      count++;
      address = window(1) + CFG_SINCOS + 16'(4 * entry);
      held_address = window(1) + CFG_SINCOS + 16'(4 * (entry + 64));
      held_value = random32(RANDOM_DATA);
      old_value = sincos_mirror[1][entry];
      write_response_held(held_address, held_value);
      withdraw_access(1'b1, address, ~old_value, 0, edges, 1'b1);
      read_register(address, data);
      if (withdraw_taken)
        fail($sformatf("SINCOS write taken while the last write's response was held (%0d edges offered)", edges));
      else
        untaken_writes++;
      if (data !== old_value)
        fail($sformatf("SINCOS write withdrawn by a register reset while the last response was held (%0d edges offered): entry reads 0x%08h, expected the old 0x%08h",
                       edges, data, old_value));
      expect_register(held_address, held_value, "written before a register reset dropped its response");
      write_sincos(1, entry + 64, held_value);
      if (data !== old_value)
        write_sincos(1, entry, data);
    end

    // reads of a setting answered at once and of a table entry forwarded to the core
    untaken_reads = 0;
    for (int target = 0; target < 2; target++)
      for (int gap = 0; gap < 4; gap++)
        for (int edges = 1; edges <= 3; edges++) begin
          logic [15:0] address;
          address = (target == 0) ? ID_ADDR : window(1) + CFG_SINCOS + 16'(4 * (64 + gap));
          read_register(window(1) + CFG_SINCOS + 16'(4 * (200 + edges)), data);
          repeat (gap)
            @(posedge axil_clk);
          withdraw_access(1'b0, address, 32'h0, 0, edges);
          if (!withdraw_taken) begin
            untaken_reads++;
            if (withdraw_answered)
              fail($sformatf("read of 0x%04h withdrawn by a register reset before any handshake (gap %0d, %0d edges offered) got rvalid",
                             address, gap, edges));
          end
          expect_register(ID_ADDR, ID_VALUE, "after a withdrawn read");
        end

    $display("withdrawn accesses with no handshake: %0d writes, %0d reads", untaken_writes, untaken_reads);
    if (untaken_writes < 16 || untaken_reads < 8)
      fail($sformatf("only %0d writes and %0d reads were withdrawn before a handshake, expected 16 and 8 or more",
                     untaken_writes, untaken_reads));
    check_tables();
  endtask

  // every tap 32767 and every group sample (-32768, -32768), so each group's yQ is 2^31 with
  // cosine and sine at -32768, and about -2^31 with both at 32767
  task automatic test_full_scale();
    logic [7:0] masks[ANTENNAS];
    int counts[ANTENNAS];
    logic [31:0] sincos_words[2];
    logic [31:0] lanes[2];
    bring_up();
    for (int w = 0; w < 128; w++)
      write_coef(BROADCAST, w, 64'h7FFF7FFF7FFF7FFF);
    counts = '{1, 2, GROUPS - 1, GROUPS};
    for (int a = 0; a < ANTENNAS; a++)
      masks[a] = 8'((1 << counts[a]) - 1);
    sincos_words = '{32'h80008000, 32'h7FFF7FFF};
    lanes = '{32'h7FFF0000, 32'h80000000};
    gen_data_mode = DATA_MINIMUM;
    wb_data_mode = DATA_ZERO;

    for (int pass = 0; pass < 2; pass++) begin
      if (pass > 0) begin
        set_run(1'b0);
        generator_on = 1'b0;
        drain();
        pulse_core_reset(16);
        wait_core_ready();
      end
      for (int i = 0; i < 256; i++)
        write_sincos(BROADCAST, i, sincos_words[pass]);
      record_beats = 1'b1;
      start_traffic(masks, 0, 0);
      wait_outputs(3 * PHASES + 8);

      for (int a = 0; a < ANTENNAS; a++)
        for (int m = 0; m < slots_out; m++)
          if (beat_record[m][32 * a +: 32] !== lanes[pass]) begin
            fail($sformatf("full scale, cosine and sine %0d, antenna %0d with %0d groups: beat %0d is (%0d,%0d), expected (%0d,%0d)",
                           signed'(sincos_words[pass][15:0]), a, counts[a], m,
                           signed'(beat_record[m][32 * a +: 16]), signed'(beat_record[m][32 * a + 16 +: 16]),
                           signed'(lanes[pass][15:0]), signed'(lanes[pass][31:16])));
            break;
          end
    end

    generator_on = 1'b0;
    drain();
    check_counts();
    for (int a = 0; a < ANTENNAS; a++)
      check_group_status(a, 32'h0);
  endtask

  // Group 2 of antenna 2 starts with two samples and then underflows at its third load. The
  // disable is swept cycle by cycle across the slots before that load, and the slot at which the
  // group left the output must agree with its underflow bit.
  localparam int DISABLE_EARLY = 9;
  localparam int DISABLE_SPAN = 99;

  task automatic test_disable_load();
    logic [7:0] masks[ANTENNAS];
    int landed_min;
    int landed_max;
    int next_block;
    bring_up();
    load_tables_random(0);

    // Bursts are dispatched in arrival order, so the other antennas feed two groups each, and the
    // samples of a restart reach the partition well before their load at any group count.
    masks = '{8'h03, 8'h03, ALL_GROUPS & ~8'h04, 8'h03};
    gen_data_mode = DATA_SMALL;
    gen_max_beats = 2;
    wb_data_mode = DATA_SMALL;
    start_traffic(masks, 0, 0);
    wait_outputs(40);

    landed_min = 1 << 30;
    landed_max = -(1 << 30);
    for (int offset = 0; offset < DISABLE_SPAN; offset++) begin
      int start;
      int load;
      int landed;
      logic [31:0] status;
      bit underflow;

      wait_mid_block();
      start = read_estimate() + 1;
      load = PHASES * (start + 2);
      write_register(window(2) + CFG_GROUP_ENABLE, 32'(ALL_GROUPS));
      next_index[2][2] = start;
      gen_limit[2][2] = start + 2;
      gen_mask[2][2] = 1'b1;

      while (slots_accepted < load - DISABLE_EARLY)
        @(posedge clk);
      wait_core(offset);
      write_register(window(2) + CFG_GROUP_ENABLE, 32'(ALL_GROUPS & ~8'h04));
      wait_collapse();
      while (hypotheses[0].slot <= load + 1)
        @(posedge clk);

      landed = hypotheses[0].changed_slot - load;
      underflow = hypotheses[0].underflow[2][2];
      read_register(window(2) + CFG_GROUP_STATUS, status);
      $display("disable %0d cycles after wideband beat %0d: group 2 left the output %0d slots from its load, underflow bit %0b, model %0b",
               offset, load - DISABLE_EARLY - 1, landed, status[2], underflow);
      if (status[2] !== underflow)
        fail($sformatf("GROUP_ENABLE disable %0d cycles after wideband beat %0d: group 2 of antenna 2 left the output at slot %0d, %0d from its load at slot %0d, and its underflow bit reads %0b, expected %0b",
                       offset, load - DISABLE_EARLY - 1, load + landed, landed, load, status[2], underflow));
      if (landed < landed_min)
        landed_min = landed;
      if (landed > landed_max)
        landed_max = landed;
      if (status[7:0] !== 8'h0)
        write_register(window(2) + CFG_GROUP_STATUS, 32'hFF);
      foreach (hypotheses[i])
        hypotheses[i].underflow[2] = '0;
    end

    $display("group 2 disabled from %0d to %0d slots around its load", landed_min, landed_max);
    if (landed_min > -5 || landed_max < 1)
      fail($sformatf("the disable landed from %0d to %0d slots around the load, expected -5 to 1 or wider", landed_min, landed_max));

    // group 2 of the other antennas enabled with no samples, so every antenna's underflow bit is seen
    wait_mid_block();
    next_block = PHASES * (slots_accepted / PHASES + 1);
    for (int a = 0; a < ANTENNAS; a++)
      if (a != 2)
        write_register(window(a) + CFG_GROUP_ENABLE, 32'(masks[a] | 8'h04));
    while (hypotheses[0].slot <= next_block + 1)
      @(posedge clk);
    for (int a = 0; a < ANTENNAS; a++)
      if (a != 2 && hypotheses[0].underflow[a] == '0)
        fail($sformatf("the model shows no underflow on antenna %0d", a));

    generator_on = 1'b0;
    drain();
    check_counts();
    for (int a = 0; a < ANTENNAS; a++)
      check_group_status(a, 32'(hypotheses[0].underflow[a]));
    check_deframer();
  endtask

  // A BIST run with a faulty SRAM is read, and a core reset then clears it while the TAP captures
  // the BIST register again. The reset falls from 8 ns after the capture edge to 111 ns before it.
  task automatic test_bist_capture();
    int sites[2];
    logic [25:0] fail_bits;
    logic [25:0] run_bits;
    logic [63:0] tap_data;
    int done_captures;
    int clear_captures;
    sites = '{3, 25};
    bring_up();
    tap_idle(3);
    check_idcode("after the test reset");

    done_captures = 0;
    clear_captures = 0;
    for (int step = 0; step < 30; step++) begin
      real lead_ns;
      rbf_sram_fault::faulty_sram = sites[step % 2];
      rbf_sram_fault::fault_address = 17 + step;
      rbf_sram_fault::fault_bit = step;
      run_bits = 26'(1) << sites[step % 2];
      run_bist(fail_bits);
      rbf_sram_fault::faulty_sram = -1;
      if (fail_bits !== run_bits)
        fail($sformatf("BIST with SRAM %0d reading wrong: fail bits 0x%07h", sites[step % 2], fail_bits));

      // the capture is at the third rising tck edge of the scan
      lead_ns = -8.0 + 4.1 * step;
      @(posedge tck);
      fork
        tap_shift_dr(28, 64'h0, tap_data);
        begin
          #(120.0 - lead_ns);
          pulse_core_reset(16);
        end
      join
      if (tap_data[1] === 1'b1) begin
        done_captures++;
        if (tap_data[27:2] !== run_bits)
          fail($sformatf("BIST capture with the core reset falling %0.1f ns before it shows done with fail bits 0x%07h, the run's are 0x%07h",
                         lead_ns, tap_data[27:2], run_bits));
      end else begin
        clear_captures++;
      end
      wait_core_ready();
    end

    $display("BIST captures across the core reset: %0d with done, %0d cleared", done_captures, clear_captures);
    if (done_captures == 0 || clear_captures == 0)
      fail($sformatf("the core reset never fell between done and its clearing in a capture (%0d with done, %0d cleared)",
                     done_captures, clear_captures));
    check_bist_status(3'b001);
  endtask

  task automatic wait_bist_end();
    logic [31:0] status;
    bit busy_seen;
    longint deadline;
    busy_seen = 1'b0;
    deadline = cycle + 20000;
    while (cycle < deadline) begin
      read_register(STATUS_ADDR, status);
      if (status[1] === 1'b1)
        busy_seen = 1'b1;
      if (busy_seen && status[2:1] === 2'b10)
        return;
    end
    fail("STATUS never showed the BIST run end while tck was held");
  endtask

  // A scan of the BIST register from Update-DR or Run-Test/Idle through Select-DR-Scan, left in
  // Update-DR. tck is held low before edge hold_edge (1 or 2, counted from the edge that leaves
  // Update-DR) until STATUS shows the run ended and hold_cycles more core cycles have passed.
  task automatic bist_scan(input logic [27:0] data_in, input int hold_edge, input int hold_cycles,
                           output logic [27:0] data_out);
    bit tdo;
    tap_step(1'b1, 1'b0, tdo);
    for (int index = 1; index <= 2; index++) begin
      if (index == hold_edge) begin
        tck_hold = 1'b1;
        @(negedge tck);
        tap_tms = 1'b0;
        tap_tdi = 1'b0;
        wait_bist_end();
        wait_core(hold_cycles);
        tck_hold = 1'b0;
        @(posedge tck);
      end else begin
        tap_step(1'b0, 1'b0, tdo);
      end
    end

    tap_shifting = 1'b1;
    for (int i = 0; i < 28; i++) begin
      tap_step(i == 27, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_shifting = 1'b0;
    tap_step(1'b1, 1'b0, tdo);
  endtask

  // BIST runs started and read back to back from Update-DR, each with fail bits unlike the run
  // before, while tck stops after the start until the run has ended in the core.
  task automatic test_bist_slow_tck();
    int sites[4];
    int holds[8];
    logic [25:0] fail_bits;
    logic [25:0] last_bits;
    logic [25:0] run_bits;
    logic [27:0] captured;
    sites = '{3, 25, 14, 22};
    holds = '{0, 700, 9, 2000, 33, 150, 1, 400};
    bring_up();
    tap_idle(3);
    check_idcode("after the test reset");

    rbf_sram_fault::faulty_sram = -1;
    run_bist(fail_bits);
    if (fail_bits !== '0)
      fail($sformatf("BIST with every SRAM good: fail bits 0x%07h", fail_bits));
    last_bits = '0;

    for (int step = 0; step < 8; step++) begin
      int hold_edge;
      bit done_seen;
      hold_edge = 1 + (step / 2) % 2;
      if (step % 2 == 0) begin
        rbf_sram_fault::faulty_sram = sites[step / 2];
        rbf_sram_fault::fault_address = 40 + step;
        rbf_sram_fault::fault_bit = 3 * step;
        run_bits = 26'(1) << sites[step / 2];
      end else begin
        rbf_sram_fault::faulty_sram = -1;
        run_bits = '0;
      end

      // start, with the capture ahead of it still showing the last run
      bist_scan(28'h1, 0, 0, captured);
      if (captured !== {last_bits, 2'b10})
        fail($sformatf("BIST capture before start %0d reads 0x%07h, expected done with the last run's fail bits 0x%07h",
                       step, captured, last_bits));

      bist_scan(28'h0, hold_edge, holds[step], captured);
      if (captured[1] === 1'b1 && captured[27:2] !== run_bits)
        fail($sformatf("BIST capture after start %0d with tck held before edge %0d shows done with fail bits 0x%07h, the run's are 0x%07h",
                       step, hold_edge, captured[27:2], run_bits));
      else if (captured !== 28'h1)
        fail($sformatf("BIST capture after start %0d with tck held before edge %0d reads 0x%07h, expected busy alone",
                       step, hold_edge, captured));

      done_seen = 1'b0;
      for (int scan = 0; scan < 4 && !done_seen; scan++) begin
        bist_scan(28'h0, 0, 0, captured);
        done_seen = captured[1] === 1'b1;
        if (done_seen && captured[27:2] !== run_bits)
          fail($sformatf("BIST capture %0d after start %0d shows done with fail bits 0x%07h, the run's are 0x%07h",
                         scan + 2, step, captured[27:2], run_bits));
        if (!done_seen && captured[27:2] !== '0)
          fail($sformatf("BIST capture %0d after start %0d shows fail bits 0x%07h without done",
                         scan + 2, step, captured[27:2]));
      end
      if (!done_seen)
        fail($sformatf("BIST start %0d never read done within five captures", step));
      last_bits = run_bits;
    end

    rbf_sram_fault::faulty_sram = -1;
    check_bist_status(3'b101);
  endtask

  // directed cases from the model
  logic [31:0] case_counts[5];
  logic [47:0] case_axil[8192];
  logic [71:0] case_group[16384];
  logic [127:0] case_wideband[8192];
  logic [127:0] case_output[8192];

  task automatic run_case(input string name);
    string folder;
    int file;
    int slots;
    int burst_start;
    folder = "tests/cases";
    void'($value$plusargs("cases=%s", folder));
    folder = $sformatf("%s/g%0d/%s", folder, GROUPS, name);
    file = $fopen({folder, "/counts.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("case %s is missing", folder));
      return;
    end
    $fclose(file);
    $readmemh({folder, "/counts.hex"}, case_counts);
    if (case_counts[0] > 8192 || case_counts[1] > 8192 || case_counts[2] > 16384 || case_counts[3] > 8192
        || case_counts[1] != case_counts[4] || case_counts[3] != case_counts[4] || case_counts[4] == 0) begin
      fail($sformatf("case %s has counts %p", folder, case_counts));
      return;
    end
    if (case_counts[0] > 0)
      $readmemh({folder, "/axil.hex"}, case_axil, 0, case_counts[0] - 1);
    if (case_counts[2] > 0)
      $readmemh({folder, "/grp.hex"}, case_group, 0, case_counts[2] - 1);
    $readmemh({folder, "/wb.hex"}, case_wideband, 0, case_counts[1] - 1);
    $readmemh({folder, "/out.hex"}, case_output, 0, case_counts[3] - 1);
    slots = case_counts[4];

    // both resets, so that the case starts from slot 0 with the reset values
    fork
      pulse_core_reset(16);
      pulse_register_reset(8);
    join
    wait_core_ready();

    for (int i = 0; i < case_counts[0]; i++)
      write_register(case_axil[i][47:32], case_axil[i][31:0]);

    // bursts that the deframer keeps feed the model
    burst_start = 0;
    for (int i = 0; i < case_counts[2]; i++) begin
      if (case_group[i][69]) begin
        logic [63:0] head;
        int antenna;
        int group;
        int beats;
        bit good;
        head = case_group[burst_start][63:0];
        antenna = int'(case_group[burst_start][68:67]);
        group = int'(case_group[burst_start][66:64]);
        beats = int'(head[24:16]);
        good = (group < GROUPS) && reg_enable[antenna][group] && beats >= 1 && beats <= DEPTH / 2
               && (i - burst_start == beats);
        for (int j = burst_start; j <= i; j++)
          if (case_group[j][68:64] != case_group[burst_start][68:64])
            good = 1'b0;
        if (!good)
          $display("note: case %s burst at line %0d is discarded", name, burst_start);
        for (int j = burst_start; j <= i; j++) begin
          group_beat_t beat;
          beat.data = case_group[j][63:0];
          beat.dest = case_group[j][68:64];
          beat.last = case_group[j][69];
          beat.feeds = good && j > burst_start;
          beat.antenna = antenna;
          beat.group = group;
          beat.index = (int'(head[15:0]) + 2 * (j - burst_start - 1)) & 16'hFFFF;
          grp_q.push_back(beat);
        end
        burst_start = i + 1;
      end
    end
    if (burst_start != case_counts[2])
      fail($sformatf("case %s ends inside a burst", name));
    wait_groups_sent();
    wait_core(20000);

    wb_file.delete();
    vector_expected.delete();
    for (int m = 0; m < slots; m++) begin
      wb_file.push_back(case_wideband[m]);
      vector_expected.push_back(case_output[m]);
    end
    wb_file_index = 0;
    wb_data_mode = DATA_FILE;
    wb_valid_percent = 100;
    duc_ready_percent = 80;
    wb_budget = slots;
    resume_wideband();
    vector_compare = 1'b1;
    set_run(1'b1);
    wait_outputs(slots);
    compare_lagged(0);
    vector_compare = 1'b0;
    set_run(1'b0);
    drain();
    check_counts();
    $display("case %s: %0d slots compared", name, slots_out);
  endtask

  task automatic test_vectors();
    string names[4];
    names = '{"basic", "delays", "saturation", "partial"};
    bring_up();
    foreach (names[i])
      run_case(names[i]);
  endtask

  initial begin : sequencer
    string list;
    string names[$];
    int from;
    #0;
    list = "workload";
    void'($value$plusargs("test=%s", list));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < 8; i++)
      random_state[i] = 64'h9E3779B97F4A7C15 * longint'(seed * 8 + i + 1) ^ 64'hD1B54A32D192ED03;
    tap_shifting = 1'b0;
    tap_checks = 1'b1;

    // a comma-separated list runs its tests in turn, each from its own bring-up
    from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end

    foreach (names[i]) begin
      test_name = names[i];
      watchdog_cycles = cycle + 600000;
      if (i > 0) begin
        compare_lagged(0);
        default_knobs();
        @(negedge clk);
      end
      case (test_name)
        "workload": test_workload();
        "traffic": test_traffic();
        "resets": test_resets();
        "delays": test_delays();
        "bursts": test_bursts();
        "registers": test_registers();
        "groups": test_groups();
        "bist": test_bist();
        "bist_fault": test_bist_fault();
        "vectors": test_vectors();
        "align_write": test_align_write();
        "withdrawn_access": test_withdrawn_access();
        "full_scale": test_full_scale();
        "disable_load": test_disable_load();
        "bist_capture": test_bist_capture();
        "bist_slow_tck": test_bist_slow_tck();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end
    compare_lagged(0);
    finish_bench();
  end

endmodule
