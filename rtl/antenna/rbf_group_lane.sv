module rbf_group_lane
  import rbf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               enable,
  input  logic               active,
  input  logic               history_load,
  input  logic               history_valid,
  input  logic [31:0]        history_sample,
  input  logic [2:0]         tap,
  input  logic signed [15:0] coefficient,
  input  logic               accumulate_first,
  input  logic               filter_load,
  input  logic [15:0]        phase_increment,
  input  logic               phase_step,
  output logic [7:0]         phase_index,
  input  logic               sincos_load,
  input  logic [31:0]        sincos_data,
  input  logic               quadrature,
  input  logic               product_first,
  input  logic               product_second,
  output logic signed [32:0] modulated
);

  localparam int ACCUMULATOR_BITS = 35;
  localparam int CLEAR_CYCLES = 2;
  localparam logic signed [ACCUMULATOR_BITS-1:0] HALF_STEP = ACCUMULATOR_BITS'(1 << 14);

  logic                               gate_enable;
  logic                               gated_clk;
  logic [CLEAR_CYCLES-1:0]            active_history;
  logic                               clear;
  logic [31:0]                        history [TAPS];
  logic [TAPS-1:0]                    history_present;
  logic [31:0]                        sample;
  logic signed [31:0]                 filter_product_i;
  logic signed [31:0]                 filter_product_q;
  logic signed [ACCUMULATOR_BITS-1:0] accumulator_i;
  logic signed [ACCUMULATOR_BITS-1:0] accumulator_q;
  logic signed [19:0]                 scaled_i;
  logic signed [19:0]                 scaled_q;
  logic signed [15:0]                 filtered_i;
  logic signed [15:0]                 filtered_q;
  logic [15:0]                        carrier_phase;
  logic signed [15:0]                 cosine;
  logic signed [15:0]                 sine;
  logic signed [31:0]                 modulator_first;
  logic signed [31:0]                 modulator_second;

  // the gate stays open while the lane is cleared after it stops
  always_ff @(posedge clk) begin
    if (!rst_n)
      active_history <= '0;
    else
      active_history <= {active_history[CLEAR_CYCLES-2:0], active};
  end

  assign gate_enable = enable || active || (|active_history) || !rst_n;

  rbf_clock_gate u_clock_gate (
    .clk,
    .enable(gate_enable),
    .test_mode,
    .gated_clk
  );

  assign clear = !rst_n || !active;

  // history, a sample counts only while its valid bit is set
  always_ff @(posedge gated_clk) begin
    if (history_load) begin
      for (int k = 0; k < TAPS; k++)
        history[k] <= (k == 0) ? history_sample : history[k - 1];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (clear)
      history_present <= '0;
    else if (history_load)
      history_present <= {history_present[TAPS-2:0], history_valid};
  end

  always_ff @(posedge gated_clk) begin
    sample <= history_present[tap] ? history[tap] : '0;
  end

  // polyphase multiply-accumulate
  rbf_multiplier u_filter_i (
    .clk(gated_clk),
    .multiplicand(sample[15:0]),
    .multiplier(coefficient),
    .product(filter_product_i)
  );

  rbf_multiplier u_filter_q (
    .clk(gated_clk),
    .multiplicand(sample[31:16]),
    .multiplier(coefficient),
    .product(filter_product_q)
  );

  always_ff @(posedge gated_clk) begin
    accumulator_i <= (accumulate_first ? HALF_STEP : accumulator_i) + ACCUMULATOR_BITS'(filter_product_i);
    accumulator_q <= (accumulate_first ? HALF_STEP : accumulator_q) + ACCUMULATOR_BITS'(filter_product_q);
  end

  // round and saturate
  assign scaled_i = accumulator_i[ACCUMULATOR_BITS-1:15];
  assign scaled_q = accumulator_q[ACCUMULATOR_BITS-1:15];

  always_ff @(posedge gated_clk) begin
    if (filter_load) begin
      if (scaled_i > 20'sd32767)
        filtered_i <= 16'sh7FFF;
      else if (scaled_i < -20'sd32768)
        filtered_i <= 16'sh8000;
      else
        filtered_i <= scaled_i[15:0];
      if (scaled_q > 20'sd32767)
        filtered_q <= 16'sh7FFF;
      else if (scaled_q < -20'sd32768)
        filtered_q <= 16'sh8000;
      else
        filtered_q <= scaled_q[15:0];
    end
  end

  // phase accumulator
  always_ff @(posedge gated_clk) begin
    if (clear)
      carrier_phase <= '0;
    else if (phase_step)
      carrier_phase <= carrier_phase + phase_increment;
  end

  assign phase_index = carrier_phase[15:8];

  always_ff @(posedge gated_clk) begin
    if (sincos_load) begin
      sine <= sincos_data[31:16];
      cosine <= sincos_data[15:0];
    end
  end

  // complex multiply, I in the first cycle and Q in the second
  rbf_multiplier u_modulator_first (
    .clk(gated_clk),
    .multiplicand(filtered_i),
    .multiplier(quadrature ? sine : cosine),
    .product(modulator_first)
  );

  rbf_multiplier u_modulator_second (
    .clk(gated_clk),
    .multiplicand(filtered_q),
    .multiplier(quadrature ? cosine : sine),
    .product(modulator_second)
  );

  // one bit more than a product, since both products at -32768 squared sum to 2^31
  always_ff @(posedge gated_clk) begin
    if (product_first)
      modulated <= 33'(modulator_first) - 33'(modulator_second);
    else if (product_second)
      modulated <= 33'(modulator_first) + 33'(modulator_second);
  end

endmodule
