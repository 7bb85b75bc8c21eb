module rbf_sum_queue
  import rbf_pkg::*;
#(
  parameter int SUM_BITS = 21
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [GROUPS-1:0][32:0]       modulated,
  input  logic [GROUPS-1:0]             sum_groups,
  input  logic                          sum_hold,
  input  logic                          sum_push,
  input  logic                          pop,
  output logic signed [SUM_BITS-1:0]    head_i,
  output logic signed [SUM_BITS-1:0]    head_q,
  output logic                          ready_next
);

  localparam int PAIR_BITS = 34;
  localparam int TOTAL_BITS = 36;
  localparam logic signed [TOTAL_BITS-1:0] HALF_STEP = TOTAL_BITS'(1 << 14);

  logic [32:0]                            counted [GROUPS];
  logic signed [PAIR_BITS-1:0]            pair_sum [PAIRS];
  logic signed [TOTAL_BITS-1:0]           total;
  logic signed [SUM_BITS-1:0]             rounded;
  logic signed [SUM_BITS-1:0]             held_i;
  logic [2*SUM_BITS-1:0]                  entry [QUEUE_SLOTS];
  logic [1:0]                             write_pointer;
  logic [1:0]                             read_pointer;
  logic [2:0]                             count;
  logic                                   push;
  logic                                   take;

  // adder tree, I in one cycle and Q in the next
  for (genvar g = 0; g < GROUPS; g++) begin : group
    assign counted[g] = sum_groups[g] ? modulated[g] : '0;
  end

  for (genvar b = 0; b < PAIRS; b++) begin : pair
    if (2 * b + 1 < GROUPS) begin : full
      always_ff @(posedge clk) begin
        pair_sum[b] <= PAIR_BITS'($signed(counted[2 * b])) + PAIR_BITS'($signed(counted[2 * b + 1]));
      end
    end else begin : single
      always_ff @(posedge clk) begin
        pair_sum[b] <= PAIR_BITS'($signed(counted[2 * b]));
      end
    end
  end

  always_comb begin
    total = HALF_STEP;
    for (int b = 0; b < PAIRS; b++) begin
      total = total + TOTAL_BITS'($signed(pair_sum[b]));
    end
  end

  // the queue keeps the group sum already rounded to the output scale
  assign rounded = total[TOTAL_BITS-1:15];

  always_ff @(posedge clk) begin
    if (sum_hold)
      held_i <= rounded;
  end

  // queue
  assign push = sum_push && (count != 3'(QUEUE_SLOTS));
  assign take = pop && (count != 3'd0);
  assign ready_next = (count + 3'(push) - 3'(take)) != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (take)
        read_pointer <= read_pointer + 2'd1;
      count <= count + 3'(push) - 3'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer] <= {rounded, held_i};
  end

  assign head_i = (count != 3'd0) ? entry[read_pointer][SUM_BITS-1:0] : '0;
  assign head_q = (count != 3'd0) ? entry[read_pointer][2*SUM_BITS-1:SUM_BITS] : '0;

endmodule
