module rbf_slot_sequencer
  import rbf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              run,
  input  logic              pop,
  input  logic [GROUPS-1:0] group_active,
  output logic [5:0]        filter_phase,
  output logic              coefficient_read_first,
  output logic              coefficient_read_second,
  output logic              load_decision,
  output logic              load_second,
  output logic              load_even,
  output logic              load_odd,
  output logic              load_summed,
  output logic              taps_load_low,
  output logic              taps_load_high,
  output logic [2:0]        tap,
  output logic              accumulate_first,
  output logic              filter_load,
  output logic              quadrature,
  output logic              product_first,
  output logic              product_second,
  output logic [GROUPS-1:0] sincos_read,
  output logic [GROUPS-1:0] sincos_load,
  output logic [GROUPS-1:0] phase_step,
  output logic [GROUPS-1:0] sum_groups,
  output logic              sum_hold,
  output logic              sum_push
);

  // cycle of the slot at which each step is registered
  localparam int STEP_TAPS_LOW = 3;
  localparam int STEP_TAPS_HIGH = 4;
  localparam int STEP_SLOT_GROUPS = 5;
  localparam int STEP_SINCOS_READ = 6;
  localparam int STEP_ACCUMULATE_FIRST = 8;
  localparam int STEP_SINCOS_LOAD = 9;
  localparam int STEP_MASK_MIDDLE = 9;
  localparam int STEP_FILTER_LOAD = 16;
  localparam int STEP_MASK_LAST = 18;
  localparam int STEP_QUADRATURE = 18;
  localparam int STEP_PRODUCT_FIRST = 19;
  localparam int STEP_PRODUCT_SECOND = 20;
  localparam int STEP_SUM_HOLD = 21;
  localparam int STEP_SUM_PUSH = 22;
  localparam int STEPS = STEP_SUM_PUSH + 1;
  localparam int LOAD_STEPS = STEP_SUM_HOLD + 1;

  logic                  slot_start;
  logic [STEPS-1:0]      slot_token;
  logic [LOAD_STEPS-1:0] load_token;
  logic [3:0]            wait_count;
  logic [2:0]            claims;
  logic [GROUPS-1:0]     slot_groups;
  logic [GROUPS-1:0]     mask_first;
  logic [GROUPS-1:0]     mask_middle;
  logic [GROUPS-1:0]     mask_last;

  // slot start, at most one every nine cycles and only with a queue entry free
  assign slot_start = run && (wait_count == 4'd0) && (claims < 3'(QUEUE_SLOTS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_token <= '0;
      load_token <= '0;
      wait_count <= 4'd0;
      claims <= 3'd0;
      filter_phase <= 6'd0;
    end else begin
      slot_token <= {slot_token[STEPS-2:0], slot_start};
      load_token <= {load_token[LOAD_STEPS-2:0], slot_start && (filter_phase == 6'd0)};
      if (slot_start)
        wait_count <= 4'(SLOT_CYCLES - 1);
      else if (wait_count != 4'd0)
        wait_count <= wait_count - 4'd1;
      if (slot_start && !(pop && claims != 3'd0))
        claims <= claims + 3'd1;
      else if (!slot_start && pop && claims != 3'd0)
        claims <= claims - 3'd1;
      if (slot_token[1])
        filter_phase <= filter_phase + 6'd1;
    end
  end

  // tap index, zero in the cycle of the first operand load
  always_ff @(posedge clk) begin
    if (!rst_n)
      tap <= 3'd0;
    else if (slot_token[STEP_TAPS_HIGH])
      tap <= 3'd0;
    else
      tap <= tap + 3'd1;
  end

  // groups that take part in the slot, for the phase steps
  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_groups <= '0;
    else if (slot_token[STEP_SLOT_GROUPS])
      slot_groups <= group_active;
  end

  // a group counts in a slot only if it was active from the slot start until
  // the I sum leaves its lane, so a disable never splits the I and Q of one slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_first <= '0;
      mask_middle <= '0;
      mask_last <= '0;
    end else begin
      if (slot_token[1])
        mask_first <= group_active;
      else
        mask_first <= mask_first & group_active;
      if (slot_token[STEP_MASK_MIDDLE])
        mask_middle <= mask_first & group_active;
      else
        mask_middle <= mask_middle & group_active;
      if (slot_token[STEP_MASK_LAST])
        mask_last <= mask_middle & group_active;
      else if (!slot_token[STEP_SUM_HOLD])
        mask_last <= mask_last & group_active;
    end
  end

  assign sum_groups = slot_token[STEP_SUM_HOLD] ? mask_last : mask_last & group_active;

  assign coefficient_read_first = slot_token[0];
  assign coefficient_read_second = slot_token[1];
  assign load_decision = load_token[0];
  assign load_second = load_token[1];
  assign load_even = load_token[3];
  assign load_odd = load_token[4];
  assign load_summed = load_token[STEP_SUM_HOLD];
  assign taps_load_low = slot_token[STEP_TAPS_LOW];
  assign taps_load_high = slot_token[STEP_TAPS_HIGH];
  assign accumulate_first = slot_token[STEP_ACCUMULATE_FIRST];
  assign filter_load = slot_token[STEP_FILTER_LOAD];
  assign quadrature = slot_token[STEP_QUADRATURE];
  assign product_first = slot_token[STEP_PRODUCT_FIRST];
  assign product_second = slot_token[STEP_PRODUCT_SECOND];
  assign sincos_read = slot_token[STEP_SINCOS_READ +: GROUPS];
  assign sincos_load = slot_token[STEP_SINCOS_LOAD +: GROUPS];
  assign phase_step = sincos_read & slot_groups;
  assign sum_hold = slot_token[STEP_SUM_HOLD];
  assign sum_push = slot_token[STEP_SUM_PUSH];

endmodule
