module rbf_bist_controller
  import rbf_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // tap side
  input  logic                                    start_request,
  output logic                                    start_mirror,
  output logic                                    busy,
  output logic                                    done,
  output logic                                    report_done,
  output logic [ANTENNAS*ANTENNA_SRAMS+1:0]       fail,
  input  logic                                    report_mirror,

  // collars
  output logic [ANTENNAS+1:0]                     destination_enable,
  output logic [ANTENNAS+1:0][BIST_COMMAND_BITS-1:0] destination_command,
  input  logic [ANTENNAS-1:0][ANTENNA_SRAMS-1:0]  antenna_fail,
  input  logic                                    staging_fail,
  input  logic                                    align_fail
);

  localparam int DESTINATIONS = ANTENNAS + 2;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [4:0] DRAIN_CYCLES = 5'd16;

  // start
  logic start_seen;
  logic start_previous;
  logic start;

  rbf_sync #(
    .STAGES(3)
  ) u_start_sync (
    .clk (clk),
    .d   (start_request),
    .q   (start_seen)
  );

  assign start_mirror = start_seen;
  assign start = start_seen && !start_previous;

  // march c- sequence
  // Element 0 writes 0 upward, 1 and 2 read and write upward, 3 and 4 downward, and 5 reads 0.
  enum logic [1:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN
  } state;

  logic [2:0]  element;
  logic [7:0]  address;
  logic        operation;
  logic [4:0]  drain_count;
  logic        single;
  logic        descending;
  logic        last_address;
  logic        enable;
  logic [BIST_COMMAND_BITS-1:0] command;
  logic [ANTENNAS*ANTENNA_SRAMS+1:0] fail_seen;

  always_comb begin
    single = element == 3'd0 || element == LAST_ELEMENT;
    descending = element == 3'd3 || element == 3'd4;
    last_address = descending ? address == 8'h00 : address == 8'hFF;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_previous <= start_seen;
      state <= IDLE;
      element <= '0;
      address <= '0;
      operation <= 1'b0;
      drain_count <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      fail_seen <= '0;
      enable <= 1'b0;
      command <= '0;
    end else begin
      start_previous <= start_seen;
      fail_seen <= {align_fail, staging_fail, antenna_fail};
      enable <= state != IDLE;
      command <= '0;

      case (state)
        IDLE: begin
          if (start) begin
            busy <= 1'b1;
            done <= 1'b0;
            state <= CLEAR;
          end
        end

        CLEAR: begin
          command[BIST_CLEAR] <= 1'b1;
          element <= '0;
          address <= '0;
          operation <= 1'b0;
          state <= MARCH;
        end

        MARCH: begin
          command[7:0] <= address;
          command[BIST_ACCESS] <= 1'b1;
          command[BIST_WRITE] <= element == 3'd0 || operation;
          if (operation) begin
            command[BIST_BACKGROUND] <= element == 3'd1 || element == 3'd3;
          end else begin
            command[BIST_BACKGROUND] <= element == 3'd2 || element == 3'd4;
          end

          if (!single && !operation) begin
            operation <= 1'b1;
          end else begin
            operation <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element == LAST_ELEMENT) begin
              drain_count <= DRAIN_CYCLES;
              state <= DRAIN;
            end else begin
              element <= element + 3'd1;
              address <= element == 3'd2 || element == 3'd3 ? 8'hFF : 8'h00;
            end
          end
        end

        // the collars compare several cycles after the last read command
        DRAIN: begin
          if (drain_count == '0) begin
            busy <= 1'b0;
            done <= 1'b1;
            state <= IDLE;
          end else begin
            drain_count <= drain_count - 5'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // result toward the tap
  // fail is loaded only as report_done rises, and only while the mirror of the tap's synchronized
  // done is low. A core reset clears report_done but not fail, so the tap never sees fail cleared
  // under done. A report_done pulse cut short by a reset or a start can reach done_seen after the
  // next load only if tck is slower than half a run, and the mirror then blocks every load from
  // three cycles after done_seen rises, a tck period ahead of the capture. The collars hold
  // fail_seen while done is high.
  logic report_seen;

  rbf_sync #(
    .STAGES(3)
  ) u_mirror_sync (
    .clk (clk),
    .d   (report_mirror),
    .q   (report_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_done <= 1'b0;
    end else if (!done) begin
      report_done <= 1'b0;
    end else if (!report_done && !report_seen) begin
      report_done <= 1'b1;
      fail <= fail_seen;
    end
  end

  // command broadcast
  // Every destination gets its own register, placed near it, and keep stops synthesis from
  // merging the copies.
  for (genvar d = 0; d < DESTINATIONS; d++) begin : destination
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        destination_enable[d] <= 1'b0;
        destination_command[d] <= '0;
      end else begin
        destination_enable[d] <= enable;
        destination_command[d] <= command;
      end
    end
  end

endmodule
