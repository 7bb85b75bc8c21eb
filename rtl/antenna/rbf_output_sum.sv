module rbf_output_sum #(
  parameter int SUM_BITS = 21
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       delayed_valid,
  input  logic [31:0]                delayed_data,
  input  logic signed [SUM_BITS-1:0] head_i,
  input  logic signed [SUM_BITS-1:0] head_q,
  output logic                       out_valid,
  output logic [31:0]                out_data
);

  localparam logic signed [SUM_BITS:0] SAMPLE_MAX = (SUM_BITS + 1)'(32767);
  localparam logic signed [SUM_BITS:0] SAMPLE_MIN = -(SUM_BITS + 1)'(32768);

  logic                       sum_valid;
  logic signed [SUM_BITS:0]   sum_i;
  logic signed [SUM_BITS:0]   sum_q;
  logic [15:0]                saturated_i;
  logic [15:0]                saturated_q;

  // wideband sample plus the rounded group sum
  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= delayed_valid;
  end

  always_ff @(posedge clk) begin
    if (delayed_valid) begin
      sum_i <= (SUM_BITS + 1)'($signed(delayed_data[15:0])) + (SUM_BITS + 1)'(head_i);
      sum_q <= (SUM_BITS + 1)'($signed(delayed_data[31:16])) + (SUM_BITS + 1)'(head_q);
    end
  end

  // saturation into the output register
  always_comb begin
    if (sum_i > SAMPLE_MAX)
      saturated_i = 16'h7FFF;
    else if (sum_i < SAMPLE_MIN)
      saturated_i = 16'h8000;
    else
      saturated_i = sum_i[15:0];
    if (sum_q > SAMPLE_MAX)
      saturated_q = 16'h7FFF;
    else if (sum_q < SAMPLE_MIN)
      saturated_q = 16'h8000;
    else
      saturated_q = sum_q[15:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= sum_valid;
      if (sum_valid)
        out_data <= {saturated_q, saturated_i};
    end
  end

endmodule
