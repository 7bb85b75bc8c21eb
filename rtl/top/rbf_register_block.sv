module rbf_register_block
  import rbf_pkg::*;
(
  input  logic                  axil_clk,
  input  logic                  axil_rst_n,

  input  logic [15:0]           s_axil_awaddr,
  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [31:0]           s_axil_wdata,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  output logic [1:0]            s_axil_bresp,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  input  logic [15:0]           s_axil_araddr,
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,

  // request to the core side
  output logic                  request,
  output logic                  request_write,
  output logic [ANTENNAS-1:0]   request_antennas,
  output logic                  request_local,
  output logic [11:0]           request_offset,
  output logic [31:0]           request_wdata,

  // answer and status from the core side
  input  logic                  acknowledge,
  input  logic                  core_busy,
  input  logic [31:0]           response_rdata,
  input  logic                  core_up,
  input  logic                  core_ready,
  input  logic                  bist_busy,
  input  logic                  bist_done
);

  localparam logic [31:0] BLOCK_ID = 32'h5242_4654;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [3:0] REGION_GLOBAL = 4'h0;
  localparam logic [3:0] REGION_BROADCAST = 4'h5;
  localparam logic [3:0] REPLAY_LAST_ITEM = 4'(GROUPS + 1);

  logic register_rst_n;

  rbf_sync #(
    .STAGES(3)
  ) u_reset_sync (
    .clk (axil_clk),
    .d   (axil_rst_n),
    .q   (register_rst_n)
  );

  // core side on axil_clk
  // The clocks are related 2:1 with aligned edges, so one flop samples each signal. These flops
  // have no reset, so that a register reset never hides a core reset from the replay.
  logic acknowledge_seen;
  logic core_busy_seen;
  logic core_up_seen;
  logic core_ready_seen;
  logic bist_busy_seen;
  logic bist_done_seen;

  always_ff @(posedge axil_clk) begin
    acknowledge_seen <= acknowledge;
    core_busy_seen <= core_busy;
    core_up_seen <= core_up;
    core_ready_seen <= core_ready;
    bist_busy_seen <= bist_busy;
    bist_done_seen <= bist_done;
  end

  // register file
  logic                                  run;
  logic [7:0]                            align_delay;
  logic [ANTENNAS-1:0][GROUPS-1:0]       group_enable;
  logic [ANTENNAS-1:0][7:0]              wb_delay;
  logic [ANTENNAS*GROUPS-1:0][15:0]      phase_inc;

  // access in progress
  enum logic [2:0] {
    IDLE,
    ACCEPT,
    APPLY,
    FORWARD,
    RESPOND,
    REPLAY,
    REPLAY_FORWARD
  } state;

  logic        access_write;
  logic [15:0] address;
  logic [31:0] write_data;
  logic        replay_pending;

  // address decode
  logic [3:0]           region;
  logic [11:0]          offset;
  logic                 global_access;
  logic                 window_access;
  logic                 broadcast_access;
  logic [1:0]           window_antenna;
  logic [ANTENNAS-1:0]  window_antennas;
  logic [2:0]           group_select;
  logic [4:0]           window_phase;
  logic                 group_exists;
  logic                 word_aligned;
  logic                 is_id;
  logic                 is_config;
  logic                 is_control;
  logic                 is_status;
  logic                 is_align_delay;
  logic                 is_group_errors;
  logic                 is_discarded;
  logic                 is_group_enable;
  logic                 is_wb_delay;
  logic                 is_read_index;
  logic                 is_group_status;
  logic                 is_phase_inc;
  logic                 is_start_index;
  logic                 is_table;
  logic                 setting_access;
  logic                 core_access;
  logic                 core_writable;

  always_comb begin
    region = address[15:12];
    offset = address[11:0];
    global_access = region == REGION_GLOBAL;
    broadcast_access = region == REGION_BROADCAST;
    window_access = !global_access && region <= REGION_BROADCAST;
    window_antenna = broadcast_access ? 2'd0 : 2'(region - 4'd1);
    window_antennas = broadcast_access ? {ANTENNAS{1'b1}} : ANTENNAS'(1) << window_antenna;
    group_select = offset[4:2];
    window_phase = 5'(window_antenna * GROUPS) + 5'(group_select);
    group_exists = {1'b0, group_select} < 4'(GROUPS);
    word_aligned = offset[1:0] == 2'b00;

    is_id = global_access && offset == REGISTER_ID;
    is_config = global_access && offset == REGISTER_CONFIG;
    is_control = global_access && offset == REGISTER_CONTROL;
    is_status = global_access && offset == REGISTER_STATUS;
    is_align_delay = global_access && offset == REGISTER_ALIGN_DELAY;
    is_group_errors = global_access && offset == REGISTER_GROUP_ERRORS;
    is_discarded = global_access && offset == REGISTER_DISCARDED;

    is_group_enable = window_access && offset == CFG_GROUP_ENABLE;
    is_wb_delay = window_access && offset == CFG_WB_DELAY;
    is_read_index = window_access && offset == CFG_READ_INDEX;
    is_group_status = window_access && offset == CFG_GROUP_STATUS;
    is_phase_inc = window_access && offset[11:5] == CFG_PHASE_INC[11:5] && word_aligned && group_exists;
    is_start_index = window_access && offset[11:5] == CFG_START_INDEX[11:5] && word_aligned && group_exists;
    is_table = window_access && offset[11] && word_aligned;

    setting_access = is_control || is_align_delay || is_group_enable || is_wb_delay || is_phase_inc;
    core_access = is_group_errors || is_discarded || is_read_index || is_group_status || is_start_index || is_table;
    core_writable = is_group_errors || is_group_status || is_table;
  end

  // values read at once
  logic [31:0] setting_value;
  logic [31:0] setting_wdata;
  logic [31:0] immediate_value;

  always_comb begin
    setting_value = '0;
    setting_wdata = '0;
    if (is_control) begin
      setting_value[0] = run;
      setting_wdata[0] = write_data[0];
    end
    if (is_align_delay) begin
      setting_value[7:0] = align_delay;
      setting_wdata[7:0] = write_data[7:0];
    end
    if (is_group_enable) begin
      setting_value[GROUPS-1:0] = group_enable[window_antenna];
      setting_wdata[GROUPS-1:0] = write_data[GROUPS-1:0];
    end
    if (is_wb_delay) begin
      setting_value[7:0] = wb_delay[window_antenna];
      setting_wdata[7:0] = write_data[7:0];
    end
    if (is_phase_inc) begin
      setting_value[15:0] = phase_inc[window_phase];
      setting_wdata[15:0] = write_data[15:0];
    end

    immediate_value = setting_value;
    if (is_id) begin
      immediate_value = BLOCK_ID;
    end
    if (is_config) begin
      immediate_value[3:0] = 4'(GROUPS);
      immediate_value[24:16] = 9'(DEPTH);
    end
    if (is_status) begin
      immediate_value[2:0] = {bist_done_seen, bist_busy_seen, core_ready_seen};
    end
  end

  // request for an axi access
  logic                 forward;
  logic [ANTENNAS-1:0]  access_antennas;
  logic [31:0]          access_wdata;

  always_comb begin
    if (access_write) begin
      forward = (setting_access && core_up_seen && !replay_pending) || (core_writable && core_ready_seen);
    end else begin
      forward = core_access && core_ready_seen;
    end

    if (is_control) begin
      access_antennas = {ANTENNAS{1'b1}};
    end else if (global_access) begin
      access_antennas = '0;
    end else if (access_write) begin
      access_antennas = window_antennas;
    end else begin
      access_antennas = ANTENNAS'(1) << window_antenna;
    end

    access_wdata = setting_access ? setting_wdata : write_data;
  end

  // replay of the settings
  // The first step clears RUN everywhere, so that after a register reset no slot starts on the old
  // settings during the rest of the replay. Steps 0 to GROUPS + 1 of antennas 0 to 3 then write
  // GROUP_ENABLE, WB_DELAY and PHASE_INC[g], and the global steps write ALIGN_DELAY, RUN everywhere
  // and last the core_ready request.
  logic                 replay_stop;
  logic [2:0]           replay_antenna;
  logic [3:0]           replay_item;
  logic                 replay_global;
  logic                 replay_last;
  logic [2:0]           replay_group;
  logic [4:0]           replay_phase;
  logic [ANTENNAS-1:0]  replay_antennas;
  logic [11:0]          replay_offset;
  logic [31:0]          replay_wdata;

  always_comb begin
    replay_global = replay_antenna[2];
    replay_last = replay_global && replay_item == 4'd2;
    replay_group = 3'(replay_item - 4'd2);
    replay_phase = 5'(replay_antenna[1:0] * GROUPS) + 5'(replay_group);
    replay_antennas = '0;
    replay_offset = '0;
    replay_wdata = '0;
    if (replay_stop) begin
      replay_antennas = {ANTENNAS{1'b1}};
      replay_offset = REGISTER_CONTROL;
    end else if (replay_global) begin
      case (replay_item)
        4'd0: begin
          replay_offset = REGISTER_ALIGN_DELAY;
          replay_wdata[7:0] = align_delay;
        end
        4'd1: begin
          replay_antennas = {ANTENNAS{1'b1}};
          replay_offset = REGISTER_CONTROL;
          replay_wdata[0] = run;
        end
        default: begin
          replay_offset = REGISTER_STATUS;
        end
      endcase
    end else begin
      replay_antennas = ANTENNAS'(1) << replay_antenna[1:0];
      case (replay_item)
        4'd0: begin
          replay_offset = CFG_GROUP_ENABLE;
          replay_wdata[GROUPS-1:0] = group_enable[replay_antenna[1:0]];
        end
        4'd1: begin
          replay_offset = CFG_WB_DELAY;
          replay_wdata[7:0] = wb_delay[replay_antenna[1:0]];
        end
        default: begin
          replay_offset = CFG_PHASE_INC + {7'd0, replay_group, 2'b00};
          replay_wdata[15:0] = phase_inc[replay_phase];
        end
      endcase
    end
  end

  // responses
  logic        crossing_free;
  logic        respond;
  logic [1:0]  response_code;
  logic [31:0] response_value;

  always_comb begin
    crossing_free = !request && !acknowledge_seen && !core_busy_seen;
    respond = 1'b0;
    response_code = RESPONSE_OKAY;
    response_value = '0;
    case (state)
      APPLY: begin
        if (!forward) begin
          respond = 1'b1;
          if (core_access && !core_ready_seen) begin
            response_code = RESPONSE_SLVERR;
          end else begin
            response_value = immediate_value;
          end
        end
      end
      FORWARD: begin
        if (!core_up_seen) begin
          respond = 1'b1;
          if (!setting_access) begin
            response_code = RESPONSE_SLVERR;
          end
        end else if (acknowledge_seen) begin
          respond = 1'b1;
          response_value = response_rdata;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (!register_rst_n) begin
      state <= IDLE;
      access_write <= 1'b0;
      address <= '0;
      write_data <= '0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESPONSE_OKAY;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= RESPONSE_OKAY;
      s_axil_rdata <= '0;
      request <= 1'b0;
      request_write <= 1'b0;
      request_antennas <= '0;
      request_local <= 1'b0;
      request_offset <= '0;
      request_wdata <= '0;
      replay_pending <= 1'b1;
      replay_stop <= 1'b1;
      replay_antenna <= '0;
      replay_item <= '0;
      run <= 1'b0;
      align_delay <= '0;
      group_enable <= '0;
      wb_delay <= '0;
      phase_inc <= '0;
    end else begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;

      // a core reset restarts the replay from its first step
      if (!core_up_seen) begin
        replay_pending <= 1'b1;
        replay_stop <= 1'b1;
        replay_antenna <= '0;
        replay_item <= '0;
      end

      if (respond) begin
        if (access_write) begin
          s_axil_bvalid <= 1'b1;
          s_axil_bresp <= response_code;
        end else begin
          s_axil_rvalid <= 1'b1;
          s_axil_rresp <= response_code;
          s_axil_rdata <= response_value;
        end
      end

      case (state)
        IDLE: begin
          if (crossing_free) begin
            if (replay_pending && core_up_seen) begin
              state <= REPLAY;
            end else if (s_axil_awvalid && s_axil_wvalid) begin
              access_write <= 1'b1;
              address <= s_axil_awaddr;
              write_data <= s_axil_wdata;
              s_axil_awready <= 1'b1;
              s_axil_wready <= 1'b1;
              state <= ACCEPT;
            end else if (s_axil_arvalid) begin
              access_write <= 1'b0;
              address <= s_axil_araddr;
              s_axil_arready <= 1'b1;
              state <= ACCEPT;
            end
          end
        end

        // The ready signals are high in ACCEPT, so its edge is the handshake. An access whose
        // valid signals fell before that edge (a master reset ahead of the synchronized register
        // reset) is dropped with no effect and no response.
        ACCEPT: begin
          if (access_write ? (s_axil_awvalid && s_axil_wvalid) : s_axil_arvalid) begin
            state <= APPLY;
          end else begin
            state <= IDLE;
          end
        end

        APPLY: begin
          if (access_write && setting_access) begin
            if (is_control) begin
              run <= write_data[0];
            end
            if (is_align_delay) begin
              align_delay <= write_data[7:0];
            end
            for (int a = 0; a < ANTENNAS; a++) begin
              if (window_antennas[a]) begin
                if (is_group_enable) begin
                  group_enable[a] <= write_data[GROUPS-1:0];
                end
                if (is_wb_delay) begin
                  wb_delay[a] <= write_data[7:0];
                end
                for (int g = 0; g < GROUPS; g++) begin
                  if (is_phase_inc && group_select == 3'(g)) begin
                    phase_inc[a * GROUPS + g] <= write_data[15:0];
                  end
                end
              end
            end
          end
          if (forward) begin
            request <= 1'b1;
            request_write <= access_write;
            request_antennas <= access_antennas;
            request_local <= global_access;
            request_offset <= offset;
            request_wdata <= access_wdata;
            state <= FORWARD;
          end else begin
            state <= RESPOND;
          end
        end

        FORWARD: begin
          if (respond) begin
            request <= 1'b0;
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if ((s_axil_bvalid && s_axil_bready) || (s_axil_rvalid && s_axil_rready)) begin
            s_axil_bvalid <= 1'b0;
            s_axil_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        REPLAY: begin
          if (!core_up_seen) begin
            state <= IDLE;
          end else if (crossing_free) begin
            request <= 1'b1;
            request_write <= 1'b1;
            request_antennas <= replay_antennas;
            request_local <= replay_stop || replay_global;
            request_offset <= replay_offset;
            request_wdata <= replay_wdata;
            state <= REPLAY_FORWARD;
          end
        end

        REPLAY_FORWARD: begin
          if (!core_up_seen) begin
            request <= 1'b0;
            state <= IDLE;
          end else if (acknowledge_seen) begin
            request <= 1'b0;
            if (replay_stop) begin
              replay_stop <= 1'b0;
              state <= REPLAY;
            end else if (replay_last) begin
              replay_pending <= 1'b0;
              replay_antenna <= '0;
              replay_item <= '0;
              state <= IDLE;
            end else begin
              if (!replay_global && replay_item == REPLAY_LAST_ITEM) begin
                replay_antenna <= replay_antenna + 3'd1;
                replay_item <= '0;
              end else begin
                replay_item <= replay_item + 4'd1;
              end
              state <= REPLAY;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
