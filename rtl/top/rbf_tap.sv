module rbf_tap (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  output logic         tap_tdo_en,

  output logic         bist_start_request,
  input  logic         bist_start_mirror,
  input  logic         bist_busy,
  input  logic         bist_done,
  output logic         bist_done_mirror,
  input  logic [25:0]  bist_fail
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1001_B0F1;
  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_BIST = 4'b1000;
  localparam logic [3:0] INSTRUCTION_CAPTURE = 4'b0001;

  logic test_rst_n;
  logic start_acknowledged;
  logic start_pending;
  logic busy_seen;
  logic done_seen;

  rbf_test_reset_sync u_reset_sync (
    .clk                (tck),
    .rst_n              (trst_n),
    .synchronized_rst_n (test_rst_n)
  );

  // bist status into tck
  rbf_sync #(
    .STAGES(2)
  ) u_acknowledge_sync (
    .clk (tck),
    .d   (bist_start_mirror),
    .q   (start_acknowledged)
  );

  rbf_sync #(
    .STAGES(2)
  ) u_busy_sync (
    .clk (tck),
    .d   (bist_busy),
    .q   (busy_seen)
  );

  rbf_sync #(
    .STAGES(2)
  ) u_done_sync (
    .clk (tck),
    .d   (bist_done),
    .q   (done_seen)
  );

  assign bist_done_mirror = done_seen;

  // tap controller
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR_SCAN = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR_SCAN = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tap_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // instruction and data registers
  logic [3:0]   instruction;
  logic [3:0]   instruction_shift;
  logic [31:0]  data_shift;
  logic         select_idcode;
  logic         select_bist;
  logic [27:0]  bist_capture;
  logic         result_valid;

  // A done seen before the start's handshake has ended may still be the last run's, while the
  // new run has ended unseen behind it at a slow tck, so the start reads as busy until then.
  assign result_valid = done_seen && !start_pending;

  always_comb begin
    select_idcode = instruction == INSTRUCTION_IDCODE;
    select_bist = instruction == INSTRUCTION_BIST;
    bist_capture = {result_valid ? bist_fail : 26'd0, result_valid, busy_seen || start_pending};
  end

  always_ff @(posedge tck or negedge test_rst_n) begin
    if (!test_rst_n) begin
      state <= TEST_LOGIC_RESET;
      instruction <= INSTRUCTION_IDCODE;
      instruction_shift <= '0;
      data_shift <= '0;
      bist_start_request <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      state <= state_next;

      if (start_acknowledged) begin
        bist_start_request <= 1'b0;
      end

      if (state == UPDATE_DR && select_bist && data_shift[0] && !start_acknowledged) begin
        start_pending <= 1'b1;
      end else if (!bist_start_request && !start_acknowledged) begin
        start_pending <= 1'b0;
      end

      case (state)
        TEST_LOGIC_RESET: begin
          instruction <= INSTRUCTION_IDCODE;
        end
        CAPTURE_IR: begin
          instruction_shift <= INSTRUCTION_CAPTURE;
        end
        SHIFT_IR: begin
          instruction_shift <= {tap_tdi, instruction_shift[3:1]};
        end
        UPDATE_IR: begin
          instruction <= instruction_shift;
        end
        CAPTURE_DR: begin
          if (select_idcode) begin
            data_shift <= IDCODE_VALUE;
          end else if (select_bist) begin
            data_shift <= {4'd0, bist_capture};
          end else begin
            data_shift <= '0;
          end
        end
        SHIFT_DR: begin
          if (select_idcode) begin
            data_shift <= {tap_tdi, data_shift[31:1]};
          end else if (select_bist) begin
            data_shift[27:0] <= {tap_tdi, data_shift[27:1]};
          end else begin
            data_shift[0] <= tap_tdi;
          end
        end
        // the start is a level held until the core side mirrors it back, so a test reset never starts a run
        UPDATE_DR: begin
          if (select_bist && data_shift[0] && !start_acknowledged) begin
            bist_start_request <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // tdo changes on the falling edge
  always_ff @(negedge tck or negedge test_rst_n) begin
    if (!test_rst_n) begin
      tap_tdo <= 1'b0;
      tap_tdo_en <= 1'b0;
    end else begin
      tap_tdo <= state == SHIFT_IR ? instruction_shift[0] : data_shift[0];
      tap_tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
    end
  end

endmodule
