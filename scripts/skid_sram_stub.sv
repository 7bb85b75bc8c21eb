// Both copies see the same SRAM: each read returns the write data of its
// cycle, which is a free input, so the data through the skid is arbitrary.
module rbf_sram
  import rbf_pkg::*;
#(
  parameter int WORDS = 256,
  parameter int BITS = 64
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         ce,
  input  logic                         we,
  input  logic [$clog2(WORDS)-1:0]     addr,
  input  logic [BITS-1:0]              wdata,
  output logic [BITS-1:0]              rdata,
  input  logic                         bist_enable,
  input  logic [BIST_COMMAND_BITS-1:0] bist_command,
  output logic                         bist_fail
);

  always_ff @(posedge clk) begin
    if (ce) begin
      rdata <= wdata;
    end
  end

  assign bist_fail = 1'b0;

endmodule
