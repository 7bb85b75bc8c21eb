module rbf_config_forwarder
  import rbf_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // request from the register block
  input  logic                             request,
  input  logic                             request_write,
  input  logic [ANTENNAS-1:0]              request_antennas,
  input  logic                             request_local,
  input  logic [11:0]                      request_offset,
  input  logic [31:0]                      request_wdata,
  output logic                             acknowledge,
  output logic                             core_busy,
  output logic [31:0]                      response_rdata,
  output logic                             core_up,
  output logic                             core_ready,

  // partitions
  input  logic [ANTENNAS-1:0]              rst_done,
  output logic [ANTENNAS-1:0]              cfg_valid,
  output logic [ANTENNAS-1:0]              cfg_write,
  output logic [ANTENNAS-1:0][CFG_ADDR_BITS-1:0] cfg_addr,
  output logic [ANTENNAS-1:0][31:0]        cfg_wdata,
  input  logic [ANTENNAS-1:0]              cfg_ready,
  input  logic [ANTENNAS-1:0][31:0]        cfg_rdata,

  // core copies of the settings
  output logic                             run,
  output logic [7:0]                       align_delay,
  output logic                             align_write,
  output logic [ANTENNAS-1:0][GROUPS-1:0]  group_enable,

  // deframer status
  output logic [3:0]                       errors_clear,
  input  logic [3:0]                       group_errors,
  input  logic [15:0]                      discarded
);

  localparam logic [4:0] ENABLE_DELAY = 5'd16;

  logic                       request_seen;
  logic                       armed;
  logic [ANTENNAS-1:0]        ready_seen;
  logic [ANTENNAS-1:0][31:0]  rdata_seen;

  enum logic [1:0] {
    IDLE,
    WAIT,
    SETTLE,
    DONE
  } state;

  logic                       working_write;
  logic                       working_enable;
  logic                       working_rising;
  logic                       enable_rising;
  logic [ANTENNAS-1:0]        pending;
  logic [ANTENNAS-1:0]        pending_next;
  logic                       pick_up;
  logic [7:0]                 align_value;
  logic                       group_enable_write;
  logic [31:0]                local_value;

  logic [ANTENNAS-1:0][GROUPS-1:0] enable_target;
  logic [ANTENNAS-1:0][4:0]        enable_delay;
  logic [ANTENNAS-1:0]             enable_waiting;

  always_comb begin
    pick_up = state == IDLE && request_seen && armed && core_up;
    group_enable_write = request_write && !request_local && request_offset == CFG_GROUP_ENABLE;
    pending_next = pending & ~ready_seen;
    enable_rising = 1'b0;
    for (int a = 0; a < ANTENNAS; a++) begin
      if (request_antennas[a] && (request_wdata[GROUPS-1:0] & ~group_enable[a]) != '0) begin
        enable_rising = 1'b1;
      end
    end
    local_value = '0;
    if (request_offset == REGISTER_GROUP_ERRORS) begin
      local_value[3:0] = group_errors;
    end
    if (request_offset == REGISTER_DISCARDED) begin
      local_value[15:0] = discarded;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      armed <= 1'b0;
      ready_seen <= '0;
      rdata_seen <= '0;
      core_up <= 1'b0;
      core_ready <= 1'b0;
      state <= IDLE;
      acknowledge <= 1'b0;
      core_busy <= 1'b0;
      response_rdata <= '0;
      working_write <= 1'b0;
      working_enable <= 1'b0;
      working_rising <= 1'b0;
      pending <= '0;
      cfg_valid <= '0;
      cfg_write <= '0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      run <= 1'b0;
      align_delay <= '0;
      align_value <= '0;
      align_write <= 1'b0;
      errors_clear <= '0;
      group_enable <= '0;
      enable_target <= '0;
      enable_delay <= '0;
      enable_waiting <= '0;
    end else begin
      request_seen <= request;
      ready_seen <= cfg_ready;
      rdata_seen <= cfg_rdata;
      core_up <= &rst_done;
      cfg_valid <= '0;
      align_write <= 1'b0;
      errors_clear <= '0;

      // A request still up from before a core reset is not taken until the register block has
      // dropped it, so a stale request never runs after the reset.
      if (!request_seen) begin
        armed <= 1'b1;
      end

      // The new delay follows the write pulse by a cycle, so that it takes effect in the cycle in
      // which the alignment's fill count restarts.
      if (align_write) begin
        align_delay <= align_value;
      end

      // rising enables reach the deframer late
      for (int a = 0; a < ANTENNAS; a++) begin
        if (enable_waiting[a]) begin
          if (enable_delay[a] == '0) begin
            group_enable[a] <= enable_target[a];
            enable_waiting[a] <= 1'b0;
          end else begin
            enable_delay[a] <= enable_delay[a] - 5'd1;
          end
        end
      end

      case (state)
        IDLE: begin
          if (pick_up) begin
            core_busy <= 1'b1;
            working_write <= request_write;
            working_enable <= group_enable_write;
            working_rising <= group_enable_write && enable_rising;
            pending <= request_antennas;
            cfg_valid <= request_antennas;
            // Each partition gets its own copy of the request, since one
            // register could not reach pins 200 um apart in a cycle.
            for (int a = 0; a < ANTENNAS; a++) begin
              if (request_antennas[a]) begin
                cfg_write[a] <= request_write;
                cfg_addr[a] <= request_local ? CFG_RUN : request_offset;
                cfg_wdata[a] <= request_wdata;
              end
            end
            response_rdata <= '0;

            if (request_local && request_write) begin
              case (request_offset)
                REGISTER_CONTROL: begin
                  run <= request_wdata[0];
                end
                REGISTER_STATUS: begin
                  core_ready <= 1'b1;
                end
                REGISTER_ALIGN_DELAY: begin
                  align_value <= request_wdata[7:0];
                  align_write <= 1'b1;
                end
                REGISTER_GROUP_ERRORS: begin
                  errors_clear <= request_wdata[3:0];
                end
                default: begin
                end
              endcase
            end
            if (request_local && !request_write) begin
              response_rdata <= local_value;
            end

            // falling enables stop the deframer before the partition sees them
            if (group_enable_write) begin
              for (int a = 0; a < ANTENNAS; a++) begin
                if (request_antennas[a]) begin
                  group_enable[a] <= group_enable[a] & request_wdata[GROUPS-1:0];
                  enable_target[a] <= request_wdata[GROUPS-1:0];
                  enable_waiting[a] <= 1'b0;
                end
              end
            end

            state <= WAIT;
          end
        end

        WAIT: begin
          pending <= pending_next;
          for (int a = 0; a < ANTENNAS; a++) begin
            if (pending[a] && ready_seen[a]) begin
              if (!working_write) begin
                response_rdata <= rdata_seen[a];
              end
              if (working_enable) begin
                enable_delay[a] <= ENABLE_DELAY;
                enable_waiting[a] <= 1'b1;
              end
            end
          end
          if (pending_next == '0 && working_rising) begin
            state <= SETTLE;
          end else if (pending_next == '0) begin
            acknowledge <= 1'b1;
            state <= DONE;
          end
        end

        // a rising enable answers only once the deframer uses it as well
        SETTLE: begin
          if (enable_waiting == '0) begin
            acknowledge <= 1'b1;
            state <= DONE;
          end
        end

        DONE: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            core_busy <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
